// ----------------------------------------------------------------------------
// lorca_clock_gate.sv    Latch-based clock gate wrapper
// ----------------------------------------------------------------------------

// Functional gates take scan_en on the test pin, so that in shift they are
// open and the shift group gate above them alone gives the phase. The group
// gates tie the test pin low.
module lorca_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_out)
  );

endmodule
