module mxu_strip
  import mxu_pkg::*;
(
  input  logic                               mx_clk,
  input  logic                               mx_rst_n,
  input  logic                               op_valid,
  input  logic [2:0]                         op_type,
  input  logic [255:0]                       op_data,
  output logic                               op_ready,
  output logic                               dr_valid,
  output logic [1:0]                         dr_kind,
  output logic [2:0]                         dr_index,
  output logic [255:0]                       dr_data,
  input  logic                               dr_ready,
  output logic                               st_busy,
  output logic                               st_error,
  input  logic                               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                         scan_out,
  output logic [TILE_ROWS-1:0][AB_W-1:0]     ab_out,
  output logic [TILE_ROWS-1:0][CTL_W-1:0]    ab_ctl_out,
  output logic [TILE_ROWS-1:0]               rst_n_east,
  input  logic [TILE_ROWS-1:0][DN_W-1:0]     dn_in,
  input  logic [TILE_ROWS-1:0][DN_TAG_W-1:0] dn_in_tag
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset: sampled here, then sent east through S1 and S2 with the beats
  logic rst_n;
  logic rst_n_s1;

  always_ff @(posedge mx_clk) begin
    rst_n <= mx_rst_n;
    rst_n_s1 <= rst_n;
    rst_n_east <= {TILE_ROWS{rst_n_s1}};
  end

  // ready rises once the reset wave has left tile column 3
  // The wave reaches S1, S2 and tile columns 0 to 3 one edge apart, so column 3 runs
  // from the seventh edge after the sampled reset rises, when ready is first high.
  localparam int WAKE_CYCLES = 6;

  logic [2:0] wake_q;
  logic       ready_enable;

  assign ready_enable = (wake_q == 3'(WAKE_CYCLES));

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      wake_q <= '0;
    else
      wake_q <= wake_q + {2'd0, ~ready_enable};
  end

  // S0: port register with a two-entry skid buffer
  logic         accept;
  logic         leave;
  logic         head_valid;
  logic [2:0]   head_type;
  logic [2:0]   head_sel;
  logic [255:0] head_data;
  logic [2:0]   port_mode_q;

  mxu_op_port u_op_port (
    .mx_clk      (mx_clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .mx_rst_n    (mx_rst_n),
    .ready_enable(ready_enable),
    .op_valid    (op_valid),
    .op_type     (op_type),
    .op_data     (op_data),
    .mode_sel    (port_mode_q),
    .op_ready    (op_ready),
    .accept      (accept),
    .leave       (leave),
    .head_valid  (head_valid),
    .head_type   (head_type),
    .head_sel    (head_sel),
    .head_data   (head_data)
  );

  // mode register, loaded when a mode packet is taken
  logic accept_mode;
  logic port_mode_clk;

  assign accept_mode = accept & (op_type == OP_MODE);

  mxu_clock_gate u_port_mode_gate (
    .clk      (mx_clk),
    .enable   (accept_mode | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(port_mode_clk)
  );

  always_ff @(posedge port_mode_clk) begin
    if (!rst_n)
      port_mode_q <= 3'b001;
    else
      port_mode_q <= op_data[2:0];
  end

  // S1 decode of the head beat
  logic head_operand;
  logic head_seed;
  logic head_first;
  logic head_last;

  assign head_operand = head_valid & ~head_type[2];
  assign head_seed = head_valid & (head_type == OP_SEED);
  assign head_first = head_operand & head_type[0];
  assign head_last = head_operand & head_type[1];

  // intake rule: six idle edges after a last, and a last waits for the previous drain
  logic [2:0] gap_q;
  logic       drain_pending;

  assign leave = head_valid & (gap_q == 3'd0) & ~(head_last & drain_pending);

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      gap_q <= '0;
    else if (leave && head_last)
      gap_q <= 3'd6;
    else
      gap_q <= gap_q - {2'd0, gap_q != 3'd0};
  end

  // sequencer: operand k of a product goes to bank k mod 3 and is fresh below 3
  // The count resets past the fresh range, because operands before the first product
  // after reset add into banks of unknown content.
  logic [1:0] count_q;
  logic [1:0] bank_q;
  logic [1:0] count_now;
  logic [1:0] bank_now;

  assign count_now = head_first ? 2'd0 : count_q;
  assign bank_now = head_first ? 2'd0 : bank_q;

  logic sequence_clk;

  mxu_clock_gate u_sequence_gate (
    .clk      (mx_clk),
    .enable   ((leave & head_operand) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      count_q <= 2'd3;
      bank_q <= 2'd0;
    end else begin
      count_q <= (count_now == 2'd3) ? 2'd3 : count_now + 1'b1;
      bank_q <= (bank_now == 2'd2) ? 2'd0 : bank_now + 1'b1;
    end
  end

  logic [CTL_W-1:0] ctl_next;

  always_comb begin
    ctl_next = '0;
    ctl_next[CTL_VALID] = head_operand | head_seed;
    ctl_next[CTL_SEED] = head_seed;
    ctl_next[CTL_FIRST] = head_first;
    ctl_next[CTL_LAST] = head_last;
    ctl_next[CTL_FRESH] = head_operand & (count_now != 2'd3);
    ctl_next[CTL_BANK +: 2] = head_operand ? bank_now : 2'd0;
    ctl_next[CTL_SEL +: 3] = head_last ? head_sel : 3'd0;
  end

  // S1 registers
  logic             s1_clk;
  logic [CTL_W-1:0] s1_ctl;
  logic [255:0]     s1_data;

  mxu_clock_gate u_s1_gate (
    .clk      (mx_clk),
    .enable   (leave & ctl_next[CTL_VALID]),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk)
    s1_data <= head_data;

  always_ff @(posedge mx_clk) begin
    if (!rst_n || !leave)
      s1_ctl <= '0;
    else
      s1_ctl <= ctl_next;
  end

  // S2: one staging register beside each tile row
  logic s2_clk;

  mxu_clock_gate u_s2_gate (
    .clk      (mx_clk),
    .enable   (s1_ctl[CTL_VALID]),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int r = 0; r < TILE_ROWS; r++) begin
      ab_out[r][A_LSB +: 16 * A_PER_TILE] <= s1_data[32 * r +: 16 * A_PER_TILE];
      ab_out[r][B_LSB +: 16 * B_ELEMS] <= s1_data[128 +: 16 * B_ELEMS];
    end
  end

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      ab_ctl_out <= '0;
    else
      ab_ctl_out <= {TILE_ROWS{s1_ctl}};
  end

  // drain buffer and drain port
  logic drain_done;

  mxu_drain_buffer u_drain_buffer (
    .mx_clk       (mx_clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .mx_rst_n     (mx_rst_n),
    .dn_in        (dn_in),
    .dn_in_tag    (dn_in_tag),
    .start        (leave & head_last & (head_sel != 3'd0)),
    .start_sel    (head_sel),
    .drain_pending(drain_pending),
    .drain_done   (drain_done),
    .dr_ready     (dr_ready),
    .dr_valid     (dr_valid),
    .dr_kind      (dr_kind),
    .dr_index     (dr_index),
    .dr_data      (dr_data)
  );

  // status follows the beats as they are accepted at the port
  logic       accept_operand;
  logic       accept_first;
  logic       accept_last;
  logic       accept_reserved;
  logic       accept_restart;
  logic       accept_unopened;
  logic       open_q;
  logic       open_next;
  logic [1:0] owed_q;
  logic [1:0] owed_next;

  assign accept_operand = accept & ~op_type[2];
  assign accept_first = accept_operand & op_type[0];
  assign accept_last = accept_operand & op_type[1];
  assign accept_reserved = accept & op_type[2] & op_type[1];
  assign accept_restart = accept_first & open_q;
  assign accept_unopened = accept_operand & ~op_type[0] & ~open_q;

  // owed counts accepted products whose drain has not been taken
  assign open_next = accept_last ? 1'b0 : (accept_first | open_q);
  assign owed_next = owed_q + {1'b0, accept_last & (port_mode_q != 3'd0)} - {1'b0, drain_done};

  always_ff @(posedge mx_clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      owed_q <= '0;
      st_busy <= 1'b0;
      st_error <= 1'b0;
    end else begin
      open_q <= open_next;
      owed_q <= owed_next;
      st_busy <= open_next | (owed_next != 2'd0);
      st_error <= st_error | accept_reserved | accept_restart | accept_unopened;
    end
  end

endmodule
