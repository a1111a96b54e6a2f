# fp36 primitives, QR array and covariance unit against the bit-exact model
TESTBENCHES += tb-fp36 tb-qr tb-cov

tb-fp36:
	OUT=$(BUILD)/arith/fp36 tb/fp36/run.sh

tb-qr:
	OUT=$(BUILD)/arith/qr_array tb/qr_array/run.sh

tb-cov:
	OUT=$(BUILD)/arith/cov_unit tb/cov_unit/run.sh
