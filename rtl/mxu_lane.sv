module mxu_lane
  import mxu_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,
  input  logic [15:0]       a,
  input  logic [15:0]       b,
  input  logic [CTL_W-1:0]  ctl,
  output logic [31:0]       result,
  output logic              result_done
);

  // beat in t0
  logic beat_operand;
  logic beat_seed;

  assign beat_operand = ctl[CTL_VALID] && !ctl[CTL_SEED];
  assign beat_seed = ctl[CTL_VALID] && ctl[CTL_SEED];

  // stage valid bits and merge sequence
  logic m1_operand;
  logic m1_seed;
  logic m2_operand;
  logic m2_seed;
  logic m2_merge_first;
  logic m2_merge_second;
  logic e1_operand;
  logic e1_seed;
  logic e1_merge_first;
  logic e1_merge_second;
  logic e2_operand;
  logic e2_seed;
  logic e2_merge_first;
  logic e2_merge_second;
  logic e2_last;
  logic merge_first_start;
  logic merge_second_start;

  assign merge_first_start = e2_operand && e2_last;
  assign merge_second_start = e2_merge_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_operand <= 1'b0;
      m1_seed <= 1'b0;
      m2_operand <= 1'b0;
      m2_seed <= 1'b0;
      m2_merge_first <= 1'b0;
      m2_merge_second <= 1'b0;
      e1_operand <= 1'b0;
      e1_seed <= 1'b0;
      e1_merge_first <= 1'b0;
      e1_merge_second <= 1'b0;
      e2_operand <= 1'b0;
      e2_seed <= 1'b0;
      e2_merge_first <= 1'b0;
      e2_merge_second <= 1'b0;
      result_done <= 1'b0;
    end else begin
      m1_operand <= beat_operand;
      m1_seed <= beat_seed;
      m2_operand <= m1_operand;
      m2_seed <= m1_seed;
      m2_merge_first <= merge_first_start;
      m2_merge_second <= merge_second_start;
      e1_operand <= m2_operand;
      e1_seed <= m2_seed;
      e1_merge_first <= m2_merge_first;
      e1_merge_second <= m2_merge_second;
      e2_operand <= e1_operand;
      e2_seed <= e1_seed;
      e2_merge_first <= e1_merge_first;
      e2_merge_second <= e1_merge_second;
      result_done <= e2_merge_second;
    end
  end

  // beat fields, meaningful with the valid bits
  logic       m1_first;
  logic       m1_last;
  logic       m1_fresh;
  logic [1:0] m1_bank;
  logic       m2_first;
  logic       m2_last;
  logic [1:0] m2_bank;
  logic       e1_first;
  logic       e1_last;
  logic [1:0] e1_bank;
  logic       e2_first;
  logic [1:0] e2_bank;

  always_ff @(posedge clk) begin
    m1_first <= ctl[CTL_FIRST];
    m1_last <= ctl[CTL_LAST];
    m1_fresh <= ctl[CTL_FRESH];
    m1_bank <= ctl[CTL_BANK+:2];
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_bank <= m1_bank;
    e1_first <= m2_first;
    e1_last <= m2_last;
    e1_bank <= m2_bank;
    e2_first <= e1_first;
    e2_last <= e1_last;
    e2_bank <= e1_bank;
  end

  // banks written since the first operand
  // Banks 1 and 2 are not cleared at a first operand. A merge reads +0 in
  // place of a bank that the product has not written.
  logic used_1;
  logic used_2;
  logic used_1_next;
  logic used_2_next;
  logic used_clk;

  assign used_1_next = e2_operand ? ((e2_bank == 2'd1) || (used_1 && !e2_first)) : used_1;
  assign used_2_next = e2_operand ? ((e2_bank == 2'd2) || (used_2 && !e2_first)) : used_2;

  mxu_clock_gate u_gate_used (
    .clk      (clk),
    .enable   (e2_operand),
    .scan_en  (scan_en),
    .gated_clk(used_clk)
  );

  always_ff @(posedge used_clk) begin
    used_1 <= used_1_next;
    used_2 <= used_2_next;
  end

  // operand selects for e1
  logic [2:0] m2_x_select;
  logic       m2_y_bank;
  logic       m2_y_result;

  always_ff @(posedge clk) begin
    m2_x_select[0] <= (m1_operand && !m1_fresh && (m1_bank == 2'd0)) || merge_first_start;
    m2_x_select[1] <= m1_operand && !m1_fresh && (m1_bank == 2'd1);
    m2_x_select[2] <= (m1_operand && !m1_fresh && (m1_bank == 2'd2)) || (merge_second_start && used_2_next);
    m2_y_bank <= merge_first_start && used_1_next;
    m2_y_result <= merge_second_start;
  end

  // multiply
  logic        product_sign;
  logic [9:0]  product_exponent;
  logic [14:0] product_fraction;
  logic        product_nan;
  logic        product_infinite;
  logic        product_zero;
  logic [31:0] product_raw;

  mxu_bf16_mul u_mul (
    .clk      (clk),
    .scan_en  (scan_en),
    .load_m1  (beat_operand || beat_seed),
    .load_m2  (m1_operand || m1_seed),
    .pass     (beat_seed),
    .a        (a),
    .b        (b),
    .sign     (product_sign),
    .exponent (product_exponent),
    .fraction (product_fraction),
    .nan      (product_nan),
    .infinite (product_infinite),
    .zero     (product_zero),
    .raw      (product_raw)
  );

  // e1 operands
  logic [31:0] bank_0;
  logic [31:0] bank_1;
  logic [31:0] bank_2;
  logic [31:0] x_value;
  logic [31:0] merge_value;
  logic        y_sign;
  logic [9:0]  y_exponent;
  logic [22:0] y_fraction;
  logic        y_zero;
  logic        y_infinite;
  logic        y_nan;

  assign x_value = ({32{m2_x_select[0]}} & bank_0) | ({32{m2_x_select[1]}} & bank_1) | ({32{m2_x_select[2]}} & bank_2);
  assign merge_value = ({32{m2_y_bank}} & bank_1) | ({32{m2_y_result}} & result);

  always_comb begin
    if (m2_operand) begin
      y_sign = product_sign;
      y_exponent = product_exponent;
      y_fraction = {product_fraction, 8'd0};
      y_zero = product_zero;
      y_infinite = product_infinite;
      y_nan = product_nan;
    end else begin
      y_sign = merge_value[31];
      y_exponent = {2'b00, merge_value[30:23]};
      y_fraction = merge_value[22:0];
      y_zero = (merge_value[30:23] == 8'h00);
      y_infinite = (merge_value[30:23] == 8'hFF) && (merge_value[22:0] == 23'd0);
      y_nan = (merge_value[30:23] == 8'hFF) && (merge_value[22:0] != 23'd0);
    end
  end

  // accumulate loop adder
  logic [15:0] random;
  logic [31:0] sum;
  logic [31:0] seed_value;

  mxu_acc_adder u_adder (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_e1    (m2_operand || m2_seed || m2_merge_first || m2_merge_second),
    .load_e2    (e1_operand || e1_seed || e1_merge_first || e1_merge_second),
    .nearest    (m2_merge_first || m2_merge_second),
    .pass       (m2_seed),
    .pass_value (product_raw),
    .x          (x_value),
    .y_sign     (y_sign),
    .y_exponent (y_exponent),
    .y_fraction (y_fraction),
    .y_zero     (y_zero),
    .y_infinite (y_infinite),
    .y_nan      (y_nan),
    .random     (random),
    .sum        (sum),
    .pass_out   (seed_value)
  );

  // e3: bank and result writes
  logic bank_0_clk;
  logic bank_1_clk;
  logic bank_2_clk;
  logic result_clk;

  mxu_clock_gate u_gate_bank_0 (
    .clk      (clk),
    .enable   (e2_operand && (e2_bank == 2'd0)),
    .scan_en  (scan_en),
    .gated_clk(bank_0_clk)
  );

  mxu_clock_gate u_gate_bank_1 (
    .clk      (clk),
    .enable   (e2_operand && (e2_bank == 2'd1)),
    .scan_en  (scan_en),
    .gated_clk(bank_1_clk)
  );

  mxu_clock_gate u_gate_bank_2 (
    .clk      (clk),
    .enable   (e2_operand && (e2_bank == 2'd2)),
    .scan_en  (scan_en),
    .gated_clk(bank_2_clk)
  );

  mxu_clock_gate u_gate_result (
    .clk      (clk),
    .enable   (e2_merge_first || e2_merge_second),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge bank_0_clk) begin
    bank_0 <= sum;
  end

  always_ff @(posedge bank_1_clk) begin
    bank_1 <= sum;
  end

  always_ff @(posedge bank_2_clk) begin
    bank_2 <= sum;
  end

  always_ff @(posedge result_clk) begin
    result <= sum;
  end

  // generator
  mxu_xorshift u_generator (
    .clk     (clk),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .step    (e2_operand),
    .load    (e2_seed),
    .seed    (seed_value),
    .random  (random)
  );

endmodule
