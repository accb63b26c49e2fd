# Layout mode

# The layout is built at the functional clock with scan_en and BIST select free, so that the scan
# enable gets its buffer tree and the shift paths get hold repair. Each sign-off mode then holds
# these controls by its own case analysis.
set psu_mode flow
source constraints/clocks.sdc

# Hold test_mode off
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/exceptions.sdc
source constraints/scan_off.sdc

# scan_en switches only while shifting at 10 ns, where the shift mode times it, so its setup at the
# functional clock is not a real check.
set_false_path -setup -from [get_ports scan_en]
