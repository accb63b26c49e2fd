# Functional mode

set psu_mode func
source constraints/clocks.sdc

# Hold the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/bist.sdc

source constraints/ports.sdc
source constraints/exceptions.sdc
source constraints/scan_off.sdc
