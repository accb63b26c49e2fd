`verilator_config
// Silence the PDK's cell models, which are read from their installed place
lint_off -file "*/platforms/asap7/verilog/*"
