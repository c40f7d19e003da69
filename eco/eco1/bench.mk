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
