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

[[allow]]
what = "constant_output"
names = ["prdata[16]", "prdata[17]", "prdata[19]", "prdata[21]", "prdata[23]", "prdata[24]", "prdata[25]", "prdata[26]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "no register has a field above bit 15 but ID, whose value 0x48544601 holds these bits at 0"

[[allow]]
what = "constant_output"
names = ["track_out_data[106]"]
reason = "bit 4 of the record's column field; the field is 5 bits wide for up to 20 columns, and with 16 columns that bit is always 0"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, and the interface ignores bits 1:0"

[[allow]]
what = "unread_input"
names = ["pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable register, SCAN_CONFIG, has fields at bits 3:0 and 15:8; its other bits read 0"

[[allow]]
what = "unread_input"
names = ["stub_in_data[12]", "stub_in_data[13]", "stub_in_data[14]", "stub_in_data[15]", "stub_in_data[16]", "stub_in_data[17]", "stub_in_data[18]", "stub_in_data[19]", "stub_in_data[20]", "stub_in_data[21]", "stub_in_data[22]", "stub_in_data[23]", "stub_in_data[24]", "stub_in_data[26]", "stub_in_data[27]", "stub_in_data[28]", "stub_in_data[29]", "stub_in_data[30]", "stub_in_data[31]", "stub_in_data[32]", "stub_in_data[33]", "stub_in_data[34]"]
reason = "bits 24:12 of a stub are reserved and ignored (bits 11:0 carry an end-of-event word's tag), and z bits 8:0 (word bits 34:26) do not change the z-bin (z + 2048) >> 9"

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
hold = { scan_en = 0, "u_slice*/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement; the RTL ties scan_out[8] low and runs scan_in[0..7] straight to the partitions, where the layout feeds each partition's first chain from the end of a chain of the top; a partition reads scan_in only through its scan flops' SI pins, which its scan enable (scan_en, held at 0) deselects, so that pin is held at 0 on both sides of the comparison"

# Each partition draws its own power through the top grid: the figure is the
# partition's power at the sustained workload (run r04).
[power]
macro_mw.htf_slice = 76.1
