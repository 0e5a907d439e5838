// ----------------------------------------------------------------------------
// clock_mux.sv
// Functional or scan clock select at a clock root
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // The kit has no clock mux. An AO22 puts both clocks through one cell with
  // the same kind of arc, so the tree sees a single root stage in either mode.
  // The select is static in each mode (test_mode), so no glitch-free switch
  // is needed. The cell is the strongest AO22, in LVT like the tree, since
  // repair had shrunk an RVT one and slowed its root.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
