# Reference model cases

PYTHON ?= python3
CASES_DIR ?= tests/cases

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

# Regenerate into a scratch folder and compare byte for byte.
cases-check:
	@scratch=$$(mktemp -d) && \
	$(PYTHON) model/gen_cases.py --out $$scratch && \
	diff -r $(CASES_DIR) $$scratch; \
	status=$$?; rm -rf $$scratch; \
	if [ $$status -eq 0 ]; then echo "cases-check: tests/cases matches the generator"; else echo "cases-check: FAILED"; fi; \
	exit $$status

model-test:
	$(PYTHON) model/test_model.py
