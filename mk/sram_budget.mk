# SRAM interface budget, recomputed from the clock forward and the read capture cycle in the RTL
.PHONY: sram-budget
sram-budget:
	$(PYTHON) scripts/check_sram_budget.py
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_check_sram_budget.py

CI_TARGETS += sram-budget
