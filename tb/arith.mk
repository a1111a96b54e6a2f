# fp36 primitives, QR array and covariance unit against the bit-exact model
TESTBENCHES += tb-fp36 tb-qr tb-cov

tb-fp36:
	OUT=$(BUILD)/arith/fp36 tb/fp36/run.sh

tb-qr:
	OUT=$(BUILD)/arith/qr_array tb/qr_array/run.sh

tb-cov:
	OUT=$(BUILD)/arith/cov_unit tb/cov_unit/run.sh

# The same vectors, fewer of them, through the synthesized adder and reciprocal,
# whose hand-placed carry chains the RTL simulations do not see
TESTBENCHES += tb-fp36-netlist

tb-fp36-netlist:
	OUT=$(BUILD)/arith/fp36_netlist SCALE=$(FP36_NETLIST_SCALE) tb/fp36/netlist.sh

FP36_NETLIST_SCALE := 0.05
