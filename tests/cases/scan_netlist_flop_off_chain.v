// Every chain holds one scan flop and traces whole. Two registers stay off the chains: a reset
// synchronizer stage, which may, and a write data register, which must not.
module balsamroot (ck_scan, ck_core, rst_core_n, scan_mode, scan_en, scan_in, scan_out);
 input ck_scan;
 input ck_core;
 input rst_core_n;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1$_DFF_PN0_  (.CLK(ck_core), .D(high), .RESETN(rst_core_n), .SETN(high), .QN(stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_write_path.in_data[0]$_DFF_P_  (.CLK(ck_core), .D(low), .QN(in_data_n));
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(out_0));
 BUFx2_ASAP7_75t_R output_0 (.A(out_0), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(out_1));
 BUFx2_ASAP7_75t_R output_1 (.A(out_1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop_2 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(out_2));
 BUFx2_ASAP7_75t_R output_2 (.A(out_2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(out_3));
 BUFx2_ASAP7_75t_R output_3 (.A(out_3), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop_4 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(out_4));
 BUFx2_ASAP7_75t_R output_4 (.A(out_4), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop_5 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(out_5));
 BUFx2_ASAP7_75t_R output_5 (.A(out_5), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop_6 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(out_6));
 BUFx2_ASAP7_75t_R output_6 (.A(out_6), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop_7 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(out_7));
 BUFx2_ASAP7_75t_R output_7 (.A(out_7), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R flop_8 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(out_8));
 BUFx2_ASAP7_75t_R output_8 (.A(out_8), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R flop_9 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(out_9));
 BUFx2_ASAP7_75t_R output_9 (.A(out_9), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R flop_10 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(out_10));
 BUFx2_ASAP7_75t_R output_10 (.A(out_10), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R flop_11 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(out_11));
 BUFx2_ASAP7_75t_R output_11 (.A(out_11), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R flop_12 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(out_12));
 BUFx2_ASAP7_75t_R output_12 (.A(out_12), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R flop_13 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(out_13));
 BUFx2_ASAP7_75t_R output_13 (.A(out_13), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R flop_14 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(out_14));
 BUFx2_ASAP7_75t_R output_14 (.A(out_14), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R flop_15 (.CLK(ck_scan), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(out_15));
 BUFx2_ASAP7_75t_R output_15 (.A(out_15), .Y(scan_out[15]));
endmodule
