module mxu_rne_adder
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic        bypass,
  input  logic [31:0] bypass_value,
  output logic [31:0] sum,
  output logic        sum_valid
);

  // stage 1: operand fields
  logic        x_zero;
  logic        y_zero;
  logic        x_infinite;
  logic        y_infinite;
  logic        x_nan;
  logic        y_nan;
  logic [23:0] x_significand;
  logic [23:0] y_significand;

  assign x_zero = (x[30:23] == 8'h00);
  assign y_zero = (y[30:23] == 8'h00);
  assign x_infinite = (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  assign y_infinite = (y[30:23] == 8'hFF) && (y[22:0] == 23'd0);
  assign x_nan = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  assign y_nan = (y[30:23] == 8'hFF) && (y[22:0] != 23'd0);
  assign x_significand = x_zero ? 24'd0 : {1'b1, x[22:0]};
  assign y_significand = y_zero ? 24'd0 : {1'b1, y[22:0]};

  // stage 1: order by exponent, shift the smaller one
  // With equal exponents nothing is shifted, and reverse puts the larger
  // significand first after the shifter, so that the significand compare
  // stays off the shifter's select path.
  logic        swap;
  logic        reverse;
  logic [7:0]  distance;
  logic [23:0] big_significand;
  logic [23:0] small_significand;

  assign swap = y[30:23] > x[30:23];
  assign reverse = (y[30:23] == x[30:23]) && (y_significand > x_significand);
  assign distance = swap ? (y[30:23] - x[30:23]) : (x[30:23] - y[30:23]);
  assign big_significand = swap ? y_significand : x_significand;
  assign small_significand = swap ? x_significand : y_significand;

  // stage 1: align with guard, round and sticky bits
  // The sticky bit sits below the round bit, so that an effective
  // subtraction borrows from it.
  logic [26:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [27:0] big_wide;
  logic [27:0] aligned;
  logic [27:0] total;

  assign shifted = {1'b0, small_significand, 2'd0} >> distance;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = (distance >= 8'(i + 3));
    end
  end

  assign sticky = |(small_significand & sticky_mask);
  assign aligned = reverse ? {1'b0, x_significand, 3'd0} : {shifted, sticky};
  assign big_wide = {1'b0, reverse ? y_significand : big_significand, 3'd0};
  assign total = (x[31] != y[31]) ? (big_wide - aligned) : (big_wide + aligned);

  // stage 1: special cases
  logic special_nan;
  logic special_infinite;
  logic special_zero;
  logic special_sign;

  assign special_nan = x_nan || y_nan || (x_infinite && y_infinite && (x[31] != y[31]));
  assign special_infinite = x_infinite || y_infinite;
  assign special_zero = x_zero && y_zero;
  assign special_sign = x_infinite ? x[31] : (y_infinite ? y[31] : (x[31] && y[31]));

  // stage 1 register
  logic        stage_1_clk;
  logic        stage_1_valid;
  logic [27:0] stage_1_total;
  logic [7:0]  stage_1_exponent;
  logic        stage_1_sign;
  logic        stage_1_special_nan;
  logic        stage_1_special_infinite;
  logic        stage_1_special_zero;
  logic        stage_1_special_sign;

  mxu_clock_gate u_gate_stage_1 (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1_total <= total;
    stage_1_exponent <= swap ? y[30:23] : x[30:23];
    stage_1_sign <= (swap || reverse) ? y[31] : x[31];
    stage_1_special_nan <= special_nan;
    stage_1_special_infinite <= special_infinite;
    stage_1_special_zero <= special_zero;
    stage_1_special_sign <= special_sign;
  end

  // stage 2: leading one
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (stage_1_total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // stage 2: normalize and round to nearest even
  logic [26:0] normal;
  logic [22:0] kept;
  logic        round_up;
  logic [22:0] kept_next;
  logic [9:0]  exponent_before;
  logic [9:0]  exponent_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] rounded;

  assign normal = 27'(stage_1_total << leading_zeros);
  assign kept = normal[26:4];
  assign round_up = normal[3] && (normal[4] || (normal[2:0] != 3'd0));
  assign kept_next = kept + 23'd1;
  assign exponent_before = {2'b00, stage_1_exponent} + 10'd1 - {5'd0, leading_zeros};
  assign exponent_final = exponent_before + {9'd0, round_up && (kept == 23'h7F_FFFF)};
  assign overflow = !exponent_final[9] && (exponent_final[8:0] >= 9'd255);
  assign underflow = exponent_final[9] || (exponent_final == 10'd0);

  always_comb begin
    if (stage_1_special_nan) begin
      rounded = FP32_QNAN;
    end else if (stage_1_special_infinite) begin
      rounded = {stage_1_special_sign, 8'hFF, 23'd0};
    end else if (stage_1_special_zero) begin
      rounded = {stage_1_special_sign, 31'd0};
    end else if (stage_1_total == 28'd0) begin
      rounded = 32'd0;
    end else if (overflow) begin
      rounded = {stage_1_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      rounded = {stage_1_sign, 31'd0};
    end else begin
      rounded = {stage_1_sign, exponent_final[7:0], round_up ? kept_next : kept};
    end
  end

  // output register, loaded from the bypass in place of a sum
  logic output_clk;

  mxu_clock_gate u_gate_output (
    .clk      (clk),
    .enable   (stage_1_valid | bypass),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (bypass)
      sum <= bypass_value;
    else
      sum <= rounded;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      stage_1_valid <= in_valid;
      sum_valid <= stage_1_valid | bypass;
    end
  end

endmodule
