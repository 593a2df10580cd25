# Model unit tests and the planted-error check

MODELTEST_BUILD := $(BUILD)/modeltest

.PHONY: model-test model-planted

# pytest exits with 5 when nothing is collected, which fails the target as well
model-test:
	mkdir -p $(MODELTEST_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(MODELTEST_BUILD)/model-test.xml tests/model

model-planted:
	$(PYTHON) tests/model/planted_error_check.py --scratch $(MODELTEST_BUILD)/planted

CI_TARGETS += model-test model-planted
