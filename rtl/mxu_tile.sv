module mxu_tile
  import mxu_pkg::*;
(
  input  logic [AB_W-1:0]      ab_in,
  input  logic [CTL_W-1:0]     ab_ctl_in,
  input  logic                 mx_rst_n,
  output logic [DN_W-1:0]      dn_out,
  output logic [DN_TAG_W-1:0]  dn_out_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_in_e,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 scan_out_w,
  output logic [AB_W-1:0]      ab_out,
  output logic [CTL_W-1:0]     ab_ctl_out,
  output logic                 rst_n_east,
  input  logic [DN_W-1:0]      dn_in,
  input  logic [DN_TAG_W-1:0]  dn_in_tag,
  output logic                 scan_out_e,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_in_w,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COL_W-1:0]     col_in,
  input  logic [COL_TAG_W-1:0] col_in_tag,
  output logic [COL_W-1:0]     col_out,
  output logic [COL_TAG_W-1:0] col_out_tag,
  input  logic                 mx_clk,
  input  logic                 scan_en
);

  localparam int A_BITS = 16 * A_PER_TILE;
  localparam int B_BITS = 16 * B_PER_TILE;
  localparam int B_REST = 16 * (B_ELEMS - B_PER_TILE);

  // scan chains are stitched in the layout
  assign scan_out_e = 1'b0;
  assign scan_out_w = 1'b0;

  // west input registers
  logic [CTL_W-1:0]  ctl_q;
  logic              rst_n;

  always_ff @(posedge mx_clk)
    rst_n <= mx_rst_n;

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      ctl_q <= '0;
    else
      ctl_q <= ab_ctl_in;
  end

  // east forward registers, B rotated by this tile's share
  always_ff @(posedge mx_clk) begin
    ab_out[A_LSB +: A_BITS] <= ab_in[A_LSB +: A_BITS];
    ab_out[B_LSB +: B_REST] <= ab_in[B_LSB + B_BITS +: B_REST];
    ab_out[B_LSB + B_REST +: B_BITS] <= ab_in[B_LSB +: B_BITS];
    rst_n_east <= mx_rst_n;
  end

  // the lanes read their share from the forward registers, which hold the same beat
  logic [A_BITS-1:0] a_share;
  logic [B_BITS-1:0] b_share;

  assign a_share = ab_out[A_LSB +: A_BITS];
  assign b_share = ab_out[B_LSB + B_REST +: B_BITS];

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      ab_ctl_out <= '0;
    else
      ab_ctl_out <= ab_ctl_in;
  end

  // lanes: row 0 is element 2R of A, row 1 is element 2R+1
  logic [COL_W-1:0] row_even;
  logic [COL_W-1:0] row_odd;

  // every lane finishes its merge in the same cycle, so lane (0, 0) paces the drain
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][B_PER_TILE-1:0] lane_done;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar n = 0; n < B_PER_TILE; n++) begin : g_lane
    mxu_lane u_lane_even (
      .clk        (mx_clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .a          (a_share[0 +: 16]),
      .b          (b_share[16*n +: 16]),
      .ctl        (ctl_q),
      .result     (row_even[32*n +: 32]),
      .result_done(lane_done[0][n])
    );

    mxu_lane u_lane_odd (
      .clk        (mx_clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .a          (a_share[16 +: 16]),
      .b          (b_share[16*n +: 16]),
      .ctl        (ctl_q),
      .result     (row_odd[32*n +: 32]),
      .result_done(lane_done[1][n])
    );
  end

  logic merge_done;

  assign merge_done = lane_done[0][0];

  // drain selection of the product, delayed with its last operand to the end of the merge
  // A product without drain lets the next last follow seven edges later, before its own
  // merge is done, so the selection cannot be held in one register.
  localparam int SEL_DELAY = 12;

  logic [SEL_DELAY-1:0][2:0] sel_line;
  logic [2:0]                sel_next;
  logic [2:0]                done_sel;
  logic [2:0]                step7_sel;

  assign sel_next = (ctl_q[CTL_VALID] && ctl_q[CTL_LAST] && !ctl_q[CTL_SEED]) ? ctl_q[CTL_SEL +: 3] : '0;
  assign done_sel = sel_line[SEL_DELAY-2];
  assign step7_sel = sel_line[SEL_DELAY-1];

  // The line is held while it and its input are all zeros, since a shift would
  // leave it unchanged. The maximum bit of the last stage is never read.
  logic sel_busy;
  logic sel_clk;

  assign sel_busy = (|sel_next) | (|sel_line[SEL_DELAY-2:0]) | step7_sel[SEL_ROWS] | step7_sel[SEL_SUM];

  mxu_clock_gate u_sel_gate (
    .clk      (mx_clk),
    .enable   (sel_busy),
    .scan_en  (scan_en),
    .gated_clk(sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_line[0] <= sel_next;
    for (int i = 1; i < SEL_DELAY; i++)
      sel_line[i] <= sel_line[i-1];
  end

  // drain schedule: merge_done is high in the cycle before edge W+7
  logic step7_q;

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      step7_q <= 1'b0;
    else
      step7_q <= merge_done;
  end

  logic row_even_load;
  logic row_odd_load;

  assign row_even_load = merge_done & done_sel[SEL_ROWS];
  assign row_odd_load = step7_q & step7_sel[SEL_ROWS];

  // column path: the head starts the maximum at W+7 and the sum at W+8
  mxu_col_path u_col_path (
    .mx_clk       (mx_clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .col_in       (col_in),
    .col_in_tag   (col_in_tag),
    .row_even     (row_even),
    .row_odd      (row_odd),
    .pair_sum_load(merge_done & done_sel[SEL_SUM]),
    .max_start    (merge_done & done_sel[SEL_MAX]),
    .sum_start    (step7_q & step7_sel[SEL_SUM]),
    .col_out      (col_out),
    .col_out_tag  (col_out_tag)
  );

  // drain chain: own rows first, then beats from the east, then a column beat in a free cycle
  logic [DN_W-1:0]     chain_data;
  logic [DN_TAG_W-1:0] chain_tag;
  logic [1:0]          col_kind;

  assign col_kind = col_out_tag[COL_SUM] ? KIND_SUM : KIND_MAX;

  always_comb begin
    chain_data = dn_in;
    chain_tag = '0;
    if (row_even_load) begin
      chain_data = row_even;
      chain_tag = {KIND_ROW, 1'b1};
    end else if (row_odd_load) begin
      chain_data = row_odd;
      chain_tag = {KIND_ROW, 1'b1};
    end else if (dn_in_tag[DN_VALID]) begin
      chain_tag = dn_in_tag;
    end else if (col_out_tag[COL_VALID]) begin
      chain_data = col_out;
      chain_tag = {col_kind, 1'b1};
    end
  end

  // the data register loads only with a valid beat, every reader qualifies it with the tag
  logic dn_clk;

  mxu_clock_gate u_dn_gate (
    .clk      (mx_clk),
    .enable   (chain_tag[DN_VALID]),
    .scan_en  (scan_en),
    .gated_clk(dn_clk)
  );

  always_ff @(posedge dn_clk)
    dn_out <= chain_data;

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      dn_out_tag <= '0;
    else
      dn_out_tag <= chain_tag;
  end

endmodule
