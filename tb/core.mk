# Filter core (everything in the core domain but the dispatcher) against the bit-exact model,
# then a core reset with a frame close pending
TESTBENCHES += tb-core

tb-core:
	OUT=$(BUILD)/tbcore tb/core/run.sh
	OUT=$(BUILD)/tbcorereset tb/core_reset/run.sh
