`timescale 1ns / 1ps

module func_scan_enable_high;

  // test ports, scan_mode low throughout
  logic ck_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // core clock and resets, lanes idle
  logic ck_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rck0 = 1'b0, rck1 = 1'b0, rck2 = 1'b0, rck3 = 1'b0, rck4 = 1'b0;
  logic rck5 = 1'b0, rck6 = 1'b0, rck7 = 1'b0, rck8 = 1'b0, rck9 = 1'b0;
  logic rck10 = 1'b0, rck11 = 1'b0, rck12 = 1'b0, rck13 = 1'b0, rck14 = 1'b0;
  logic rck15 = 1'b0, rck16 = 1'b0, rck17 = 1'b0, rck18 = 1'b0, rck19 = 1'b0;
  logic [31:0] lane0_dq = '0, lane1_dq = '0, lane2_dq = '0, lane3_dq = '0, lane4_dq = '0;
  logic [31:0] lane5_dq = '0, lane6_dq = '0, lane7_dq = '0, lane8_dq = '0, lane9_dq = '0;
  logic [31:0] lane10_dq = '0, lane11_dq = '0, lane12_dq = '0, lane13_dq = '0, lane14_dq = '0;
  logic [31:0] lane15_dq = '0, lane16_dq = '0, lane17_dq = '0, lane18_dq = '0, lane19_dq = '0;
  logic lane0_vld = 1'b0, lane1_vld = 1'b0, lane2_vld = 1'b0, lane3_vld = 1'b0, lane4_vld = 1'b0;
  logic lane5_vld = 1'b0, lane6_vld = 1'b0, lane7_vld = 1'b0, lane8_vld = 1'b0, lane9_vld = 1'b0;
  logic lane10_vld = 1'b0, lane11_vld = 1'b0, lane12_vld = 1'b0, lane13_vld = 1'b0, lane14_vld = 1'b0;
  logic lane15_vld = 1'b0, lane16_vld = 1'b0, lane17_vld = 1'b0, lane18_vld = 1'b0, lane19_vld = 1'b0;
  logic ctl_rd_ready = 1'b1;
  logic [1:0] ctl_wr_valid = '0;
  logic [639:0] ctl_wr_data = '0;
  logic ctl_cmd_ready = 1'b1;
  logic ctl_pkt_in_valid = 1'b0;
  logic ctl_pkt_in_last = 1'b0;
  logic [63:0] ctl_pkt_in_data = '0;
  logic ctl_pkt_out_ready = 1'b1;

  // outputs, unread
  logic ctl_ready;
  logic ctl_rd_valid;
  logic [1:0] ctl_rd_sub;
  logic [639:0] ctl_rd_data;
  logic ctl_cmd_valid;
  logic [63:0] ctl_cmd_data;
  logic ctl_pkt_in_ready;
  logic ctl_pkt_out_valid;
  logic ctl_pkt_out_last;
  logic [63:0] ctl_pkt_out_data;
  logic [1:0] phy_wr_valid;
  logic [639:0] phy_wr_data;
  logic phy_dly_valid;
  logic phy_dly_all;
  logic [6:0] phy_dly_bit;
  logic [7:0] phy_dly_value;

  balsamroot dut (.*);

  always #0.476 ck_core = ~ck_core;

  // reset, then scan_en high for one ck_core cycle in function
  initial begin
    repeat (20) @(negedge ck_core);
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    repeat (200) @(negedge ck_core);
    $display("scan_en raised at %0t with scan_mode low", $realtime);
    scan_en = 1'b1;
    @(negedge ck_core);
    scan_en = 1'b0;
    repeat (100) @(negedge ck_core);
    $display("CASE END");
    $finish;
  end

endmodule
