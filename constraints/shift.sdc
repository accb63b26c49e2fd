# Scan shift mode

set psu_mode shift
source constraints/clocks.sdc

# Hold the scan controls for shift
set_case_analysis 1 [get_ports test_mode]
# The tester keeps rst_n high, so the core reset that test_mode takes from the pin is constant.
set_case_analysis 1 [get_ports rst_n]

source constraints/ports.sdc
source constraints/exceptions.sdc
