# Common blocks and ECP5 simulation models
TESTBENCHES += tb-common

tb-common:
	mkdir -p $(BUILD)/tb/common
	iverilog -g2012 -o $(BUILD)/tb/common/tb_common.vvp -s tb_common tb/common/tb_common.v tb/common/crossing_check.v rtl/common/*.v
	vvp -n $(BUILD)/tb/common/tb_common.vvp
	iverilog -g2012 -o $(BUILD)/tb/common/tb_ecp5_models.vvp -s tb_ecp5_models tb/common/tb_ecp5_models.v sim/ecp5/*.v rtl/link/link_phy_tx.v rtl/link/link_phy_rx.v
	vvp -n $(BUILD)/tb/common/tb_ecp5_models.vvp
