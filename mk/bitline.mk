# Compact line unit prototype: Verilator test against the model, size and out-of-context timing

BITLINE_BUILD := $(BUILD)/bitline
BITLINE_RTL   := rtl/common/seeder_pkg.sv rtl/engine/engine_bitline_layer.sv rtl/engine/engine_bitline_predict.sv \
  rtl/engine/engine_bitline_window.sv rtl/engine/engine_bitline.sv
BITLINE_VERILATOR := verilator --cc --exe --build -O2 -j 3 -Wno-fatal -Wno-lint -Wno-UNOPTFLAT \
  --top-module tb_bitline
BITLINE_CASES := $(foreach v,A B,$(foreach c,nominal dense edges,bitline_$(v)_$(c)))

.PHONY: bitline-test bitline-size bitline-ooc

$(BITLINE_BUILD)/cases/.written: tests/bitline/write_vectors.py $(wildcard model/seeder/*.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/bitline/write_vectors.py $(@D) | tee $(BITLINE_BUILD)/vectors.log
	touch $@

$(BITLINE_BUILD)/tb_%/Vtb_bitline: tests/bitline/tb_bitline.sv tests/bitline/tb_bitline.cpp $(BITLINE_RTL)
	mkdir -p $(@D)
	$(BITLINE_VERILATOR) -Mdir $(@D) -GVARIANT=$(if $(filter B,$*),1,0) \
	  -CFLAGS "-DTB_VARIANT=$(if $(filter B,$*),1,0)" \
	  $(BITLINE_RTL) tests/bitline/tb_bitline.sv tests/bitline/tb_bitline.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

bitline-test: $(BITLINE_BUILD)/cases/.written $(BITLINE_BUILD)/tb_A/Vtb_bitline $(BITLINE_BUILD)/tb_B/Vtb_bitline
	status=0; \
	for name in $(BITLINE_CASES); do \
	  variant=$$(cut -d_ -f2 <<< $$name); \
	  $(BITLINE_BUILD)/tb_$$variant/Vtb_bitline $(BITLINE_BUILD)/cases/$$name/vectors.txt || status=1; \
	done; \
	tests/bitline/selftest.sh $(BITLINE_BUILD)/tb_A/Vtb_bitline \
	  $(BITLINE_BUILD)/cases/bitline_A_edges/vectors.txt $(BITLINE_BUILD)/selftest || status=1; \
	exit $$status

# unit of each variant and one layer's arrays, synthesized alone
bitline-size:
	tests/bitline/size.sh $(BITLINE_BUILD)/size
	$(PYTHON) tests/bitline/summary.py size $(BITLINE_BUILD)/size/unit_A $(BITLINE_BUILD)/size/unit_B \
	  $(BITLINE_BUILD)/size/layer
	$(PYTHON) tests/bitline/summary.py parts $(BITLINE_BUILD)/size/parts_A

# nextpnr stops with an error below the target but still writes its report, which the
# summary reads and judges
bitline-ooc:
	tests/bitline/ooc.sh A $(BITLINE_BUILD)/ooc_A > /dev/null 2>&1 & \
	tests/bitline/ooc.sh B $(BITLINE_BUILD)/ooc_B > /dev/null 2>&1 & \
	wait
	$(PYTHON) tests/bitline/summary.py ooc $(BITLINE_BUILD)/ooc_A $(BITLINE_BUILD)/ooc_B

CI_TARGETS   += bitline-test
FULL_TARGETS += bitline-size bitline-ooc
