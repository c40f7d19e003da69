# Descriptor parity (release 1.2): cases, bench runs and planted faults on the patched copy

ECO1_CASES := $(ECO1)/tests/cases
ECO1_BENCH := $(ECO1)/bench
ECO1_DESIGNS := designs/echo_top_eco1.json designs/echo_top_eco1_135.json

.PHONY: eco1-cases eco1-bench eco1-fourstate eco1-bench-fails

# eco1-cases: the patched model's self-test, then the ECO's cases of both grades in build/eco1/tests/cases
eco1-cases: $(ECO1_CASES)/README.rst

# The README is written last, so it marks a complete set of cases.
$(ECO1_CASES)/README.rst: $(ECO1)/patched eco/eco1/cases.rst
	python3 $(ECO1)/model/echo_model.py --self-test
	rm -rf $(ECO1_CASES) && mkdir -p $(ECO1_CASES)
	python3 $(ECO1)/model/make_cases.py --out $(ECO1_CASES)
	cp eco/eco1/cases.rst $@

# The release's file list with the patched RTL and bench in place of the released ones
$(ECO1_BENCH)/files.f: $(ECO1)/patched tb/run.sh
	tb/run.sh --files
	mkdir -p $(@D)
	sed -e 's|^$(RTL_DIR)/|$(ECO1)/rtl/|' -e 's|^tb/echo_tb.sv$$|$(ECO1)/tb/echo_tb.sv|' $(BUILD)/bench/files.f > $@.new
	grep -qx '$(ECO1)/tb/echo_tb.sv' $@.new
	! grep -E '^($(RTL_DIR)|tb)/' $@.new
	mv $@.new $@

$(ECO1_BENCH)/obj/echo_tb: $(ECO1_BENCH)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module echo_tb \
		-Mdir $(ECO1_BENCH)/obj -o echo_tb -f $< > $(ECO1_BENCH)/build.log 2>&1 \
		|| { tail -n 40 $(ECO1_BENCH)/build.log; echo "eco1: testbench build failed"; exit 1; }

