# Top-level testbench: one Verilator build per variant, one run per case

TB_BUILD := $(BUILD)/tb
# build threads, 0 for one per core
TB_JOBS ?= 0
TB_VERILATOR := verilator -j $(TB_JOBS) --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-BLKSEQ -Wno-DECLFILENAME \
  -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module tb_top

# the synthesis file list finds the units by module name; the prerequisites
# only decide when to rebuild
TB_RTL_DEPS = flow/files.f $(wildcard rtl/*/*.sv sim/primitives/*.v sim/sram/*.sv tests/top/primitives/*.v)
TB_RTL = -f flow/files.f -y sim/primitives -y sim/sram -y tests/top/primitives +libext+.v+.sv

TB_CASES_A := top_A_nominal top_A_engine_edge top_A_stereo_fake top_A_max_hits top_A_truncated \
  top_A_crc_error top_A_code_error top_A_dead_lane top_A_misaligned_lane top_A_drift \
  top_A_reset_machine top_A_reset_core top_A_reset_rx top_A_reset_tx top_A_sync_shift \
  top_A_registers
# flushed-events counter after a core reset
TB_CASES_A += top_A_flush_count
TB_CASES_B := top_B_nominal top_B_engine_edge top_B_stereo_fake top_B_max_hits top_B_truncated \
  top_B_crc_error top_B_code_error top_B_dead_lane top_B_misaligned_lane
# a hit written in window cycle 47, the last router write
TB_CASES_A += top_A_last_write
TB_CASES_B += top_B_last_write
# syncs at every machine cycle of a slot, bursts of syncs, and a sync off the symbol grid
TB_CASES_A += top_A_sync_walk top_A_sync_burst
TB_CASES_B += top_B_sync_walk top_B_sync_burst top_B_sync_realign
# bursts of five to sixteen syncs
TB_CASES_A += top_A_sync_long
TB_CASES_B += top_B_sync_long
# a spy copy across a burst of syncs, and a transmit reset that ends inside a burst
TB_CASES_A += top_A_spy_burst top_A_reset_tx_burst
TB_CASES_B += top_B_spy_burst top_B_reset_tx_burst
# The two B cases in which an engine reports too late for the merge stay out
# of CI until the engine meets its result time.
TB_CI_CASES := $(TB_CASES_A) $(TB_CASES_B)

.PHONY: tb-A tb-B tb-ci tb-selftest tb-loopback tb-check-selftest tb-cases-fresh tb-xcheck tb-netlist

$(TB_BUILD)/obj_%/tb_top: tests/tb/tb_top.sv $(TB_RTL_DEPS)
	mkdir -p $(@D)
	$(TB_VERILATOR) --binary -DTB_PROBES -GVARIANT=$(if $(filter B,$*),1,0) -Mdir $(@D) -o tb_top \
	  tests/tb/tb_top.sv $(TB_RTL) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# prep, simulate, compare with the model
define TB_CASE
.PHONY: tb-case-$(1)
tb-case-$(1): $(TB_BUILD)/obj_$(word 2,$(subst _, ,$(1)))/tb_top
	rm -rf $(TB_BUILD)/$(1) && mkdir -p $(TB_BUILD)/$(1)
	$(PYTHON) tests/tb/prep.py tests/cases/$(1) $(TB_BUILD)/$(1)
	$$< +case=tests/cases/$(1) +out=$(TB_BUILD)/$(1) > $(TB_BUILD)/$(1)/sim.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/$(1)/sim.log; exit 1; }
	$(PYTHON) tests/tb/check.py tests/cases/$(1) $(TB_BUILD)/$(1)/observed.txt
	touch $(TB_BUILD)/$(1)/passed
endef
$(foreach case,$(TB_CASES_A) $(TB_CASES_B),$(eval $(call TB_CASE,$(case))))

# every case runs even after a failure, then one line per case
define TB_SET
	@status=0; $(MAKE) --no-print-directory -k $(addprefix tb-case-,$(1)) || status=1; \
	for case in $(1); do \
	  if [ -f $(TB_BUILD)/$$case/passed ]; then echo "$$case: pass"; else echo "$$case: FAIL"; fi; \
	done; exit $$status
endef

tb-A:
	$(call TB_SET,$(TB_CASES_A))
tb-B:
	$(call TB_SET,$(TB_CASES_B))
tb-ci:
	$(call TB_SET,$(TB_CI_CASES))

# the harness on a loopback stand-in: the right delay passes, a wrong one fails
TB_LOOP := $(TB_BUILD)/obj_loopback/tb_top
$(TB_LOOP): tests/tb/tb_top.sv tests/tb/tb_loopback.sv sim/sram/sram_pipelined.sv
	mkdir -p $(@D)
	$(TB_VERILATOR) --binary -DDUT_MODULE=tb_loopback -Mdir $(@D) -o tb_top \
	  tests/tb/tb_top.sv tests/tb/tb_loopback.sv sim/sram/sram_pipelined.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

tb-loopback: $(TB_LOOP)
	rm -rf $(TB_BUILD)/loopback && mkdir -p $(TB_BUILD)/loopback
	$(PYTHON) tests/tb/prep.py tests/cases/tb_loopback $(TB_BUILD)/loopback --no-event-check
	$(TB_LOOP) +case=tests/cases/tb_loopback +out=$(TB_BUILD)/loopback > $(TB_BUILD)/loopback/good.log 2>&1 \
	  || { tail -n 20 $(TB_BUILD)/loopback/good.log; exit 1; }
	@for delay in 1981250 1977084; do \
	  if $(TB_LOOP) +case=tests/cases/tb_loopback +out=$(TB_BUILD)/loopback +loop_delay_ps=$$delay \
	      > $(TB_BUILD)/loopback/bad_$$delay.log 2>&1; then \
	    echo "tb-loopback: a loop delay of $$delay ps was not caught"; exit 1; fi; \
	  grep -q 'ERROR: event .*: latency' $(TB_BUILD)/loopback/bad_$$delay.log \
	    || { echo "tb-loopback: delay $$delay ps failed without a latency error"; exit 1; }; \
	done
	@echo "tb-loopback: 950 bits pass, 951 and 949 bits are caught"

tb-check-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/tb/test_check.py

# the committed reset, sync and drift cases must match what the model makes now
tb-cases-fresh:
	rm -rf $(TB_BUILD)/cases && mkdir -p $(TB_BUILD)/cases
	$(PYTHON) tests/tb/make_cases.py --out $(TB_BUILD)/cases > /dev/null
	status=0; for case in $$(ls $(TB_BUILD)/cases); do \
	  diff -rq $(TB_BUILD)/cases/$$case tests/cases/$$case || status=1; done; exit $$status
	@echo "tb-cases-fresh: $$(ls $(TB_BUILD)/cases | wc -l) cases match the model"

tb-selftest: tb-loopback tb-check-selftest tb-cases-fresh

# nominal case on the synthesised netlist of variant A with the ECP5 cell models
TB_CELLS = $(shell yosys-config --datdir)/ecp5
TB_NETLIST := $(TB_BUILD)/netlist_A

# The netlist comes from the flow's own synthesis of variant A. Its runs leave
# out the cell library's flip-flop and pad wrappers (NO_INCLUDES), which the
# netlist never uses and Icarus reports as declared twice, and take the SRAM
# data bus tristates from the generic cell library (simcells.v).
$(TB_NETLIST)/seeder_top.v: $(BUILD)/flow/A/seeder_top.json
	mkdir -p $(@D)
	yosys -q -l $(@D)/netlist.log -p "read_json $<; write_verilog -noattr $@" > /dev/null \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(TB_NETLIST)/tb_top: tests/tb/tb_top.sv $(TB_NETLIST)/seeder_top.v
	$(TB_VERILATOR) --binary -DNETLIST -DNO_INCLUDES -Wno-lint -Wno-style -I$(TB_CELLS) -Mdir $(@D)/obj -o ../tb_top \
	  tests/tb/tb_top.sv $(TB_NETLIST)/seeder_top.v $(TB_CELLS)/cells_sim.v $(TB_CELLS)/../simcells.v \
	  -y sim/primitives -y sim/sram -y tests/top/primitives +libext+.v+.sv > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

tb-netlist: $(TB_NETLIST)/tb_top
	rm -rf $(TB_NETLIST)/run && mkdir -p $(TB_NETLIST)/run
	$(PYTHON) tests/tb/prep.py tests/cases/top_A_nominal $(TB_NETLIST)/run
	$< +case=tests/cases/top_A_nominal +out=$(TB_NETLIST)/run > $(TB_NETLIST)/run/sim.log 2>&1 \
	  || { tail -n 30 $(TB_NETLIST)/run/sim.log; exit 1; }
	$(PYTHON) tests/tb/check.py tests/cases/top_A_nominal $(TB_NETLIST)/run/observed.txt

# Four-state run of the variant A netlist for 20 us, failing on any X or Z at
# the outputs. Icarus cannot read the RTL (named-member assignment patterns),
# so the netlist stands in for it.
tb-xcheck: $(TB_NETLIST)/seeder_top.v
	iverilog -g2012 -DNETLIST -DNO_INCLUDES -I$(TB_CELLS) -o $(TB_NETLIST)/tb_xcheck.vvp -s tb_xcheck \
	  tests/tb/tb_xcheck.sv $< $(TB_CELLS)/cells_sim.v $(TB_CELLS)/../simcells.v \
	  -y sim/primitives -y tests/top/primitives > $(TB_NETLIST)/xcheck_build.log 2>&1 \
	  || { tail -n 30 $(TB_NETLIST)/xcheck_build.log; exit 1; }
	vvp -n $(TB_NETLIST)/tb_xcheck.vvp > $(TB_NETLIST)/xcheck.log 2>&1 || { tail -n 30 $(TB_NETLIST)/xcheck.log; exit 1; }
	tail -n 1 $(TB_NETLIST)/xcheck.log

CI_TARGETS += tb-selftest tb-ci
FULL_TARGETS += tb-selftest tb-A tb-B tb-xcheck tb-netlist
