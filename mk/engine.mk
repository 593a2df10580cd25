# Seeding engine: Verilator test on the engine vector cases, out-of-context place and route

ENGINE_BUILD  := $(BUILD)/engine
ENGINE_CASES  ?= tests/cases
ENGINE_TABLES ?= rtl/tables/drift_layer
ENGINE_RTL    := rtl/common/seeder_pkg.sv $(sort $(wildcard rtl/engine/*.sv))
ENGINE_VERILATOR := verilator --cc --exe --build -O2 -j 4 -Wno-fatal -Wno-lint -Wno-UNOPTFLAT \
  --top-module tb_engine

.PHONY: engine-test engine-vectors engine-ooc engine-ooc-A engine-ooc-B

# one model per variant and engine number, because the engine number is in the seed word
$(ENGINE_BUILD)/tb_%/Vtb_engine: tests/engine/tb_engine.sv tests/engine/tb_engine.cpp $(ENGINE_RTL)
	mkdir -p $(@D)
	$(ENGINE_VERILATOR) -Mdir $(@D) \
	  -GVARIANT=$(if $(findstring B,$*),1,0) -GENGINE=$(subst A,,$(subst B,,$*)) \
	  -GTABLE_PATH='"$(ENGINE_TABLES)"' \
	  -CFLAGS "-DTB_VARIANT=$(if $(findstring B,$*),1,0) -DTB_ENGINE=$(subst A,,$(subst B,,$*))" \
	  $(ENGINE_RTL) tests/engine/tb_engine.sv tests/engine/tb_engine.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

ENGINE_MODELS := $(foreach v,A B,$(foreach e,0 1 2 3,$(ENGINE_BUILD)/tb_$(v)$(e)/Vtb_engine))

engine-test: $(ENGINE_MODELS)
	status=0; \
	tests/engine/run_cases.sh $(ENGINE_CASES) $(ENGINE_TABLES) $(ENGINE_BUILD) || status=1; \
	case_file=$$(ls $(ENGINE_CASES)/engine_A_*/engine0.txt 2>/dev/null | head -n 1); \
	if [ -z "$$case_file" ]; then echo "FAIL no variant A engine case for the checker self-test"; status=1; \
	else tests/engine/selftest.sh $(ENGINE_BUILD)/tb_A0/Vtb_engine $$case_file $(ENGINE_BUILD)/selftest || status=1; fi; \
	exit $$status

# Vectors and counts alone, with the result time left to engine-test. It has a
# build folder of its own because CI runs it beside engine-test, a listed miss
# that would otherwise hide a new mismatch.
ENGINE_VECTOR_BUILD := $(BUILD)/engine-vectors

engine-vectors:
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ENGINE_VECTOR_BUILD) \
	  $(foreach v,A B,$(foreach e,0 1 2 3,$(ENGINE_VECTOR_BUILD)/tb_$(v)$(e)/Vtb_engine))
	tests/engine/run_cases.sh $(ENGINE_CASES) $(ENGINE_TABLES) $(ENGINE_VECTOR_BUILD) \
	  > $(ENGINE_VECTOR_BUILD)/cases.log 2>&1 || true
	$(PYTHON) tests/engine/check_vectors.py $(ENGINE_VECTOR_BUILD)/cases.log $(ENGINE_CASES)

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

CI_TARGETS   += engine-test engine-vectors
FULL_TARGETS += engine-ooc