# $(call eco1_runs,RUNNER,LOGS): each run of both design descriptions, as sign-off runs them
# RUNNER takes the run's plusargs. A run passes when it exits 0, its last verdict is
# BENCH PASS and it printed its parity counts.
define eco1_runs
	rm -rf $(2) && mkdir -p $(2)
	@failed=0; \
	for design in $(ECO1_DESIGNS); do \
		while read -r name plusargs; do \
			start=$$(date +%s%N); \
			if $(1) $$plusargs > $(2)/$$name.log 2>&1; then status=0; else status=1; fi; \
			ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
			last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -n 1 || true); \
			if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q '^lane 3 parity: ' $(2)/$$name.log; then \
				verdict="BENCH PASS"; \
			else \
				verdict="BENCH FAIL"; failed=$$((failed + 1)); \
			fi; \
			printf "%-16s %-11s %5d.%d s  %s\n" $$name "$$verdict" $$((ms / 1000)) $$((ms % 1000 / 100)) \
				"$$(grep -hE '^FIGURE |^all four lanes' $(2)/$$name.log | tr '\n' ' ')"; \
			if [ "$$verdict" != "BENCH PASS" ]; then grep -E 'ERROR|%Error|BENCH FAIL' $(2)/$$name.log | head -n 5 || true; fi; \
		done < <(python3 eco/eco1/runs.py $$design); \
	done; \
	grep -h ' parity: ' $(2)/*.log | awk '{checks += $$4; unknown += $$6} END {print "eco1: parity checked " checks " times, " unknown " unknown idle cycles before a lane'"'"'s first descriptor"}'; \
	if [ $$failed -ne 0 ]; then echo "eco1: $$failed runs failed"; exit 1; fi
endef

# eco1-bench: every run of the patched bench on the patched copy at both grades, in Verilator
eco1-bench: $(ECO1_BENCH)/obj/echo_tb $(ECO1_CASES)/README.rst
	$(call eco1_runs,$(ECO1_BENCH)/obj/echo_tb,$(ECO1_BENCH)/logs)

# eco1-fourstate: the same runs in the four-state simulator, where no control output may be
# unknown once reset has acted and the parity must hold in every cycle of mode func
eco1-fourstate: $(ECO1_BENCH)/files.f $(ECO1_CASES)/README.rst
	$(call eco1_runs,$(call BENCH_SIM,$(ECO1_BENCH)/files.f,echo_tb,),$(ECO1)/fourstate)

# eco1-bench-fails: planted parity faults in a scratch copy of the patched merge, each of
# which must fail its run at both grades with a parity error, and a full-rate requirement
# that no run can meet
ECO1_FAULTS := $(ECO1)/faults

# faults, as sed scripts on the patched merge, and the run that must catch each one
ECO1_FAULT_unreset := /parity <= 1'b0;/d
ECO1_RUN_unreset := core_reset
ECO1_FAULT_lane1 := s/parity ^ (^2'(lane))/parity ^ (lane == 2)/
ECO1_RUN_lane1 := latency
ECO1_FAULT_retire3 := s/\^{word\[127:120\],/^{lane == 3 ? 1'b0 : word[127], word[126:120],/
ECO1_RUN_retire3 := mixed
ECO1_FAULT_valid := s/parity <= \^{/if (lane_valid[lane]) parity <= ^{/
ECO1_RUN_valid := core_reset
ECO1_FAULT_NAMES := unreset lane1 retire3 valid

define eco1_fault
	rm -rf $(ECO1_FAULTS)/$(1) && mkdir -p $(ECO1_FAULTS)/$(1)
	sed -e "$(ECO1_FAULT_$(1))" $(ECO1)/rtl/top/echo_merge.sv > $(ECO1_FAULTS)/$(1)/echo_merge.sv
	! cmp -s $(ECO1)/rtl/top/echo_merge.sv $(ECO1_FAULTS)/$(1)/echo_merge.sv
	sed 's|^$(ECO1)/rtl/top/echo_merge.sv$$|$(ECO1_FAULTS)/$(1)/echo_merge.sv|' $(ECO1_BENCH)/files.f > $(ECO1_FAULTS)/$(1)/files.f
	grep -qx '$(ECO1_FAULTS)/$(1)/echo_merge.sv' $(ECO1_FAULTS)/$(1)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module echo_tb \
		-Mdir $(ECO1_FAULTS)/$(1)/obj -o echo_tb -f $(ECO1_FAULTS)/$(1)/files.f > $(ECO1_FAULTS)/$(1)/build.log 2>&1 \
		|| { tail -n 40 $(ECO1_FAULTS)/$(1)/build.log; exit 1; }
	@$(foreach grade,$(GRADES), \
		case=$(call grade_run,$(grade),$(ECO1_RUN_$(1))); log=$(ECO1_FAULTS)/$(1)/$(grade).log; \
		period=$(call grade_period,$(grade)); test -n "$$period"; \
		if $(ECO1_FAULTS)/$(1)/obj/echo_tb +test=$$case +period_ns=$$period > $$log 2>&1; then \
			echo "eco1-bench-fails: fault $(1) passed $$case"; exit 1; \
		fi; \
		grep -q '^BENCH FAIL' $$log || { tail -n 20 $$log; echo "eco1-bench-fails: fault $(1) gave no verdict in $$case"; exit 1; }; \
		echo "fault $(1), $$case: $$(grep -m 1 -E '^ERROR.* parity (odd|unknown)' $$log)"; \
		grep -q -E '^ERROR.* parity (odd|unknown)' $$log || { grep -m 5 ERROR $$log; \
			echo "eco1-bench-fails: fault $(1) failed $$case for another reason"; exit 1; }; )

endef

eco1-bench-fails: $(ECO1_BENCH)/obj/echo_tb $(ECO1_BENCH)/files.f $(ECO1_CASES)/README.rst
	$(foreach fault,$(ECO1_FAULT_NAMES),$(call eco1_fault,$(fault)))
	@# the mixed run's full-rate requirement raised past what four lanes can give in an epoch
	rm -rf $(ECO1_FAULTS)/full_rate && mkdir -p $(ECO1_FAULTS)/full_rate
	@$(foreach grade,$(GRADES), \
		case=$(call grade_run,$(grade),mixed); copy=$(ECO1_FAULTS)/full_rate/$(grade); \
		cp -r $(ECO1_CASES)/$$case $$copy; \
		sed -i -E 's/^(d0000000[0-9a-f]{24})[0-9a-f]{8}$$/\100000100/' $$copy/stim.hex; \
		grep -qE '^d0000000[0-9a-f]{24}00000100$$' $$copy/stim.hex; \
		period=$(call grade_period,$(grade)); test -n "$$period"; \
		if $(ECO1_BENCH)/obj/echo_tb +test=../../faults/full_rate/$(grade) +period_ns=$$period > $$copy.log 2>&1; then \
			echo "eco1-bench-fails: a full-rate requirement of 256 cycles passed $$case"; exit 1; \
		fi; \
		echo "full rate of 256 cycles, $$case: $$(grep -m 1 'ERROR.*all four lanes' $$copy.log)"; \
		grep -q 'ERROR.*all four lanes' $$copy.log || { grep -m 5 ERROR $$copy.log; \
			echo "eco1-bench-fails: $$case failed for another reason"; exit 1; }; )
	@echo "eco1-bench-fails: every planted fault failed the patched bench at $(GRADES) MHz"
