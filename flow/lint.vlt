`verilator_config
// ECP5 primitive models from the Yosys library are not ours to lint
lint_off -file "*/share/yosys/ecp5/*"
// Unused PLL outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/msckf_top.v"
// The filter units are not connected in the top level yet, so the core-side
// ports of the dispatcher, FIFOs and HyperRAM status are read by nothing.
// Listed as a known issue; remove this line when the core is connected.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/msckf_top.v"
