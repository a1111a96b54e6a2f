`verilator_config
// ECP5 primitive models from the Yosys library are not ours to lint
lint_off -file "*/share/yosys/ecp5/*"
