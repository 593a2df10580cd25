# Register port: bench of the SPI port, bridge and register blocks, planted faults, out-of-context runs

REGS_BUILD := $(BUILD)/regs
REGS_RTL := rtl/common/seeder_pkg.sv rtl/ctrl/reg_pkg.sv $(filter-out rtl/ctrl/reg_pkg.sv,$(sort $(wildcard rtl/ctrl/*.sv)))
REGS_VERILATOR := verilator --binary --timing --assert -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-INITIALDLY
REGS_FAULTS := refused_code stale_tag late_request stray_clear early_data early_capture read_after_write short_record \
  deep_queue late_start hit_order lost_deferral cut_copied tag_slot cut_unmarked
SRAM_SIM := sim/primitives/ODDRX1F.v sim/sram/sram_pipelined.sv tests/regs/sram_board.sv

.PHONY: regs-test regs-ooc

$(REGS_BUILD)/obj_%/tb_regs: tests/regs/tb_regs.sv rtl/top/reset_sync.sv $(REGS_RTL)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_regs -GVARIANT=$(if $(filter B,$*),1,0) -Mdir $(@D) -o tb_regs \
	  $(REGS_RTL) rtl/top/reset_sync.sv tests/regs/tb_regs.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(REGS_BUILD)/obj_sram/tb_sram: tests/regs/tb_sram.sv rtl/ctrl/sram_ctrl.sv $(SRAM_SIM)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_sram -Mdir $(@D) -o tb_sram rtl/ctrl/sram_ctrl.sv $(SRAM_SIM) \
	  tests/regs/tb_sram.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(REGS_BUILD)/obj_spy/tb_spy: tests/regs/tb_spy.sv rtl/ctrl/spy_copier.sv rtl/ctrl/sram_ctrl.sv $(SRAM_SIM)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_spy -Mdir $(@D) -o tb_spy rtl/ctrl/spy_copier.sv rtl/ctrl/sram_ctrl.sv $(SRAM_SIM) \
	  tests/regs/tb_spy.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# the writer's vectors come from the model and must match what it makes now
SPY_VECTORS := tests/cases/spy_writer/vectors.txt

$(REGS_BUILD)/obj_spy_writer/tb_spy_writer: tests/regs/tb_spy_writer.sv rtl/common/seeder_pkg.sv rtl/ctrl/spy_writer.sv \
    rtl/ctrl/spy_prebuffer.sv
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_spy_writer -Mdir $(@D) -o tb_spy_writer rtl/common/seeder_pkg.sv rtl/ctrl/spy_writer.sv \
	  rtl/ctrl/spy_prebuffer.sv tests/regs/tb_spy_writer.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# the accept front end behind the slot timer
$(REGS_BUILD)/obj_accept_front/tb_accept_front: tests/regs/tb_accept_front.sv rtl/common/seeder_pkg.sv rtl/top/slot_timer.sv \
    rtl/ctrl/spy_accept.sv
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_accept_front -Mdir $(@D) -o tb_accept_front rtl/common/seeder_pkg.sv rtl/top/slot_timer.sv \
	  rtl/ctrl/spy_accept.sv tests/regs/tb_accept_front.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

regs-test: $(REGS_BUILD)/obj_A/tb_regs $(REGS_BUILD)/obj_B/tb_regs $(REGS_BUILD)/obj_sram/tb_sram $(REGS_BUILD)/obj_spy/tb_spy \
    $(REGS_BUILD)/obj_spy_writer/tb_spy_writer $(REGS_BUILD)/obj_accept_front/tb_accept_front
	status=0; \
	rm -rf $(REGS_BUILD)/spy_vectors; \
	$(PYTHON) tests/regs/make_spy_vectors.py --out $(REGS_BUILD)/spy_vectors > /dev/null || status=1; \
	cmp $(REGS_BUILD)/spy_vectors/vectors.txt $(SPY_VECTORS) || { echo "regs-test: $(SPY_VECTORS) differs from the model"; status=1; }; \
	for bench in sram spy spy_writer accept_front; do \
	  $(REGS_BUILD)/obj_$$bench/tb_$$bench > $(REGS_BUILD)/run_$$bench.log 2>&1 || status=1; \
	  grep "tb_$$bench:" $(REGS_BUILD)/run_$$bench.log || status=1; \
	  grep -q "tb_$$bench: PASS" $(REGS_BUILD)/run_$$bench.log || { grep -m 20 -E "MISMATCH|ERROR" $(REGS_BUILD)/run_$$bench.log; status=1; }; \
	done; \
	for variant in A B; do \
	  $(REGS_BUILD)/obj_$$variant/tb_regs > $(REGS_BUILD)/run_$$variant.log 2>&1 || status=1; \
	  grep "tb_regs:" $(REGS_BUILD)/run_$$variant.log | tail -n 3; \
	  grep -q "tb_regs: PASS" $(REGS_BUILD)/run_$$variant.log || { grep -m 20 MISMATCH $(REGS_BUILD)/run_$$variant.log; status=1; }; \
	done; \
	for fault in $(REGS_FAULTS); do \
	  tests/regs/planted.sh $$fault $(REGS_BUILD)/planted_$$fault || status=1; \
	done; \
	exit $$status

CI_TARGETS += regs-test

# Spy accepts across bursts of syncs and machine resets: the slot timer, the
# accept front end and the copier against a pre-buffer stand-in. The bench
# must also fail with its planted fault.
SPY_ACCEPT_RTL := rtl/common/seeder_pkg.sv rtl/top/slot_timer.sv rtl/ctrl/spy_accept.sv rtl/ctrl/spy_copier.sv
.PHONY: regs-spy-accept

$(REGS_BUILD)/obj_spy_accept/tb_spy_accept: tests/regs/tb_spy_accept.sv $(SPY_ACCEPT_RTL)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_spy_accept -Mdir $(@D) -o tb_spy_accept $(SPY_ACCEPT_RTL) \
	  tests/regs/tb_spy_accept.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

regs-spy-accept: $(REGS_BUILD)/obj_spy_accept/tb_spy_accept
	$< > $(REGS_BUILD)/run_spy_accept.log 2>&1 || true
	grep -E "^(scenario|tb_spy_accept:)" $(REGS_BUILD)/run_spy_accept.log || true
	grep -q "^tb_spy_accept: PASS" $(REGS_BUILD)/run_spy_accept.log || { grep -m 40 MISMATCH $(REGS_BUILD)/run_spy_accept.log; exit 1; }
	$< +planted=shift > $(REGS_BUILD)/run_spy_accept_shift.log 2>&1 || true
	grep -q "^tb_spy_accept: FAIL" $(REGS_BUILD)/run_spy_accept_shift.log \
	  || { echo "regs-spy-accept: the bench passes with its planted fault shift"; exit 1; }
	echo "regs-spy-accept: planted fault shift: $$(grep '^tb_spy_accept: FAIL' $(REGS_BUILD)/run_spy_accept_shift.log)"

CI_TARGETS += regs-spy-accept

# Each block placed alone at its clock plus a third: control 75 MHz (asked
# for, above 66.7), core 107, link RX 160, SRAM 133, and the SRAM block
# with the SRAM controller.
REGS_OOC := reg_port:75 core_regs:107 rx_regs:160 sram_regs:133 sram_domain_ooc:133
REGS_OOC_RUNS := $(foreach run,$(REGS_OOC),$(word 1,$(subst :, ,$(run))))
.PRECIOUS: $(foreach run,$(REGS_OOC_RUNS),$(REGS_BUILD)/ooc/$(run).json)

$(REGS_BUILD)/ooc/%.json: $(REGS_RTL) tests/regs/sram_domain_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/$*_synth.log \
	  -p "read_slang $(REGS_RTL) tests/regs/sram_domain_ooc.sv --top $*" \
	  -p "synth_ecp5 -nowidelut -top $* -json $@" \
	  -p "tee -o $(@D)/$*_stat.txt stat"

# timing may fail here; the summary reports every run and then fails
$(REGS_BUILD)/ooc/%_pnr.log: $(REGS_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq $(word 2,$(subst :, ,$(filter $*:%,$(REGS_OOC)))) \
	  --timing-allow-fail --json $< --report $(REGS_BUILD)/ooc/$*_report.json --log $@ > /dev/null 2>&1 \
	  || { tail -n 30 $@; exit 1; }

regs-ooc: $(foreach run,$(REGS_OOC_RUNS),$(REGS_BUILD)/ooc/$(run)_pnr.log)
	failed=0; \
	for pair in $(REGS_OOC); do \
	  run=$${pair%%:*}; freq=$${pair##*:}; \
	  line=$$(grep 'Max frequency for clock' $(REGS_BUILD)/ooc/$${run}_pnr.log | tail -n 1); \
	  sites=$$(grep -m1 'Total LUT4s:' $(REGS_BUILD)/ooc/$${run}_pnr.log | sed 's/.*Total LUT4s: *//'); \
	  echo "$$run: LUT4 sites $${sites:-not reported}; $${line:-no clock report}"; \
	  grep -E '^Info:[[:space:]]+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):' $(REGS_BUILD)/ooc/$${run}_pnr.log || true; \
	  [ -n "$$sites" ] || failed=1; \
	  case "$$line" in *"PASS at $$freq.00 MHz"*) ;; *) failed=1 ;; esac; \
	done; \
	[ $$failed -eq 0 ] || { echo "regs-ooc: a run misses its clock or has no report"; exit 1; }

FULL_TARGETS += regs-ooc

# Spy writer and pre-buffer placed alone, the core clock at 107 MHz and the
# SRAM clock at 133 MHz
SPY_OOC := $(REGS_BUILD)/ooc/spy
.PHONY: spy-ooc

$(SPY_OOC)/spy_writer_ooc.json: rtl/common/seeder_pkg.sv rtl/ctrl/spy_writer.sv rtl/ctrl/spy_prebuffer.sv tests/regs/spy_writer_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	  -p "read_slang $^ --top spy_writer_ooc" \
	  -p "synth_ecp5 -nowidelut -top spy_writer_ooc -json $@" \
	  -p "tee -o $(@D)/stat.txt stat"

$(SPY_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("clk_core", 107)\nctx.addClock("clk_sram", 133)\n' > $@

$(SPY_OOC)/pnr.log: $(SPY_OOC)/spy_writer_ooc.json $(SPY_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-pack $(SPY_OOC)/clocks.py \
	  --timing-allow-fail --json $< --report $(SPY_OOC)/report.json --log $@ > /dev/null 2>&1 \
	  || { tail -n 30 $@; exit 1; }

spy-ooc: $(SPY_OOC)/pnr.log
	sites=$$(grep -m1 'Total LUT4s:' $< | sed 's/.*Total LUT4s: *//'); \
	echo "spy_writer_ooc: LUT4 sites $${sites:-not reported}"; \
	grep -E '^Info:[[:space:]]+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD):' $<; \
	failed=0; \
	for pair in clk_core:107 clk_sram:133; do \
	  line=$$(grep "Max frequency for clock '$${pair%%:*}'" $< | tail -n 1); \
	  echo "$${line:-$${pair%%:*}: no clock report}"; \
	  case "$$line" in *"PASS at $${pair##*:}."[0-9][0-9]" MHz"*) ;; *) failed=1 ;; esac; \
	done; \
	[ -n "$$sites" ] || failed=1; \
	[ $$failed -eq 0 ] || { echo "spy-ooc: a clock is missed or a report is missing"; exit 1; }

FULL_TARGETS += spy-ooc

# Independent bench of the register port, written from the interface
# document. Both variants must pass, and each planted fault must add a
# mismatch to those of the clean run of variant A. The counter wrap takes
# 2^32 increments, so it runs in variant A only.
REGSPEC_BUILD := $(BUILD)/regspec
REGSPEC_FAULTS := refused_code missed_increment
.PHONY: regs-spec

$(REGSPEC_BUILD)/obj_%/tb_regspec: tests/regspec/tb_regspec.sv $(REGS_RTL)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module tb_regspec -GVARIANT=$(if $(filter B,$*),1,0) -Mdir $(@D) -o tb_regspec \
	  $(REGS_RTL) tests/regspec/tb_regspec.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

regs-spec: $(REGSPEC_BUILD)/obj_A/tb_regspec $(REGSPEC_BUILD)/obj_B/tb_regspec
	status=0; \
	for variant in A B; do \
	  $(REGSPEC_BUILD)/obj_$$variant/tb_regspec $$([ $$variant = B ] && echo +skip_wrap || true) > $(REGSPEC_BUILD)/run_$$variant.log 2>&1 || status=1; \
	  sed -n '/^tb_regspec: variant/,/^tb_regspec: \(PASS\|FAIL\)/p' $(REGSPEC_BUILD)/run_$$variant.log; \
	  grep -q "^tb_regspec: PASS" $(REGSPEC_BUILD)/run_$$variant.log || { grep -m 30 MISMATCH $(REGSPEC_BUILD)/run_$$variant.log; status=1; }; \
	done; \
	for fault in $(REGSPEC_FAULTS); do \
	  tests/regspec/planted.sh $$fault $(REGSPEC_BUILD)/planted_$$fault $(REGSPEC_BUILD)/run_A.log || status=1; \
	done; \
	exit $$status

CI_TARGETS += regs-spec

# Benches of single rules, one target each: the core counters across a core
# reset, the spy copy cut off by an SRAM reset, and the register port while
# its own domain is in reset or without clock
define REGS_RULE_BENCH
$(REGS_BUILD)/obj_$(1)/tb_$(1): $(2) tests/regs/spi_master.svh tests/regs/sram_domain_ooc.sv rtl/top/reset_sync.sv $(REGS_RTL)
	mkdir -p $$(@D)
	$(REGS_VERILATOR) --top-module tb_$(1) -Itests/regs -Mdir $$(@D) -o tb_$(1) $(REGS_RTL) rtl/top/reset_sync.sv \
	  tests/regs/sram_domain_ooc.sv $(2) > $$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; exit 1; }

.PHONY: $(3)
$(3): $(REGS_BUILD)/obj_$(1)/tb_$(1)
	$$< $(4) > $(REGS_BUILD)/run_$(1).log 2>&1 || true
	grep "^tb_$(1):" $(REGS_BUILD)/run_$(1).log || true
	grep -q "^tb_$(1): PASS" $(REGS_BUILD)/run_$(1).log || { grep -m 40 MISMATCH $(REGS_BUILD)/run_$(1).log; exit 1; }

CI_TARGETS += $(3)
endef

$(eval $(call REGS_RULE_BENCH,core_counts,tests/regs/tb_core_counts.sv,regs-core-reset))
$(eval $(call REGS_RULE_BENCH,spy_abandon,tests/regs/tb_spy_abandon.sv,regs-spy-abandon))
# the done code as the interface document's status row gives it
REGS_DOCUMENTED_DONE := +documented_done=$(shell sed -n 's/.*status: 0x\([0-9A-Fa-f][0-9A-Fa-f]\) done.*/\1/p' doc/interface.rst)

$(eval $(call REGS_RULE_BENCH,port_idle,tests/regspec/tb_port_idle.sv,regs-port-idle,$(REGS_DOCUMENTED_DONE)))
