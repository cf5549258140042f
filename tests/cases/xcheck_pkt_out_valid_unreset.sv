// Stands in for the top level with ctl_pkt_out_valid taken from a toggling register that no reset reaches,
// so that it stays unknown from power-up while every other output is tied low.
module balsamroot #(
  parameter int ELASTIC_DEPTH = 6
) (
  input  logic         ck_core,
  input  logic         rst_core_n,
  output logic         ctl_ready,

  output logic         ctl_rd_valid,
  output logic [1:0]   ctl_rd_sub,
  output logic [639:0] ctl_rd_data,
  input  logic         ctl_rd_ready,

  input  logic [1:0]   ctl_wr_valid,
  input  logic [639:0] ctl_wr_data,

  output logic         ctl_cmd_valid,
  output logic [63:0]  ctl_cmd_data,
  input  logic         ctl_cmd_ready,

  input  logic         ctl_pkt_in_valid,
  input  logic         ctl_pkt_in_last,
  input  logic [63:0]  ctl_pkt_in_data,
  output logic         ctl_pkt_in_ready,
  output logic         ctl_pkt_out_valid,
  output logic         ctl_pkt_out_last,
  output logic [63:0]  ctl_pkt_out_data,
  input  logic         ctl_pkt_out_ready,

  input  logic         rck0,
  input  logic         rck1,
  input  logic         rck2,
  input  logic         rck3,
  input  logic         rck4,
  input  logic         rck5,
  input  logic         rck6,
  input  logic         rck7,
  input  logic         rck8,
  input  logic         rck9,
  input  logic         rck10,
  input  logic         rck11,
  input  logic         rck12,
  input  logic         rck13,
  input  logic         rck14,
  input  logic         rck15,
  input  logic         rck16,
  input  logic         rck17,
  input  logic         rck18,
  input  logic         rck19,
  input  logic [31:0]  lane0_dq,
  input  logic [31:0]  lane1_dq,
  input  logic [31:0]  lane2_dq,
  input  logic [31:0]  lane3_dq,
  input  logic [31:0]  lane4_dq,
  input  logic [31:0]  lane5_dq,
  input  logic [31:0]  lane6_dq,
  input  logic [31:0]  lane7_dq,
  input  logic [31:0]  lane8_dq,
  input  logic [31:0]  lane9_dq,
  input  logic [31:0]  lane10_dq,
  input  logic [31:0]  lane11_dq,
  input  logic [31:0]  lane12_dq,
  input  logic [31:0]  lane13_dq,
  input  logic [31:0]  lane14_dq,
  input  logic [31:0]  lane15_dq,
  input  logic [31:0]  lane16_dq,
  input  logic [31:0]  lane17_dq,
  input  logic [31:0]  lane18_dq,
  input  logic [31:0]  lane19_dq,
  input  logic         lane0_vld,
  input  logic         lane1_vld,
  input  logic         lane2_vld,
  input  logic         lane3_vld,
  input  logic         lane4_vld,
  input  logic         lane5_vld,
  input  logic         lane6_vld,
  input  logic         lane7_vld,
  input  logic         lane8_vld,
  input  logic         lane9_vld,
  input  logic         lane10_vld,
  input  logic         lane11_vld,
  input  logic         lane12_vld,
  input  logic         lane13_vld,
  input  logic         lane14_vld,
  input  logic         lane15_vld,
  input  logic         lane16_vld,
  input  logic         lane17_vld,
  input  logic         lane18_vld,
  input  logic         lane19_vld,
  input  logic         rst_phy_n,

  output logic [1:0]   phy_wr_valid,
  output logic [639:0] phy_wr_data,
  output logic         phy_dly_valid,
  output logic         phy_dly_all,
  output logic [6:0]   phy_dly_bit,
  output logic [7:0]   phy_dly_value,

  input  logic         ck_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic pkt_out_valid;

  always_ff @(posedge ck_core) begin
    pkt_out_valid <= !pkt_out_valid;
  end

  assign ctl_pkt_out_valid = pkt_out_valid;
  assign ctl_ready = rst_core_n & rst_phy_n;
  assign ctl_rd_valid = 1'b0;
  assign ctl_rd_sub = '0;
  assign ctl_rd_data = '0;
  assign ctl_cmd_valid = 1'b0;
  assign ctl_cmd_data = '0;
  assign ctl_pkt_in_ready = 1'b0;
  assign ctl_pkt_out_last = 1'b0;
  assign ctl_pkt_out_data = '0;
  assign phy_wr_valid = '0;
  assign phy_wr_data = '0;
  assign phy_dly_valid = 1'b0;
  assign phy_dly_all = 1'b0;
  assign phy_dly_bit = '0;
  assign phy_dly_value = '0;
  assign scan_out = '0;

endmodule
