module mxu_acc_adder
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_e1,
  input  logic        load_e2,
  input  logic        nearest,
  input  logic        pass,
  input  logic [31:0] pass_value,
  input  logic [31:0] x,
  input  logic        y_sign,
  input  logic [9:0]  y_exponent,
  input  logic [22:0] y_fraction,
  input  logic        y_zero,
  input  logic        y_infinite,
  input  logic        y_nan,
  input  logic [15:0] random,
  output logic [31:0] sum,
  output logic [31:0] pass_out
);

  // e1: operand fields
  logic        x_zero;
  logic        x_top;
  logic        x_infinite;
  logic        x_nan;
  logic [9:0]  x_exponent;
  logic [23:0] x_significand;
  logic [23:0] y_significand;

  assign x_exponent = {2'b00, x[30:23]};
  assign x_zero = (x[30:23] == 8'h00);
  assign x_top = (x[30:23] == 8'hFF);
  assign x_infinite = x_top && (x[22:0] == 23'd0);
  assign x_nan = x_top && (x[22:0] != 23'd0);
  assign x_significand = x_zero ? 24'd0 : {1'b1, x[22:0]};
  assign y_significand = y_zero ? 24'd0 : {1'b1, y_fraction};

  // e1: order by exponent, shift the smaller one
  // With equal exponents nothing is shifted, and reverse puts the larger
  // significand first after the shifter, so that the significand compare
  // stays off the shifter's select path.
  logic [9:0]  difference_xy;
  logic [9:0]  difference_yx;
  logic        y_exponent_larger;
  logic        exponent_equal;
  logic        y_significand_larger;
  logic        swap;
  logic        reverse;
  logic [9:0]  distance;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [9:0]  big_exponent;
  logic        big_sign;

  assign difference_xy = x_exponent - y_exponent;
  assign difference_yx = y_exponent - x_exponent;
  assign y_exponent_larger = difference_xy[9];
  assign exponent_equal = (x_exponent == y_exponent);
  assign y_significand_larger = (y_significand > x_significand);
  assign swap = x_zero || (!y_zero && y_exponent_larger);
  assign reverse = !x_zero && !y_zero && exponent_equal && y_significand_larger;
  assign distance = y_exponent_larger ? difference_yx : difference_xy;
  assign big_significand = swap ? y_significand : x_significand;
  assign small_significand = swap ? x_significand : y_significand;
  assign big_exponent = swap ? y_exponent : x_exponent;
  assign big_sign = (swap || reverse) ? y_sign : x[31];

  // e1: align the smaller operand
  // Bit 0 collects every bit shifted below the window, so that an effective
  // subtraction borrows from it.
  logic [40:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [41:0] aligned;

  assign shifted = (distance[9:6] != 4'd0) ? 41'd0 : ({small_significand, 17'd0} >> distance[5:0]);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = (distance >= 10'(i + 18));
    end
  end

  assign sticky = |(small_significand & sticky_mask);
  assign aligned = {shifted, sticky};

  // e1: special cases
  logic special_nan;
  logic special_infinite;
  logic special_zero;
  logic special_sign;

  assign special_nan = x_nan || y_nan || (x_infinite && y_infinite && (x[31] != y_sign));
  assign special_infinite = x_infinite || y_infinite;
  assign special_zero = x_zero && y_zero;
  assign special_sign = x_infinite ? x[31] : (y_infinite ? y_sign : (x[31] && y_sign));

  // e1 register
  logic        e1_clk;
  logic [23:0] e1_big_significand;
  logic [41:0] e1_aligned;
  logic [9:0]  e1_big_exponent;
  logic        e1_sign;
  logic        e1_subtract;
  logic        e1_nearest;
  logic        e1_special_nan;
  logic        e1_special_infinite;
  logic        e1_special_zero;
  logic        e1_special_sign;

  mxu_clock_gate u_gate_e1 (
    .clk      (clk),
    .enable   (load_e1),
    .scan_en  (scan_en),
    .gated_clk(e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    if (pass) begin
      e1_big_significand <= pass_value[23:0];
      e1_big_exponent <= {2'b00, pass_value[31:24]};
    end else if (reverse) begin
      e1_big_significand <= y_significand;
      e1_big_exponent <= big_exponent;
    end else begin
      e1_big_significand <= big_significand;
      e1_big_exponent <= big_exponent;
    end
    if (reverse) begin
      e1_aligned <= {x_significand, aligned[17:0]};
    end else begin
      e1_aligned <= aligned;
    end
    e1_sign <= big_sign;
    e1_subtract <= (x[31] != y_sign) && !pass;
    e1_nearest <= nearest;
    e1_special_nan <= special_nan;
    e1_special_infinite <= special_infinite;
    e1_special_zero <= special_zero;
    e1_special_sign <= special_sign;
  end

  // e2: add
  logic [42:0] big_wide;
  logic [42:0] total;

  assign big_wide = {1'b0, e1_big_significand, 18'd0};
  assign total = e1_subtract ? (big_wide - {1'b0, e1_aligned}) : (big_wide + {1'b0, e1_aligned});

  // e2: leading one
  logic [5:0] leading_zeros;
  logic       total_zero;

  always_comb begin
    leading_zeros = 6'd0;
    for (int i = 0; i < 43; i++) begin
      if (total[i]) begin
        leading_zeros = 6'(42 - i);
      end
    end
  end

  assign total_zero = (total == 43'd0);

  // e2 register
  logic        e2_clk;
  logic [42:0] e2_total;
  logic [5:0]  e2_leading_zeros;
  logic        e2_total_zero;
  logic [9:0]  e2_big_exponent;
  logic        e2_sign;
  logic        e2_nearest;
  logic        e2_special_nan;
  logic        e2_special_infinite;
  logic        e2_special_zero;
  logic        e2_special_sign;

  mxu_clock_gate u_gate_e2 (
    .clk      (clk),
    .enable   (load_e2),
    .scan_en  (scan_en),
    .gated_clk(e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_total <= total;
    e2_leading_zeros <= leading_zeros;
    e2_total_zero <= total_zero;
    e2_big_exponent <= e1_big_exponent;
    e2_sign <= e1_sign;
    e2_nearest <= e1_nearest;
    e2_special_nan <= e1_special_nan;
    e2_special_infinite <= e1_special_infinite;
    e2_special_zero <= e1_special_zero;
    e2_special_sign <= e1_special_sign;
  end

  assign pass_out = {e2_big_exponent[7:0], e2_total[41:18]};

  // e3: normalize, dropping the leading one
  logic [41:0] normal;
  logic [22:0] kept;
  logic [15:0] window;
  logic [9:0]  exponent_before;
  logic [9:0]  exponent_after;

  assign normal = 42'(e2_total << e2_leading_zeros);
  assign kept = normal[41:19];
  assign window = normal[18:3];
  assign exponent_before = e2_big_exponent + 10'd1 - {4'd0, e2_leading_zeros};
  assign exponent_after = e2_big_exponent + 10'd2 - {4'd0, e2_leading_zeros};

  // e3: round, stochastic on the carry out of window + random
  logic        round_stochastic;
  logic        round_nearest;
  logic        round_up;
  logic [22:0] kept_next;
  logic        kept_full;
  logic [9:0]  exponent_final;
  logic [22:0] fraction_final;
  logic        overflow;
  logic        underflow;

  assign round_stochastic = (window > ~random);
  assign round_nearest = normal[18] && (normal[19] || (normal[17:0] != 18'd0));
  assign round_up = e2_nearest ? round_nearest : round_stochastic;
  assign kept_next = kept + 23'd1;
  assign kept_full = (kept == 23'h7F_FFFF);
  assign exponent_final = (round_up && kept_full) ? exponent_after : exponent_before;
  assign fraction_final = round_up ? kept_next : kept;
  assign overflow = !exponent_final[9] && (exponent_final[8:0] >= 9'd255);
  assign underflow = exponent_final[9] || (exponent_final == 10'd0);

  // e3: result
  always_comb begin
    if (e2_special_nan) begin
      sum = FP32_QNAN;
    end else if (e2_special_infinite) begin
      sum = {e2_special_sign, 8'hFF, 23'd0};
    end else if (e2_special_zero) begin
      sum = {e2_special_sign, 31'd0};
    end else if (e2_total_zero) begin
      sum = 32'd0;
    end else if (overflow) begin
      sum = {e2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum = {e2_sign, 31'd0};
    end else begin
      sum = {e2_sign, exponent_final[7:0], fraction_final};
    end
  end

endmodule
