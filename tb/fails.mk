# Planted faults in the router's hold control and the merge's parity

FAULTS_DIR := tests/cases/faults
FAULTS := $(basename $(notdir $(wildcard $(FAULTS_DIR)/*.patch)))
FAULTS_BUILD := $(BUILD)/faults

.PHONY: bench-fails $(addprefix bench-fail-,$(FAULTS))

# bench-fails: each fault, patched into a copy of rtl/, must fail the bench at both grades
bench-fails: $(addprefix bench-fail-,$(FAULTS))
	@echo "bench-fails: all $(words $(FAULTS)) planted faults failed the bench"

# A run that fails prints its verdict and its first error, and the fault is caught when any
# run fails with a verdict of its own. A build failure or a run without a verdict is no catch.
$(addprefix bench-fail-,$(FAULTS)): bench-fail-%: $(FAULTS_DIR)/%.patch
	rm -rf $(FAULTS_BUILD)/$* && mkdir -p $(FAULTS_BUILD)/$*
	cp -r $(RTL_DIR) $(FAULTS_BUILD)/$*/rtl
	patch -s -p1 -d $(FAULTS_BUILD)/$* < $<
	! diff -rq $(RTL_DIR) $(FAULTS_BUILD)/$*/rtl > /dev/null
	@if BENCH_RTL=$(FAULTS_BUILD)/$*/rtl BENCH_BUILD=$(FAULTS_BUILD)/$*/bench tb/run.sh > $(FAULTS_BUILD)/$*/runs.txt 2>&1; then \
		cat $(FAULTS_BUILD)/$*/runs.txt; echo "bench-fails: fault $* passed every run"; exit 1; \
	fi
	@if grep -q "testbench build failed" $(FAULTS_BUILD)/$*/runs.txt; then \
		cat $(FAULTS_BUILD)/$*/runs.txt; echo "bench-fails: fault $* did not build"; exit 1; \
	fi
	@if grep -q "no verdict" $(FAULTS_BUILD)/$*/runs.txt; then \
		cat $(FAULTS_BUILD)/$*/runs.txt; echo "bench-fails: a run of fault $* gave no verdict"; exit 1; \
	fi
	@echo "fault $*: $$(grep -c 'BENCH FAIL' $(FAULTS_BUILD)/$*/runs.txt) of $$(grep -c 'BENCH ' $(FAULTS_BUILD)/$*/runs.txt) runs failed: $$(grep 'BENCH FAIL' $(FAULTS_BUILD)/$*/runs.txt | awk '{print $$1}' | tr '\n' ' ')"
	@grep -m 1 '^ERROR' $(FAULTS_BUILD)/$*/runs.txt
