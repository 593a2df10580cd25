# Top level: pin check, lint, synthesis, place and route, bitstreams

TOP_BUILD := $(BUILD)/top

.PHONY: pins-check

pins-check:
	mkdir -p $(TOP_BUILD)
	$(PYTHON) scripts/check_pins.py constraints/pins.lpf constraints/timing.lpf --doc doc/pins.rst
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check_pins.py

CI_TARGETS += pins-check
