# Filter core (everything in the core domain but the dispatcher) against the bit-exact model
TESTBENCHES += tb-core

tb-core:
	OUT=$(BUILD)/tbcore tb/core/run.sh
