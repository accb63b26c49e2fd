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

# Scan ports are timed for hold only
# Their setup budget belongs to the 10 ns shift clock, where it is easily met, but their minimum
# delay of 0 ps is the same as in shift, and the first and last flop of each chain need hold repair
# against it.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# scan_en switches only while shifting at 10 ns, where the shift mode times it, so its setup at the
# functional clock is not a real check.
set_false_path -setup -from [get_ports scan_en]
