# Shift mode with the scan enable held, as if the mode did not time it.
set_case_analysis 1 [get_ports scan_en]
