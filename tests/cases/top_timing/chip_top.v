// A chip top in miniature: erx between the hub's port registers on clk, clk_div2 and clk_div4.
module chip_top (clk, hub_in, scan_mode, scan_en);
  input clk;
  input hub_in;
  input scan_mode;
  input scan_en;

  wire [255:0] rx_data;
  wire [511:0] hw_data;
  wire [63:0] hw_addr;
  wire [63:0] hw_be;
  wire [31:0] axil_wdata;
  wire [31:0] axil_rdata;
  wire [127:0] cmd_data;
  wire [127:0] evt_data;
  wire hub_tree_0, hub_tree_1, hub_tree_2, hub_tree_3, hub_tree_4, hub_tree_5,
       hub_tree_6, hub_tree_7, hub_tree_8, hub_clk, hub_div2_n, hub_div4_n,
       hub_div4_d, hub_clk_div2, hub_clk_div4, clk_align, rx_valid, rx_credit,
       rx_credit_q, rx_link_up, rx_link_up_q, hw_ready, hw_valid, hw_valid_q,
       hw_addr_q6, hw_data_q0, hw_data_q511, hw_be_q63, axil_awvalid, axil_awready,
       axil_awready_q, axil_rdata_q0, cmd_valid, evt_ready, cmd_ready, cmd_ready_q,
       evt_valid, evt_valid_q, evt_data_q0;

  // HUB CLOCK TREE
  BUFx2_ASAP7_75t_R u_hub_tree_0 (.A(clk), .Y(hub_tree_0));
  BUFx2_ASAP7_75t_R u_hub_tree_1 (.A(hub_tree_0), .Y(hub_tree_1));
  BUFx2_ASAP7_75t_R u_hub_tree_2 (.A(hub_tree_1), .Y(hub_tree_2));
  BUFx2_ASAP7_75t_R u_hub_tree_3 (.A(hub_tree_2), .Y(hub_tree_3));
  BUFx2_ASAP7_75t_R u_hub_tree_4 (.A(hub_tree_3), .Y(hub_tree_4));
  BUFx2_ASAP7_75t_R u_hub_tree_5 (.A(hub_tree_4), .Y(hub_tree_5));
  BUFx2_ASAP7_75t_R u_hub_tree_6 (.A(hub_tree_5), .Y(hub_tree_6));
  BUFx2_ASAP7_75t_R u_hub_tree_7 (.A(hub_tree_6), .Y(hub_tree_7));
  BUFx2_ASAP7_75t_R u_hub_tree_8 (.A(hub_tree_7), .Y(hub_tree_8));
  BUFx2_ASAP7_75t_R u_hub_tree_9 (.A(hub_tree_8), .Y(hub_clk));

  // HUB DIVIDERS
  DFFHQNx1_ASAP7_75t_R u_hub_div2 (.CLK(hub_clk), .D(hub_div2_n), .QN(hub_div2_n));
  XOR2xp5_ASAP7_75t_R u_hub_div4_next (.A(hub_div2_n), .B(hub_div4_n), .Y(hub_div4_d));
  DFFHQNx1_ASAP7_75t_R u_hub_div4 (.CLK(hub_clk), .D(hub_div4_d), .QN(hub_div4_n));
  BUFx2_ASAP7_75t_R u_hub_div2_buf (.A(hub_div2_n), .Y(hub_clk_div2));
  BUFx2_ASAP7_75t_R u_hub_div4_buf (.A(hub_div4_n), .Y(hub_clk_div4));

  // HUB PORT REGISTERS
  DFFHQNx1_ASAP7_75t_R u_hub_align (.CLK(hub_clk), .D(hub_in), .QN(clk_align));
  DFFHQNx1_ASAP7_75t_R u_hub_rx_valid (.CLK(hub_clk), .D(hub_in), .QN(rx_valid));
  DFFHQNx1_ASAP7_75t_R u_hub_rx_data_0 (.CLK(hub_clk), .D(hub_in), .QN(rx_data[0]));
  DFFHQNx1_ASAP7_75t_R u_hub_rx_data_255 (.CLK(hub_clk), .D(hub_in), .QN(rx_data[255]));
  DFFHQNx1_ASAP7_75t_R u_hub_rx_credit (.CLK(hub_clk), .D(rx_credit), .QN(rx_credit_q));
  DFFHQNx1_ASAP7_75t_R u_hub_rx_link_up (.CLK(hub_clk), .D(rx_link_up), .QN(rx_link_up_q));
  DFFHQNx1_ASAP7_75t_R u_hub_hw_ready (.CLK(hub_clk_div2), .D(hub_in), .QN(hw_ready));
  DFFHQNx1_ASAP7_75t_R u_hub_hw_valid (.CLK(hub_clk_div2), .D(hw_valid), .QN(hw_valid_q));
  DFFHQNx1_ASAP7_75t_R u_hub_hw_addr_6 (.CLK(hub_clk_div2), .D(hw_addr[6]), .QN(hw_addr_q6));
  DFFHQNx1_ASAP7_75t_R u_hub_hw_data_0 (.CLK(hub_clk_div2), .D(hw_data[0]), .QN(hw_data_q0));
  DFFHQNx1_ASAP7_75t_R u_hub_hw_data_511 (.CLK(hub_clk_div2), .D(hw_data[511]), .QN(hw_data_q511));
  DFFHQNx1_ASAP7_75t_R u_hub_hw_be_63 (.CLK(hub_clk_div2), .D(hw_be[63]), .QN(hw_be_q63));
  DFFHQNx1_ASAP7_75t_R u_hub_axil_awvalid (.CLK(hub_clk_div2), .D(hub_in), .QN(axil_awvalid));
  DFFHQNx1_ASAP7_75t_R u_hub_axil_wdata_31 (.CLK(hub_clk_div2), .D(hub_in), .QN(axil_wdata[31]));
  DFFHQNx1_ASAP7_75t_R u_hub_axil_awready (.CLK(hub_clk_div2), .D(axil_awready), .QN(axil_awready_q));
  DFFHQNx1_ASAP7_75t_R u_hub_axil_rdata_0 (.CLK(hub_clk_div2), .D(axil_rdata[0]), .QN(axil_rdata_q0));
  DFFHQNx1_ASAP7_75t_R u_hub_cmd_valid (.CLK(hub_clk_div4), .D(hub_in), .QN(cmd_valid));
  DFFHQNx1_ASAP7_75t_R u_hub_cmd_data_0 (.CLK(hub_clk_div4), .D(hub_in), .QN(cmd_data[0]));
  DFFHQNx1_ASAP7_75t_R u_hub_evt_ready (.CLK(hub_clk_div4), .D(hub_in), .QN(evt_ready));
  DFFHQNx1_ASAP7_75t_R u_hub_cmd_ready (.CLK(hub_clk_div4), .D(cmd_ready), .QN(cmd_ready_q));
  DFFHQNx1_ASAP7_75t_R u_hub_evt_valid (.CLK(hub_clk_div4), .D(evt_valid), .QN(evt_valid_q));
  DFFHQNx1_ASAP7_75t_R u_hub_evt_data_0 (.CLK(hub_clk_div4), .D(evt_data[0]), .QN(evt_data_q0));

  // BLOCK
  erx u_erx (
    .clk(clk),
    .clk_align(clk_align),
    .core_rst_n(),
    .host_rst_n(),
    .cmd_rst_n(),
    .rx_valid(rx_valid),
    .rx_sop(),
    .rx_eop(),
    .rx_data(rx_data),
    .rx_credit(rx_credit),
    .rx_link_up(rx_link_up),
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .hw_be(hw_be),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(),
    .axil_wvalid(),
    .axil_wready(),
    .axil_wdata(axil_wdata),
    .axil_wstrb(),
    .axil_bvalid(),
    .axil_bready(),
    .axil_bresp(),
    .axil_arvalid(),
    .axil_arready(),
    .axil_araddr(),
    .axil_rvalid(),
    .axil_rready(),
    .axil_rdata(axil_rdata),
    .axil_rresp(),
    .scan_clk(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(),
    .scan_out()
  );
endmodule
