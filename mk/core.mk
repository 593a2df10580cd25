# Core domain: router, merger and core_top testbenches against the model, out-of-context timing

CORE_BUILD := $(BUILD)/core
CORE_VERILATOR := verilator --binary --timing --assert -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style
CORE_PKG := rtl/common/seeder_pkg.sv
CORE_RTL := $(sort $(wildcard rtl/core/*.sv))
CORE_VECTORS := $(CORE_BUILD)/router_vectors.txt $(CORE_BUILD)/merger_vectors.txt \
  $(CORE_BUILD)/core_vectors_A.txt $(CORE_BUILD)/core_vectors_B.txt \
  $(CORE_BUILD)/core_late_A.txt $(CORE_BUILD)/core_late_B.txt
CORE_ENGINE_RTL = $(sort $(wildcard rtl/engine/*_pkg.sv)) \
  $(filter-out $(wildcard rtl/engine/*_pkg.sv),$(sort $(wildcard rtl/engine/*.sv)))

.PHONY: core-test core-units core-sequencer core-router core-merger core-standin core-engine core-planted core-mutants core-ooc

$(CORE_VECTORS) &: tests/core/make_vectors.py $(wildcard model/seeder/*.py)
	mkdir -p $(CORE_BUILD)
	$(PYTHON) tests/core/make_vectors.py --out $(CORE_BUILD)

# testbench builds
$(CORE_BUILD)/obj_router/tb_router: tests/core/tb_router.sv rtl/core/hit_router.sv $(CORE_PKG)
	mkdir -p $(@D)
	$(CORE_VERILATOR) --top-module tb_router -Mdir $(@D) -o tb_router $(CORE_PKG) rtl/core/hit_router.sv \
	  tests/core/tb_router.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(CORE_BUILD)/obj_merger/tb_merger: tests/core/tb_merger.sv rtl/core/seed_merger.sv $(CORE_PKG)
	mkdir -p $(@D)
	$(CORE_VERILATOR) --top-module tb_merger -Mdir $(@D) -o tb_merger $(CORE_PKG) rtl/core/seed_merger.sv \
	  tests/core/tb_merger.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(CORE_BUILD)/obj_sequencer/tb_sequencer: tests/core/tb_sequencer.sv rtl/core/core_sequencer.sv $(CORE_PKG)
	mkdir -p $(@D)
	$(CORE_VERILATOR) --top-module tb_sequencer -Mdir $(@D) -o tb_sequencer $(CORE_PKG) rtl/core/core_sequencer.sv \
	  tests/core/tb_sequencer.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# core_top with a stand-in engine that checks the router writes and plays the model's results
$(CORE_BUILD)/obj_standin/tb_core: tests/core/tb_core.sv tests/core/seeding_engine_standin.sv $(CORE_RTL) $(CORE_PKG)
	mkdir -p $(@D)
	$(CORE_VERILATOR) --top-module tb_core -Mdir $(@D) -o tb_core $(CORE_PKG) $(CORE_RTL) \
	  tests/core/seeding_engine_standin.sv tests/core/tb_core.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# core_top with the seeding engines, one build per variant
$(CORE_BUILD)/obj_engine_%/tb_core: tests/core/tb_core.sv $(CORE_RTL) $(CORE_PKG) $(CORE_ENGINE_RTL)
	mkdir -p $(@D)
	$(CORE_VERILATOR) --top-module tb_core -GVARIANT=$(if $(filter B,$*),1,0) -Mdir $(@D) -o tb_core \
	  $(CORE_PKG) $(CORE_ENGINE_RTL) $(CORE_RTL) tests/core/tb_core.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# runs
core-router: $(CORE_BUILD)/obj_router/tb_router $(CORE_VECTORS)
	$< +vectors=$(CORE_BUILD)/router_vectors.txt > $(CORE_BUILD)/router.log 2>&1 || { tail -n 30 $(CORE_BUILD)/router.log; exit 1; }
	grep -q "tb_router: PASS" $(CORE_BUILD)/router.log
	grep "tb_router:" $(CORE_BUILD)/router.log

core-sequencer: $(CORE_BUILD)/obj_sequencer/tb_sequencer
	$< > $(CORE_BUILD)/sequencer.log 2>&1 || { tail -n 30 $(CORE_BUILD)/sequencer.log; exit 1; }
	grep -q "tb_sequencer: PASS" $(CORE_BUILD)/sequencer.log
	grep "tb_sequencer:" $(CORE_BUILD)/sequencer.log

core-merger: $(CORE_BUILD)/obj_merger/tb_merger $(CORE_VECTORS)
	$< +vectors=$(CORE_BUILD)/merger_vectors.txt > $(CORE_BUILD)/merger.log 2>&1 || { tail -n 30 $(CORE_BUILD)/merger.log; exit 1; }
	grep -q "tb_merger: PASS" $(CORE_BUILD)/merger.log
	grep "tb_merger:" $(CORE_BUILD)/merger.log

# The late vectors have engine results after the last merge start, which may trip core_top's
# own check of the schedule. Those runs go on past it, and that message is the only error
# allowed, at most once per late result.
core-standin: $(CORE_BUILD)/obj_standin/tb_core $(CORE_VECTORS)
	for variant in A B; do \
	  $< +vectors=$(CORE_BUILD)/core_vectors_$$variant.txt > $(CORE_BUILD)/standin_$$variant.log 2>&1 \
	    || { tail -n 30 $(CORE_BUILD)/standin_$$variant.log; exit 1; }; \
	  grep -q "tb_core: PASS" $(CORE_BUILD)/standin_$$variant.log; \
	  echo "stand-in engine, vectors $$variant: $$(grep 'tb_core:' $(CORE_BUILD)/standin_$$variant.log)"; \
	done
	for variant in A B; do \
	  log=$(CORE_BUILD)/standin_late_$$variant.log; \
	  $< +vectors=$(CORE_BUILD)/core_late_$$variant.txt +verilator+error+limit+1000 > $$log 2>&1 \
	    || { tail -n 30 $$log; exit 1; }; \
	  grep -q "tb_core: PASS" $$log; \
	  late=$$(grep -c '^engine .* 152$$' $(CORE_BUILD)/core_late_$$variant.txt); \
	  errors=$$(grep -c '%Error' $$log || true); \
	  missing=$$(grep -c 'has no result at the merge start' $$log || true); \
	  [ "$$late" -gt 0 ] && [ "$$errors" -eq "$$missing" ] && [ "$$missing" -le "$$late" ] \
	    || { echo "stand-in engine, late results $$variant: $$late late, $$errors errors, $$missing missing results"; exit 1; }; \
	  echo "stand-in engine, late results $$variant ($$late engines): $$(grep 'tb_core:' $$log)"; \
	done

core-engine: $(CORE_BUILD)/obj_engine_A/tb_core $(CORE_BUILD)/obj_engine_B/tb_core $(CORE_VECTORS)
	for variant in A B; do \
	  $(CORE_BUILD)/obj_engine_$$variant/tb_core +vectors=$(CORE_BUILD)/core_vectors_$$variant.txt \
	    > $(CORE_BUILD)/engine_$$variant.log 2>&1 || { tail -n 30 $(CORE_BUILD)/engine_$$variant.log; exit 1; }; \
	  grep -q "tb_core: PASS" $(CORE_BUILD)/engine_$$variant.log; \
	  grep "tb_core:" $(CORE_BUILD)/engine_$$variant.log; \
	done

core-planted: $(CORE_BUILD)/obj_router/tb_router $(CORE_BUILD)/obj_merger/tb_merger \
  $(CORE_BUILD)/obj_standin/tb_core $(CORE_VECTORS)
	$(PYTHON) tests/core/check_planted.py --vectors $(CORE_BUILD) --scratch $(CORE_BUILD)/planted \
	  --router $(CORE_BUILD)/obj_router/tb_router --merger $(CORE_BUILD)/obj_merger/tb_merger \
	  --core $(CORE_BUILD)/obj_standin/tb_core

core-test: core-units core-engine

# CI runs the units with the stand-in engine apart from the test with the real
# engines, so that a known miss in the second cannot hide a failure in the first
core-units: core-sequencer core-router core-merger core-standin core-planted

CI_TARGETS += core-units core-engine

# out-of-context synthesis and place and route of the router and the merger at 107 MHz
CORE_OOC_UNITS := hit_router seed_merger
.PRECIOUS: $(CORE_BUILD)/ooc/%.json

$(CORE_BUILD)/ooc/%.json: rtl/core/%.sv $(CORE_PKG)
	mkdir -p $(@D)
	yosys -q -l $(CORE_BUILD)/ooc/$*_synth.log \
	  -p "read_slang $(CORE_PKG) rtl/core/$*.sv --top $*" \
	  -p "synth_ecp5 -nowidelut -top $* -json $@" \
	  -p "tee -o $(CORE_BUILD)/ooc/$*_stat.txt stat"

# timing may fail here, the summary below reports every unit and then fails
$(CORE_BUILD)/ooc/%_pnr.log: $(CORE_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 \
	  --timing-allow-fail --json $< --report $(CORE_BUILD)/ooc/$*_report.json --log $@ > /dev/null 2>&1 \
	  || { tail -n 30 $@; exit 1; }

core-ooc: $(foreach unit,$(CORE_OOC_UNITS),$(CORE_BUILD)/ooc/$(unit)_pnr.log)
	failed=0; \
	for unit in $(CORE_OOC_UNITS); do \
	  line=$$(grep 'Max frequency for clock' $(CORE_BUILD)/ooc/$${unit}_pnr.log | tail -n 1); \
	  echo "$$unit: $${line:-no clock report}"; \
	  grep -A4 'TRELLIS_FF:' $(CORE_BUILD)/ooc/$${unit}_pnr.log | grep -E 'TRELLIS_(FF|COMB|RAMW)' | head -n 3; \
	  case "$$line" in *"PASS at 107.00 MHz"*) ;; *) failed=1 ;; esac; \
	done; \
	[ $$failed -eq 0 ] || { echo "core-ooc: a unit misses 107 MHz"; exit 1; }

FULL_TARGETS += core-ooc

# altered copies of the core RTL that the testbenches must reject
core-mutants: $(CORE_VECTORS)
	$(PYTHON) tests/core/check_mutants.py --vectors $(CORE_BUILD) --scratch $(CORE_BUILD)/mutants

FULL_TARGETS += core-mutants
