// Eight short scan chains of erx in the form of the routed netlist.
module erx (clk,
    rx_valid,
    scan_en,
    hw_valid,
    scan_in,
    scan_out);
 input clk;
 input rx_valid;
 input scan_en;
 output hw_valid;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire _000101_;
 wire _000102_;
 wire _000103_;
 wire _000104_;
 wire _000105_;
 wire _000106_;
 wire _000107_;
 wire _000108_;
 wire _000109_;
 wire _000110_;
 wire _000111_;
 wire _000112_;
 wire _000113_;
 wire _000114_;
 wire _000115_;
 wire _000116_;
 wire _000117_;
 wire _000118_;
 wire _000119_;
 wire _000120_;
 wire _000121_;
 wire _000201_;
 wire _000202_;
 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_leaf_1_clk;
 wire net101;
 wire net102;
 wire net103;
 wire net104;
 wire net105;
 wire net106;
 wire net107;
 wire net108;
 wire net109;
 wire net110;
 wire net111;
 wire net112;
 wire net113;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0_10 ();
 FILLER_ASAP7_75t_R FILLER_0_11 ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_1_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_1_clk));
 BUFx6f_ASAP7_75t_R max_cap101 (.A(scan_en),
    .Y(net101));
 NAND2xp33_ASAP7_75t_R _061201_ (.A(_000101_),
    .B(rx_valid),
    .Y(_000201_));
 INVx1_ASAP7_75t_R _061202_ (.A(_000201_),
    .Y(_000202_));
 DFFHQNx1_ASAP7_75t_R \u_rx/valid_q$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(_000202_),
    .QN(hw_valid));
 BUFx2_ASAP7_75t_R load_slew102 (.A(scan_in[0]),
    .Y(net102));
 SDFHx1_ASAP7_75t_R \u_rx/data_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(_000201_),
    .QN(_000101_),
    .SE(net101),
    .SI(net102));
 SDFHx1_ASAP7_75t_R \u_rx/data_q[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000102_),
    .D(_000202_),
    .SE(net101),
    .SI(_000101_));
 HB1xp67_ASAP7_75t_R hold103 (.A(_000102_),
    .Y(net103));
 SDFHx2_ASAP7_75t_R \u_rx/data_q[2]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000103_),
    .D(_000201_),
    .SE(net101),
    .SI(net103));
 BUFx2_ASAP7_75t_R output104 (.A(_000103_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_cmd_event/count_q[0]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000104_),
    .D(_000102_),
    .SE(net101),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_cmd_event/count_q[1]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000105_),
    .D(_000104_),
    .SE(net101),
    .SI(_000104_));
 SDFHx1_ASAP7_75t_R \u_cmd_event/count_q[2]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000106_),
    .D(_000105_),
    .SE(net101),
    .SI(_000105_));
 HB1xp67_ASAP7_75t_R hold105 (.A(_000106_),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R _062310_ (.CLK(clknet_leaf_1_clk),
    .QN(_000107_),
    .D(_000103_),
    .SE(net101),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R _062311_ (.CLK(clknet_leaf_1_clk),
    .QN(_000108_),
    .D(_000107_),
    .SE(net101),
    .SI(_000107_));
 BUFx2_ASAP7_75t_R load_slew106 (.A(_000108_),
    .Y(net106));
 SDFHx1_ASAP7_75t_R _062312_ (.CLK(clknet_leaf_1_clk),
    .QN(_000109_),
    .D(_000108_),
    .SE(net101),
    .SI(net106));
 BUFx2_ASAP7_75t_R output107 (.A(_000109_),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_clock_reset/div2_rise_in2$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000110_),
    .D(_000109_),
    .SE(net101),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_R _062313_ (.A(_000110_),
    .Y(net108));
 SDFHx1_ASAP7_75t_R \u_clock_reset/div2_rise_next$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(scan_out[3]),
    .D(_000110_),
    .SE(net101),
    .SI(net108));
 INVx1_ASAP7_75t_R _062314_ (.A(scan_in[4]),
    .Y(net109));
 SDFHx1_ASAP7_75t_R \u_host/addr_q[7]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000111_),
    .D(_000106_),
    .SE(net101),
    .SI(net109));
 SDFHx1_ASAP7_75t_R \u_host/addr_q[8]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(scan_out[4]),
    .D(_000111_),
    .SE(net101),
    .SI(_000111_));
 SDFHx1_ASAP7_75t_R \u_host/data_q[31]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000112_),
    .D(_000111_),
    .SE(net101),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_host/data_q[32]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000113_),
    .D(_000112_),
    .SE(net101),
    .SI(_000112_));
 INVx1_ASAP7_75t_R _062315_ (.A(_000113_),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R load_slew110 (.A(scan_in[6]),
    .Y(net110));
 SDFHx1_ASAP7_75t_R \u_rx/credit_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000114_),
    .D(_000113_),
    .SE(net101),
    .SI(net110));
 SDFHx1_ASAP7_75t_R \u_rx/credit_q[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000115_),
    .D(_000114_),
    .SE(net101),
    .SI(_000114_));
 HB1xp67_ASAP7_75t_R hold111 (.A(_000115_),
    .Y(net111));
 INVx1_ASAP7_75t_R _062316_ (.A(net111),
    .Y(net112));
 SDFHx1_ASAP7_75t_R \u_rx/credit_q[2]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000116_),
    .D(_000115_),
    .SE(net101),
    .SI(net112));
 SDFHx1_ASAP7_75t_R \u_rx/credit_q[3]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000117_),
    .D(_000116_),
    .SE(net101),
    .SI(_000116_));
 BUFx2_ASAP7_75t_R output113 (.A(_000117_),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_clock_reset/div4_rise_in2$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_000118_),
    .D(_000117_),
    .SE(net101),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_clock_reset/div4_rise_next$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(scan_out[7]),
    .D(_000118_),
    .SE(net101),
    .SI(_000118_));
endmodule
