# Testbench and reference model targets
BENCH_RUNS := $(notdir $(patsubst %/,%,$(wildcard tests/cases/*/)))

.PHONY: bench cases model-check check-cases $(addprefix bench-,$(BENCH_RUNS))

bench:
	tb/run.sh

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	tb/run.sh $*

cases:
	python3 model/make_cases.py

model-check:
	python3 model/echo_model.py --self-test

# check-cases: the committed cases are what the model writes now
check-cases:
	rm -rf $(BUILD)/cases-check
	python3 model/make_cases.py --out $(BUILD)/cases-check > /dev/null
	diff -r -x README.rst tests/cases $(BUILD)/cases-check
	@echo "check-cases: tests/cases matches the model"
