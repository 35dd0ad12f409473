module mxu_acc_adder_tb;

  localparam int MAX_VECTORS = 32768;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // vectors: nearest, x, y fields, random, pass, pass value, expected
  logic [159:0] vectors [0:MAX_VECTORS];
  int count;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/adder.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors read from %s", path);
    end
  end

  // inputs of the vector in e1
  int          index_in = 1;
  logic [159:0] vector_in;
  logic        nearest;
  logic [31:0] x;
  logic        y_sign;
  logic [9:0]  y_exponent;
  logic [22:0] y_fraction;
  logic        y_zero;
  logic        y_infinite;
  logic        y_nan;
  logic        pass;
  logic [31:0] pass_value;

  assign vector_in = vectors[index_in];
  assign {nearest, x, y_sign, y_exponent, y_fraction, y_zero, y_infinite, y_nan} = vector_in[150:81];
  assign pass = vector_in[64];
  assign pass_value = vector_in[63:32];

  // vector in e3
  int           index_e1 = 0;
  int           index_e2 = 0;
  logic [159:0] vector_e3;
  logic [15:0]  random;
  logic [31:0]  sum;
  logic [31:0]  pass_out;

  assign vector_e3 = vectors[index_e2];
  assign random = vector_e3[80:65];

  mxu_acc_adder dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .load_e1    (1'b1),
    .load_e2    (1'b1),
    .nearest    (nearest),
    .pass       (pass),
    .pass_value (pass_value),
    .x          (x),
    .y_sign     (y_sign),
    .y_exponent (y_exponent),
    .y_fraction (y_fraction),
    .y_zero     (y_zero),
    .y_infinite (y_infinite),
    .y_nan      (y_nan),
    .random     (random),
    .sum        (sum),
    .pass_out   (pass_out)
  );

  // check in e3
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    logic [31:0] seen;
    if (index_e2 >= 1 && index_e2 <= count) begin
      seen = vector_e3[64] ? pass_out : sum;
      if (seen !== vector_e3[31:0]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH vector %0d: nearest %0d x %08h y %0d/%03h/%06h/%0d%0d%0d g %04h: got %08h, expected %08h",
                   index_e2, vector_e3[150], vector_e3[149:118], vector_e3[117], vector_e3[116:107],
                   vector_e3[106:84], vector_e3[83], vector_e3[82], vector_e3[81], vector_e3[80:65],
                   seen, vector_e3[31:0]);
        end
      end
      checked++;
    end
    index_e2 <= index_e1;
    index_e1 <= index_in;
    if (index_in <= count) begin
      index_in <= index_in + 1;
    end
    if (index_e2 == count) begin
      $display("%0d passed, %0d failed", checked - errors, errors);
      if (errors != 0) begin
        $error("accumulate adder: %0d mismatches", errors);
      end
      $finish;
    end
  end

endmodule
