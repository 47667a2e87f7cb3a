// ============================================================================
// brx_clock_mux.v     Static clock select from kit cells
// ============================================================================

// The kit has no MUX2 cell. Each leg is a NAND2 whose select input is held
// constant in a mode, so the idle leg's output is a constant and carries no
// clock.
module brx_clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_func;
  wire func_leg;
  wire test_leg;

  INVx2_ASAP7_75t_L u_select (
    .A (select_test),
    .Y (select_func)
  );

  NAND2x2_ASAP7_75t_L u_func_leg (
    .A (clk_func),
    .B (select_func),
    .Y (func_leg)
  );

  NAND2x2_ASAP7_75t_L u_test_leg (
    .A (clk_test),
    .B (select_test),
    .Y (test_leg)
  );

  NAND2x2_ASAP7_75t_L u_mux (
    .A (func_leg),
    .B (test_leg),
    .Y (clk_out)
  );

endmodule
