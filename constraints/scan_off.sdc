# Scan ports outside shift

# The tester strobes the scan ports only while shifting, so outside the shift mode their paths carry no data.
set_false_path -from [get_ports {scan_in[*]}]
# The tester strobes the scan ports only while shifting, so outside the shift mode their paths carry no data.
set_false_path -to [get_ports {scan_out[*]}]
