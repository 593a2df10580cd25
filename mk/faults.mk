# planted faults: every row of tests/faults/table.tsv must make its check fail
.PHONY: faults
faults:
	$(PYTHON) scripts/plant_faults.py run

CI_TARGETS += faults
