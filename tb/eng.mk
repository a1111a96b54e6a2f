# Track engine against the bit-exact triangulation and builder models
TESTBENCHES += tb-eng

tb-eng:
	OUT=$(BUILD)/tbeng tb/track_engine/run.sh
