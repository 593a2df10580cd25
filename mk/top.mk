# Top level: pin check, unit tests, lint, synthesis, place and route, bitstreams

TOP_BUILD := $(BUILD)/top
FLOW_BUILD := $(BUILD)/flow
PNR_SEED ?= 1
PNR_OPTIONS ?=

.PHONY: pins-check top-unit top-lint io-skeleton FORCE
.PHONY: synth-A synth-B pack-check-A pack-check-B pnr-A pnr-B bit-A bit-B synth-A1 pack-check-A1 pnr-A1
.PHONY: synth-elab crossings-selftest crossings-A crossings-B crossings-A1 signoff-selftest signoff-A signoff-B signoff-A1

# pin plan against the device database and the pin table
pins-check:
	mkdir -p $(TOP_BUILD)
	$(PYTHON) scripts/check_pins.py constraints/pins.lpf constraints/timing.lpf --doc doc/pins.rst
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check_pins.py

# unit tests of the slot timer and the link clock start-up
TOP_SIM := $(TOP_BUILD)/sim
TOP_PRIMITIVES := sim/primitives/EHXPLLL.v sim/primitives/ECLKSYNCB.v sim/primitives/CLKDIVF.v

top-unit:
	mkdir -p $(TOP_SIM)
	iverilog -g2012 -o $(TOP_SIM)/tb_slot_timer rtl/common/seeder_pkg.sv tests/top/tb_slot_timer.sv rtl/top/slot_timer.sv
	vvp -n $(TOP_SIM)/tb_slot_timer > $(TOP_SIM)/slot_timer.log
	grep -q '^PASS: slot timer' $(TOP_SIM)/slot_timer.log
	iverilog -g2012 -o $(TOP_SIM)/tb_link_clock tests/top/tb_link_clock.sv rtl/top/link_clock.sv \
	  rtl/top/reset_sync.sv $(TOP_PRIMITIVES)
	vvp -n $(TOP_SIM)/tb_link_clock > $(TOP_SIM)/link_clock.log
	grep -q '^PASS: link clock start-up' $(TOP_SIM)/link_clock.log
	@if vvp -n $(TOP_SIM)/tb_link_clock +stuck_start > $(TOP_SIM)/link_clock_stuck.log 2>&1; then \
	  echo "top-unit: a start sequence that never changes its restart edge was not caught"; exit 1; fi
	grep -q 'link clock not ready' $(TOP_SIM)/link_clock_stuck.log
	@echo "top-unit: slot timer and link clock pass, a stuck restart is caught"

# Lint of the whole design from the top. Errors anywhere fail, warnings
# only in rtl/top, and unused signals of the unbuilt units are not counted.
TOP_LINT := verilator --lint-only -Wall -Wno-fatal --timing -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD --top-module seeder_top \
  -f flow/files.f -y sim/primitives -y tests/top/primitives +libext+.v+.sv

# the top level as built, and the bring-up image with engine 0 alone
top-lint:
	mkdir -p $(TOP_BUILD)
	$(TOP_LINT) > $(TOP_BUILD)/lint.log 2>&1 || { tail -n 30 $(TOP_BUILD)/lint.log; exit 1; }
	@if grep -E '^%(Warning|Error)[^:]*: rtl/top/' $(TOP_BUILD)/lint.log; then exit 1; fi
	$(TOP_LINT) -GENGINES_BUILT=1 > $(TOP_BUILD)/lint_bringup.log 2>&1 || { tail -n 30 $(TOP_BUILD)/lint_bringup.log; exit 1; }
	@if grep -E '^%(Warning|Error)[^:]*: rtl/(top|core/core_top)' $(TOP_BUILD)/lint_bringup.log; then exit 1; fi
	@echo "top-lint: no warnings in rtl/top, and the bring-up image elaborates"

