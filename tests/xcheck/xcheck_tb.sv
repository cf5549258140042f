module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD_PS = 952;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic ck_core;
  logic rst_core_n;
  logic rst_phy_n;
  logic ctl_ready;
  logic ctl_rd_valid;
  logic [1:0] ctl_rd_sub;
  logic [639:0] ctl_rd_data;
  logic ctl_rd_ready = 1'b1;
  logic [1:0] ctl_wr_valid = '0;
  logic [639:0] ctl_wr_data = '0;
  logic ctl_cmd_valid;
  logic [63:0] ctl_cmd_data;
  logic ctl_cmd_ready = 1'b1;
  logic ctl_pkt_in_valid = 1'b0;
  logic ctl_pkt_in_last = 1'b0;
  logic [63:0] ctl_pkt_in_data = '0;
  logic ctl_pkt_in_ready;
  logic ctl_pkt_out_valid;
  logic ctl_pkt_out_last;
  logic [63:0] ctl_pkt_out_data;
  logic ctl_pkt_out_ready = 1'b1;
  logic [19:0] rck;
  logic [19:0][31:0] lane_dq = '0;
  logic [19:0] lane_vld = '0;
  logic [1:0] phy_wr_valid;
  logic [639:0] phy_wr_data;
  logic phy_dly_valid;
  logic phy_dly_all;
  logic [6:0] phy_dly_bit;
  logic [7:0] phy_dly_value;
  logic ck_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  balsamroot dut (
    .ck_core          (ck_core),
    .rst_core_n       (rst_core_n),
    .ctl_ready        (ctl_ready),
    .ctl_rd_valid     (ctl_rd_valid),
    .ctl_rd_sub       (ctl_rd_sub),
    .ctl_rd_data      (ctl_rd_data),
    .ctl_rd_ready     (ctl_rd_ready),
    .ctl_wr_valid     (ctl_wr_valid),
    .ctl_wr_data      (ctl_wr_data),
    .ctl_cmd_valid    (ctl_cmd_valid),
    .ctl_cmd_data     (ctl_cmd_data),
    .ctl_cmd_ready    (ctl_cmd_ready),
    .ctl_pkt_in_valid (ctl_pkt_in_valid),
    .ctl_pkt_in_last  (ctl_pkt_in_last),
    .ctl_pkt_in_data  (ctl_pkt_in_data),
    .ctl_pkt_in_ready (ctl_pkt_in_ready),
    .ctl_pkt_out_valid(ctl_pkt_out_valid),
    .ctl_pkt_out_last (ctl_pkt_out_last),
    .ctl_pkt_out_data (ctl_pkt_out_data),
    .ctl_pkt_out_ready(ctl_pkt_out_ready),
    .rck0             (rck[0]),
    .rck1             (rck[1]),
    .rck2             (rck[2]),
    .rck3             (rck[3]),
    .rck4             (rck[4]),
    .rck5             (rck[5]),
    .rck6             (rck[6]),
    .rck7             (rck[7]),
    .rck8             (rck[8]),
    .rck9             (rck[9]),
    .rck10            (rck[10]),
    .rck11            (rck[11]),
    .rck12            (rck[12]),
    .rck13            (rck[13]),
    .rck14            (rck[14]),
    .rck15            (rck[15]),
    .rck16            (rck[16]),
    .rck17            (rck[17]),
    .rck18            (rck[18]),
    .rck19            (rck[19]),
    .lane0_dq         (lane_dq[0]),
    .lane1_dq         (lane_dq[1]),
    .lane2_dq         (lane_dq[2]),
    .lane3_dq         (lane_dq[3]),
    .lane4_dq         (lane_dq[4]),
    .lane5_dq         (lane_dq[5]),
    .lane6_dq         (lane_dq[6]),
    .lane7_dq         (lane_dq[7]),
    .lane8_dq         (lane_dq[8]),
    .lane9_dq         (lane_dq[9]),
    .lane10_dq        (lane_dq[10]),
    .lane11_dq        (lane_dq[11]),
    .lane12_dq        (lane_dq[12]),
    .lane13_dq        (lane_dq[13]),
    .lane14_dq        (lane_dq[14]),
    .lane15_dq        (lane_dq[15]),
    .lane16_dq        (lane_dq[16]),
    .lane17_dq        (lane_dq[17]),
    .lane18_dq        (lane_dq[18]),
    .lane19_dq        (lane_dq[19]),
    .lane0_vld        (lane_vld[0]),
    .lane1_vld        (lane_vld[1]),
    .lane2_vld        (lane_vld[2]),
    .lane3_vld        (lane_vld[3]),
    .lane4_vld        (lane_vld[4]),
    .lane5_vld        (lane_vld[5]),
    .lane6_vld        (lane_vld[6]),
    .lane7_vld        (lane_vld[7]),
    .lane8_vld        (lane_vld[8]),
    .lane9_vld        (lane_vld[9]),
    .lane10_vld       (lane_vld[10]),
    .lane11_vld       (lane_vld[11]),
    .lane12_vld       (lane_vld[12]),
    .lane13_vld       (lane_vld[13]),
    .lane14_vld       (lane_vld[14]),
    .lane15_vld       (lane_vld[15]),
    .lane16_vld       (lane_vld[16]),
    .lane17_vld       (lane_vld[17]),
    .lane18_vld       (lane_vld[18]),
    .lane19_vld       (lane_vld[19]),
    .rst_phy_n        (rst_phy_n),
    .phy_wr_valid     (phy_wr_valid),
    .phy_wr_data      (phy_wr_data),
    .phy_dly_valid    (phy_dly_valid),
    .phy_dly_all      (phy_dly_all),
    .phy_dly_bit      (phy_dly_bit),
    .phy_dly_value    (phy_dly_value),
    .ck_scan          (ck_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // core clock, and lane clocks of the same period at phases spread over the cycle
  initial begin
    ck_core = 1'b0;
    forever #(PERIOD_PS / 2) ck_core = !ck_core;
  end

  for (genvar lane = 0; lane < 20; lane++) begin : g_lane_clock
    initial begin
      rck[lane] = 1'b0;
      #((lane * 131) % PERIOD_PS);
      forever #(PERIOD_PS / 2) rck[lane] = !rck[lane];
    end
  end

  // control outputs, each bit by name
  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(ctl_ready)) found = {found, " ctl_ready"};
    if ($isunknown(ctl_rd_valid)) found = {found, " ctl_rd_valid"};
    if ($isunknown(ctl_rd_sub)) found = {found, " ctl_rd_sub"};
    if ($isunknown(ctl_cmd_valid)) found = {found, " ctl_cmd_valid"};
    if ($isunknown(ctl_pkt_in_ready)) found = {found, " ctl_pkt_in_ready"};
    if ($isunknown(ctl_pkt_out_valid)) found = {found, " ctl_pkt_out_valid"};
    if ($isunknown(ctl_pkt_out_last)) found = {found, " ctl_pkt_out_last"};
    if ($isunknown(phy_wr_valid)) found = {found, " phy_wr_valid"};
    if ($isunknown(phy_dly_valid)) found = {found, " phy_dly_valid"};
    if ($isunknown(phy_dly_all)) found = {found, " phy_dly_all"};
    return found;
  endfunction

  int cycle = 0;
  int unknown_cycles = 0;
  string unknown;

  // outputs are read at the falling edge, half a cycle after the edge that registers them
  initial begin
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ck_core);
    @(negedge ck_core);
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    $display("resets released at %0t ps after %0d core cycles", $time, RESET_CYCLES);

    repeat (RUN_CYCLES) begin
      @(negedge ck_core);
      cycle++;
      unknown = unknown_outputs();
      if (unknown != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 10) $display("cycle %0d after reset: unknown%s", cycle, unknown);
      end
    end

    $display("ctl_ready %b after %0d cycles", ctl_ready, RUN_CYCLES);
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, RUN_CYCLES);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS control outputs known in all %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
