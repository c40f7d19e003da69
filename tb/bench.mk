# Testbench and reference model targets
BENCH_RUNS := $(filter-out faults,$(notdir $(patsubst %/,%,$(wildcard tests/cases/*/))))

.PHONY: bench cases model-check check-cases check-release-cases check-release-cases-fails release-digest \
	$(addprefix bench-,$(BENCH_RUNS))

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
	diff -r -x README.rst -x faults -x release_3_1.sha256 tests/cases $(BUILD)/cases-check
	@echo "check-cases: tests/cases matches the model"

# check-release-cases: the released runs' expected descriptors, at both grades, are those of
# release 3.1 with its mute ECO, by the digest in tests/cases/release_3_1.sha256
check-release-cases:
	python3 model/release_cases.py check

# release-digest: write that digest again from release 3.1's generator in the git history
release-digest:
	python3 model/release_cases.py write

# check-release-cases-fails: one gain bit changed in one descriptor of a copy of the cases
# must fail the comparison, on that lane file
RELEASE_PLANT := $(BUILD)/release-cases
check-release-cases-fails:
	rm -rf $(RELEASE_PLANT) && mkdir -p $(RELEASE_PLANT)
	cp -r tests/cases $(RELEASE_PLANT)/cases
	awk 'NR == 100 { digit = substr($$0, 27, 1); $$0 = substr($$0, 1, 26) (digit == "0" ? "1" : "0") substr($$0, 28) } { print }' \
		tests/cases/mixed/mixed_135/lane2.hex > $(RELEASE_PLANT)/cases/mixed/mixed_135/lane2.hex
	! cmp -s tests/cases/mixed/mixed_135/lane2.hex $(RELEASE_PLANT)/cases/mixed/mixed_135/lane2.hex
	if python3 model/release_cases.py check $(RELEASE_PLANT)/cases > $(RELEASE_PLANT)/check.txt; then \
		cat $(RELEASE_PLANT)/check.txt; echo "check-release-cases-fails: the changed descriptor passed"; exit 1; \
	fi
	grep -x "FAIL mixed/mixed_135: lane2 differs" $(RELEASE_PLANT)/check.txt
	@echo "check-release-cases-fails: the changed descriptor failed the comparison"
