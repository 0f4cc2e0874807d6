include = "signoff/htf_top.limits.toml"
design = "designs/htf_top.json"

[files]
synth = "build/htf_top/synth.v"
odb = "build/htf_top/final.odb"
gds = "build/htf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "htf_slice"
lef = "build/htf_slice/htf_slice.lef"
gds = "build/htf_slice/final.gds"
lib = { SS = "build/htf_slice/htf_slice_SS.lib", TT = "build/htf_slice/htf_slice_TT.lib", FF = "build/htf_slice/htf_slice_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_ready"]
reason = "acknowledge and core-ready flag back to the APB slave through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data"]
reason = "held stable by the APB slave while the request is high; the core samples them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_data", "u_regs.acknowledge_error"]
reason = "held stable by the register file while the acknowledge is high; the slave samples them after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the core reset pin around its synchronizer, so the tester drives the reset directly"

[[crossing]]
scheme = "static"
from = ["u_slice*.cand_data[17]", "u_slice*.cand_data[37]"]
reason = "bit 4 of the column field of each candidate slot is zero at 16 columns, so the partition ties it low and its view has no arc to it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement; the RTL ties scan_out[8] low and runs scan_in[0..7] straight to the partitions"

# Each partition draws its own power through the top grid: the figure is the
# partition's power at the sustained workload (run r04).
[power]
macro_mw.htf_slice = 76.1
