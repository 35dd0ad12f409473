module mxu_bf16_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_m1,
  input  logic        load_m2,
  input  logic        pass,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [14:0] fraction,
  output logic        nan,
  output logic        infinite,
  output logic        zero,
  output logic [31:0] raw
);

  // operand fields
  logic       a_zero;
  logic       a_inf;
  logic       a_nan;
  logic       b_zero;
  logic       b_inf;
  logic       b_nan;
  logic       p_nan;
  logic       p_inf;
  logic       p_zero;
  logic [9:0] exponent_sum;

  assign a_zero = (a[14:7] == 8'h00);
  assign a_inf = (a[14:7] == 8'hFF) && (a[6:0] == 7'h00);
  assign a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 7'h00);
  assign b_zero = (b[14:7] == 8'h00);
  assign b_inf = (b[14:7] == 8'hFF) && (b[6:0] == 7'h00);
  assign b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 7'h00);

  // special cases in order: nan, infinity, zero
  assign p_nan = a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero);
  assign p_inf = !p_nan && (a_inf || b_inf);
  assign p_zero = !p_nan && !p_inf && (a_zero || b_zero);

  assign exponent_sum = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;

  // m1 register
  logic        m1_clk;
  logic [31:0] m1_word;
  logic        m1_pass;

  mxu_clock_gate u_gate_m1 (
    .clk      (clk),
    .enable   (load_m1),
    .scan_en  (scan_en),
    .gated_clk(m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_pass <= pass;
    if (pass) begin
      m1_word <= {a, b};
    end else begin
      m1_word <= {a[15] ^ b[15], exponent_sum, a[6:0], b[6:0], p_nan, p_inf, p_zero, 4'd0};
    end
  end

  // significand product, normalized to one integer bit
  logic [15:0] product;
  logic        product_top;
  logic [9:0]  m1_exponent;
  logic [14:0] m1_fraction;

  assign product = {1'b1, m1_word[20:14]} * {1'b1, m1_word[13:7]};
  assign product_top = product[15];
  assign m1_exponent = m1_word[30:21] + {9'd0, product_top};
  assign m1_fraction = product_top ? product[14:0] : {product[13:0], 1'b0};

  // m2 register
  logic        m2_clk;
  logic [31:0] m2_word;

  mxu_clock_gate u_gate_m2 (
    .clk      (clk),
    .enable   (load_m2),
    .scan_en  (scan_en),
    .gated_clk(m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    if (m1_pass) begin
      m2_word <= m1_word;
    end else begin
      m2_word <= {m1_word[31], m1_exponent, m1_fraction, m1_word[6:4], 3'b000};
    end
  end

  assign sign = m2_word[31];
  assign exponent = m2_word[30:21];
  assign fraction = m2_word[20:6];
  assign nan = m2_word[5];
  assign infinite = m2_word[4];
  assign zero = m2_word[3];
  assign raw = m2_word;

endmodule
