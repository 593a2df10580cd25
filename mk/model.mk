# Model vectors, board cases, drift tables and efficiency runs

MODEL_BUILD := $(BUILD)/model
MODEL_JOBS ?= 12

.PHONY: model-vectors model-efficiency

# regenerate everything the model writes and fail on any difference from the committed files
model-vectors:
	rm -rf $(MODEL_BUILD)/cases $(MODEL_BUILD)/tables
	mkdir -p $(MODEL_BUILD)/cases
	$(PYTHON) -m seeder.selfcheck
	$(PYTHON) -m seeder.vectors --out $(MODEL_BUILD)/cases > /dev/null
	$(PYTHON) -m seeder.cases --out $(MODEL_BUILD)/cases > /dev/null
	$(PYTHON) -m seeder.tables --out $(MODEL_BUILD)/tables
	$(PYTHON) -m seeder.compare $(MODEL_BUILD)/cases tests/cases --own engine_
	$(PYTHON) -m seeder.compare $(MODEL_BUILD)/tables rtl/tables

# both variants run before the verdict, so a miss in A still shows the B figures
model-efficiency:
	mkdir -p $(MODEL_BUILD)
	status=0; \
	for variant in A B; do \
	  $(PYTHON) -m seeder.efficiency --variant $$variant --events 20000 --jobs $(MODEL_JOBS) --seed 1 \
	    --json $(MODEL_BUILD)/efficiency_$$variant.json --check | tee $(MODEL_BUILD)/efficiency_$$variant.txt \
	    || status=1; \
	done; \
	exit $$status

CI_TARGETS += model-vectors
FULL_TARGETS += model-efficiency
