# Step stage of the coincidence engine and its bin layer: tests, size and timing

STEPS_BUILD := $(BUILD)/steps
STEPS_RTL   := rtl/common/seeder_pkg.sv rtl/engine/engine_steps.sv
STEPS_VERILATOR := verilator --cc --exe --build -O2 -j 3 -Wno-fatal -Wno-lint -Wno-UNOPTFLAT --top-module tb_steps
STEPS_CASES := $(foreach v,A B,$(foreach c,nominal noisy dense crowded,steps_$(v)_$(c)))
# the layer as it was before it took the axial arrays; the stereo outputs must not change
STEPS_LAYER_BASE := 10e8a17

.PHONY: steps-test steps-layer-check steps-ooc

$(STEPS_BUILD)/cases/.written: tests/steps/write_vectors.py $(wildcard model/seeder/*.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/steps/write_vectors.py $(@D) | tee $(STEPS_BUILD)/vectors.log
	touch $@

$(STEPS_BUILD)/tb_%/Vtb_steps: tests/steps/tb_steps.sv tests/steps/tb_steps.cpp $(STEPS_RTL)
	mkdir -p $(@D)
	$(STEPS_VERILATOR) -Mdir $(@D) -GVARIANT=$(if $(filter B,$*),1,0) \
	  -CFLAGS "-DTB_VARIANT=$(if $(filter B,$*),1,0)" \
	  $(STEPS_RTL) tests/steps/tb_steps.sv tests/steps/tb_steps.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

steps-test: $(STEPS_BUILD)/cases/.written $(STEPS_BUILD)/tb_A/Vtb_steps $(STEPS_BUILD)/tb_B/Vtb_steps
	status=0; \
	for name in $(STEPS_CASES); do \
	  variant=$$(cut -d_ -f2 <<< $$name); \
	  $(STEPS_BUILD)/tb_$$variant/Vtb_steps $(STEPS_BUILD)/cases/$$name.txt || status=1; \
	done; \
	tests/steps/selftest.sh $(STEPS_BUILD)/tb_A/Vtb_steps \
	  $(STEPS_BUILD)/cases/steps_A_crowded.txt $(STEPS_BUILD)/selftest || status=1; \
	tests/steps/copycheck.sh $(STEPS_BUILD)/cases/steps_A_crowded.txt $(STEPS_BUILD)/copycheck || status=1; \
	exit $$status

# the comparison must also catch a planted change of the minus-side bin rule, and the layer
# must flag a write in an opening cycle
STEPS_LAYER := $(STEPS_BUILD)/layer
steps-layer-check:
	rm -rf $(STEPS_LAYER) && mkdir -p $(STEPS_LAYER)
	git show $(STEPS_LAYER_BASE):rtl/engine/engine_bitline_layer.sv \
	  | sed 's/^module engine_bitline_layer /module engine_bitline_layer_before /' > $(STEPS_LAYER)/before.sv
	sed "s/d <= 5'd16/d < 5'd16/" $(STEPS_LAYER)/before.sv > $(STEPS_LAYER)/planted.sv
	! cmp -s $(STEPS_LAYER)/before.sv $(STEPS_LAYER)/planted.sv
	for copy in before planted; do \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Mdir $(STEPS_LAYER)/obj_$$copy \
	    --top-module tb_layer_compare rtl/common/seeder_pkg.sv rtl/engine/engine_bitline_layer.sv \
	    $(STEPS_LAYER)/$$copy.sv tests/steps/tb_layer_compare.sv > $(STEPS_LAYER)/build_$$copy.log 2>&1 \
	    || { tail -n 30 $(STEPS_LAYER)/build_$$copy.log; exit 1; }; \
	  $(STEPS_LAYER)/obj_$$copy/Vtb_layer_compare > $(STEPS_LAYER)/$$copy.log 2>&1 || true; \
	done
	grep -m1 "layer compare" $(STEPS_LAYER)/before.log
	grep -q "^PASS layer compare" $(STEPS_LAYER)/before.log
	grep -q "^FAIL layer compare: outputs differ" $(STEPS_LAYER)/planted.log \
	  || { echo "steps-layer-check: the planted change was not caught"; exit 1; }
	@echo "steps-layer-check: the planted change is caught"
	$(STEPS_LAYER)/obj_before/Vtb_layer_compare +open_write > $(STEPS_LAYER)/open_write.log 2>&1 || true
	grep -q "in the cycle that opens space" $(STEPS_LAYER)/open_write.log \
	  || { echo "steps-layer-check: a write in an opening cycle was not flagged"; exit 1; }
	@echo "steps-layer-check: a write in an opening cycle is flagged"

# both variants of the stage and the axial layer alone, two at a time, each placed with every seed
STEPS_SEEDS ?= 1 2 3
steps-ooc:
	mkdir -p $(STEPS_BUILD)
	for pair in "A B" "layer_A layer_B"; do \
	  for part in $$pair; do \
	    tests/steps/ooc.sh $$part $(STEPS_BUILD)/ooc_$$part $(STEPS_SEEDS) > $(STEPS_BUILD)/ooc_$$part.out 2>&1 & \
	  done; \
	  wait; \
	done
	$(PYTHON) tests/steps/ooc_summary.py $(STEPS_BUILD) --seeds $(STEPS_SEEDS) -- A B layer_A layer_B

CI_TARGETS   += steps-test steps-layer-check
FULL_TARGETS += steps-ooc
