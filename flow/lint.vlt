`verilator_config
// ECP5 primitive models from the Yosys library are not ours to lint
lint_off -file "*/share/yosys/ecp5/*"
// Unused PLL outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/msckf_top.v"
// The HyperRAM status outputs have no register yet (a listed known issue)
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/msckf_top.v" -match "*Signal is not used: 'hram_*"
