# HyperRAM controller, log writer and dump reader with the device model
TESTBENCHES += tb-hram

tb-hram:
	OUT=$(BUILD)/hram/tb tb/hram/run.sh
