# Reference model, bench cases and bench sign-off

PYTHON ?= python3
CASES_BUILD := build/cases

.PHONY: model-test cases bench

# Check the reference model on hand-worked cases
model-test:
	cd model && $(PYTHON) -m unittest -v test_gms_model

# Regenerate every run's case files and compare them with the committed ones
cases:
	rm -rf $(CASES_BUILD)
	$(PYTHON) model/gen_cases.py --out $(CASES_BUILD)
	@status=0; for run in $(CASES_BUILD)/*/; do \
		name=$$(basename $$run); \
		if diff -rq $$run tests/cases/$$name; then echo "cases: $$name matches"; \
		else echo "cases: $$name differs from tests/cases/$$name"; status=1; fi; \
	done; exit $$status

# Run the bench, its mutants and coverage on the RTL
bench:
	signoff run signoff/gms.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci -j 4
