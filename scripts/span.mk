# Span of each epoch's 384 descriptors across the four lanes, in the workload run at each grade

SPAN := $(CHECKS)/span
SPAN_BAD := $(CHECKS)/span-bad
SPAN_MONITOR := scripts/span_monitor.sv
SPAN_BINARY := $(SPAN)/obj/echo_tb
SPAN_SOURCES := $(SPAN_MONITOR) tb/echo_tb.sv tb/run.sh designs/echo_top.json $(RTL)

.PHONY: span span-fails

# $(call span_build,FOLDER,FILES.f): the bench with the monitor bound into it, as FOLDER/obj/echo_tb
span_build = mkdir -p $(1) && \
	{ cat $(2) && echo $(SPAN_MONITOR); } > $(1)/files.f && \
	{ $(VERILATE) --top-module echo_tb -Mdir $(1)/obj -o echo_tb -f $(1)/files.f > $(1)/build.log 2>&1 \
		|| { tail -n 20 $(1)/build.log; echo "span: the build in $(1) failed"; exit 1; }; }

# $(call span_run,BINARY,GRADE,RUN,LOG,FOLDER): one run at the grade's period, started in FOLDER
# The bench reads its case from tests/cases below the folder that it starts in.
span_run = period=$(call grade_period,$(2)); test -n "$$period"; \
	( cd $(5) && $(abspath $(1)) +test=$(3) +period_ns=$$period > $(abspath $(4)) 2>&1 ) || true

$(SPAN_BINARY): $(SPAN_SOURCES)
	tb/run.sh --files
	rm -rf $(SPAN)
	@$(call span_build,$(SPAN),$(BUILD)/bench/files.f)

# span: the workload run with the monitor at each grade, logs in build/checks/span/GRADE.log
span: $(SPAN_BINARY) scripts/span_check.sh
	@rm -f $(SPAN)/*.log
	@failed=; \
	$(foreach grade,$(CHECK_GRADES), \
		$(call span_run,$(SPAN_BINARY),$(grade),$(call grade_run,$(grade),workload),$(SPAN)/$(grade).log,.); \
		scripts/span_check.sh $(SPAN)/$(grade).log $(grade) || failed="$$failed $(grade)"; ) \
	if [ -n "$$failed" ]; then echo "span: FAIL at$$failed MHz"; exit 1; fi

# span-fails: the monitor refuses RTL copies in which lane 1 or every lane never asserts desc_valid,
# and a case copy whose last epoch lacks channel 47's record, which the bench itself passes
SPAN_HELD_LOW := 1101 0000

span-fails: $(SPAN_BINARY) scripts/span_check.sh
	tb/run.sh --files
	rm -rf $(SPAN_BAD)

# lanes held low by a mask on the east valid register
	@$(foreach mask,$(SPAN_HELD_LOW), \
		copy=$(SPAN_BAD)/held_$(mask); mkdir -p $$copy; \
		sed "s/desc_valid <= lane_valid;/desc_valid <= lane_valid \& 4'b$(mask);/" rtl/top/echo_merge.sv > $$copy/echo_merge.sv; \
		if cmp -s rtl/top/echo_merge.sv $$copy/echo_merge.sv; then echo "span-fails: the valid register was not masked"; exit 1; fi; \
		sed "s|^rtl/top/echo_merge.sv$$|$$copy/echo_merge.sv|" $(BUILD)/bench/files.f > $$copy/bench.f; \
		grep -qx "$$copy/echo_merge.sv" $$copy/bench.f; \
		$(call span_build,$(SPAN_BAD)/held_$(mask),$(SPAN_BAD)/held_$(mask)/bench.f); \
		$(foreach grade,$(CHECK_GRADES), \
			log=$(SPAN_BAD)/held_$(mask)/$(grade).log; \
			$(call span_run,$(SPAN_BAD)/held_$(mask)/obj/echo_tb,$(grade),$(call grade_run,$(grade),workload),$(SPAN_BAD)/held_$(mask)/$(grade).log,.); \
			if scripts/span_check.sh $$log $(grade); then echo "span-fails: valid mask $(mask) passed"; exit 1; fi; \
			grep -q '^SPAN FAIL' $$log || { echo "span-fails: the monitor gave no FAIL line at $(grade) MHz"; exit 1; }; \
			! grep -E '^span (epoch|worst)' $$log || { echo "span-fails: a figure was printed at $(grade) MHz"; exit 1; }; ))

# last record of the last epoch taken out of a copy of the case
# The last packet of the program is channel 47's record, and its eight descriptors
# are the last lines of lane 3 before the end mark.
	@$(foreach grade,$(CHECK_GRADES), \
		case=tests/cases/$(call grade_run,$(grade),workload); short=$(SPAN_BAD)/short_$(grade)/tests/cases/workload; \
		mkdir -p $$short && cp $$case/lane0.hex $$case/lane1.hex $$case/lane2.hex $$short/; \
		packet=$$(grep -n '^1' $$case/stim.hex | tail -n 1 | cut -d: -f1); \
		sed -n "$${packet}p" $$case/stim.hex | grep -q '^1.\{7\}2f' \
			|| { echo "span-fails: the last packet of $$case is not channel 47's record"; exit 1; }; \
		sed "$${packet}d" $$case/stim.hex > $$short/stim.hex; \
		end=$$(grep -n '^8' $$case/lane3.hex | cut -d: -f1); \
		test "$$(sed -n "$$((end - 8)),$$((end - 1))p" $$case/lane3.hex | grep -c '^0.\{2\}b[c-f]')" -eq 8 \
			|| { echo "span-fails: lane 3 of $$case does not end with channel 47's eight descriptors"; exit 1; }; \
		sed "$$((end - 8)),$$((end - 1))d" $$case/lane3.hex > $$short/lane3.hex; \
		log=$(SPAN_BAD)/short_$(grade).log; \
		$(call span_run,$(SPAN_BINARY),$(grade),workload,$(SPAN_BAD)/short_$(grade).log,$(SPAN_BAD)/short_$(grade)); \
		grep -qx 'BENCH PASS' $$log || { echo "span-fails: the bench did not pass the short case at $(grade) MHz"; exit 1; }; \
		if scripts/span_check.sh $$log $(grade); then echo "span-fails: the short epoch passed"; exit 1; fi; \
		grep -q '^span error.*: 376 descriptors, not 384' $$log || { echo "span-fails: the short epoch was not named at $(grade) MHz"; exit 1; }; \
		! grep -E '^span (epoch|worst)' $$log || { echo "span-fails: a figure was printed at $(grade) MHz"; exit 1; }; )
	@echo "span-fails: the monitor refuses lane 1 held low, every lane held low and a short last epoch at $(CHECK_GRADES) MHz, and prints no figure"
