# Planted faults in the router's hold control and the merge's parity

FAULTS_DIR := tests/cases/faults
FAULTS := $(basename $(notdir $(wildcard $(FAULTS_DIR)/*.patch)))
FAULTS_BUILD := $(BUILD)/faults

.PHONY: bench-fails bench-fails-clean $(addprefix bench-fail-,$(FAULTS))

# bench-fails: each fault, patched into a copy of rtl/, must fail the bench at both grades
bench-fails: $(addprefix bench-fail-,$(FAULTS))
	@echo "bench-fails: all $(words $(FAULTS)) planted faults failed the bench"

# The unchanged RTL is run first and must pass every run.
bench-fails-clean:
	rm -rf $(FAULTS_BUILD)/clean && mkdir -p $(FAULTS_BUILD)/clean
	BENCH_BUILD=$(FAULTS_BUILD)/clean/bench tb/run.sh > $(FAULTS_BUILD)/clean/runs.txt 2>&1 || true
	@if grep -q -e "testbench build failed" -e "no verdict" $(FAULTS_BUILD)/clean/runs.txt; then \
		cat $(FAULTS_BUILD)/clean/runs.txt; echo "bench-fails: the unchanged RTL gave no verdict"; exit 1; \
	fi
	@if grep -q 'BENCH FAIL' $(FAULTS_BUILD)/clean/runs.txt; then \
		grep 'BENCH FAIL' $(FAULTS_BUILD)/clean/runs.txt; echo "bench-fails: the unchanged RTL fails the bench"; exit 1; \
	fi
	@echo "unchanged RTL: all $$(grep -c 'BENCH ' $(FAULTS_BUILD)/clean/runs.txt) runs passed"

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

# bist-enable-fails: a copy of the RTL in which A_BIST_EN of the strips rises one cycle late,
# at the first BIST access, must stop the mbist run on the wrappers' A_BIST_EN assertion
BIST_ENABLE_PLANT := $(BUILD)/bist-enable-late
.PHONY: bist-enable-fails
bist-enable-fails:
	rm -rf $(BIST_ENABLE_PLANT) && mkdir -p $(BIST_ENABLE_PLANT)
	cp -r $(RTL_DIR) $(BIST_ENABLE_PLANT)/rtl
	sed -i 's/pin_enable <= bist_enable;/pin_enable <= bist_enable \& (pin_enable | pin_access);/' \
		$(BIST_ENABLE_PLANT)/rtl/lib/echo_sram_512x64.sv
	! cmp -s $(RTL_DIR)/lib/echo_sram_512x64.sv $(BIST_ENABLE_PLANT)/rtl/lib/echo_sram_512x64.sv
	BENCH_RTL=$(BIST_ENABLE_PLANT)/rtl BENCH_BUILD=$(BIST_ENABLE_PLANT)/bench tb/run.sh mbist \
		> $(BIST_ENABLE_PLANT)/runs.txt 2>&1 || true
	@if grep -q "testbench build failed" $(BIST_ENABLE_PLANT)/runs.txt; then \
		cat $(BIST_ENABLE_PLANT)/runs.txt; echo "bist-enable-fails: the late A_BIST_EN did not build"; exit 1; \
	fi
	@for log in $(BIST_ENABLE_PLANT)/bench/mbist.log $(BIST_ENABLE_PLANT)/bench/mbist_135.log; do \
		if grep -qx "BENCH PASS" $$log; then echo "bist-enable-fails: the late A_BIST_EN passed $$log"; exit 1; fi; \
		grep -m 1 -E "Assertion failed in .*u_pattern\.u_(even|odd)[01]: .*A_BIST_EN" $$log \
			|| { tail -n 20 $$log; echo "bist-enable-fails: $$log failed for another reason"; exit 1; }; \
	done
	@echo "bist-enable-fails: the late A_BIST_EN stopped the mbist run on the assertion at both grades"
