# Null-space projection against the bit-exact model
TESTBENCHES += tb-proj

tb-proj:
	OUT=$(BUILD)/tbproj tb/null_proj/run.sh