# routed I/O skeleton on the real pins
io-skeleton:
	mkdir -p $(TOP_BUILD)/skeleton
	yosys -q -l $(TOP_BUILD)/skeleton/synth.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  tests/top/io_skeleton.sv; synth_ecp5 -nowidelut -top io_skeleton -json $(TOP_BUILD)/skeleton/skeleton.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(TOP_BUILD)/skeleton/skeleton.json \
	  --lpf constraints/pins.lpf --lpf constraints/timing.lpf --placer static --seed 1 \
	  --report $(TOP_BUILD)/skeleton/report.json > $(TOP_BUILD)/skeleton/pnr.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/skeleton/pnr.log; exit 1; }
	$(PYTHON) tests/top/check_skeleton.py $(TOP_BUILD)/skeleton/report.json

# crossing check on made-up netlists and reports, a bad one of each class
crossings-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check_crossings.py

# Both variants must elaborate in yosys's own SystemVerilog front end, which
# refuses some code that the Verilator lint accepts.
synth-elab:
	mkdir -p $(TOP_BUILD)
	for variant in 0 1; do \
	  yosys -p "read_slang -f flow/files.f -v $$(yosys-config --datdir)/ecp5/cells_bb.v --top seeder_top \
	    -G VARIANT=$$variant; hierarchy -check -top seeder_top" > $(TOP_BUILD)/elab_$$variant.log 2>&1 \
	    || { grep -m 5 -E "error|ERROR" $(TOP_BUILD)/elab_$$variant.log; exit 1; }; \
	done
	@echo "synth-elab: both variants elaborate"

# sign-off check on made-up route folders
signoff-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check_signoff.py

CI_TARGETS += pins-check top-unit top-lint io-skeleton crossings-selftest signoff-selftest synth-elab

# Content stamps: a stamp is rewritten only when the hash of its inputs
# changes, so a long stage reruns only when an input's content changed.
define write_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

