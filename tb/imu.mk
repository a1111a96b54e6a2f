# IMU propagation unit against the bit-exact model. The latency cases over the
# budget are known misses, judged by flow/tb_verdict.py against tb/known_misses.tsv.
TESTBENCHES += tb-imu

tb-imu:
	rm -f $(BUILD)/tbimu/sim.log
	OUT=$(BUILD)/tbimu tb/imu/run.sh > /dev/null 2>&1 || true
	$(PYTHON) flow/tb_verdict.py tb-imu $(BUILD)/tbimu/sim.log
