yosys -import

# Every Vt flavour at the typical corner: the function is the same at every corner.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $kit/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty -ignore_miss_func $lib
}

# The clock gates have no function in Liberty and get their own model.
write_verilog -noattr $::env(GATE_CELLS)
