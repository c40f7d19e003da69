# Testbench and reference model targets
BENCH_RUNS := $(filter-out faults,$(notdir $(patsubst %/,%,$(wildcard tests/cases/*/))))

.PHONY: bench cases model-check check-cases $(addprefix bench-,$(BENCH_RUNS))

bench:
	tb/run.sh

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	tb/run.sh $*

cases:
	python3 model/make_cases.py

include tb/fails.mk

model-check:
	python3 model/echo_model.py --self-test

# check-cases: the committed cases are what the model writes now
check-cases:
	rm -rf $(BUILD)/cases-check
	python3 model/make_cases.py --out $(BUILD)/cases-check > /dev/null
	diff -r -x README.rst -x faults tests/cases $(BUILD)/cases-check
	@echo "check-cases: tests/cases matches the model"
