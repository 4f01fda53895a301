// One clock gate and the register behind it, for tests/cases/clock_gate_scan_enable.tcl
module clock_gate_scan_enable (
  input  clk,
  input  ena,
  input  se,
  input  d,
  output q
);

  wire gclk;

  ICGx1_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(ena),
    .SE(se),
    .GCLK(gclk)
  );

  DFFHQNx1_ASAP7_75t_R flop (
    .CLK(gclk),
    .D(d),
    .QN(q)
  );

endmodule
