// A register behind an ASAP7 clock gate, for the probe in
// icg_test_enable.tcl.
module icg_test_enable (
  input  clk,
  input  en,
  input  test_mode,
  input  scan_en,
  input  d,
  input  si,
  output q
);
  wire gclk;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(test_mode), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(gclk), .D(d), .SE(scan_en), .SI(si), .QN(q));
endmodule
