# Track store against its transaction model
TESTBENCHES += tb-track

tb-track:
	OUT=$(BUILD)/tbtrack tb/track_store/run.sh
