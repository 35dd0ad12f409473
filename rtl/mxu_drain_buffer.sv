module mxu_drain_buffer
  import mxu_pkg::*;
(
  input  logic                               mx_clk,
  input  logic                               scan_en,
  input  logic                               rst_n,
  input  logic                               mx_rst_n,
  input  logic [TILE_ROWS-1:0][DN_W-1:0]     dn_in,
  input  logic [TILE_ROWS-1:0][DN_TAG_W-1:0] dn_in_tag,
  input  logic                               start,
  input  logic [2:0]                         start_sel,
  output logic                               drain_pending,
  output logic                               drain_done,
  input  logic                               dr_ready,
  output logic                               dr_valid,
  output logic [1:0]                         dr_kind,
  output logic [2:0]                         dr_index,
  output logic [255:0]                       dr_data
);

  localparam int ROW_W = 32 * B_ELEMS;
  localparam int MAX_ENTRY = A_ELEMS;
  localparam int SUM_ENTRY = A_ELEMS + 1;
  localparam int ENTRIES = A_ELEMS + 2;
  localparam int COUNT_W = $clog2(2 * TILE_COLS);
  localparam int SEGMENT_W = $clog2(TILE_COLS);
  localparam int SOUTH = TILE_ROWS - 1;

  // chain R brings rows 2R and 2R+1 alternately, from tile column 0 east
  logic [TILE_ROWS-1:0]              row_beat;
  logic [TILE_ROWS-1:0][COUNT_W-1:0] row_count_q;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_chain
    assign row_beat[r] = dn_in_tag[r][DN_VALID] & (dn_in_tag[r][DN_KIND +: 2] == KIND_ROW);
  end

  always_ff @(posedge mx_clk) begin
    for (int r = 0; r < TILE_ROWS; r++) begin
      if (!rst_n)
        row_count_q[r] <= '0;
      else
        row_count_q[r] <= row_count_q[r] + COUNT_W'(row_beat[r]);
    end
  end

  // column beats count only on the south row's chain
  logic                 max_beat;
  logic                 sum_beat;
  logic [SEGMENT_W-1:0] max_count_q;
  logic [SEGMENT_W-1:0] sum_count_q;

  assign max_beat = dn_in_tag[SOUTH][DN_VALID] & (dn_in_tag[SOUTH][DN_KIND +: 2] == KIND_MAX);
  assign sum_beat = dn_in_tag[SOUTH][DN_VALID] & (dn_in_tag[SOUTH][DN_KIND +: 2] == KIND_SUM);

  always_ff @(posedge mx_clk) begin
    if (!rst_n) begin
      max_count_q <= '0;
      sum_count_q <= '0;
    end else begin
      max_count_q <= max_count_q + SEGMENT_W'(max_beat);
      sum_count_q <= sum_count_q + SEGMENT_W'(sum_beat);
    end
  end

  // buffer segments, written straight from the chains
  wire  [ENTRIES-1:0][ROW_W-1:0]     entry_data;
  logic [ENTRIES-1:0][TILE_COLS-1:0] segment_write;
  logic [ENTRIES-1:0]                entry_complete;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar c = 0; c < TILE_COLS; c++) begin : g_segment
      logic            segment_clk;
      logic [DN_W-1:0] segment_q;

      if (e < A_ELEMS) begin : g_row
        assign segment_write[e][c] = row_beat[e / 2] & (row_count_q[e / 2] == COUNT_W'(2 * c + e % 2));
      end else if (e == MAX_ENTRY) begin : g_max
        assign segment_write[e][c] = max_beat & (max_count_q == SEGMENT_W'(c));
      end else begin : g_sum
        assign segment_write[e][c] = sum_beat & (sum_count_q == SEGMENT_W'(c));
      end

      mxu_clock_gate u_segment_gate (
        .clk      (mx_clk),
        .enable   (segment_write[e][c]),
        .scan_en  (scan_en),
        .gated_clk(segment_clk)
      );

      always_ff @(posedge segment_clk)
        segment_q <= (e < A_ELEMS) ? dn_in[e / 2] : dn_in[SOUTH];

      assign entry_data[e][DN_W*c +: DN_W] = segment_q;
    end

    assign entry_complete[e] = segment_write[e][TILE_COLS-1];
  end

  // drain order: rows 0 to 7, maximum, sum
  localparam int PTR_W = $clog2(ENTRIES);

  logic [2:0]         sel_q;
  logic [PTR_W-1:0]   ptr_q;
  logic               active_q;
  logic               final_q;
  logic [ENTRIES-1:0] full_q;
  logic [PTR_W-1:0]   first_ptr;
  logic [PTR_W-1:0]   next_ptr;
  logic               next_valid;
  logic               dr_taken;
  logic               dr_load;
  logic               ptr_full;
  logic [ROW_W-1:0]   ptr_data;

  // the pointer never passes SUM_ENTRY, so the selects cover only the entries
  always_comb begin
    ptr_full = 1'b0;
    ptr_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (ptr_q == PTR_W'(e)) begin
        ptr_full = full_q[e];
        ptr_data = entry_data[e];
      end
    end
  end

  always_comb begin
    if (start_sel[SEL_ROWS])
      first_ptr = '0;
    else if (start_sel[SEL_MAX])
      first_ptr = PTR_W'(MAX_ENTRY);
    else
      first_ptr = PTR_W'(SUM_ENTRY);
  end

  always_comb begin
    next_ptr = ptr_q + 1'b1;
    next_valid = 1'b1;
    if (ptr_q == PTR_W'(A_ELEMS - 1)) begin
      next_ptr = sel_q[SEL_MAX] ? PTR_W'(MAX_ENTRY) : PTR_W'(SUM_ENTRY);
      next_valid = sel_q[SEL_MAX] | sel_q[SEL_SUM];
    end else if (ptr_q == PTR_W'(MAX_ENTRY)) begin
      next_valid = sel_q[SEL_SUM];
    end else if (ptr_q == PTR_W'(SUM_ENTRY)) begin
      next_valid = 1'b0;
    end
  end

  assign dr_taken = dr_valid & dr_ready & mx_rst_n;
  assign dr_load = active_q & ptr_full & (~dr_valid | dr_taken);
  assign drain_done = dr_taken & final_q;

  // pointer and selection of the product being drained
  logic drain_clk;

  mxu_clock_gate u_drain_gate (
    .clk      (mx_clk),
    .enable   (start | dr_load | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      sel_q <= '0;
      ptr_q <= '0;
      active_q <= 1'b0;
      final_q <= 1'b0;
    end else if (start) begin
      sel_q <= start_sel;
      ptr_q <= first_ptr;
      active_q <= 1'b1;
    end else begin
      ptr_q <= next_ptr;
      active_q <= next_valid;
      final_q <= ~next_valid;
    end
  end

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      drain_pending <= 1'b0;
    else
      drain_pending <= start | (drain_pending & ~drain_done);
  end

  always_ff @(posedge mx_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n)
        full_q[e] <= 1'b0;
      else
        full_q[e] <= entry_complete[e] | (full_q[e] & ~(dr_load && ptr_q == PTR_W'(e)));
    end
  end

  // drain output register
  logic dr_clk;

  mxu_clock_gate u_dr_gate (
    .clk      (mx_clk),
    .enable   (dr_load | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    dr_data <= 256'(ptr_data);
    if (!rst_n) begin
      dr_kind <= KIND_ROW;
      dr_index <= '0;
    end else begin
      dr_kind <= (ptr_q == PTR_W'(MAX_ENTRY)) ? KIND_MAX : (ptr_q == PTR_W'(SUM_ENTRY)) ? KIND_SUM : KIND_ROW;
      dr_index <= (ptr_q < PTR_W'(A_ELEMS)) ? ptr_q[2:0] : 3'd0;
    end
  end

  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      dr_valid <= 1'b0;
    else
      dr_valid <= dr_load | (dr_valid & ~dr_taken);
  end

endmodule
