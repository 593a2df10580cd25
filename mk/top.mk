# Top level: pin check, lint, synthesis, place and route, bitstreams

TOP_BUILD := $(BUILD)/top

.PHONY: pins-check

pins-check:
	mkdir -p $(TOP_BUILD)
	$(PYTHON) scripts/check_pins.py constraints/pins.lpf constraints/timing.lpf --doc doc/pins.rst
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check_pins.py

CI_TARGETS += pins-check

# unit tests of the slot timer and the link clock start-up
TOP_SIM := $(TOP_BUILD)/sim
TOP_PRIMITIVES := sim/primitives/EHXPLLL.v sim/primitives/ECLKSYNCB.v sim/primitives/CLKDIVF.v

.PHONY: top-unit

top-unit:
	mkdir -p $(TOP_SIM)
	iverilog -g2012 -o $(TOP_SIM)/tb_slot_timer tests/top/tb_slot_timer.sv rtl/top/slot_timer.sv
	vvp -n $(TOP_SIM)/tb_slot_timer > $(TOP_SIM)/slot_timer.log
	grep -q '^PASS: slot timer' $(TOP_SIM)/slot_timer.log
	iverilog -g2012 -o $(TOP_SIM)/tb_link_clock tests/top/tb_link_clock.sv rtl/top/link_clock.sv \
	  rtl/top/reset_sync.sv $(TOP_PRIMITIVES)
	vvp -n $(TOP_SIM)/tb_link_clock > $(TOP_SIM)/link_clock.log
	grep -q '^PASS: link clock start-up' $(TOP_SIM)/link_clock.log
	@if vvp -n $(TOP_SIM)/tb_link_clock +stuck_start > $(TOP_SIM)/link_clock_stuck.log 2>&1; then \
	  echo "top-unit: a start sequence that never changes its restart edge was not caught"; exit 1; fi
	grep -q 'link clock not ready' $(TOP_SIM)/link_clock_stuck.log
	@echo "top-unit: slot timer and link clock pass, a stuck restart is caught"

CI_TARGETS += top-unit
