# eco2, an exact mute: patched copies of the sources, their cases, the bench runs and the checks

# The sources stay as they are. The patches in eco/eco2 are applied to a copy in
# build/eco2, whose RTL is the ECO's reference design. The layout part of the ECO
# (eco2-synth and the mapping onto spare cells) is not made here.
ECO2 := $(BUILD)/eco2
ECO2_PATCHES := $(addprefix eco/eco2/,rtl.patch spec.patch model.patch cases.patch tb.patch)
ECO2_SOURCES := $(RTL) $(wildcard model/*.py) tb/echo_tb.sv tb/run.sh doc/interface.rst
ECO2_RTL_LIB = $(patsubst $(RTL_DIR)/%,$(ECO2)/rtl/%,$(RTL_LIB))
ECO2_RTL_PART = $(patsubst $(RTL_DIR)/%,$(ECO2)/rtl/%,$(RTL_PART))
ECO2_RTL_TOP = $(patsubst $(RTL_DIR)/%,$(ECO2)/rtl/%,$(RTL_TOP))
ECO2_RTL = $(ECO2_RTL_LIB) $(ECO2_RTL_PART) $(ECO2_RTL_TOP)
ECO2_CASES := $(ECO2)/tests/cases
ECO2_ADDED := muted

.PHONY: eco2-sources eco2-cases eco2-model-check eco2-bench eco2-bench-fails

# eco2-sources: copy rtl/, model/, tb/ and doc/interface.rst to build/eco2 and apply the ECO's patches
eco2-sources: $(ECO2)/patched

# The copy is made beside the old one and swapped in whole, so a failed patch leaves no half-patched tree.
$(ECO2)/patched: $(ECO2_PATCHES) $(ECO2_SOURCES) eco/eco2/eco2.mk
	rm -rf $(ECO2).new && mkdir -p $(ECO2).new/doc
	cp -r $(RTL_DIR) $(ECO2).new/rtl
	cp -r model tb $(ECO2).new/
	rm -rf $(ECO2).new/model/__pycache__
	cp doc/interface.rst $(ECO2).new/doc/
	for patch in $(ECO2_PATCHES); do \
		echo "eco2: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO2).new < $$patch; \
	done
	! find $(ECO2).new -name '*.rej' -o -name '*.orig' | grep .
	grep -q 's9_muted <= (s8_attenuation == 10.d0);' $(ECO2).new/rtl/part/echo_interp.sv
	rm -rf $(ECO2)/rtl $(ECO2)/model $(ECO2)/tb $(ECO2)/doc && mkdir -p $(ECO2)
	mv $(ECO2).new/rtl $(ECO2).new/model $(ECO2).new/tb $(ECO2).new/doc $(ECO2)/ && rm -rf $(ECO2).new
	printf '%s\n' $(ECO2_PATCHES) > $@

# The copy's file lists follow the released ones, so the patched files exist once the copy is made.
$(ECO2_RTL): $(ECO2)/patched

# eco2-model-check: the patched model's self-test, and its mute over every amplitude and pattern gain
eco2-model-check: $(ECO2)/patched eco/eco2/mute_check.py
	python3 $(ECO2)/model/echo_model.py --self-test
	python3 eco/eco2/mute_check.py $(ECO2)/model

# eco2-cases: every run of both grades in build/eco2/tests/cases from the patched generator,
# with the released runs held to tests/cases
eco2-cases: $(ECO2_CASES)/README.rst

# The cases are written beside the old ones and swapped in whole once they compare; the README
# is written last, so it marks a complete set.
$(ECO2_CASES)/README.rst: $(ECO2)/patched eco/eco2/cases.rst eco/eco2/compare_cases.py
	python3 $(ECO2)/model/echo_model.py --self-test
	rm -rf $(ECO2_CASES).new && mkdir -p $(ECO2_CASES).new
	python3 $(ECO2)/model/make_cases.py --out $(ECO2_CASES).new
	python3 eco/eco2/compare_cases.py tests/cases $(ECO2_CASES).new $(ECO2_ADDED) | tee $(ECO2)/cases-compare.txt
	cp eco/eco2/cases.rst $(ECO2_CASES).new/README.rst
	rm -rf $(ECO2_CASES) && mv $(ECO2_CASES).new $(ECO2_CASES)

# eco2-bench: every run of the patched bench on the patched RTL at both grades, in Verilator, as
# sign-off runs them: the released runs and muted. A muted run must also have judged replicas
# muted by the bench's own count.
eco2-bench: $(ECO2)/patched $(ECO2_CASES)/README.rst
	@start=$$(date +%s); \
	status=0; $(ECO2)/tb/run.sh | tee $(ECO2)/bench.txt || status=$$?; \
	for log in $(foreach grade,$(GRADES),$(ECO2)/bench/$(notdir $(call grade_run,$(grade),muted)).log); do \
		grep -qE '^mute: [1-9][0-9]* replicas muted by the bench.s own count, 0 of them' $$log || \
			{ echo "eco2-bench: $$log judged no replica muted"; status=1; }; \
	done; \
	grep -h '^mute: ' $(ECO2)/bench/*.log | awk '{muted += $$2; leaked += $$10} \
		END {print "eco2-bench: " muted " replicas muted by the bench'"'"'s own count over all runs, " leaked " with a gain"}'; \
	echo "eco2-bench: $$(grep -c 'BENCH PASS' $(ECO2)/bench.txt) of $$(grep -c 'BENCH ' $(ECO2)/bench.txt) runs passed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# eco2-bench-fails: the run muted of the patched bench must fail on the base RTL, with the
# bench's own mute error at both grades. Then the M2 case: cases from a copy of the patched
# model without the mute, which leaks as the base RTL does, so that the comparison passes and
# the own check alone must fail. Last, the patched RTL with one of the three masked bits
# left unmasked must fail, so the run reaches every bit of C.
ECO2_FAILS := $(ECO2)/fails
ECO2_MUTE_ERROR := ^ERROR.* muted replica of channel [0-9]+ echo [0-7] has gain [0-9a-f]+, not 0
ECO2_MASK := amplitude\[2:0\] & {3{~s9_muted}}
ECO2_FAULT_bit0 := {amplitude[2:1] \& {2{~s9_muted}}, amplitude[0]}
ECO2_FAULT_bit1 := {amplitude[2] \& ~s9_muted, amplitude[1], amplitude[0] \& ~s9_muted}
ECO2_FAULT_bit2 := {amplitude[2], amplitude[1:0] \& {2{~s9_muted}}}
ECO2_FAULT_NAMES := bit0 bit1 bit2

# $(call eco2_fail_runs,BINARY,NAME,MORE_PLUSARGS,ONLY_MUTE): the run muted at both grades must
# fail with the mute error; with ONLY_MUTE, with no other error
define eco2_fail_runs
	@$(foreach grade,$(GRADES), \
		case=$(call grade_run,$(grade),muted); log=$(ECO2_FAILS)/$(2)/$(grade).log; \
		period=$(call grade_period,$(grade)); test -n "$$period"; \
		if $(1) +test=$$case $(3) +period_ns=$$period > $$log 2>&1; then \
			echo "eco2-bench-fails: $(2) passed $$case"; exit 1; \
		fi; \
		grep -q '^BENCH FAIL' $$log || { tail -n 20 $$log; echo "eco2-bench-fails: $(2) gave no verdict in $$case"; exit 1; }; \
		grep -qE '$(ECO2_MUTE_ERROR)' $$log || { grep -m 5 ERROR $$log; \
			echo "eco2-bench-fails: $(2) failed $$case without the mute error"; exit 1; }; \
		errors=$$(sed -n 's/^run .*, \([0-9]*\) errors$$/\1/p' $$log); \
		leaked=$$(sed -n 's/^mute: [0-9]* replicas muted by the bench.s own count, \([0-9]*\) of them.*/\1/p' $$log); \
		if [ -n "$(4)" ] && [ "$$errors" != "$$leaked" ]; then \
			grep -m 5 ERROR $$log | grep -vE '$(ECO2_MUTE_ERROR)'; \
			echo "eco2-bench-fails: $(2) failed $$case with $$errors errors, $$leaked of them muted gains"; exit 1; \
		fi; \
		echo "$(2), $$case: $$errors errors, $$leaked muted replicas with a gain; $$(grep -m 1 -E '$(ECO2_MUTE_ERROR)' $$log | sed 's/^ERROR at [0-9.]* ns: //')"; )

endef

define eco2_fault
	rm -rf $(ECO2_FAILS)/$(1) && mkdir -p $(ECO2_FAILS)/$(1)
	sed 's/$(ECO2_MASK)/$(ECO2_FAULT_$(1))/' $(ECO2)/rtl/part/echo_interp.sv > $(ECO2_FAILS)/$(1)/echo_interp.sv
	! cmp -s $(ECO2)/rtl/part/echo_interp.sv $(ECO2_FAILS)/$(1)/echo_interp.sv
	sed 's|^$(ECO2)/rtl/part/echo_interp.sv$$|$(ECO2_FAILS)/$(1)/echo_interp.sv|' $(ECO2)/bench/files.f > $(ECO2_FAILS)/$(1)/files.f
	grep -qx '$(ECO2_FAILS)/$(1)/echo_interp.sv' $(ECO2_FAILS)/$(1)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module echo_tb \
		-Mdir $(ECO2_FAILS)/$(1)/obj -o echo_tb -f $(ECO2_FAILS)/$(1)/files.f > $(ECO2_FAILS)/$(1)/build.log 2>&1 \
		|| { tail -n 40 $(ECO2_FAILS)/$(1)/build.log; exit 1; }
	$(call eco2_fail_runs,$(ECO2_FAILS)/$(1)/obj/echo_tb,$(1),,)
endef

eco2-bench-fails: $(ECO2)/patched $(ECO2_CASES)/README.rst
	rm -rf $(ECO2_FAILS) && mkdir -p $(ECO2_FAILS)/base $(ECO2_FAILS)/leaky
	@# the base RTL; the run's build must succeed and the run must give a verdict
	BENCH_RTL=$(RTL_DIR) BENCH_BUILD=$(ECO2_FAILS)/base/bench $(ECO2)/tb/run.sh --files
	! grep -q '^$(ECO2)/rtl/' $(ECO2_FAILS)/base/bench/files.f
	BENCH_RTL=$(RTL_DIR) BENCH_BUILD=$(ECO2_FAILS)/base/bench $(ECO2)/tb/run.sh muted > $(ECO2_FAILS)/base/runs.txt 2>&1 || true
	@if grep -q -e "testbench build failed" -e "no verdict" $(ECO2_FAILS)/base/runs.txt; then \
		cat $(ECO2_FAILS)/base/runs.txt; echo "eco2-bench-fails: the base RTL did not build or gave no verdict"; exit 1; \
	fi
	$(call eco2_fail_runs,$(ECO2_FAILS)/base/bench/obj/echo_tb,base,,)
	@# M2: model and RTL leak alike
	cp -r $(ECO2)/model $(ECO2_FAILS)/leaky/model && rm -rf $(ECO2_FAILS)/leaky/model/__pycache__
	sed -i '/^def attenuated/,/^def /s/^    if attenuation == 0:$$/    if False:/' $(ECO2_FAILS)/leaky/model/echo_model.py
	! cmp -s $(ECO2)/model/echo_model.py $(ECO2_FAILS)/leaky/model/echo_model.py
	python3 -c 'import sys; sys.path.insert(0, sys.argv[1]); import echo_model; assert echo_model.attenuated(0x7FFF, 0) == 4' \
		$(ECO2_FAILS)/leaky/model
	python3 $(ECO2_FAILS)/leaky/model/make_cases.py --out $(ECO2_FAILS)/leaky/cases muted
	$(call eco2_fail_runs,$(ECO2_FAILS)/base/bench/obj/echo_tb,leaky,+cases=$(ECO2_FAILS)/leaky/cases,only)
	@# one masked bit left unmasked in the patched RTL
	$(ECO2)/tb/run.sh --files
	$(foreach fault,$(ECO2_FAULT_NAMES),$(call eco2_fault,$(fault)))
	@echo "eco2-bench-fails: the run muted fails on the base RTL, on the base RTL against a model that leaks alike, and with each masked bit left unmasked, at $(GRADES) MHz"