SYNTH_INPUTS = flow/synth.sh flow/synth.tcl flow/files.f $(sort $(wildcard rtl/*/*.sv rtl/*/*.svh rtl/tables/*))
PNR_INPUTS = flow/pnr.sh $(sort $(wildcard constraints/*.lpf))

$(FLOW_BUILD)/%/synth.stamp: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),echo variant $*; yosys -V)

# CI and release runs start the targets of one variant side by side, so a
# long stage takes a lock and skips the work when another run finished it.
$(FLOW_BUILD)/%/seeder_top.json: $(FLOW_BUILD)/%/synth.stamp
	flock $(@D)/synth.lock $(SHELL) -c '[ $@ -nt $< ] || flow/synth.sh $* $(@D)'

$(FLOW_BUILD)/%/pack.stamp: $(FLOW_BUILD)/%/seeder_top.json FORCE
	$(call write_stamp,$< $(PNR_INPUTS),nextpnr-ecp5 --version 2>&1)

$(FLOW_BUILD)/%/pack.done: $(FLOW_BUILD)/%/pack.stamp
	flock $(@D)/pack.lock $(SHELL) -c '[ $@ -nt $< ] || \
	  { flow/pnr.sh pack $(@D)/seeder_top.json $(@D) $(PNR_SEED) && touch $@; }'

# One route folder per image and seed. A rerun with unchanged inputs gives
# the status that nextpnr gave, so a timing failure is never hidden.
SIGNOFF_OTHERS ?= 2 3 4
# Seeds of the bring-up image that congest never finish, so a route is
# stopped after this many seconds and counts as failed.
PNR_TIME_LIMIT ?= 3600
ROUTE_SEEDS = $(sort $(PNR_SEED) $(SIGNOFF_OTHERS))

define route_seed
$(FLOW_BUILD)/$(1)/seed$(2)/route.stamp: $(FLOW_BUILD)/$(1)/seeder_top.json FORCE
	$$(call write_stamp,$$< $$(PNR_INPUTS),echo seed $(2) $$(PNR_OPTIONS) limit $$(PNR_TIME_LIMIT); nextpnr-ecp5 --version 2>&1)

$(FLOW_BUILD)/$(1)/seed$(2)/seeder_top.config: $(FLOW_BUILD)/$(1)/seed$(2)/route.stamp
	flock $$(@D)/route.lock $$(SHELL) -c '[ $$@ -nt $$< ] || \
	  PNR_TIME_LIMIT=$$(PNR_TIME_LIMIT) flow/pnr.sh route $(FLOW_BUILD)/$(1)/seeder_top.json $$(@D) $(2) $$(PNR_OPTIONS) || true; \
	  status=$$$$(cat $$(@D)/exit.txt) && exit $$$$status'
endef
$(foreach image,A B A1,$(foreach seed,$(ROUTE_SEEDS),$(eval $(call route_seed,$(image),$(seed)))))

$(FLOW_BUILD)/%/seeder_top.bit: $(FLOW_BUILD)/%/seeder_top.config flow/pack.sh
	flow/pack.sh $< $@

synth-A: $(FLOW_BUILD)/A/seeder_top.json
synth-B: $(FLOW_BUILD)/B/seeder_top.json
pack-check-A: $(FLOW_BUILD)/A/pack.done
pack-check-B: $(FLOW_BUILD)/B/pack.done
pnr-A: $(FLOW_BUILD)/A/seed$(PNR_SEED)/seeder_top.config
pnr-B: $(FLOW_BUILD)/B/seed$(PNR_SEED)/seeder_top.config
bit-A: $(FLOW_BUILD)/A/seed$(PNR_SEED)/seeder_top.bit
bit-B: $(FLOW_BUILD)/B/seed$(PNR_SEED)/seeder_top.bit

# Release sign-off: the committed seed and three others, routed side by side
# without any allow-fail option. It passes when every clock and hold is met
# on the committed seed and on at least one other, and reports all four.
SIGNOFF_CLOCKS := clk_machine clk_core clk_rx_left clk_right clk_sram clk_control

signoff-A signoff-B signoff-A1: signoff-%: $(FLOW_BUILD)/%/seeder_top.json
	$(MAKE) --no-print-directory -k -j $(words $(ROUTE_SEEDS)) PNR_OPTIONS= \
	  $(foreach seed,$(ROUTE_SEEDS),$(FLOW_BUILD)/$*/seed$(seed)/seeder_top.config) || true
	$(PYTHON) scripts/check_signoff.py --clocks "$(SIGNOFF_CLOCKS)" \
	  $(foreach seed,$(PNR_SEED) $(filter-out $(PNR_SEED),$(ROUTE_SEEDS)),$(FLOW_BUILD)/$*/seed$(seed)) \
	  | tee $(FLOW_BUILD)/$*/signoff.txt

# Bring-up image of variant A with engine 0 alone, which fits the device while
# the whole image does not. Its first run takes PNR_OPTIONS=--timing-allow-fail.
synth-A1: $(FLOW_BUILD)/A1/seeder_top.json
pack-check-A1: $(FLOW_BUILD)/A1/pack.done
pnr-A1: $(FLOW_BUILD)/A1/seed$(PNR_SEED)/seeder_top.config

# small picture of a routed image's placement for the run records
$(FLOW_BUILD)/%/placed.png: $(FLOW_BUILD)/%/seeder_top.config scripts/placement_png.py
	$(PYTHON) scripts/placement_png.py $(@D)/placed.svg $@

# every clock crossing of the routed design, from its net timings and netlist
crossings-A crossings-B crossings-A1: crossings-%: $(FLOW_BUILD)/%/seed$(PNR_SEED)/seeder_top.config
	$(PYTHON) scripts/check_crossings.py $(FLOW_BUILD)/$*/seed$(PNR_SEED)/report.json \
	  --netlist $(FLOW_BUILD)/$*/seeder_top.json --exceptions constraints/crossing_exceptions.txt \
	  | tee $(FLOW_BUILD)/$*/crossings.txt

.PRECIOUS: $(FLOW_BUILD)/%/synth.stamp $(FLOW_BUILD)/%/pack.stamp $(FLOW_BUILD)/%/route.stamp \
  $(FLOW_BUILD)/%/seeder_top.json $(FLOW_BUILD)/%/seeder_top.config

# Whole-design synthesis takes over an hour per variant while the design is
# four times the device, so it runs with the release targets, not in CI.
FULL_TARGETS += synth-A synth-B pack-check-A pack-check-B
FULL_TARGETS += signoff-A signoff-B bit-A bit-B crossings-A crossings-B
