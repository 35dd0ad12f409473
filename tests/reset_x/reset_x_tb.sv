module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;

  localparam int RESET_LENGTH = 16;
  localparam int IDLE_CYCLES = 50;
  localparam int READY_LIMIT = 20;
  localparam int DRAIN_LIMIT = 60;

  logic                   mx_clk;
  logic                   mx_rst_n;
  logic                   op_valid;
  logic [2:0]             op_type;
  logic [255:0]           op_data;
  logic                   op_ready;
  logic                   dr_valid;
  logic [1:0]             dr_kind;
  logic [2:0]             dr_index;
  logic [255:0]           dr_data;
  logic                   dr_ready;
  logic                   st_busy;
  logic                   st_error;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  initial begin
    mx_clk = 1'b0;
    forever begin
      #0.5555;
      mx_clk = ~mx_clk;
    end
  end

  int edge_count = 0;
  int errors = 0;
  int cycles_checked = 0;
  int drain_beats = 0;
  bit reset_checks = 1'b0;
  bit known_checks = 1'b0;

  // outputs are read 0.2 ns after each edge, before the inputs change
  task automatic next_edge();
    @(posedge mx_clk);
    edge_count++;
    #0.2;
  endtask

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("RESET-X FAIL edge %0d: %s", edge_count, message);
    end
    $error("%s", message);
  endtask

  task automatic check_outputs();
    if (known_checks) begin
      cycles_checked++;
      if ($isunknown({op_ready, dr_valid, dr_kind, dr_index, st_busy, st_error})) begin
        report($sformatf("unknown control output: op_ready %b dr_valid %b dr_kind %b dr_index %b st_busy %b st_error %b",
                         op_ready, dr_valid, dr_kind, dr_index, st_busy, st_error));
      end
    end
    if (reset_checks && {op_ready, dr_valid, st_busy, st_error} !== 4'b0000) begin
      report($sformatf("in reset: op_ready %b dr_valid %b st_busy %b st_error %b, expected all low",
                       op_ready, dr_valid, st_busy, st_error));
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      next_edge();
      check_outputs();
    end
  endtask

  // offer one beat and hold it until it is taken
  task automatic send(logic [2:0] beat_type, logic [255:0] beat_data);
    int waited;
    waited = 0;
    op_valid = 1'b1;
    op_type = beat_type;
    op_data = beat_data;
    forever begin
      logic taken;
      taken = (op_ready === 1'b1);
      next_edge();
      check_outputs();
      if (taken) begin
        break;
      end
      waited++;
      if (waited > READY_LIMIT) begin
        report("beat not taken within the wait limit");
        break;
      end
    end
    op_valid = 1'b0;
    op_type = 3'b000;
    op_data = '0;
  endtask

  // count drain beats for a fixed time, then expect the unit idle
  task automatic wait_drain(int beats);
    int seen;
    seen = 0;
    repeat (DRAIN_LIMIT) begin
      next_edge();
      check_outputs();
      if (dr_valid === 1'b1) begin
        seen++;
      end
    end
    drain_beats += seen;
    if (seen != beats) begin
      report($sformatf("%0d drain beats, expected %0d", seen, beats));
    end
    if (st_busy !== 1'b0 || st_error !== 1'b0) begin
      report($sformatf("after the drain st_busy %b st_error %b, expected both low", st_busy, st_error));
    end
  endtask

  initial begin
    logic [255:0] operand;

    mx_rst_n = 1'b0;
    op_valid = 1'b0;
    op_type = 3'b000;
    op_data = '0;
    dr_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // registers must start unknown, or the check below proves nothing
    #0.2;
    if (!$isunknown({op_ready, dr_valid, st_busy, st_error})) begin
      report($sformatf("outputs known before the first edge: op_ready %b dr_valid %b st_busy %b st_error %b",
                       op_ready, dr_valid, st_busy, st_error));
    end

    // reset at its minimum length, checked from its second edge
    next_edge();
    reset_checks = 1'b1;
    known_checks = 1'b1;
    run_cycles(RESET_LENGTH - 1);
    mx_rst_n = 1'b1;
    reset_checks = 1'b0;

    // idle after reset
    run_cycles(IDLE_CYCLES);
    if (op_ready !== 1'b1) begin
      report($sformatf("op_ready %b after %0d idle cycles", op_ready, IDLE_CYCLES));
    end

    // a product in the selection after reset (rows), then one with every drain kind
    for (int n = 0; n < 16; n++) begin
      operand[16*n +: 16] = 16'h3F80 + 16'(n);
    end
    send(3'b011, operand);
    wait_drain(A_ELEMS);

    send(OP_MODE, 256'd7);
    send(3'b001, operand);
    send(3'b010, operand);
    wait_drain(A_ELEMS + 2);

    if (errors == 0) begin
      $display("RESET-X PASS: %0d cycles checked, %0d drain beats", cycles_checked, drain_beats);
    end else begin
      $display("RESET-X FAIL: %0d errors in %0d cycles", errors, cycles_checked);
    end
    $finish;
  end

endmodule
