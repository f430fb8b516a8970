module erx(clk, rx_data, hw_valid);
  input clk;
  input rx_data;
  output hw_valid;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  DFFHQNx1_ASAP7_75t_R \u_receive/u_link_rx/flit_data$_DFF_P_  (
    .QN(_000002_),
    .CLK(clk),
    .D(_000001_)
  );
  INVx1_ASAP7_75t_R _000010_ (
    .Y(_000001_),
    .A(rx_data)
  );
  NOSUCHCELL_ASAP7_75t_R _000011_ (
    .Y(_000003_),
    .A(_000002_),
    .B(_000004_)
  );
  DFFHQNx1_ASAP7_75t_R \u_place/u_host_port/hw_valid$_DFF_P_  (
    .QN(_000004_),
    .CLK(clk),
    .D(_000003_)
  );
  INVx1_ASAP7_75t_R _000012_ (
    .Y(hw_valid),
    .A(_000004_)
  );
endmodule
