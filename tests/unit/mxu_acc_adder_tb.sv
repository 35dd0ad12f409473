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

  // multiplier beside the adder: every significand pair, exponents and signs from a counter,
  // and a seed pass every 61st cycle
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic        mul_pass;
  logic        mul_sign;
  logic [9:0]  mul_exponent;
  logic [14:0] mul_fraction;
  logic        mul_nan;
  logic        mul_infinite;
  logic        mul_zero;
  logic [31:0] mul_raw;
  int          mul_step = 0;

  assign mul_a = {mul_step[3], 8'(mul_step * 37 + (mul_step >> 14)), mul_step[13:7]};
  assign mul_b = {mul_step[9] ^ mul_step[2], 8'(mul_step * 101 + 7), mul_step[6:0]};
  assign mul_pass = (mul_step % 61) == 0;

  mxu_bf16_mul mul (
    .clk      (clk),
    .scan_en  (1'b0),
    .load_m1  (1'b1),
    .load_m2  (1'b1),
    .pass     (mul_pass),
    .a        (mul_a),
    .b        (mul_b),
    .sign     (mul_sign),
    .exponent (mul_exponent),
    .fraction (mul_fraction),
    .nan      (mul_nan),
    .infinite (mul_infinite),
    .zero     (mul_zero),
    .raw      (mul_raw)
  );

  function automatic logic [31:0] product_word(logic [15:0] a, logic [15:0] b, logic pass);
    logic [15:0] product;
    logic [9:0]  exponent;
    logic        a_zero;
    logic        b_zero;
    logic        a_top;
    logic        b_top;
    logic        nan;
    logic        infinite;
    if (pass) begin
      return {a, b};
    end
    product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
    exponent = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127 + {9'd0, product[15]};
    a_zero = a[14:7] == 8'h00;
    b_zero = b[14:7] == 8'h00;
    a_top = a[14:7] == 8'hFF;
    b_top = b[14:7] == 8'hFF;
    nan = (a_top && a[6:0] != 0) || (b_top && b[6:0] != 0) || (a_zero && b_top) || (a_top && b_zero);
    infinite = !nan && (a_top || b_top);
    return {a[15] ^ b[15], exponent, product[15] ? product[14:0] : {product[13:0], 1'b0},
            nan, infinite, !nan && !infinite && (a_zero || b_zero), 3'b000};
  endfunction

  logic [31:0] mul_expected [2];
  int          mul_checked = 0;
  int          mul_errors = 0;

  always @(posedge clk) begin
    if (mul_step >= 2) begin
      if (mul_raw !== mul_expected[1]) begin
        mul_errors++;
        if (mul_errors <= 20) begin
          $display("MISMATCH product %0d: got %08h, expected %08h", mul_step - 2, mul_raw, mul_expected[1]);
        end
      end
      mul_checked++;
    end
    mul_expected[1] <= mul_expected[0];
    mul_expected[0] <= product_word(mul_a, mul_b, mul_pass);
    mul_step <= mul_step + 1;
  end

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
      if (mul_checked < 16384 || mul_errors != 0) begin
        $display("multiplier: %0d products checked, %0d wrong", mul_checked, mul_errors);
        errors += mul_errors + (mul_checked < 16384 ? 1 : 0);
      end
      $display("%0d passed, %0d failed", checked - errors, errors);
      if (errors != 0) begin
        $error("accumulate adder: %0d mismatches", errors);
      end
      $finish;
    end
  end

endmodule
