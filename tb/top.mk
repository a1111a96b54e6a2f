# Top-level testbench of msckf_top at its ports
TESTBENCHES += tb-top
RELEASE_RUNS += tb-top-long

tb-top:
	OUT=$(BUILD)/tbtop tb/top/run.sh

tb-top-long:
	OUT=$(BUILD)/tbtop/long LONG=1 tb/top/run.sh
