module mxu_rne_adder_tb;

  localparam int MAX_VECTORS = 32768;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // vectors: x, y, expected
  logic [95:0] vectors [0:MAX_VECTORS];
  int count;

  initial begin
    string path;
    if (!$value$plusargs("rne=%s", path)) begin
      path = "build/unit/rne.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors read from %s", path);
    end
  end

  // drive one pair a cycle, with a gap every seventh
  int          cycle = 0;
  int          index_in = 0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] x = '0;
  logic [31:0] y = '0;
  logic [31:0] sum;
  logic        sum_valid;

  mxu_rne_adder dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .x         (x),
    .y         (y),
    .bypass    (1'b0),
    .bypass_value(32'd0),
    .sum       (sum),
    .sum_valid (sum_valid)
  );

  // expected results in order
  int index_out = 1;
  int errors = 0;

  always @(posedge clk) begin
    if (sum_valid) begin
      if (sum !== vectors[index_out][31:0]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH vector %0d: %08h + %08h: got %08h, expected %08h", index_out,
                   vectors[index_out][95:64], vectors[index_out][63:32], sum, vectors[index_out][31:0]);
        end
      end
      index_out <= index_out + 1;
    end
    cycle <= cycle + 1;
    rst_n <= (cycle >= 2);
    if (cycle >= 3 && (cycle % 7 != 0) && index_in < count) begin
      in_valid <= 1'b1;
      x <= vectors[index_in + 1][95:64];
      y <= vectors[index_in + 1][63:32];
      index_in <= index_in + 1;
    end else begin
      in_valid <= 1'b0;
      x <= 32'hDEAD_BEEF;
      y <= 32'hDEAD_BEEF;
    end
    if (index_in == count && !in_valid && index_out == count + 1) begin
      $display("%0d passed, %0d failed", count - errors, errors);
      if (errors != 0) begin
        $error("column adder: %0d mismatches", errors);
      end
      $finish;
    end
    if (cycle > 2 * count + 100) begin
      $fatal(1, "column adder: %0d of %0d results seen", index_out - 1, count);
    end
  end

endmodule
