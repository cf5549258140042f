// Two synthesized cells. The final netlist beside it adds a lane pin buffer, a tie cell and one
// buffer whose name no step of the flow gives, which the cell classes must refuse.
module balsamroot (rck0, lane0_vld, lane0_capture);
 input rck0;
 input lane0_vld;
 output lane0_capture;
 wire capture_n;
 DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane_receiver.capture_valid$_DFF_P_  (.CLK(rck0),
    .D(lane0_vld),
    .QN(capture_n));
 INVx1_ASAP7_75t_R _100_ (.A(capture_n),
    .Y(lane0_capture));
endmodule
