module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  input  logic force_on,
  output logic clk_out
);

  // force_on keeps the clock running through reset, so gated registers
  // see their synchronous reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk_in),
    .ENA(enable | force_on),
    .SE(test_enable),
    .GCLK(clk_out)
  );

endmodule
