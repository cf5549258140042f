`timescale 1ps/10fs
// stands in for rtl/sync_cell.sv in the review cases: each bit of d reaches the first stage after
// its own wire delay, which the testbench writes into bit_delay; a bit left at zero is not delayed
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  real bit_delay [WIDTH];
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always @(d[index]) arrived[index] <= #(bit_delay[index]) d[index];
    assign sampled[index] = bit_delay[index] > 0.0 ? arrived[index] : d[index];
  end

  always_ff @(posedge clk) begin
    stage1 <= sampled;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
