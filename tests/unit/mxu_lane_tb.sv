module mxu_lane_tb;

  import mxu_pkg::*;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // stimulus: reset_n, ctl, a, b for each cycle; expected: sample cycle, result
  logic [43:0] stimulus [0:MAX_CYCLES];
  logic [63:0] expected [0:MAX_CYCLES];
  int cycles;
  int merges;

  initial begin
    string stimulus_path;
    string expected_path;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "build/unit/lane_stimulus.hex";
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "build/unit/lane_expected.hex";
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    cycles = int'(stimulus[0][31:0]);
    merges = int'(expected[0][31:0]);
    if (cycles < 1 || cycles > MAX_CYCLES || merges < 1) begin
      $fatal(1, "no stimulus read from %s", stimulus_path);
    end
  end

  // drive
  logic             rst_n = 1'b0;
  logic [15:0]      a = '0;
  logic [15:0]      b = '0;
  logic [CTL_W-1:0] ctl = '0;
  logic [31:0]      result;
  logic             result_done;

  mxu_lane dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .rst_n       (rst_n),
    .a           (a),
    .b           (b),
    .ctl         (ctl),
    .result      (result),
    .result_done (result_done)
  );

  // check each merge at its cycle, and that result holds between merges
  int cycle = 0;
  int next_merge = 1;
  int errors = 0;
  logic [31:0] held;
  logic        holding = 1'b0;

  // outputs are judged once the first reset edge has passed
  always @(posedge clk) begin
    if (cycle < 2) begin
      holding = 1'b0;
    end else if (result_done) begin
      if (next_merge > merges) begin
        errors++;
        $display("cycle %0d: result_done with no merge expected", cycle);
      end else if (cycle != int'(expected[next_merge][63:32])) begin
        errors++;
        $display("cycle %0d: result_done, expected at cycle %0d", cycle, expected[next_merge][63:32]);
        next_merge++;
      end else begin
        if (result !== expected[next_merge][31:0]) begin
          errors++;
          $display("cycle %0d: merge %0d result %08h, expected %08h", cycle, next_merge, result, expected[next_merge][31:0]);
        end
        next_merge++;
      end
      held = result;
      holding = 1'b1;
    end else if (next_merge <= merges && cycle == int'(expected[next_merge][63:32])) begin
      errors++;
      $display("cycle %0d: merge %0d missing", cycle, next_merge);
      next_merge++;
    end else if (holding && rst_n && (result !== held) && !(next_merge <= merges && cycle + 6 > int'(expected[next_merge][63:32]))) begin
      errors++;
      $display("cycle %0d: result changed to %08h between merges", cycle, result);
      holding = 1'b0;
    end
    if (cycle + 1 <= cycles) begin
      {rst_n, ctl, a, b} <= stimulus[cycle + 1];
    end else begin
      {rst_n, ctl, a, b} <= {1'b1, 43'd0};
    end
    cycle <= cycle + 1;
    if (cycle == cycles + 1) begin
      if (next_merge <= merges) begin
        errors++;
        $display("%0d merges never completed", merges - next_merge + 1);
      end
      $display("%0d passed, %0d failed", merges - errors, errors);
      if (errors != 0) begin
        $error("lane: %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
