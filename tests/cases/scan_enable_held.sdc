# Shift mode with the scan enable held, as if no mode timed it.
source constraints/htf_slice_shift.sdc
set_case_analysis 1 [get_ports scan_en]
