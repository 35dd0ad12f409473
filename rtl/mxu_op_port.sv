module mxu_op_port
  import mxu_pkg::*;
(
  input  logic         mx_clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         mx_rst_n,
  input  logic         ready_enable,
  input  logic         op_valid,
  input  logic [2:0]   op_type,
  input  logic [255:0] op_data,
  input  logic [2:0]   mode_sel,
  output logic         op_ready,
  output logic         accept,
  input  logic         leave,
  output logic         head_valid,
  output logic [2:0]   head_type,
  output logic [2:0]   head_sel,
  output logic [255:0] head_data
);

  // a transfer needs mx_rst_n high at the same edge, not only the sampled reset
  logic store;

  assign accept = op_valid & op_ready & mx_rst_n;

  // only operands and seeds are held; mode packets and reserved beats are consumed when taken
  assign store = accept & (~op_type[2] | (op_type == OP_SEED));

  // two entries, entry 0 is the head
  // Each entry keeps the drain selection in force when it was taken, which a last operand uses.
  logic         second_valid;
  logic [2:0]   second_type;
  logic [2:0]   second_sel;
  logic [255:0] second_data;
  logic         head_load;
  logic         head_from_second;
  logic         second_load;
  logic         head_valid_next;
  logic         second_valid_next;

  assign head_from_second = leave & second_valid;
  assign head_load = head_from_second | (store & (~head_valid | leave));
  assign second_load = store & head_valid & ~leave;
  assign head_valid_next = (head_valid & ~leave) | second_valid | store;
  assign second_valid_next = (head_valid & ~leave & store) | (second_valid & ~leave);

  always_ff @(posedge mx_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  logic head_clk;
  logic second_clk;

  mxu_clock_gate u_head_gate (
    .clk      (mx_clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  mxu_clock_gate u_second_gate (
    .clk      (mx_clk),
    .enable   (second_load),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_type <= head_from_second ? second_type : op_type;
    head_sel <= head_from_second ? second_sel : mode_sel;
    head_data <= head_from_second ? second_data : op_data;
  end

  always_ff @(posedge second_clk) begin
    second_type <= op_type;
    second_sel <= mode_sel;
    second_data <= op_data;
  end

  // ready falls while both entries are held
  always_ff @(posedge mx_clk) begin
    if (!rst_n)
      op_ready <= 1'b0;
    else
      op_ready <= ready_enable & ~second_valid_next;
  end

endmodule
