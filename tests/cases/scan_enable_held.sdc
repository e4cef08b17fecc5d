# Shift mode with the scan enable held

# Read the shift mode and hold scan_en high, as a constant enable would
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
