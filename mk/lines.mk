# Line stage of the coincidence engine: Verilator test against the model, size and out-of-context timing

LINES_BUILD := $(BUILD)/lines
LINES_RTL   := rtl/common/seeder_pkg.sv rtl/engine/engine_bitline_layer.sv rtl/engine/engine_line_window.sv \
  rtl/engine/engine_line_unit.sv rtl/engine/engine_lines.sv
LINES_VERILATOR := verilator --cc --exe --build -O2 -j 3 -Wno-fatal -Wno-lint -Wno-UNOPTFLAT \
  --top-module tb_lines
LINES_CASES := $(foreach v,A B,$(foreach c,nominal dense crowded edges,lines_$(v)_$(c)))

.PHONY: lines-test lines-size lines-ooc

$(LINES_BUILD)/cases/.written: tests/lines/write_vectors.py $(wildcard model/seeder/*.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/lines/write_vectors.py $(@D) | tee $(LINES_BUILD)/vectors.log
	touch $@

$(LINES_BUILD)/tb_%/Vtb_lines: tests/lines/tb_lines.sv tests/lines/tb_lines.cpp $(LINES_RTL)
	mkdir -p $(@D)
	$(LINES_VERILATOR) -Mdir $(@D) -GVARIANT=$(if $(filter B,$*),1,0) -GENGINE=2 \
	  -CFLAGS "-DTB_VARIANT=$(if $(filter B,$*),1,0)" \
	  $(LINES_RTL) tests/lines/tb_lines.sv tests/lines/tb_lines.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

lines-test: $(LINES_BUILD)/cases/.written $(LINES_BUILD)/tb_A/Vtb_lines $(LINES_BUILD)/tb_B/Vtb_lines
	status=0; \
	for name in $(LINES_CASES); do \
	  variant=$$(cut -d_ -f2 <<< $$name); \
	  $(LINES_BUILD)/tb_$$variant/Vtb_lines $(LINES_BUILD)/cases/$$name/vectors.txt || status=1; \
	done; \
	tests/lines/selftest.sh $(LINES_BUILD)/tb_A/Vtb_lines \
	  $(LINES_BUILD)/cases/lines_A_crowded/vectors.txt $(LINES_BUILD)/selftest || status=1; \
	exit $$status

# line stage of each variant, one unit alone and its parts
lines-size:
	tests/lines/size.sh $(LINES_BUILD)/size
	$(PYTHON) tests/lines/summary.py size $(LINES_BUILD)/size/lines_A $(LINES_BUILD)/size/lines_B \
	  $(LINES_BUILD)/size/unit_A $(LINES_BUILD)/size/unit_B
	$(PYTHON) tests/lines/summary.py parts $(LINES_BUILD)/size/parts_A

# both variants side by side, each placed with every seed in turn
LINES_SEEDS ?= 1 2 3

lines-ooc:
	mkdir -p $(LINES_BUILD)
	tests/lines/ooc.sh A $(LINES_BUILD)/ooc_A $(LINES_SEEDS) > $(LINES_BUILD)/ooc_A.out 2>&1 & \
	tests/lines/ooc.sh B $(LINES_BUILD)/ooc_B $(LINES_SEEDS) > $(LINES_BUILD)/ooc_B.out 2>&1 & \
	wait
	$(PYTHON) tests/lines/summary.py ooc $(LINES_BUILD)/ooc_A $(LINES_BUILD)/ooc_B

CI_TARGETS   += lines-test
FULL_TARGETS += lines-size lines-ooc
