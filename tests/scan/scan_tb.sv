`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  // bits shifted beyond the longest chain, each of them checked at every chain's output
  localparam int EXTRA_BITS = 128;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + EXTRA_BITS;

  // test ports
  logic ck_scan = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional clocks stopped, resets released, inputs low
  logic ck_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_phy_n = 1'b1;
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
  logic ctl_rd_ready = 1'b0;
  logic [1:0] ctl_wr_valid = '0;
  logic [639:0] ctl_wr_data = '0;
  logic ctl_cmd_ready = 1'b0;
  logic ctl_pkt_in_valid = 1'b0;
  logic ctl_pkt_in_last = 1'b0;
  logic [63:0] ctl_pkt_in_data = '0;
  logic ctl_pkt_out_ready = 1'b0;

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

  // the shift constraints time no hold at the scan flops' D pins, which is safe only while scan_en is
  // high at every shift edge (+scan_en_drop=N lowers it for shift N, to see this check fail)
  bit shifting = 1'b0;
  int enable_drop = -1;

  shift_enable: assert property (@(posedge ck_scan) shifting |-> scan_en)
    else $error("scan_en low at a shift edge");

  // one pseudo-random stream per chain, so that a swapped, short or long chain shows
  logic [15:0] pattern [SHIFTS];
  logic [31:0] state = 32'h1f2e3d4c;

  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];

  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[shift][chain] = state[7];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    void'($value$plusargs("scan_en_drop=%d", enable_drop));

    // scan_in changes with ck_scan low, and scan_out is read just before the next rising edge
    #20;
    shifting = 1'b1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = pattern[shift];
      scan_en = (shift != enable_drop);
      #5 ck_scan = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = shift + 1 - CHAIN_LENGTH[chain];
        if (bit_index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[bit_index][chain] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = shift + 1;
          end
        end
      end
      #1 ck_scan = 1'b0;
    end
    shifting = 1'b0;

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d length %5d inverts %0d: %0d bits checked, %0d mismatches%s", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], mismatches[chain],
                 first_miss[chain] < 0 ? "" : $sformatf(", first after shift %0d", first_miss[chain]));
        if (mismatches[chain] != 0 || checked[chain] < EXTRA_BITS) failed++;
      end
      if (failed != 0) begin
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        $fatal(1, "scan shift failed");
      end
      $display("SCAN PASS %0d chains shifted %0d times", CHAINS, SHIFTS);
    end
    $finish;
  end

endmodule
