// Pipeline depth of the fp36 primitives, in clock cycles from operands to y
`ifndef FP36_LATENCY_VH
`define FP36_LATENCY_VH

`define FP36_ADD_LAT   7
`define FP36_MUL_LAT   6
`define FP36_RMUL_LAT  5
`define FP36_RECIP_LAT 30
`define FP36_COEF_LAT  2

`endif
