# Seed store and seed merger: development bench against the model, out-of-context size and timing

STORE_BUILD := $(BUILD)/store
STORE_RTL   := rtl/common/seeder_pkg.sv rtl/engine/engine_seed_store.sv rtl/core/seed_merger.sv
STORE_VERILATOR := verilator --binary --timing --assert -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style

.PHONY: store-test store-ooc

$(STORE_BUILD)/vectors_A.txt $(STORE_BUILD)/vectors_B.txt &: tests/store/make_vectors.py $(wildcard model/seeder/*.py)
	mkdir -p $(STORE_BUILD)
	$(PYTHON) tests/store/make_vectors.py --out $(STORE_BUILD) | tee $(STORE_BUILD)/vectors.log

$(STORE_BUILD)/obj_%/tb_store: tests/store/tb_store.sv $(STORE_RTL)
	mkdir -p $(@D)
	$(STORE_VERILATOR) --top-module tb_store -GVARIANT=$(if $(filter B,$*),1,0) -Mdir $(@D) -o tb_store \
	  $(STORE_RTL) tests/store/tb_store.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

store-test: $(STORE_BUILD)/obj_A/tb_store $(STORE_BUILD)/obj_B/tb_store $(STORE_BUILD)/vectors_A.txt $(STORE_BUILD)/vectors_B.txt
	status=0; \
	for variant in A B; do \
	  $(STORE_BUILD)/obj_$$variant/tb_store +vectors=$(STORE_BUILD)/vectors_$$variant.txt \
	    > $(STORE_BUILD)/run_$$variant.log 2>&1 || status=1; \
	  grep "tb_store:" $(STORE_BUILD)/run_$$variant.log || { tail -n 20 $(STORE_BUILD)/run_$$variant.log; status=1; }; \
	  grep -q "tb_store: PASS" $(STORE_BUILD)/run_$$variant.log || status=1; \
	done; \
	tests/store/selftest.sh $(STORE_BUILD)/obj_A/tb_store $(STORE_BUILD)/vectors_A.txt $(STORE_BUILD)/selftest || status=1; \
	exit $$status

CI_TARGETS += store-test

# Out-of-context runs at 107 MHz: the merger (the same in A and B), the store of each variant,
# and four stores of variant A with the merger, which times the store addresses and read data
STORE_OOC_RUNS := seed_merger engine_seed_store_A engine_seed_store_B store_merger_A
.PRECIOUS: $(STORE_BUILD)/ooc/%.json $(foreach run,$(STORE_OOC_RUNS),$(STORE_BUILD)/ooc/$(run).json)

$(STORE_BUILD)/ooc/seed_merger.json: $(STORE_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/seed_merger_synth.log \
	  -p "read_slang rtl/common/seeder_pkg.sv rtl/core/seed_merger.sv --top seed_merger" \
	  -p "synth_ecp5 -nowidelut -top seed_merger -json $@" \
	  -p "tee -o $(@D)/seed_merger_stat.txt stat"

$(STORE_BUILD)/ooc/engine_seed_store_%.json: $(STORE_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/engine_seed_store_$*_synth.log \
	  -p "read_slang rtl/common/seeder_pkg.sv rtl/engine/engine_seed_store.sv --top engine_seed_store -G VARIANT=$(if $(filter B,$*),1,0)" \
	  -p "synth_ecp5 -nowidelut -top engine_seed_store -json $@" \
	  -p "tee -o $(@D)/engine_seed_store_$*_stat.txt stat"

$(STORE_BUILD)/ooc/store_merger_A.json: $(STORE_RTL) tests/store/ooc_pair.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/store_merger_A_synth.log \
	  -p "read_slang $(STORE_RTL) tests/store/ooc_pair.sv --top store_merger_ooc -G VARIANT=0" \
	  -p "synth_ecp5 -nowidelut -top store_merger_ooc -json $@" \
	  -p "tee -o $(@D)/store_merger_A_stat.txt stat"

# timing may fail here; the summary reports every run and then fails (nextpnr indents its
# resource lines with a tab)
$(STORE_BUILD)/ooc/%_pnr.log: $(STORE_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 \
	  --timing-allow-fail --json $< --report $(STORE_BUILD)/ooc/$*_report.json --log $@ > /dev/null 2>&1 \
	  || { tail -n 30 $@; exit 1; }

store-ooc: $(foreach run,$(STORE_OOC_RUNS),$(STORE_BUILD)/ooc/$(run)_pnr.log)
	failed=0; \
	for run in $(STORE_OOC_RUNS); do \
	  line=$$(grep 'Max frequency for clock' $(STORE_BUILD)/ooc/$${run}_pnr.log | tail -n 1); \
	  sites=$$(grep -m1 'Total LUT4s:' $(STORE_BUILD)/ooc/$${run}_pnr.log | sed 's/.*Total LUT4s: *//'); \
	  echo "$$run: LUT4 sites $${sites:-not reported}; $${line:-no clock report}"; \
	  grep -E '^Info:[[:space:]]+(TRELLIS_FF|DP16KD|TRELLIS_COMB):' $(STORE_BUILD)/ooc/$${run}_pnr.log | head -n 3 \
	    || { echo "$$run: no resource lines"; failed=1; }; \
	  [ -n "$$sites" ] || failed=1; \
	  case "$$line" in *"PASS at 107.00 MHz"*) ;; *) failed=1 ;; esac; \
	done; \
	[ $$failed -eq 0 ] || { echo "store-ooc: a run misses 107 MHz or has no report"; exit 1; }

FULL_TARGETS += store-ooc
