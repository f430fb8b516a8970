// Static two-input clock select built from kit cells, so that timing can name its output pin.
module erx_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // The select is held by case analysis in each mode, so no glitch filter is needed.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
