module mxu_xorshift
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        step,
  input  logic        load,
  input  logic [31:0] seed,
  output logic [15:0] random
);

  logic [31:0] value;

  assign random = value[15:0];

  // one step of xorshift (13, 17, 5)
  logic [31:0] shift_13;
  logic [31:0] shift_17;
  logic [31:0] next_value;

  assign shift_13 = value ^ (value << 13);
  assign shift_17 = shift_13 ^ (shift_13 >> 17);
  assign next_value = shift_17 ^ (shift_17 << 5);

  // state
  logic gated_clk;

  mxu_clock_gate u_gate (
    .clk      (clk),
    .enable   (step || load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= SEED_DEFAULT;
    end else if (load) begin
      value <= (seed == 32'd0) ? SEED_DEFAULT : seed;
    end else begin
      value <= next_value;
    end
  end

endmodule
