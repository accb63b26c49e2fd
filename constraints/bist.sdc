# BIST select in the functional mode

# BIST select is held off in the functional mode. Its register keeps its name through synthesis
# and stores the RTL's value, so its inverted output is held at 1.
set bist_active [get_cells {u_mbist.bist_active$*}]
set_case_analysis 1 [get_pins -of_objects $bist_active -filter "direction == output"]
