# SRAM interface of seeder_top with the interface budget's delays on the board

SRAM_TIMING_BUILD := $(BUILD)/sram_timing
SRAM_TIMING_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sram_timing
SRAM_TIMING_DEPS = tests/sram_timing/tb_sram_timing.sv flow/files.f \
  $(wildcard rtl/*/*.sv sim/primitives/*.v sim/sram/*.sv tests/top/primitives/*.v)

.PHONY: sram-timing

$(SRAM_TIMING_BUILD)/obj/tb_sram_timing: $(SRAM_TIMING_DEPS)
	mkdir -p $(@D)
	$(SRAM_TIMING_VERILATOR) -Mdir $(@D) -o tb_sram_timing tests/sram_timing/tb_sram_timing.sv \
	  -f flow/files.f -y sim/primitives -y sim/sram -y tests/top/primitives +libext+.v+.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

sram-timing: $(SRAM_TIMING_BUILD)/obj/tb_sram_timing
	tests/sram_timing/run.sh $< $(SRAM_TIMING_BUILD)/run

CI_TARGETS += sram-timing
