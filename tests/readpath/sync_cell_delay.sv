`timescale 1ps/10fs
// stands in for rtl/sync_cell.sv in the review cases: each bit of d reaches the first stage after
// its own wire delay, which the testbench writes into bit_delay; a bit left at zero is not delayed.
// A bit that changes less than setup_window before an edge, or less than hold_window after it, is
// taken at that edge or the next one at random, as a first stage inside its window may resolve
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  real bit_delay [WIDTH];
  real setup_window = 0.0;
  real hold_window = 0.0;
  real changed_at [WIDTH];
  real edge_at = -1.0e12;
  int window_changes = 0;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    initial changed_at[index] = -1.0e12;
    always @(d[index]) arrived[index] <= #(bit_delay[index]) d[index];
    assign sampled[index] = bit_delay[index] > 0.0 ? arrived[index] : d[index];
    always @(posedge sampled[index] or negedge sampled[index]) changed_at[index] = $realtime;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    logic [WIDTH-1:0] held;
    taken = sampled;
    held = stage1;
    for (int index = 0; index < WIDTH; index++) begin
      // a change just before this edge may miss it
      if ($realtime - changed_at[index] < setup_window) begin
        window_changes++;
        if ($urandom_range(0, 1) == 0) taken[index] = ~sampled[index];
      end
      // a change just after the last edge may have been taken by it
      if (changed_at[index] > edge_at && changed_at[index] - edge_at < hold_window) begin
        window_changes++;
        if ($urandom_range(0, 1) == 0) held[index] = sampled[index];
      end
    end
    edge_at = $realtime;
    stage1 <= taken;
    stage2 <= held;
  end

  assign q = stage2;

  final if (window_changes > 0) $display("WINDOW %m: %0d bit changes inside the first stage window", window_changes);

endmodule
