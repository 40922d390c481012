# Continuous integration targets, included by the Makefile

SIGNOFF_CONFIG := signoff/hendaye_tcd.toml

.PHONY: ci ci-model ci-bench ci-xcheck ci-early

ci: ci-model ci-bench ci-xcheck ci-flow ci-early
	@echo "CI PASS"

# Check the reference model and the committed cases
ci-model:
	python3 model/check_model.py

# Run the testbench, the mutants and, from RTL freeze on, coverage on the RTL
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# Check that no control output is unknown after reset
ci-xcheck:
	sh tests/xcheck/run.sh

# Hold the constraints and taps of the CI placement to the limits
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_ci_place.odb --out build/signoff-early
