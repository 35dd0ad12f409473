module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam int PERIOD_NS = 10;
  localparam int FLUSH_MARGIN = 256;
  localparam int WINDOW = 128;
  localparam int RUN_LENGTH = 64;
  localparam int RANDOM_BITS = 768;
  localparam int PATTERN_BITS = 4 * RUN_LENGTH + RANDOM_BITS;
  localparam int MISS_REPORTS = 10;

  logic                mx_clk;
  logic                mx_rst_n;
  logic                op_valid;
  logic [2:0]          op_type;
  logic [255:0]        op_data;
  logic                op_ready;
  logic                dr_valid;
  logic [1:0]          dr_kind;
  logic [2:0]          dr_index;
  logic [255:0]        dr_data;
  logic                dr_ready;
  logic                st_busy;
  logic                st_error;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  mxu dut (
    .mx_clk  (mx_clk),
    .mx_rst_n(mx_rst_n),
    .op_valid(op_valid),
    .op_type (op_type),
    .op_data (op_data),
    .op_ready(op_ready),
    .dr_valid(dr_valid),
    .dr_kind (dr_kind),
    .dr_index(dr_index),
    .dr_data (dr_data),
    .dr_ready(dr_ready),
    .st_busy (st_busy),
    .st_error(st_error),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // every bit driven at scan_in and seen at scan_out, one entry a cycle
  logic [CHAINS-1:0] driven[$];
  logic [CHAINS-1:0] seen[$];

  int counted[CHAINS];
  int counted_inversion[CHAINS];
  int length[CHAINS];
  int inversion[CHAINS];
  int checked[CHAINS];
  int pattern_checked[CHAINS];
  int misses[CHAINS];
  int unknown[CHAINS];
  int known_from[CHAINS];
  int failures = 0;

  // PRBS-31 (x^31 + x^28 + 1), one generator a chain
  logic [30:0] prbs[CHAINS];

  function automatic logic prbs_next(int chain);
    logic bit_out;
    bit_out = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // scan_in changes 1 ns after the falling edge, scan_out is read 1 ns before the rising edge
  task automatic shift(logic [CHAINS-1:0] bits);
    scan_in = bits;
    driven.push_back(bits);
    #(PERIOD_NS / 2.0 - 2.0);
    seen.push_back(scan_out);
    #1.0;
    mx_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    mx_clk = 1'b0;
    #1.0;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("SCAN-SHIFT miss: %s", message);
  endfunction

  // bit k of the check pattern: runs of ones, zeros, alternating bits and a lone one, then PRBS
  function automatic logic pattern_bit(int chain, int k);
    case (k / RUN_LENGTH)
      0: return 1'b1;
      1: return 1'b0;
      2: return logic'(k % 2 == 0);
      3: return logic'(k % RUN_LENGTH == RUN_LENGTH / 2);
      default: return prbs_next(chain);
    endcase
  endfunction

  // the delay and inversion under which the window at the end of the flush repeats scan_in
  function automatic void measure(int chain, int flush);
    int found = 0;
    int first = flush - WINDOW;
    known_from[chain] = flush;
    while (known_from[chain] > 0 && !$isunknown(seen[known_from[chain] - 1][chain])) begin
      known_from[chain]--;
    end
    if (known_from[chain] > first) begin
      fail($sformatf("chain %0d: scan_out is unknown %0d cycles after the flush began", chain, known_from[chain] - 1));
      length[chain] = -1;
      return;
    end
    for (int delay = 0; delay <= first; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int t = first;
        while (t < flush && seen[t][chain] == (driven[t - delay][chain] ^ logic'(polarity))) begin
          t++;
        end
        if (t == flush) begin
          found++;
          length[chain] = delay;
          inversion[chain] = polarity;
        end
      end
    end
    if (found != 1) begin
      fail($sformatf("chain %0d: %0d delays of up to %0d cycles repeat scan_in at scan_out", chain, found, first));
      length[chain] = -1;
    end
  endfunction

  initial begin
    int flush;
    int longest;
    int total;
    logic [CHAINS-1:0] bits;
    string polarity;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("counted%0d=%%d", chain), counted[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), counted_inversion[chain])) begin
        $display("SCAN-SHIFT FAIL: no counted length or inversion for chain %0d", chain);
        $fatal(1, "plusargs missing");
      end
      prbs[chain] = 31'h1234567 + 31'(chain * 7919);
    end

    mx_clk = 1'b0;
    mx_rst_n = 1'b1;
    op_valid = 1'b0;
    op_type = '0;
    op_data = '0;
    dr_ready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #1.0;

    // flush: PRBS from the start, then the delay found at scan_out
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = counted[chain] > longest ? counted[chain] : longest;
    end
    flush = longest + FLUSH_MARGIN;
    for (int cycle = 0; cycle < flush; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = prbs_next(chain);
      end
      shift(bits);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, flush);
      if (length[chain] >= 0 && (length[chain] != counted[chain] || inversion[chain] != counted_inversion[chain])) begin
        fail($sformatf("chain %0d: length %0d inversion %0d by simulation, %0d and %0d in the netlist", chain,
                       length[chain], inversion[chain], counted[chain], counted_inversion[chain]));
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // check: the pattern, then PRBS until every pattern bit has left the longest chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h5eed00 + 31'(chain * 104729);
    end
    total = flush + PATTERN_BITS + longest;
    for (int cycle = flush; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern_bit(chain, cycle - flush);
      end
      shift(bits);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        continue;
      end
      for (int t = flush; t < total; t++) begin
        logic expected;
        expected = driven[t - length[chain]][chain] ^ logic'(inversion[chain]);
        checked[chain]++;
        if (t - length[chain] >= flush && t - length[chain] < flush + PATTERN_BITS) begin
          pattern_checked[chain]++;
        end
        if ($isunknown(seen[t][chain])) begin
          unknown[chain]++;
        end
        if (seen[t][chain] !== expected) begin
          misses[chain]++;
          if (misses[chain] <= MISS_REPORTS) begin
            fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b", chain, t, seen[t][chain], expected));
          end
        end
      end
      if (misses[chain] > MISS_REPORTS) begin
        failures += misses[chain] - MISS_REPORTS;
      end
      if (pattern_checked[chain] != PATTERN_BITS) begin
        fail($sformatf("chain %0d: %0d of %0d pattern bits reached scan_out", chain, pattern_checked[chain],
                       PATTERN_BITS));
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d: no length found, known from cycle %0d, no bits checked", chain, known_from[chain]);
        continue;
      end
      polarity = inversion[chain] ? "inverted" : "not inverted";
      $display("chain %0d: length %0d, %s, known from cycle %0d, %0d bits checked (%0d of the pattern), %0d misses, %0d unknown",
               chain, length[chain], polarity, known_from[chain], checked[chain], pattern_checked[chain], misses[chain],
               unknown[chain]);
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d cycles", CHAINS, total);
      $finish;
    end else begin
      $display("SCAN-SHIFT FAIL: %0d misses", failures);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
