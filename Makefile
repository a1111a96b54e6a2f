# Build and check flow of msckf_top

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
MAKEFLAGS += --no-builtin-rules

PYTHON := python3
BUILD := build
TOP := msckf_top
GRADE := 8

# rtl/files.f: one source a line, or +incdir+FOLDER for `include headers
RTL_LINES := $(shell grep -v '^[[:space:]]*\#' rtl/files.f 2>/dev/null | sed -e 's/\#.*//')
RTL_FILES := $(filter-out +incdir+%,$(RTL_LINES))
RTL_INCLUDES := $(patsubst +incdir+%,-I%,$(filter +incdir+%,$(RTL_LINES)))
RTL_HEADERS := $(wildcard $(patsubst -I%,%/*.vh,$(RTL_INCLUDES)))
UNITS := $(shell awk -F'\t' '!/^\#/ && $$1 != "unit" && NF {print $$1}' flow/units.tsv 2>/dev/null)
unit_field = $(shell awk -F'\t' -v unit='$(1)' '$$1 == unit {print $$$(2)}' flow/units.tsv)

# Testbench fragments: tb/NAME.mk defines tb-NAME and adds it to TESTBENCHES,
# and a full-length run adds itself to RELEASE_RUNS the same way.
TESTBENCHES :=
RELEASE_RUNS :=
-include $(sort $(wildcard tb/*.mk))

.PHONY: all lint sync-inputs synth pack ooc pnr bit test accuracy model release record clean FORCE
.PHONY: testbenches testbench-missing release-runs-missing model-tests flow-tests mutants clean-checkout

all: test

FORCE:

# Step runner for test and release: groups of steps side by side, then the
# steps that must run alone, and one verdict line at the end
STEP_JOBS := 6
run_steps = $(PYTHON) flow/steps.py --logs $(BUILD)/steps --jobs $(STEP_JOBS) --set BUILD=$(BUILD) $(1) --then $(2)

# Lint
LINT_CONFIG := flow/lint.vlt
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
LINT_TOPS := $(TOP) $(foreach unit,$(UNITS),$(call unit_field,$(unit),2))

lint: $(LINT_TOPS:%=$(BUILD)/lint/%.log)

$(BUILD)/lint/inputs.sha256: FORCE
	test -n "$(RTL_FILES)" || { echo "rtl/files.f lists no source file"; exit 1; }
	$(PYTHON) flow/stamp.py $@ Makefile $(LINT_CONFIG) rtl/files.f flow/units.tsv $(RTL_FILES) $(RTL_HEADERS) $(ECP5_CELLS) \
	  --tool "verilator --version"

$(BUILD)/lint/%.log: $(BUILD)/lint/inputs.sha256
	verilator --lint-only -Wall --top-module $* $(RTL_INCLUDES) $(LINT_CONFIG) -v $(ECP5_CELLS) $(RTL_FILES) 2>&1 | tee $@

# Synchronizer inputs. The design is flattened with every sync_bit kept as a
# cell, and each bit of its data_in must come straight from a flip-flop, a pin,
# a constant or a PLL lock output, because a gate in front of the capture flop
# can pass a glitch across.
SYNC_INPUTS := $(BUILD)/sync_inputs

sync-inputs: $(SYNC_INPUTS)/$(TOP).json
	$(PYTHON) flow/sync_inputs.py $< --top $(TOP) | tee $(SYNC_INPUTS)/report.txt

$(SYNC_INPUTS)/inputs.sha256: FORCE
	test -n "$(RTL_FILES)" || { echo "rtl/files.f lists no source file"; exit 1; }
	$(PYTHON) flow/stamp.py $@ Makefile rtl/files.f $(RTL_FILES) $(RTL_HEADERS) --tool "yosys -V"

$(SYNC_INPUTS)/$(TOP).json: $(SYNC_INPUTS)/inputs.sha256
	$(YOSYS) -q -l $(SYNC_INPUTS)/yosys.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_verilog $(RTL_INCLUDES) $(RTL_FILES); \
	      hierarchy -check -top $(TOP); setattr -mod -set keep_hierarchy 1 sync_bit \$$paramod*sync_bit*; \
	      proc; flatten; opt_clean; select =$(TOP); write_json -selected $@"

# Synthesis, bottom up. The large blocks are synthesized alone and side by
# side, the rest of the design around them as black boxes, and the netlists
# are joined and flattened into one. A block takes its parameter defaults, and
# flow/join.py fails on an instance that overrides them.
YOSYS := TMPDIR=/tmp TERM=xterm yosys

# Adders and compares of up to SHORT_ALU bits are mapped to LUTs. A carry
# chain costs two more CCU2C in nextpnr (the constant carry-in and the carry
# brought out), which outweighs the chain on short words.
SHORT_ALU := 8

# nextpnr puts a flip-flop only in a logic tile whose eight flip-flops share
# one set/reset net, so every small group of sync-reset flip-flops strands the
# rest of its tile, and at this size the placer then finds no legal place. We
# fold a sync reset into the D logic wherever D comes from logic, where it
# mostly fits the LUT that is there already. It stays on the flip-flop where D
# comes from another register, a carry chain, a block RAM or a multiplier,
# because there it would cost a LUT a bit. Wide LUTs are left out, because
# their select takes the input that a flip-flop fed from outside its own cell
# needs, and without them the design is smaller as well.
RESET_KEEPERS := t:\$$_DFF* t:\$$_SDFF* t:CCU2C t:DP16KD t:MULT18X18D t:TRELLIS_DPR16X4
synth_script = synth_ecp5 -top $(1) -run :map_gates; \
  techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=$(SHORT_ALU) %i; \
  synth_ecp5 -top $(1) -nowidelut -run map_gates:map_ffs; \
  select -set keepers $(RESET_KEEPERS); select -set kept_nets @keepers %co1 @keepers %d; \
  select -set kept @kept_nets %co1:+[D] @kept_nets %d t:\$$_SDFF* %i; \
  dfflegalize -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_DFFE_??_ 01 -cell \$$_DFFE_?P??_ r t:\$$_SDFF* @kept %d; \
  synth_ecp5 -top $(1) -nowidelut -run map_ffs: -json $(2)
SYNTH_BLOCKS := $(shell awk -F'\t' '!/^\#/ && $$1 != "block" && NF {print $$1}' flow/synth_blocks.tsv 2>/dev/null)
SYNTH_JOBS := 8

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/report.py synth $(BUILD)/synth/yosys.log | tee $(BUILD)/synth/utilisation.txt

$(BUILD)/synth/inputs.sha256: FORCE
	test -n "$(RTL_FILES)" || { echo "rtl/files.f lists no source file"; exit 1; }
	$(PYTHON) flow/stamp.py $@ Makefile rtl/files.f flow/synth_blocks.tsv flow/join.py $(RTL_FILES) $(RTL_HEADERS) \
	  --tool "yosys -V"

$(BUILD)/synth/block-%.json: $(BUILD)/synth/inputs.sha256
	$(YOSYS) -q -l $(BUILD)/synth/block-$*.log \
	  -p "read_verilog $(RTL_INCLUDES) $(RTL_FILES); $(call synth_script,$*,$@); check -assert"

$(BUILD)/synth/glue.json: $(BUILD)/synth/inputs.sha256
	$(YOSYS) -q -l $(BUILD)/synth/glue.log \
	  -p "read_verilog $(RTL_INCLUDES) $(RTL_FILES); $(if $(SYNTH_BLOCKS),blackbox $(SYNTH_BLOCKS);) \
	      $(call synth_script,$(TOP),$@); check -assert"

$(BUILD)/synth/parts.done: $(BUILD)/synth/inputs.sha256
	$(MAKE) --no-print-directory -j$(SYNTH_JOBS) $(BUILD)/synth/glue.json $(SYNTH_BLOCKS:%=$(BUILD)/synth/block-%.json)
	touch $@

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/parts.done
	$(PYTHON) flow/join.py $(BUILD)/synth/joined.json $(BUILD)/synth/glue.json $(SYNTH_BLOCKS:%=$(BUILD)/synth/block-%.json)
	$(YOSYS) -q -l $(BUILD)/synth/yosys.log \
	  -p "read_json $(BUILD)/synth/joined.json; hierarchy -top $(TOP); flatten; opt_clean; stat; check -assert; write_json $@"

# Packing and pin check. About forty sync resets, mostly on counter top bits,
# are fed by a LUT only after the LUT mapping. More than MAX_LOGIC_RESETS
# means that the reset folding of synth_script did not run.
LPF := constraints/$(TOP).lpf
MAX_LOGIC_RESETS := 64

pack: $(BUILD)/pack/$(TOP).json
	$(PYTHON) flow/report.py pack $(BUILD)/pack/nextpnr.log $< --grade $(GRADE) --known-misses flow/pack_misses.tsv \
	  | tee $(BUILD)/pack/utilisation.txt
	$(PYTHON) flow/pins.py --lpf $(LPF) --netlist $(BUILD)/synth/$(TOP).json --top $(TOP) --grade $(GRADE) \
	  | tee $(BUILD)/pack/pins.txt
	$(PYTHON) flow/pinplan.py --lpf $(LPF) | tee $(BUILD)/pack/pinplan.txt
	$(PYTHON) flow/ff_census.py $(BUILD)/synth/$(TOP).json --top $(TOP) --max-logic-resets $(MAX_LOGIC_RESETS) \
	  | tee $(BUILD)/pack/ff_census.txt

$(BUILD)/pack/inputs.sha256: $(BUILD)/synth/$(TOP).json FORCE
	$(PYTHON) flow/stamp.py $@ Makefile $(BUILD)/synth/$(TOP).json $(LPF) --tool "nextpnr-ecp5 --version"

$(BUILD)/pack/$(TOP).json: $(BUILD)/pack/inputs.sha256
	rm -f $(BUILD)/pack/nextpnr.log
	nextpnr-ecp5 --pack-only --85k --package CABGA381 --speed $(GRADE) --lpf $(LPF) \
	  --json $(BUILD)/synth/$(TOP).json --write $@ --log $(BUILD)/pack/nextpnr.log --quiet

# Out-of-context unit runs
ooc:
	test -n "$(UNIT)" -a -n "$(call unit_field,$(UNIT),2)" || { echo "ooc: UNIT= must name a row of flow/units.tsv"; exit 1; }
	$(MAKE) --no-print-directory $(BUILD)/ooc/$(UNIT)/exit-status
	$(PYTHON) flow/report.py ooc $(BUILD)/ooc/$(UNIT) --unit $(UNIT) --clock $(call unit_field,$(UNIT),3) \
	  --target $(call unit_field,$(UNIT),4) --grade $(GRADE) | tee $(BUILD)/ooc/$(UNIT)/summary.txt

$(BUILD)/ooc/%/inputs.sha256: FORCE
	test -n "$(RTL_FILES)" || { echo "rtl/files.f lists no source file"; exit 1; }
	$(PYTHON) flow/stamp.py $@ Makefile rtl/files.f $(RTL_FILES) $(RTL_HEADERS) \
	  --text "$(call unit_field,$*,2) $(call unit_field,$*,3) $(call unit_field,$*,4)" \
	  --tool "yosys -V" --tool "nextpnr-ecp5 --version"

$(BUILD)/ooc/%/exit-status: $(BUILD)/ooc/%/inputs.sha256
	rm -f $(@D)/unit.json $(@D)/nextpnr.log $(@D)/report.json $(@D)/routed.json
	$(YOSYS) -q -l $(@D)/yosys.log -p "read_verilog $(RTL_INCLUDES) $(RTL_FILES); \
	  $(call synth_script,$(call unit_field,$*,2),$(@D)/unit.json); check -assert"
	status=0; \
	nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --out-of-context --freq $(call unit_field,$*,4) \
	  --json $(@D)/unit.json --placer static --threads 1 --seed $(PNR_SEED) --write $(@D)/routed.json \
	  --report $(@D)/report.json --log $(@D)/nextpnr.log --quiet || status=$$?; \
	echo $$status > $@

# Place and route, committed seed first. The whole design takes the static
# placer. Its strict legalisation did not finish before the sync resets were
# folded (runs/pnr-grade8-3), and now it places in about 35 minutes and leaves
# 11 % less wire than HeAP on the same netlist (runs/pnr-grade8-5). The units
# keep router1.
PNR_SEED := 1
PNR_SEEDS := $(PNR_SEED) 2 3 4
PNR_PLACER := static
# router1 had routed about a tenth of the 330,706 arcs after 18 minutes
PNR_ROUTER := router2
# A seed is stopped after PNR_TIME_LIMIT. The placement is written before
# routing starts, so a stopped run can still be drawn.
PNR_TIME_LIMIT := 230m
PNR_THREADS := 1
PNR_OPTIONS :=

pnr: $(BUILD)/synth/$(TOP).json
	$(MAKE) --no-print-directory -j$(words $(PNR_SEEDS)) $(PNR_SEEDS:%=$(BUILD)/pnr/seed-%/exit-status)
	$(PYTHON) flow/report.py seeds --committed $(PNR_SEED) --grade $(GRADE) --placer $(PNR_PLACER) \
	  $(PNR_SEEDS:%=$(BUILD)/pnr/seed-%) | tee $(BUILD)/pnr/summary.txt

$(BUILD)/pnr/inputs.sha256: $(BUILD)/synth/$(TOP).json FORCE
	$(PYTHON) flow/stamp.py $@ Makefile flow/placement_dump.py $(BUILD)/synth/$(TOP).json $(LPF) \
	  --tool "nextpnr-ecp5 --version"

$(BUILD)/pnr/seed-%/exit-status: $(BUILD)/pnr/inputs.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	status=0; \
	PLACEMENT_TSV=$(@D)/placement.tsv timeout $(PNR_TIME_LIMIT) \
	nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --lpf $(LPF) --json $(BUILD)/synth/$(TOP).json \
	  --placer $(PNR_PLACER) --router $(PNR_ROUTER) --threads $(PNR_THREADS) $(PNR_OPTIONS) --seed $* --pre-route flow/placement_dump.py \
	  --write $(@D)/routed.json \
	  --report $(@D)/report.json --detailed-timing-report --textcfg $(@D)/$(TOP).config --log $(@D)/nextpnr.log --quiet || status=$$?; \
	echo $$status > $@

# Bitstream of the committed seed
bit: $(BUILD)/$(TOP).bit

$(BUILD)/$(TOP).bit: $(BUILD)/pnr/seed-$(PNR_SEED)/exit-status
	$(PYTHON) flow/report.py pnr $(BUILD)/pnr/seed-$(PNR_SEED) --grade $(GRADE) --placer $(PNR_PLACER)
	ecppack --compress $(BUILD)/pnr/seed-$(PNR_SEED)/$(TOP).config $@

# Run record of the last pnr
record:
	test -n "$(RUN)" || { echo "record: give RUN=name"; exit 1; }
	$(PYTHON) flow/record.py $(BUILD)/pnr runs/$(RUN) --committed $(PNR_SEED)
	$(PYTHON) flow/wire_demand.py $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/seed-$(PNR_SEED)/placement.tsv \
	  --out runs/$(RUN)/wire-demand.txt

# Continuous integration
# Continuous integration. The mutants run last because their baseline runs
# reuse the build folders of the other steps.
TEST_GROUPS = lint sync-inputs $(if $(TESTBENCHES),$(TESTBENCHES),testbench-missing) \
	$(if $(wildcard tests/model/run.py),model-tests) flow-tests "synth pack"

test:
	$(if $(wildcard tests/model/run.py),,@echo "tests/model/run.py is not there, so no model test is run")
	@$(call run_steps,$(TEST_GROUPS),mutants)

testbenches: $(TESTBENCHES)

testbench-missing:
	echo "no testbench is registered: tb/NAME.mk must define tb-NAME and add it to TESTBENCHES"
	exit 1

model-tests:
	$(PYTHON) -m tests.model.run
	$(PYTHON) -m tests.arith.run
	$(PYTHON) -m tests.engine.run

flow-tests:
	$(PYTHON) -m tests.flow.run

mutants:
	$(PYTHON) flow/mutate.py run

# Runs outside CI
# float64 variants, then the bit-exact engine, against the float64 reference
accuracy:
	$(PYTHON) -m model.accuracy --variants schedule,schedule-absolute,schedule-scaled-position-first
	$(PYTHON) -m model.engine --out $(BUILD)/engine/accuracy/accuracy.txt

model:
	if [ -f murphi/Makefile ]; then $(MAKE) -C murphi; \
	elif [ -x murphi/run ]; then murphi/run; \
	else echo "model: neither murphi/Makefile nor murphi/run is there yet"; exit 1; fi

release:
	@$(call run_steps,clean-checkout,pnr bit $(if $(RELEASE_RUNS),$(RELEASE_RUNS),release-runs-missing))

clean-checkout:
	git rev-parse --verify --quiet HEAD > /dev/null || { echo "release: not a git checkout with a commit"; exit 1; }
	test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; exit 1; }

release-runs-missing:
	echo "no full-length run is registered (full-load frames, netlist smoke test, four-state run, line coverage)"
	exit 1

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/pack $(BUILD)/ooc $(BUILD)/pnr $(BUILD)/mutants $(BUILD)/$(TOP).bit
