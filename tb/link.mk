# Link receiver, transmitter and dispatcher
TESTBENCHES += tb-link

tb-link:
	OUT=$(BUILD)/tblink tb/link/run.sh
