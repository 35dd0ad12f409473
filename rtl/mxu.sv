module mxu
  import mxu_pkg::*;
(
  input  logic                   mx_clk,
  input  logic                   mx_rst_n,
  input  logic                   op_valid,
  input  logic [2:0]             op_type,
  input  logic [255:0]           op_data,
  output logic                   op_ready,
  output logic                   dr_valid,
  output logic [1:0]             dr_kind,
  output logic [2:0]             dr_index,
  output logic [255:0]           dr_data,
  input  logic                   dr_ready,
  output logic                   st_busy,
  output logic                   st_error,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // operands, control and reset run east: ab_R_C enters tile (R, C) at its west edge
  logic [AB_W-1:0]      ab_0_0;
  logic [CTL_W-1:0]     ctl_0_0;
  logic                 rst_n_0_0;
  logic [AB_W-1:0]      ab_0_1;
  logic [CTL_W-1:0]     ctl_0_1;
  logic                 rst_n_0_1;
  logic [AB_W-1:0]      ab_0_2;
  logic [CTL_W-1:0]     ctl_0_2;
  logic                 rst_n_0_2;
  logic [AB_W-1:0]      ab_0_3;
  logic [CTL_W-1:0]     ctl_0_3;
  logic                 rst_n_0_3;
  logic [AB_W-1:0]      ab_1_0;
  logic [CTL_W-1:0]     ctl_1_0;
  logic                 rst_n_1_0;
  logic [AB_W-1:0]      ab_1_1;
  logic [CTL_W-1:0]     ctl_1_1;
  logic                 rst_n_1_1;
  logic [AB_W-1:0]      ab_1_2;
  logic [CTL_W-1:0]     ctl_1_2;
  logic                 rst_n_1_2;
  logic [AB_W-1:0]      ab_1_3;
  logic [CTL_W-1:0]     ctl_1_3;
  logic                 rst_n_1_3;
  logic [AB_W-1:0]      ab_2_0;
  logic [CTL_W-1:0]     ctl_2_0;
  logic                 rst_n_2_0;
  logic [AB_W-1:0]      ab_2_1;
  logic [CTL_W-1:0]     ctl_2_1;
  logic                 rst_n_2_1;
  logic [AB_W-1:0]      ab_2_2;
  logic [CTL_W-1:0]     ctl_2_2;
  logic                 rst_n_2_2;
  logic [AB_W-1:0]      ab_2_3;
  logic [CTL_W-1:0]     ctl_2_3;
  logic                 rst_n_2_3;
  logic [AB_W-1:0]      ab_3_0;
  logic [CTL_W-1:0]     ctl_3_0;
  logic                 rst_n_3_0;
  logic [AB_W-1:0]      ab_3_1;
  logic [CTL_W-1:0]     ctl_3_1;
  logic                 rst_n_3_1;
  logic [AB_W-1:0]      ab_3_2;
  logic [CTL_W-1:0]     ctl_3_2;
  logic                 rst_n_3_2;
  logic [AB_W-1:0]      ab_3_3;
  logic [CTL_W-1:0]     ctl_3_3;
  logic                 rst_n_3_3;

  // drain chains run west: dn_R_C leaves tile (R, C) at its west edge
  logic [DN_W-1:0]      dn_0_0;
  logic [DN_TAG_W-1:0]  dn_tag_0_0;
  logic [DN_W-1:0]      dn_0_1;
  logic [DN_TAG_W-1:0]  dn_tag_0_1;
  logic [DN_W-1:0]      dn_0_2;
  logic [DN_TAG_W-1:0]  dn_tag_0_2;
  logic [DN_W-1:0]      dn_0_3;
  logic [DN_TAG_W-1:0]  dn_tag_0_3;
  logic [DN_W-1:0]      dn_1_0;
  logic [DN_TAG_W-1:0]  dn_tag_1_0;
  logic [DN_W-1:0]      dn_1_1;
  logic [DN_TAG_W-1:0]  dn_tag_1_1;
  logic [DN_W-1:0]      dn_1_2;
  logic [DN_TAG_W-1:0]  dn_tag_1_2;
  logic [DN_W-1:0]      dn_1_3;
  logic [DN_TAG_W-1:0]  dn_tag_1_3;
  logic [DN_W-1:0]      dn_2_0;
  logic [DN_TAG_W-1:0]  dn_tag_2_0;
  logic [DN_W-1:0]      dn_2_1;
  logic [DN_TAG_W-1:0]  dn_tag_2_1;
  logic [DN_W-1:0]      dn_2_2;
  logic [DN_TAG_W-1:0]  dn_tag_2_2;
  logic [DN_W-1:0]      dn_2_3;
  logic [DN_TAG_W-1:0]  dn_tag_2_3;
  logic [DN_W-1:0]      dn_3_0;
  logic [DN_TAG_W-1:0]  dn_tag_3_0;
  logic [DN_W-1:0]      dn_3_1;
  logic [DN_TAG_W-1:0]  dn_tag_3_1;
  logic [DN_W-1:0]      dn_3_2;
  logic [DN_TAG_W-1:0]  dn_tag_3_2;
  logic [DN_W-1:0]      dn_3_3;
  logic [DN_TAG_W-1:0]  dn_tag_3_3;

  // column results run south: col_R_C leaves tile (R, C) at its south edge
  logic [COL_W-1:0]     col_0_0;
  logic [COL_TAG_W-1:0] col_tag_0_0;
  logic [COL_W-1:0]     col_0_1;
  logic [COL_TAG_W-1:0] col_tag_0_1;
  logic [COL_W-1:0]     col_0_2;
  logic [COL_TAG_W-1:0] col_tag_0_2;
  logic [COL_W-1:0]     col_0_3;
  logic [COL_TAG_W-1:0] col_tag_0_3;
  logic [COL_W-1:0]     col_1_0;
  logic [COL_TAG_W-1:0] col_tag_1_0;
  logic [COL_W-1:0]     col_1_1;
  logic [COL_TAG_W-1:0] col_tag_1_1;
  logic [COL_W-1:0]     col_1_2;
  logic [COL_TAG_W-1:0] col_tag_1_2;
  logic [COL_W-1:0]     col_1_3;
  logic [COL_TAG_W-1:0] col_tag_1_3;
  logic [COL_W-1:0]     col_2_0;
  logic [COL_TAG_W-1:0] col_tag_2_0;
  logic [COL_W-1:0]     col_2_1;
  logic [COL_TAG_W-1:0] col_tag_2_1;
  logic [COL_W-1:0]     col_2_2;
  logic [COL_TAG_W-1:0] col_tag_2_2;
  logic [COL_W-1:0]     col_2_3;
  logic [COL_TAG_W-1:0] col_tag_2_3;

  // scan: scan_e_R_C and scan_w_R_C leave tile (R, C) on its e and w chains
  logic                 scan_e_0_0;
  logic                 scan_w_0_0;
  logic                 scan_e_0_1;
  logic                 scan_w_0_1;
  logic                 scan_e_0_2;
  logic                 scan_w_0_2;
  logic                 scan_e_0_3;
  logic                 scan_w_0_3;
  logic                 scan_e_1_0;
  logic                 scan_w_1_0;
  logic                 scan_e_1_1;
  logic                 scan_w_1_1;
  logic                 scan_e_1_2;
  logic                 scan_w_1_2;
  logic                 scan_e_1_3;
  logic                 scan_w_1_3;
  logic                 scan_e_2_0;
  logic                 scan_w_2_0;
  logic                 scan_e_2_1;
  logic                 scan_w_2_1;
  logic                 scan_e_2_2;
  logic                 scan_w_2_2;
  logic                 scan_e_2_3;
  logic                 scan_w_2_3;
  logic                 scan_e_3_0;
  logic                 scan_w_3_0;
  logic                 scan_e_3_1;
  logic                 scan_w_3_1;
  logic                 scan_e_3_2;
  logic                 scan_w_3_2;
  logic                 scan_e_3_3;
  logic                 scan_w_3_3;

  // the east column's forward outputs and the south row's column outputs are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AB_W-1:0]      ab_0_4;
  logic [CTL_W-1:0]     ctl_0_4;
  logic                 rst_n_0_4;
  logic [AB_W-1:0]      ab_1_4;
  logic [CTL_W-1:0]     ctl_1_4;
  logic                 rst_n_1_4;
  logic [AB_W-1:0]      ab_2_4;
  logic [CTL_W-1:0]     ctl_2_4;
  logic                 rst_n_2_4;
  logic [AB_W-1:0]      ab_3_4;
  logic [CTL_W-1:0]     ctl_3_4;
  logic                 rst_n_3_4;
  logic [COL_W-1:0]     col_3_0;
  logic [COL_TAG_W-1:0] col_tag_3_0;
  logic [COL_W-1:0]     col_3_1;
  logic [COL_TAG_W-1:0] col_tag_3_1;
  logic [COL_W-1:0]     col_3_2;
  logic [COL_TAG_W-1:0] col_tag_3_2;
  logic [COL_W-1:0]     col_3_3;
  logic [COL_TAG_W-1:0] col_tag_3_3;
  /* verilator lint_on UNUSEDSIGNAL */

  mxu_strip u_strip (
    .mx_clk    (mx_clk),
    .mx_rst_n  (mx_rst_n),
    .op_valid  (op_valid),
    .op_type   (op_type),
    .op_data   (op_data),
    .op_ready  (op_ready),
    .dr_valid  (dr_valid),
    .dr_kind   (dr_kind),
    .dr_index  (dr_index),
    .dr_data   (dr_data),
    .dr_ready  (dr_ready),
    .st_busy   (st_busy),
    .st_error  (st_error),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .ab_out    ({ab_3_0, ab_2_0, ab_1_0, ab_0_0}),
    .ab_ctl_out({ctl_3_0, ctl_2_0, ctl_1_0, ctl_0_0}),
    .rst_n_east({rst_n_3_0, rst_n_2_0, rst_n_1_0, rst_n_0_0}),
    .dn_in     ({dn_3_0, dn_2_0, dn_1_0, dn_0_0}),
    .dn_in_tag ({dn_tag_3_0, dn_tag_2_0, dn_tag_1_0, dn_tag_0_0})
  );

  // tile row 0, scan chain 0 turns at the east margin
  assign scan_out[0] = scan_w_0_0;

  mxu_tile u_tile_0_0 (
    .ab_in      (ab_0_0),
    .ab_ctl_in  (ctl_0_0),
    .mx_rst_n   (rst_n_0_0),
    .dn_out     (dn_0_0),
    .dn_out_tag (dn_tag_0_0),
    .scan_in_e  (scan_in[0]),
    .scan_out_w (scan_w_0_0),
    .ab_out     (ab_0_1),
    .ab_ctl_out (ctl_0_1),
    .rst_n_east (rst_n_0_1),
    .dn_in      (dn_0_1),
    .dn_in_tag  (dn_tag_0_1),
    .scan_out_e (scan_e_0_0),
    .scan_in_w  (scan_w_0_1),
    .col_in     ('0),
    .col_in_tag ('0),
    .col_out    (col_0_0),
    .col_out_tag(col_tag_0_0),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_0_1 (
    .ab_in      (ab_0_1),
    .ab_ctl_in  (ctl_0_1),
    .mx_rst_n   (rst_n_0_1),
    .dn_out     (dn_0_1),
    .dn_out_tag (dn_tag_0_1),
    .scan_in_e  (scan_e_0_0),
    .scan_out_w (scan_w_0_1),
    .ab_out     (ab_0_2),
    .ab_ctl_out (ctl_0_2),
    .rst_n_east (rst_n_0_2),
    .dn_in      (dn_0_2),
    .dn_in_tag  (dn_tag_0_2),
    .scan_out_e (scan_e_0_1),
    .scan_in_w  (scan_w_0_2),
    .col_in     ('0),
    .col_in_tag ('0),
    .col_out    (col_0_1),
    .col_out_tag(col_tag_0_1),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_0_2 (
    .ab_in      (ab_0_2),
    .ab_ctl_in  (ctl_0_2),
    .mx_rst_n   (rst_n_0_2),
    .dn_out     (dn_0_2),
    .dn_out_tag (dn_tag_0_2),
    .scan_in_e  (scan_e_0_1),
    .scan_out_w (scan_w_0_2),
    .ab_out     (ab_0_3),
    .ab_ctl_out (ctl_0_3),
    .rst_n_east (rst_n_0_3),
    .dn_in      (dn_0_3),
    .dn_in_tag  (dn_tag_0_3),
    .scan_out_e (scan_e_0_2),
    .scan_in_w  (scan_w_0_3),
    .col_in     ('0),
    .col_in_tag ('0),
    .col_out    (col_0_2),
    .col_out_tag(col_tag_0_2),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_0_3 (
    .ab_in      (ab_0_3),
    .ab_ctl_in  (ctl_0_3),
    .mx_rst_n   (rst_n_0_3),
    .dn_out     (dn_0_3),
    .dn_out_tag (dn_tag_0_3),
    .scan_in_e  (scan_e_0_2),
    .scan_out_w (scan_w_0_3),
    .ab_out     (ab_0_4),
    .ab_ctl_out (ctl_0_4),
    .rst_n_east (rst_n_0_4),
    .dn_in      ('0),
    .dn_in_tag  ('0),
    .scan_out_e (scan_e_0_3),
    .scan_in_w  (scan_e_0_3),
    .col_in     ('0),
    .col_in_tag ('0),
    .col_out    (col_0_3),
    .col_out_tag(col_tag_0_3),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  // tile row 1, scan chain 1 turns at the east margin
  assign scan_out[1] = scan_w_1_0;

  mxu_tile u_tile_1_0 (
    .ab_in      (ab_1_0),
    .ab_ctl_in  (ctl_1_0),
    .mx_rst_n   (rst_n_1_0),
    .dn_out     (dn_1_0),
    .dn_out_tag (dn_tag_1_0),
    .scan_in_e  (scan_in[1]),
    .scan_out_w (scan_w_1_0),
    .ab_out     (ab_1_1),
    .ab_ctl_out (ctl_1_1),
    .rst_n_east (rst_n_1_1),
    .dn_in      (dn_1_1),
    .dn_in_tag  (dn_tag_1_1),
    .scan_out_e (scan_e_1_0),
    .scan_in_w  (scan_w_1_1),
    .col_in     (col_0_0),
    .col_in_tag (col_tag_0_0),
    .col_out    (col_1_0),
    .col_out_tag(col_tag_1_0),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_1_1 (
    .ab_in      (ab_1_1),
    .ab_ctl_in  (ctl_1_1),
    .mx_rst_n   (rst_n_1_1),
    .dn_out     (dn_1_1),
    .dn_out_tag (dn_tag_1_1),
    .scan_in_e  (scan_e_1_0),
    .scan_out_w (scan_w_1_1),
    .ab_out     (ab_1_2),
    .ab_ctl_out (ctl_1_2),
    .rst_n_east (rst_n_1_2),
    .dn_in      (dn_1_2),
    .dn_in_tag  (dn_tag_1_2),
    .scan_out_e (scan_e_1_1),
    .scan_in_w  (scan_w_1_2),
    .col_in     (col_0_1),
    .col_in_tag (col_tag_0_1),
    .col_out    (col_1_1),
    .col_out_tag(col_tag_1_1),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_1_2 (
    .ab_in      (ab_1_2),
    .ab_ctl_in  (ctl_1_2),
    .mx_rst_n   (rst_n_1_2),
    .dn_out     (dn_1_2),
    .dn_out_tag (dn_tag_1_2),
    .scan_in_e  (scan_e_1_1),
    .scan_out_w (scan_w_1_2),
    .ab_out     (ab_1_3),
    .ab_ctl_out (ctl_1_3),
    .rst_n_east (rst_n_1_3),
    .dn_in      (dn_1_3),
    .dn_in_tag  (dn_tag_1_3),
    .scan_out_e (scan_e_1_2),
    .scan_in_w  (scan_w_1_3),
    .col_in     (col_0_2),
    .col_in_tag (col_tag_0_2),
    .col_out    (col_1_2),
    .col_out_tag(col_tag_1_2),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_1_3 (
    .ab_in      (ab_1_3),
    .ab_ctl_in  (ctl_1_3),
    .mx_rst_n   (rst_n_1_3),
    .dn_out     (dn_1_3),
    .dn_out_tag (dn_tag_1_3),
    .scan_in_e  (scan_e_1_2),
    .scan_out_w (scan_w_1_3),
    .ab_out     (ab_1_4),
    .ab_ctl_out (ctl_1_4),
    .rst_n_east (rst_n_1_4),
    .dn_in      ('0),
    .dn_in_tag  ('0),
    .scan_out_e (scan_e_1_3),
    .scan_in_w  (scan_e_1_3),
    .col_in     (col_0_3),
    .col_in_tag (col_tag_0_3),
    .col_out    (col_1_3),
    .col_out_tag(col_tag_1_3),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  // tile row 2, scan chain 2 turns at the east margin
  assign scan_out[2] = scan_w_2_0;

  mxu_tile u_tile_2_0 (
    .ab_in      (ab_2_0),
    .ab_ctl_in  (ctl_2_0),
    .mx_rst_n   (rst_n_2_0),
    .dn_out     (dn_2_0),
    .dn_out_tag (dn_tag_2_0),
    .scan_in_e  (scan_in[2]),
    .scan_out_w (scan_w_2_0),
    .ab_out     (ab_2_1),
    .ab_ctl_out (ctl_2_1),
    .rst_n_east (rst_n_2_1),
    .dn_in      (dn_2_1),
    .dn_in_tag  (dn_tag_2_1),
    .scan_out_e (scan_e_2_0),
    .scan_in_w  (scan_w_2_1),
    .col_in     (col_1_0),
    .col_in_tag (col_tag_1_0),
    .col_out    (col_2_0),
    .col_out_tag(col_tag_2_0),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_2_1 (
    .ab_in      (ab_2_1),
    .ab_ctl_in  (ctl_2_1),
    .mx_rst_n   (rst_n_2_1),
    .dn_out     (dn_2_1),
    .dn_out_tag (dn_tag_2_1),
    .scan_in_e  (scan_e_2_0),
    .scan_out_w (scan_w_2_1),
    .ab_out     (ab_2_2),
    .ab_ctl_out (ctl_2_2),
    .rst_n_east (rst_n_2_2),
    .dn_in      (dn_2_2),
    .dn_in_tag  (dn_tag_2_2),
    .scan_out_e (scan_e_2_1),
    .scan_in_w  (scan_w_2_2),
    .col_in     (col_1_1),
    .col_in_tag (col_tag_1_1),
    .col_out    (col_2_1),
    .col_out_tag(col_tag_2_1),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_2_2 (
    .ab_in      (ab_2_2),
    .ab_ctl_in  (ctl_2_2),
    .mx_rst_n   (rst_n_2_2),
    .dn_out     (dn_2_2),
    .dn_out_tag (dn_tag_2_2),
    .scan_in_e  (scan_e_2_1),
    .scan_out_w (scan_w_2_2),
    .ab_out     (ab_2_3),
    .ab_ctl_out (ctl_2_3),
    .rst_n_east (rst_n_2_3),
    .dn_in      (dn_2_3),
    .dn_in_tag  (dn_tag_2_3),
    .scan_out_e (scan_e_2_2),
    .scan_in_w  (scan_w_2_3),
    .col_in     (col_1_2),
    .col_in_tag (col_tag_1_2),
    .col_out    (col_2_2),
    .col_out_tag(col_tag_2_2),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_2_3 (
    .ab_in      (ab_2_3),
    .ab_ctl_in  (ctl_2_3),
    .mx_rst_n   (rst_n_2_3),
    .dn_out     (dn_2_3),
    .dn_out_tag (dn_tag_2_3),
    .scan_in_e  (scan_e_2_2),
    .scan_out_w (scan_w_2_3),
    .ab_out     (ab_2_4),
    .ab_ctl_out (ctl_2_4),
    .rst_n_east (rst_n_2_4),
    .dn_in      ('0),
    .dn_in_tag  ('0),
    .scan_out_e (scan_e_2_3),
    .scan_in_w  (scan_e_2_3),
    .col_in     (col_1_3),
    .col_in_tag (col_tag_1_3),
    .col_out    (col_2_3),
    .col_out_tag(col_tag_2_3),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  // tile row 3, scan chain 3 turns at the east margin
  assign scan_out[3] = scan_w_3_0;

  mxu_tile u_tile_3_0 (
    .ab_in      (ab_3_0),
    .ab_ctl_in  (ctl_3_0),
    .mx_rst_n   (rst_n_3_0),
    .dn_out     (dn_3_0),
    .dn_out_tag (dn_tag_3_0),
    .scan_in_e  (scan_in[3]),
    .scan_out_w (scan_w_3_0),
    .ab_out     (ab_3_1),
    .ab_ctl_out (ctl_3_1),
    .rst_n_east (rst_n_3_1),
    .dn_in      (dn_3_1),
    .dn_in_tag  (dn_tag_3_1),
    .scan_out_e (scan_e_3_0),
    .scan_in_w  (scan_w_3_1),
    .col_in     (col_2_0),
    .col_in_tag (col_tag_2_0),
    .col_out    (col_3_0),
    .col_out_tag(col_tag_3_0),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_3_1 (
    .ab_in      (ab_3_1),
    .ab_ctl_in  (ctl_3_1),
    .mx_rst_n   (rst_n_3_1),
    .dn_out     (dn_3_1),
    .dn_out_tag (dn_tag_3_1),
    .scan_in_e  (scan_e_3_0),
    .scan_out_w (scan_w_3_1),
    .ab_out     (ab_3_2),
    .ab_ctl_out (ctl_3_2),
    .rst_n_east (rst_n_3_2),
    .dn_in      (dn_3_2),
    .dn_in_tag  (dn_tag_3_2),
    .scan_out_e (scan_e_3_1),
    .scan_in_w  (scan_w_3_2),
    .col_in     (col_2_1),
    .col_in_tag (col_tag_2_1),
    .col_out    (col_3_1),
    .col_out_tag(col_tag_3_1),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_3_2 (
    .ab_in      (ab_3_2),
    .ab_ctl_in  (ctl_3_2),
    .mx_rst_n   (rst_n_3_2),
    .dn_out     (dn_3_2),
    .dn_out_tag (dn_tag_3_2),
    .scan_in_e  (scan_e_3_1),
    .scan_out_w (scan_w_3_2),
    .ab_out     (ab_3_3),
    .ab_ctl_out (ctl_3_3),
    .rst_n_east (rst_n_3_3),
    .dn_in      (dn_3_3),
    .dn_in_tag  (dn_tag_3_3),
    .scan_out_e (scan_e_3_2),
    .scan_in_w  (scan_w_3_3),
    .col_in     (col_2_2),
    .col_in_tag (col_tag_2_2),
    .col_out    (col_3_2),
    .col_out_tag(col_tag_3_2),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

  mxu_tile u_tile_3_3 (
    .ab_in      (ab_3_3),
    .ab_ctl_in  (ctl_3_3),
    .mx_rst_n   (rst_n_3_3),
    .dn_out     (dn_3_3),
    .dn_out_tag (dn_tag_3_3),
    .scan_in_e  (scan_e_3_2),
    .scan_out_w (scan_w_3_3),
    .ab_out     (ab_3_4),
    .ab_ctl_out (ctl_3_4),
    .rst_n_east (rst_n_3_4),
    .dn_in      ('0),
    .dn_in_tag  ('0),
    .scan_out_e (scan_e_3_3),
    .scan_in_w  (scan_e_3_3),
    .col_in     (col_2_3),
    .col_in_tag (col_tag_2_3),
    .col_out    (col_3_3),
    .col_out_tag(col_tag_3_3),
    .mx_clk     (mx_clk),
    .scan_en    (scan_en)
  );

endmodule
