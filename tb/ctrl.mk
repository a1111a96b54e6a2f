# Control domain
TESTBENCHES += tb-ctrl

tb-ctrl:
	OUT=$(BUILD)/tblink tb/ctrl/run.sh
