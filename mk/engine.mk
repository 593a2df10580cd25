# Seeding engine: Verilator testbench on the engine vector cases, the vector writer,
# out-of-context place and route

ENGINE_BUILD  := $(BUILD)/engine
ENGINE_CASES  ?= tests/cases
ENGINE_TABLES ?= rtl/tables/drift_layer
ENGINE_PKG    := rtl/common/seeder_pkg.sv $(sort $(wildcard rtl/engine/*_pkg.sv))
ENGINE_RTL    := $(ENGINE_PKG) $(filter-out $(ENGINE_PKG),$(sort $(wildcard rtl/engine/*.sv)))
ENGINE_TB     := tests/engine/tb_engine.sv tests/engine/tb_engine.cpp
ENGINE_VERILATOR := verilator --cc --exe --build -O2 -j 1 -Wno-fatal -Wno-lint -Wno-UNOPTFLAT \
  --top-module tb_engine

.PHONY: engine-test engine-selftest engine-collision-check engine-vectors engine-ooc engine-ooc-A engine-ooc-B

# One model per variant and engine number, because the engine number is in the seed word.
# The engine's modules are taken from rtl/engine by name, so files that it no longer uses
# do not have to compile.
$(ENGINE_BUILD)/tb_%/Vtb_engine: $(ENGINE_TB) $(ENGINE_RTL)
	mkdir -p $(@D)
	for layer in 0 1 2 3 4 5; do \
	  [ -f $(ENGINE_TABLES)$$layer.mem ] || { echo "FAIL drift table $(ENGINE_TABLES)$$layer.mem missing"; exit 1; }; \
	done
	$(ENGINE_VERILATOR) -Mdir $(@D) \
	  -GVARIANT=$(if $(findstring B,$*),1,0) -GENGINE=$(subst A,,$(subst B,,$*)) \
	  -GTABLE_PATH='"$(ENGINE_TABLES)"' \
	  $(ENGINE_PKG) -y rtl/engine +libext+.sv tests/engine/tb_engine.sv tests/engine/tb_engine.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

ENGINE_MODELS := $(foreach v,A B,$(foreach e,0 1 2 3,$(ENGINE_BUILD)/tb_$(v)$(e)/Vtb_engine))

engine-test: $(ENGINE_MODELS)
	tests/engine/run_cases.sh $(ENGINE_CASES) $(ENGINE_BUILD)

# The slot stores leave a read that meets a write undefined, and the testbench flags such a
# read in a space under test. A layer that writes its slots into the space under test must
# be flagged.
ENGINE_PLANT := $(ENGINE_BUILD)/collision

engine-collision-check: $(ENGINE_TB) $(ENGINE_RTL)
	rm -rf $(ENGINE_PLANT) && mkdir -p $(ENGINE_PLANT)/rtl
	cp $(filter-out $(ENGINE_PKG),$(ENGINE_RTL)) $(ENGINE_PLANT)/rtl/
	sed -i 's/assign slot_address = {space, write_cell};/assign slot_address = {test_space, write_cell};/' \
	  $(ENGINE_PLANT)/rtl/engine_bitline_layer.sv
	! cmp -s rtl/engine/engine_bitline_layer.sv $(ENGINE_PLANT)/rtl/engine_bitline_layer.sv
	$(ENGINE_VERILATOR) -Mdir $(ENGINE_PLANT)/obj -GVARIANT=0 -GENGINE=0 -GTABLE_PATH='"$(ENGINE_TABLES)"' \
	  $(ENGINE_PKG) -y $(ENGINE_PLANT)/rtl +libext+.sv tests/engine/tb_engine.sv tests/engine/tb_engine.cpp \
	  > $(ENGINE_PLANT)/build.log 2>&1 || { tail -n 40 $(ENGINE_PLANT)/build.log; exit 1; }
	$(ENGINE_PLANT)/obj/Vtb_engine $(ENGINE_CASES)/engine_A_nominal/engine0.txt > $(ENGINE_PLANT)/run.log 2>&1 || true
	grep -m1 "meets a write in space" $(ENGINE_PLANT)/run.log \
	  || { echo "engine-collision-check: the planted collision was not flagged"; exit 1; }
	@echo "engine-collision-check: the planted collision is flagged"

# The same testbench around a stand-in that plays the vector files back: every case must
# pass, and the self-test's bad files and faulty stand-ins must fail
ENGINE_STANDIN_BUILD := $(BUILD)/engine-standin

$(ENGINE_STANDIN_BUILD)/tb_%/Vtb_engine: $(ENGINE_TB) tests/engine/seeding_engine_standin.sv rtl/common/seeder_pkg.sv
	mkdir -p $(@D)
	$(ENGINE_VERILATOR) -Mdir $(@D) +define+ENGINE_STANDIN \
	  -GVARIANT=$(if $(findstring B,$*),1,0) -GENGINE=$(subst A,,$(subst B,,$*)) \
	  rtl/common/seeder_pkg.sv tests/engine/seeding_engine_standin.sv tests/engine/tb_engine.sv \
	  tests/engine/tb_engine.cpp > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

engine-selftest: $(foreach v,A B,$(foreach e,0 1 2 3,$(ENGINE_STANDIN_BUILD)/tb_$(v)$(e)/Vtb_engine))
	status=0; \
	tests/engine/run_cases.sh $(ENGINE_CASES) $(ENGINE_STANDIN_BUILD) $(ENGINE_STANDIN_BUILD)/playback || status=1; \
	tests/engine/selftest.sh $(ENGINE_STANDIN_BUILD) $(ENGINE_CASES) $(ENGINE_STANDIN_BUILD)/selftest || status=1; \
	exit $$status

# rewrites the committed engine cases; model-vectors checks that they are up to date
engine-vectors:
	rm -rf $(ENGINE_CASES)/engine_A_* $(ENGINE_CASES)/engine_B_*
	$(PYTHON) -m seeder.vectors --out $(ENGINE_CASES)

# out of context, both variants side by side
engine-ooc:
	$(MAKE) -j 2 engine-ooc-A engine-ooc-B
	$(PYTHON) tests/engine/ooc_summary.py $(ENGINE_BUILD)/ooc_A $(ENGINE_BUILD)/ooc_B

engine-ooc-A engine-ooc-B: engine-ooc-%:
	tests/engine/ooc.sh $* $(ENGINE_BUILD)/ooc_$* $(ENGINE_TABLES)

# synthesis alone with the units kept apart, LUT4 sites per unit and in all; the ranker
# is also placed alone, because the whole engine does not get through placement
.PHONY: engine-area engine-area-A engine-area-B
engine-area: engine-area-A engine-area-B

engine-area-A engine-area-B: engine-area-%:
	tests/engine/area.sh $* seeding_engine $(ENGINE_BUILD)/area_$* rtl $(ENGINE_TABLES)

CI_TARGETS   += engine-test engine-selftest engine-collision-check
FULL_TARGETS += engine-ooc
