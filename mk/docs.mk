# document checks
.PHONY: docs-check
docs-check:
	$(PYTHON) scripts/check_docs.py
	@if $(PYTHON) scripts/check_docs.py tests/cases/docs/bad_table.rst.txt > /dev/null 2>&1; then \
	  echo "docs-check: a malformed table was not caught"; exit 1; fi
	@echo "docs-check: malformed table caught"

CI_TARGETS += docs-check
