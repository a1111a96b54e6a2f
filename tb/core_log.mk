# Log-record source of the core against the record layout of the HyperRAM section
TESTBENCHES += tb-core-log

tb-core-log:
	OUT=$(BUILD)/tbcorelog tb/core_log/run.sh
