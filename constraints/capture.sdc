# Scan capture mode

set psu_mode capture
source constraints/clocks.sdc

# Hold the scan controls for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester keeps rst_n high, so the core reset that test_mode takes from the pin is constant.
set_case_analysis 1 [get_ports rst_n]

source constraints/ports.sdc
source constraints/exceptions.sdc
source constraints/scan_off.sdc
