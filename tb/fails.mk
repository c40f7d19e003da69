# Planted faults in the router's hold control and the merge's parity

FAULTS_DIR := tests/cases/faults
FAULTS := $(basename $(notdir $(wildcard $(FAULTS_DIR)/*.patch)))
FAULTS_BUILD := $(BUILD)/faults

.PHONY: bench-fails bench-fails-clean $(addprefix bench-fail-,$(FAULTS))

# bench-fails: each fault, patched into a copy of rtl/, must fail the bench at both grades
bench-fails: $(addprefix bench-fail-,$(FAULTS))
	@echo "bench-fails: all $(words $(FAULTS)) planted faults failed the bench"

# The unchanged RTL is run first, so that a run which fails there counts for a fault only
# when its errors differ.
bench-fails-clean:
	rm -rf $(FAULTS_BUILD)/clean && mkdir -p $(FAULTS_BUILD)/clean
	BENCH_BUILD=$(FAULTS_BUILD)/clean/bench tb/run.sh > $(FAULTS_BUILD)/clean/runs.txt 2>&1 || true
	@if grep -q -e "testbench build failed" -e "no verdict" $(FAULTS_BUILD)/clean/runs.txt; then \
		cat $(FAULTS_BUILD)/clean/runs.txt; echo "bench-fails: the unchanged RTL gave no verdict"; exit 1; \
	fi
	@echo "unchanged RTL: $$(grep -c 'BENCH FAIL' $(FAULTS_BUILD)/clean/runs.txt) of $$(grep -c 'BENCH ' $(FAULTS_BUILD)/clean/runs.txt) runs failed"

# A fault is caught by a run that fails with errors other than those of the unchanged RTL.
# A build failure or a run without a verdict is no catch.
$(addprefix bench-fail-,$(FAULTS)): bench-fail-%: $(FAULTS_DIR)/%.patch bench-fails-clean
	rm -rf $(FAULTS_BUILD)/$* && mkdir -p $(FAULTS_BUILD)/$*
	cp -r $(RTL_DIR) $(FAULTS_BUILD)/$*/rtl
	patch -s -p1 -d $(FAULTS_BUILD)/$* < $<
	! diff -rq $(RTL_DIR) $(FAULTS_BUILD)/$*/rtl > /dev/null
	BENCH_RTL=$(FAULTS_BUILD)/$*/rtl BENCH_BUILD=$(FAULTS_BUILD)/$*/bench tb/run.sh > $(FAULTS_BUILD)/$*/runs.txt 2>&1 || true
	@if grep -q -e "testbench build failed" -e "no verdict" $(FAULTS_BUILD)/$*/runs.txt; then \
		cat $(FAULTS_BUILD)/$*/runs.txt; echo "bench-fails: fault $* did not build or a run gave no verdict"; exit 1; \
	fi
	@caught=""; \
	for log in $(FAULTS_BUILD)/$*/bench/*.log; do \
		name=$$(basename $$log); \
		[ "$$name" = build.log ] && continue; \
		grep -q '^BENCH FAIL' $$log || continue; \
		if ! cmp -s <(grep '^ERROR' $$log) <(grep '^ERROR' $(FAULTS_BUILD)/clean/bench/$$name); then \
			caught="$$caught $${name%.log}"; \
			first=$${first:-$$(grep -m 1 '^ERROR' $$log)}; \
		fi; \
	done; \
	if [ -z "$$caught" ]; then \
		cat $(FAULTS_BUILD)/$*/runs.txt; echo "bench-fails: fault $* failed no run beyond the unchanged RTL"; exit 1; \
	fi; \
	echo "fault $*: caught by$$caught"; \
	echo "  $$first"
