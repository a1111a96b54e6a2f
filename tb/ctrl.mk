# Control domain
TESTBENCHES += tb-ctrl

tb-ctrl:
	OUT=$(BUILD)/tbctrl tb/ctrl/run.sh
