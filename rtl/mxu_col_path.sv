module mxu_col_path
  import mxu_pkg::*;
(
  input  logic                 mx_clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic [COL_W-1:0]     col_in,
  input  logic [COL_TAG_W-1:0] col_in_tag,
  input  logic [COL_W-1:0]     row_even,
  input  logic [COL_W-1:0]     row_odd,
  input  logic                 pair_sum_load,
  input  logic                 max_start,
  input  logic                 sum_start,
  output logic [COL_W-1:0]     col_out,
  output logic [COL_TAG_W-1:0] col_out_tag
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // total order: -0 sorts below +0, subnormals read as zeros
  function automatic logic [31:0] fp32_flush(logic [31:0] value);
    if (value[30:23] == 8'd0)
      return {value[31], 31'd0};
    return value;
  endfunction

  function automatic logic [31:0] fp32_key(logic [31:0] value);
    if (value[31])
      return ~value;
    return {1'b1, value[30:0]};
  endfunction

  function automatic logic fp32_is_nan(logic [30:0] magnitude);
    return (&magnitude[30:23]) & (|magnitude[22:0]);
  endfunction

  function automatic logic [31:0] fp32_max(logic [31:0] x, logic [31:0] y);
    logic [31:0] x_flushed;
    logic [31:0] y_flushed;
    x_flushed = fp32_flush(x);
    y_flushed = fp32_flush(y);
    if (fp32_is_nan(x[30:0]) || fp32_is_nan(y[30:0]))
      return FP32_QNAN;
    if (fp32_key(x_flushed) >= fp32_key(y_flushed))
      return x_flushed;
    return y_flushed;
  endfunction

  // a tile whose north link is low is the head of the column
  logic link_q;

  always_ff @(posedge mx_clk)
    link_q <= col_in_tag[COL_LINK];

  logic max_in;
  logic sum_in;
  logic max_enter;
  logic sum_enter;

  assign max_in = col_in_tag[COL_VALID] & ~col_in_tag[COL_SUM];
  assign sum_in = col_in_tag[COL_VALID] & col_in_tag[COL_SUM];
  assign max_enter = link_q ? max_in : max_start;
  assign sum_enter = link_q ? sum_in : sum_start;

  // pair maximum, kept for the maximum beat from the north
  logic             pair_max_clk;
  logic [COL_W-1:0] pair_max;
  logic [COL_W-1:0] pair_max_q;

  mxu_clock_gate u_pair_max_gate (
    .clk      (mx_clk),
    .enable   (max_start),
    .scan_en  (scan_en),
    .gated_clk(pair_max_clk)
  );

  always_ff @(posedge pair_max_clk)
    pair_max_q <= pair_max;

  // pair sum, held in the adder's output register for the sum beat from the north
  logic [COL_W-1:0] pair_sum;

  // the pair adder's valid bit is not needed, the register holds until the next merge
  /* verilator lint_off UNUSEDSIGNAL */
  logic [B_PER_TILE-1:0] pair_sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // beat tags run beside the running adder
  logic beat_q;
  logic beat_sum_q;
  logic stage_sum_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [B_PER_TILE-1:0] running_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // registered north input and addend
  // The head adds its own two rows, which equals -0 + pair. A maximum beat is
  // compared with the pair maximum one stage after the input register and
  // then bypasses the adder into the south output register, so that every
  // tile input reaches a register first.
  logic [COL_W-1:0] column_in;
  logic [COL_W-1:0] addend;
  logic [COL_W-1:0] column_in_q;
  logic [COL_W-1:0] addend_q;

  always_comb begin
    for (int n = 0; n < B_PER_TILE; n++) begin
      column_in[32*n +: 32] = col_in[32*n +: 32];
      addend[32*n +: 32] = NEGATIVE_ZERO;
      if (!link_q) begin
        if (sum_start) begin
          column_in[32*n +: 32] = row_even[32*n +: 32];
          addend[32*n +: 32] = row_odd[32*n +: 32];
        end else begin
          column_in[32*n +: 32] = pair_max[32*n +: 32];
        end
      end else if (sum_in) begin
        addend[32*n +: 32] = pair_sum[32*n +: 32];
      end
    end
  end

  // maximum stage
  logic             max_beat_q;
  logic             max_clk;
  logic [COL_W-1:0] column_max;
  logic [COL_W-1:0] column_max_q;

  assign max_beat_q = beat_q & ~beat_sum_q;

  mxu_clock_gate u_max_gate (
    .clk      (mx_clk),
    .enable   (max_beat_q),
    .scan_en  (scan_en),
    .gated_clk(max_clk)
  );

  always_comb begin
    for (int n = 0; n < B_PER_TILE; n++)
      column_max[32*n +: 32] = fp32_max(column_in_q[32*n +: 32], pair_max_q[32*n +: 32]);
  end

  always_ff @(posedge max_clk)
    column_max_q <= column_max;

  logic max_out;

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      max_out <= 1'b0;
    else
      max_out <= max_beat_q;
  end

  for (genvar n = 0; n < B_PER_TILE; n++) begin : g_column
    assign pair_max[32*n +: 32] = fp32_max(row_even[32*n +: 32], row_odd[32*n +: 32]);

    mxu_rne_adder u_pair_adder (
      .clk         (mx_clk),
      .scan_en     (scan_en),
      .rst_n       (rst_n),
      .in_valid    (pair_sum_load),
      .x           (row_even[32*n +: 32]),
      .y           (row_odd[32*n +: 32]),
      .bypass      (1'b0),
      .bypass_value(32'd0),
      .sum      (pair_sum[32*n +: 32]),
      .sum_valid(pair_sum_valid[n])
    );

    mxu_rne_adder u_running_adder (
      .clk         (mx_clk),
      .scan_en     (scan_en),
      .rst_n       (rst_n),
      .in_valid    (beat_sum_q),
      .x           (column_in_q[32*n +: 32]),
      .y           (addend_q[32*n +: 32]),
      .bypass      (max_out),
      .bypass_value(column_max_q[32*n +: 32]),
      .sum      (col_out[32*n +: 32]),
      .sum_valid(running_valid[n])
    );
  end

  // loaded only for a beat, which is the only cycle that reads them
  logic column_clk;

  mxu_clock_gate u_column_gate (
    .clk      (mx_clk),
    .enable   (max_enter | sum_enter),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_in_q <= column_in;
    addend_q <= addend;
  end

  // the running adder's output register is the south output, every lane column keeps the same time
  logic sum_out_q;
  logic link_out_q;

  always_ff @(posedge mx_clk) begin
    link_out_q <= 1'b1;
    if (!rst_n) begin
      beat_q <= 1'b0;
      beat_sum_q <= 1'b0;
      stage_sum_q <= 1'b0;
      sum_out_q <= 1'b0;
    end else begin
      beat_q <= max_enter | sum_enter;
      beat_sum_q <= sum_enter;
      stage_sum_q <= beat_sum_q;
      sum_out_q <= stage_sum_q;
    end
  end

  always_comb begin
    col_out_tag = '0;
    col_out_tag[COL_VALID] = running_valid[0];
    col_out_tag[COL_SUM] = sum_out_q;
    col_out_tag[COL_LINK] = link_out_q;
  end

endmodule
