module erx (clk, scan_clk, scan_mode, scan_en, rst_n, data_in, data_out);
  input clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input rst_n;
  input data_in;
  output data_out;

  // CLOCK ROOT
  INVx2_ASAP7_75t_R \u_clock_reset/u_core_mux/u_select_inv  (.A(scan_mode), .Y(core_select));
  AO22x2_ASAP7_75t_R \u_clock_reset/u_core_mux/u_mux  (.A1(clk), .A2(core_select), .B1(scan_clk), .B2(scan_mode), .Y(core_root));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset/divider_level[0]  (.CLK(clk), .D(div2_level), .QN(div2_level));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset/divider_level[1]  (.CLK(clk), .D(div4_level), .QN(div4_level));
  INVx2_ASAP7_75t_R \u_clock_reset/u_div2_mux/u_select_inv  (.A(scan_mode), .Y(div2_select));
  AO22x2_ASAP7_75t_R \u_clock_reset/u_div2_mux/u_mux  (.A1(div2_level), .A2(div2_select), .B1(scan_clk), .B2(scan_mode), .Y(div2_root));
  INVx2_ASAP7_75t_R \u_clock_reset/u_div4_mux/u_select_inv  (.A(scan_mode), .Y(div4_select));
  AO22x2_ASAP7_75t_R \u_clock_reset/u_div4_mux/u_mux  (.A1(div4_level), .A2(div4_select), .B1(scan_clk), .B2(scan_mode), .Y(div4_root));

  // CORE TREE
  BUFx4_ASAP7_75t_R core_trunk (.A(core_root), .Y(core_branch));
  BUFx4_ASAP7_75t_R core_middle (.A(core_branch), .Y(core_twig));
  BUFx4_ASAP7_75t_R core_leaf (.A(core_twig), .Y(core_clock));

  // DIVIDED TREES
  BUFx4_ASAP7_75t_R div2_leaf (.A(div2_root), .Y(div2_clock));
  BUFx4_ASAP7_75t_R div4_leaf (.A(div4_root), .Y(div4_clock));

  // REGISTERS
  AND2x2_ASAP7_75t_R \u_core/clear  (.A(data_in), .B(rst_n), .Y(core_input));
  DFFHQNx1_ASAP7_75t_R \u_core/first  (.CLK(core_clock), .D(core_input), .QN(core_first));
  DFFHQNx1_ASAP7_75t_R \u_core/from_host  (.CLK(core_clock), .D(host_first), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R \u_core/to_command  (.CLK(core_clock), .D(core_first), .QN(core_to_command));
  DFFHQNx1_ASAP7_75t_R \u_core/from_command  (.CLK(core_clock), .D(command_first), .QN(core_from_command));
  DFFHQNx1_ASAP7_75t_R \u_host/first  (.CLK(div2_clock), .D(core_first), .QN(host_first));
  DFFHQNx1_ASAP7_75t_R \u_host/to_command  (.CLK(div2_clock), .D(core_from_command), .QN(host_to_command));
  DFFHQNx1_ASAP7_75t_R \u_host/from_command  (.CLK(div2_clock), .D(command_second), .QN(host_from_command));
  DFFHQNx1_ASAP7_75t_R \u_command/first  (.CLK(div4_clock), .D(core_to_command), .QN(command_first));
  DFFHQNx1_ASAP7_75t_R \u_command/second  (.CLK(div4_clock), .D(host_to_command), .QN(command_second));
endmodule
