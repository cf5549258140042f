module balsamroot (rck0, lane0_vld, lane0_capture);
 input rck0;
 input lane0_vld;
 output lane0_capture;
 wire capture_n;
 wire rck0_port_clock;
 wire valid_late;
 wire tie_high;
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane_receiver.capture_valid$_DFF_P_  (.CLK(rck0_port_clock),
    .D(valid_late),
    .SE(tie_high),
    .SI(lane0_vld),
    .QN(capture_n));
 INVx1_ASAP7_75t_R _100_ (.A(capture_n),
    .Y(lane0_capture));
 BUFx4_ASAP7_75t_SL rck0_port (.A(rck0),
    .Y(rck0_port_clock));
 TIEHIx1_ASAP7_75t_R tie_0 (.H(tie_high));
 BUFx2_ASAP7_75t_R spare_buffer_0 (.A(lane0_vld),
    .Y(valid_late));
endmodule
