# Full-load frames of msckf_core in real time against the bit-exact model
RELEASE_RUNS += tb-core-full

tb-core-full:
	OUT=$(BUILD)/tbcorefull tb/core_full/run.sh
