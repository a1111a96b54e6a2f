# Design review and protocol cases at the ports of msckf_core, against the bit-exact model
TESTBENCHES += tb-core-cases

tb-core-cases:
	OUT=$(BUILD)/tbcorecases tb/core_cases/run.sh
