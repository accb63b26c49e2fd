# Memory BIST mode

# BIST select switches here, so its wide fan-out to the SRAM wrappers is timed at core speed.
set psu_mode mbist
source constraints/clocks.sdc

# Hold the scan controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/exceptions.sdc
source constraints/scan_off.sdc
