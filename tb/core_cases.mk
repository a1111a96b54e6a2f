# Design review and protocol cases at the ports of msckf_core, against the bit-exact model,
# then core resets placed in the sync output stream and starts from random flop values
TESTBENCHES += tb-core-cases

tb-core-cases:
	OUT=$(BUILD)/tbcorecases tb/core_cases/run.sh
