# Link receivers and transmitter: unit testbenches and out-of-context timing

LINK_BUILD := $(BUILD)/link
LINK_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style
LINK_PKG := rtl/common/seeder_pkg.sv rtl/link/link_code_pkg.sv
LINK_RTL := rtl/link/link_rx_lane.sv rtl/link/link_rx_bank.sv rtl/link/link_tx.sv
LINK_MODELS := $(sort $(wildcard sim/primitives/*.v))

.PHONY: link-test link-code link-crc link-loop link-ooc

# testbench builds
$(LINK_BUILD)/obj_code/tb_link_code: tests/link/tb_link_code.sv $(LINK_PKG)
	mkdir -p $(@D)
	$(LINK_VERILATOR) --top-module tb_link_code -Mdir $(@D) -o tb_link_code rtl/link/link_code_pkg.sv \
	  tests/link/tb_link_code.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(LINK_BUILD)/obj_crc/tb_link_crc: tests/link/tb_link_crc.sv $(LINK_PKG)
	mkdir -p $(@D)
	$(LINK_VERILATOR) --top-module tb_link_crc -Mdir $(@D) -o tb_link_crc rtl/link/link_code_pkg.sv \
	  tests/link/tb_link_crc.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(LINK_BUILD)/obj_loop/tb_link_loop: tests/link/tb_link_loop.sv $(LINK_PKG) $(LINK_RTL) $(LINK_MODELS)
	mkdir -p $(@D)
	$(LINK_VERILATOR) --top-module tb_link_loop -Mdir $(@D) -o tb_link_loop $(LINK_PKG) $(LINK_RTL) \
	  $(LINK_MODELS) tests/link/tb_link_loop.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# runs
link-code: $(LINK_BUILD)/obj_code/tb_link_code
	$(PYTHON) tests/link/gen_8b10b_table.py $(LINK_BUILD)/link_8b10b_table.txt
	diff tests/cases/link_8b10b_table.txt $(LINK_BUILD)/link_8b10b_table.txt
	$< +table=tests/cases/link_8b10b_table.txt > $(LINK_BUILD)/code.log 2>&1 || { tail -n 30 $(LINK_BUILD)/code.log; exit 1; }
	grep -q "PASS tb_link_code" $(LINK_BUILD)/code.log
	grep "code table:" $(LINK_BUILD)/code.log

link-crc: $(LINK_BUILD)/obj_crc/tb_link_crc
	$< > $(LINK_BUILD)/crc.log 2>&1 || { tail -n 30 $(LINK_BUILD)/crc.log; exit 1; }
	grep -q "PASS tb_link_crc" $(LINK_BUILD)/crc.log
	grep "crc8" $(LINK_BUILD)/crc.log

link-loop: $(LINK_BUILD)/obj_loop/tb_link_loop
	$< > $(LINK_BUILD)/loop.log 2>&1 || { grep FAIL $(LINK_BUILD)/loop.log | head -n 30; tail -n 12 $(LINK_BUILD)/loop.log; exit 1; }
	grep -q "PASS tb_link_loop" $(LINK_BUILD)/loop.log
	grep -E "^(receive|statuses|lane|left|transmit|input)" $(LINK_BUILD)/loop.log

link-test: link-code link-crc link-loop

# Out-of-context place and route of each link module alone. The I/O
# primitives are replaced by fabric stand-ins, because IOLOGIC cells can only
# be placed next to a pad. The summary is printed first and the target then
# fails if any clock missed its target.
LINK_OOC := $(LINK_BUILD)/ooc
.SECONDARY: $(LINK_OOC)/link_rx_bank.json $(LINK_OOC)/link_tx.json

$(LINK_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("sclk", 160)\nctx.addClock("eclk", 320)\nctx.addClock("clk_core", 107)\n' > $@

$(LINK_OOC)/%.json: $(LINK_PKG) $(LINK_RTL) tests/link/ooc_io_standin.sv
	mkdir -p $(@D)
	yosys -q -l $(LINK_OOC)/$*_synth.log -p "read_slang $(LINK_PKG) tests/link/ooc_io_standin.sv $(LINK_RTL) --top $*; \
	  hierarchy -top $*; synth_ecp5 -nowidelut -top $* -json $@; stat"

$(LINK_OOC)/%_pnr.log: $(LINK_OOC)/%.json $(LINK_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 \
	  --timing-allow-fail --json $< --pre-pack $(LINK_OOC)/clocks.py \
	  --report $(LINK_OOC)/$*_report.json --log $(LINK_OOC)/$*_pnr.tmp --quiet
	mv $(LINK_OOC)/$*_pnr.tmp $@

link-ooc: $(LINK_OOC)/link_rx_bank_pnr.log $(LINK_OOC)/link_tx_pnr.log
	for top in link_rx_bank link_tx; do \
	  echo "$$top:"; \
	  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" $(LINK_OOC)/$${top}_pnr.log | tail -n 4; \
	  grep -E "Max frequency for clock" $(LINK_OOC)/$${top}_pnr.log | tail -n 2; \
	done
	for top in link_rx_bank link_tx; do \
	  grep -q "Max frequency for clock" $(LINK_OOC)/$${top}_pnr.log; \
	  if grep -E "Max frequency for clock" $(LINK_OOC)/$${top}_pnr.log | tail -n 2 | grep -q FAIL; then \
	    echo "$$top misses a clock target"; exit 1; fi; \
	done

CI_TARGETS += link-test
FULL_TARGETS += link-ooc
