MODEL_PYTHON ?= python3

.PHONY: cases cases-check

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

CASES_CHECK_DIR := build/model/cases-check

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(MODEL_PYTHON) model/gen_cases.py --quiet --out $(CASES_CHECK_DIR)
	@diff -r -q -x README.rst -x reset_crossings tests/cases $(CASES_CHECK_DIR) \
		|| { echo "tests/cases differs from the model's output; run make cases"; exit 1; }
