module gate_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  gate_lockstep_driver bench ();
  gate_lockstep_monitor monitor ();

endmodule
