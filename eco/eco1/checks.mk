# Own checks on the ECO'd top, at each grade

ECO1_CHECKS := $(CHECKS)/eco1
ECO1_NETLIST := $(ECO1_TOP)/final.v
ECO1_SPEF := $(ECO1_TOP)/final.spef
ECO1_DEF := $(ECO1_TOP)/final.def
ECO1_GDS := $(ECO1_TOP)/final.gds
PART_HANDOFF := $(HANDOFF)/echo_part
TOP_HANDOFF := $(HANDOFF)/echo_top

# parity registers and the ports they drive
ECO1_PARITY_REGISTERS := u_merge.g_lane*.parity*
ECO1_PARITY_PORTS := desc_data[34] desc_data[162] desc_data[290] desc_data[418]
ECO1_ENDPOINTS := $(ECO1_PARITY_REGISTERS)/D $(ECO1_PARITY_PORTS)

# The release's macros read the top from TOP_NETLIST, TOP_SPEF and HANDOFF,
# so each target below points them at the ECO's files for its own recipe
# only. The partitions are release 1.1's, as the ECO leaves them.
ECO1_TIMING_INPUTS := $(PART_NETLIST) $(PART_SPEF) $(ECO1_NETLIST) $(ECO1_SPEF) scripts/open_timing.tcl constraints/grades.tcl
ECO1_TIMED := $(GRADES:%=eco1-flat-timing-%) $(GRADES:%=eco1-port-clocks-%) eco1-flat-timing-fails eco1-port-clocks-fails
$(ECO1_TIMED): private TOP_NETLIST := $(ECO1_NETLIST)
$(ECO1_TIMED): private TOP_SPEF := $(ECO1_SPEF)

.PHONY: own-checks-eco1 own-checks-eco1-fails eco1-flat-timing $(GRADES:%=eco1-flat-timing-%) eco1-port-clocks \
	$(GRADES:%=eco1-port-clocks-%) eco1-scan-shift eco1-check-outline eco1-check-shape eco1-antenna-strict eco1-drc-extra \
	eco1-check-views eco1-check-views-timing eco1-check-views-eq eco1-check-views-gds \
	eco1-flat-timing-fails eco1-port-clocks-fails eco1-scan-shift-fails eco1-check-views-fails

# flat timing

# eco1-flat-timing: setup and hold of the ECO'd top with its partitions flat, in both modes at both corners, at each grade
eco1-flat-timing: $(CHECK_GRADES:%=eco1-flat-timing-%)

# eco1-flat-timing-115, eco1-flat-timing-135: the same at one grade, each parity register and port named, in build/checks/eco1/GRADE/flat
$(GRADES:%=eco1-flat-timing-%): eco1-flat-timing-%: $(ECO1_TIMING_INPUTS) scripts/flat_timing.tcl \
		constraints/echo_top_func.sdc constraints/echo_top_shift.sdc
	@failed=; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
		{ $(call flat_timing,$(mode),$(corner),constraints/echo_top_$(mode).sdc,$(ECO1_CHECKS)/$*/flat,$*,$(ECO1_ENDPOINTS)) \
			|| failed="$$failed $(mode)/$(corner)"; }; )) \
	if [ -n "$$failed" ]; then echo "eco1-flat-timing-$*: FAIL in$$failed"; exit 1; fi; \
	echo "eco1-flat-timing-$*: PASS in both modes at both corners, paths to $(ECO1_CHECKS)/$*/flat/*.rpt"

# eco1-flat-timing-fails: a short period must fail setup at the parity registers, and a parity register on an ideal clock hold at its port
# The parity paths keep 2.8 to 4.5 ns of setup at the slow corner, which
# the release's cut to 80% of the period leaves positive, so core_clk is
# cut to 30% here. A parity register clocked at time 0 launches about 1 ns
# before the mean arrival that the output budget counts from.
ECO1_FLAT_BAD := $(ECO1_CHECKS)/flat-bad
ECO1_SHORT_SHARE := 0.3
eco1-flat-timing-fails: $(ECO1_TIMING_INPUTS) scripts/flat_timing.tcl constraints/echo_top_func.sdc
	@rm -rf $(ECO1_FLAT_BAD) && mkdir -p $(ECO1_FLAT_BAD)
	@sed 's/^create_clock -name core_clk -period \$$core_period /create_clock -name core_clk -period [expr {$(ECO1_SHORT_SHARE) * $$core_period}] /' \
		constraints/echo_top_func.sdc > $(ECO1_FLAT_BAD)/short.sdc
	@grep -q -- '-period \[expr {$(ECO1_SHORT_SHARE) \* \$$core_period}\] ' $(ECO1_FLAT_BAD)/short.sdc || \
		{ echo "eco1-flat-timing-fails: the period was not replaced"; exit 1; }
	@cp constraints/echo_top_func.sdc $(ECO1_FLAT_BAD)/early.sdc
	@printf '\n%s\n' 'set_clock_latency 0.0 [get_pins {$(ECO1_PARITY_REGISTERS)/CLK}]' >> $(ECO1_FLAT_BAD)/early.sdc
	@for grade in $(CHECK_GRADES); do \
		if $(call flat_timing,func,slow,$(ECO1_FLAT_BAD)/short.sdc,$(ECO1_FLAT_BAD)/short_$$grade,$$grade,$(ECO1_ENDPOINTS)); then \
			echo "eco1-flat-timing-fails: the short period passed at $$grade MHz"; exit 1; \
		fi; \
		grep -Eq '^FAIL +setup at endpoint .* to u_merge\.g_lane.*parity' $(ECO1_FLAT_BAD)/short_$$grade/func_slow.log || \
			{ echo "eco1-flat-timing-fails: setup at the parity registers did not fail at $$grade MHz"; exit 1; }; \
		if $(call flat_timing,func,fast,$(ECO1_FLAT_BAD)/early.sdc,$(ECO1_FLAT_BAD)/early_$$grade,$$grade,$(ECO1_ENDPOINTS)); then \
			echo "eco1-flat-timing-fails: the early parity registers passed at $$grade MHz"; exit 1; \
		fi; \
		grep -Eq '^FAIL +hold at endpoint .* to desc_data\[(34|162|290|418)\]' $(ECO1_FLAT_BAD)/early_$$grade/func_fast.log || \
			{ echo "eco1-flat-timing-fails: hold at the parity ports did not fail at $$grade MHz"; exit 1; }; \
	done
	@echo "eco1-flat-timing-fails: the short period fails setup at the parity registers, and the early parity registers hold at their ports, at $(CHECK_GRADES) MHz"

# port registers

# eco1-port-clocks: clock arrival at the ECO'd top's port registers and the partitions' pins, at each grade
eco1-port-clocks: $(CHECK_GRADES:%=eco1-port-clocks-%)

# eco1-port-clocks-115, eco1-port-clocks-135: the same at one grade, in build/checks/eco1/GRADE/ports
$(GRADES:%=eco1-port-clocks-%): eco1-port-clocks-%: $(ECO1_TIMING_INPUTS) scripts/port_clocks.tcl \
		$(CHECK_MODES:%=constraints/echo_top_%.sdc)
	@failed=; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
		{ $(call port_clocks,echo_top,$(mode),$(corner),$(ECO1_CHECKS)/$*/ports,$*) \
			|| failed="$$failed $(mode)/$(corner)"; }; )) \
	if [ -n "$$failed" ]; then echo "eco1-port-clocks-$*: FAIL in$$failed"; exit 1; fi; \
	echo "eco1-port-clocks-$*: PASS in both modes at both corners"

# eco1-port-clocks-fails: the parity registers on an ideal clock must fail, named, at each grade
eco1-port-clocks-fails: $(ECO1_TIMING_INPUTS) scripts/port_clocks.tcl constraints/echo_top_func.sdc
	@rm -rf $(ECO1_CHECKS)/early-ports && mkdir -p $(ECO1_CHECKS)/early-ports
	@cp constraints/echo_top_func.sdc $(ECO1_CHECKS)/early-ports/echo_top_func.sdc
	@printf '\n%s\n' 'set_clock_latency 0.0 [get_pins {$(ECO1_PARITY_REGISTERS)/CLK}]' >> $(ECO1_CHECKS)/early-ports/echo_top_func.sdc
	@for grade in $(CHECK_GRADES); do \
		log=$(ECO1_CHECKS)/early-ports/$$grade/echo_top_func_fast.log; \
		if echo "== port registers of echo_top at $$grade MHz with the parity registers on an ideal clock"; \
			$(RUN_CHECK) $$log '^port clocks ' \
			$(call timing_env,echo_top,func,fast,$(ECO1_CHECKS)/early-ports/echo_top_func.sdc,$$grade) $(CHECK_PNR) scripts/port_clocks.tcl; then \
			echo "eco1-port-clocks-fails: the early parity registers passed at $$grade MHz"; exit 1; \
		fi; \
		grep -Eq '^FAIL +core_clk ports .*u_merge\.g_lane.*parity' $$log || \
			{ echo "eco1-port-clocks-fails: no parity register was refused at $$grade MHz"; exit 1; }; \
	done
	@echo "eco1-port-clocks-fails: the early parity registers fail at $(CHECK_GRADES) MHz"

# scan shift

ECO1_SCAN := $(ECO1_CHECKS)/scan

# eco1-scan-shift: trace every chain of the ECO'd top with its partitions, print their lengths, and shift a stream through them
# Shift runs at 25 MHz in either grade, so this check runs once.
eco1-scan-shift: $(PART_NETLIST) $(ECO1_NETLIST) scripts/scan_shift.tcl scripts/scan_shift_tb.sv
	@$(call scan_shift,echo_top,$(PART_NETLIST) $(ECO1_NETLIST),$(ECO1_SCAN),-DSCAN_TOP) || \
		{ echo "eco1-scan-shift: FAIL"; exit 1; }
	@echo "eco1-scan-shift: chain lengths in flops, $$(awk '{ printf "%s%s: %s", (NR > 1 ? ", " : ""), $$1, $$3 }' $(ECO1_SCAN)/chains.txt)"
	@echo "eco1-scan-shift: PASS"

# eco1-scan-shift-fails: the ECO'd top with lane 0's parity register cut out of its chain must fail the trace and the shift
ECO1_SCAN_CUT := $(ECO1_CHECKS)/scan-cut
eco1-scan-shift-fails: $(PART_NETLIST) $(ECO1_NETLIST) scripts/scan_shift_cut.tcl scripts/scan_shift.tcl scripts/scan_shift_tb.sv
	@rm -rf $(ECO1_SCAN_CUT) && mkdir -p $(ECO1_SCAN_CUT)
	@FAULT_TOP=echo_top FAULT_VICTIM='u_merge.g_lane?0?.parity*' FAULT_LEFS="$(FLOW_LEFS_echo_top)" \
		FAULT_INPUT=$(ECO1_NETLIST) FAULT_OUTPUT=$(ECO1_SCAN_CUT)/echo_top.v \
		$(CHECK_PNR) scripts/scan_shift_cut.tcl > $(ECO1_SCAN_CUT)/cut.log 2>&1 || { tail -n 20 $(ECO1_SCAN_CUT)/cut.log; exit 1; }
	@grep '^cut: ' $(ECO1_SCAN_CUT)/cut.log
	@if $(call scan_shift,echo_top,$(PART_NETLIST) $(ECO1_SCAN_CUT)/echo_top.v,$(ECO1_SCAN_CUT)/check,-DSCAN_TOP); then \
		echo "eco1-scan-shift-fails: the cut chain passed"; exit 1; \
	fi
	@chain=$$(sed -n 's/^cut: .* on chain \([0-9]*\) now .*/\1/p' $(ECO1_SCAN_CUT)/cut.log); \
	grep -Eq "^FAIL +chain $$chain: " $(ECO1_SCAN_CUT)/check/trace.log || \
		{ echo "eco1-scan-shift-fails: the trace did not fail chain $$chain"; exit 1; }; \
	grep -Eq "^FAIL +chain $$chain: " $(ECO1_SCAN_CUT)/check/shift.log || \
		{ echo "eco1-scan-shift-fails: the simulation did not fail chain $$chain"; exit 1; }; \
	echo "eco1-scan-shift-fails: the cut at the parity register fails chain $$chain in the trace and the shift simulation"

# floorplan, outline and shape

# eco1-check-outline: the floorplan check and the outline measures on the ECO'd DEF
eco1-check-outline: $(ECO1_DEF) $(PART_VIEWS)/echo_part.lef scripts/outline.tcl scripts/check_floorplan.tcl
	@$(call floorplan,echo_top,$(ECO1_DEF),$(ECO1_CHECKS)/outline) || { echo "eco1-check-outline: FAIL"; exit 1; }
	@echo "eco1-check-outline: PASS"

# eco1-check-shape: no reference to the withdrawn SRAM shape in the ECO's sources, configurations and build
eco1-check-shape: $(ECO1)/patched $(KIT_MK)
	tclsh scripts/check_shape.tcl eco/eco1 $(wildcard signoff/echo_top_eco1*.toml designs/echo_top_eco1*.json) \
		$(ECO1) $(ECO1_TOP) $(ECO1_HANDOFF)

# antennas and the extra DRC rules
# Both read the whole GDS and take long, so own-checks-eco1 runs them last.

# eco1-antenna-strict: the stricter antenna deck on the ECO'd GDS (about 15 minutes)
eco1-antenna-strict: $(ECO1_GDS) $(ECO1_DEF) $(PART_DEF) $(PART_VIEWS)/echo_part.lef scripts/antenna_strict.sh scripts/antenna_report.py
	@mkdir -p $(ECO1_CHECKS)
	@THREADS=$(THREADS) scripts/antenna_strict.sh $< echo_top $(ECO1_CHECKS)/antenna $(ANTENNA_RULE) \
		--def $(ECO1_DEF) --block-def $(PART_DEF) --block echo_part --lef $(FLOW_LEFS_echo_top) \
		2>&1 | tee $(ECO1_CHECKS)/antenna.log

# eco1-drc-extra: the kit's extra DRC rules on the ECO'd GDS, echo_part a black box, in build/drc-extra/echo_top_eco1
eco1-drc-extra: $(ECO1_GDS) $(ECO1_DEF) $(BUILD)/echo_part/final.gds scripts/block_report.py
	$(PYTHON_EXE) scripts/block_report.py --report $(BUILD)/signoff/echo_part/report.json --gds $(BUILD)/echo_part/final.gds
	$(call drc_extra,echo_top_eco1,echo_part)

# hand-off views
# The view macros read a level's views as HANDOFF/LEVEL/LEVEL.*, so the
# ECO's folder and the partition's are linked into a folder of that shape.
ECO1_VIEW_CHECKS := $(ECO1_CHECKS)/views
ECO1_VIEW_LINKS := $(ECO1_VIEW_CHECKS)/handoff
ECO1_VIEW_INPUTS := $(ECO1_HANDOFF_FILES) $(call handoff_files,echo_part)
eco1_view_links = mkdir -p $(ECO1_VIEW_LINKS) && ln -sfn $(abspath $(ECO1_HANDOFF)) $(ECO1_VIEW_LINKS)/echo_top && \
	ln -sfn $(abspath $(PART_HANDOFF)) $(ECO1_VIEW_LINKS)/echo_part
eco1-check-views-timing eco1-check-views-gds eco1-check-views-fails: private HANDOFF := $(ECO1_VIEW_LINKS)

# eco1-check-views: read back every hand-off view of the ECO'd top; fails when any check fails
eco1-check-views:
	@failed=; \
	$(MAKE) --no-print-directory eco1-check-views-timing || failed="$$failed timing"; \
	$(MAKE) --no-print-directory eco1-check-views-eq || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory eco1-check-views-gds || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "eco1-check-views: FAIL in$$failed"; exit 1; fi; \
	echo "eco1-check-views: PASS, every view read back and checked"

# eco1-check-views-timing: netlist, LEF, Liberty, SPEF and resolved SDC of the ECO'd top, each grade and mode at each corner
eco1-check-views-timing: $(ECO1_VIEW_INPUTS) scripts/check_views.tcl scripts/run_check.sh $(PNR_MESSAGES) constraints/grades.tcl
	@$(eco1_view_links)
	@failed=; \
	$(foreach grade,$(CHECK_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		{ $(call view_timing,echo_top,$(grade),$(mode),$(corner),$(ECO1_CHECKS)/$(grade)/views,$(call handoff_sdc_file,echo_top,$(grade),$(mode),$(corner))) \
			|| failed="$$failed $(grade)/$(mode)/$(corner)"; }; ))) \
	if [ -n "$$failed" ]; then echo "eco1-check-views-timing: FAIL in$$failed"; exit 1; fi; \
	echo "eco1-check-views-timing: PASS at $(CHECK_GRADES) MHz in both modes at every corner"

# eco1-check-views-eq: prove the ECO'd top's hand-off netlist equal to the patched RTL
# The ECO keeps release 1.1's register names and gives the parity registers
# the names of the patched synthesis, so that run's stages guide the proof.
eco1-check-views-eq: $(ECO1_VIEW_CHECKS)/eq/pass
	@cat $<

$(ECO1_VIEW_CHECKS)/eq/pass: $(ECO1_HANDOFF)/echo_top.v $(ECO1_TOP)/synth/echo_top.v $(ECO1)/patched tools/equiv.tcl
	@echo "equivalence: $< with the patched RTL"
	@$(call EQUIV,echo_top,$(@D),$<,$(ECO1_TOP)/synth/stages,$(ECO1_RTL),core_clk traj_clk,echo_part,1)

# eco1-check-views-gds: hold the ECO'd top's GDS to its netlist, its abstract and the partition's GDS
eco1-check-views-gds: $(ECO1_VIEW_INPUTS) scripts/check_gds.py scripts/run_check.sh
	@$(eco1_view_links)
	@$(call view_gds,echo_top,$(ECO1_HANDOFF)/echo_top.gds,$(ECO1_VIEW_CHECKS)/gds,$(ECO1_HANDOFF)/echo_top.v \
		$(PART_HANDOFF)/echo_part.v,$(PART_HANDOFF)/echo_part.gds) || { echo "eco1-check-views-gds: FAIL"; exit 1; }
	@echo "eco1-check-views-gds: PASS"

# eco1-check-views-fails: a changed parity gate and the release's netlist must fail equivalence, the release's GDS the cell count
# Equivalence is with the patched RTL, and the GDS is held to the ECO's netlist.
ECO1_VIEW_BAD := $(ECO1_VIEW_CHECKS)/bad
eco1_bad_equiv = $(call EQUIV,echo_top,$(ECO1_VIEW_BAD)/$(1),$(2),$(ECO1_TOP)/synth/stages,$(ECO1_RTL),core_clk traj_clk,echo_part,1) \
	> $(ECO1_VIEW_BAD)/$(1).log 2>&1
eco1-check-views-fails: $(ECO1_VIEW_INPUTS) $(TOP_HANDOFF)/echo_top.v $(TOP_HANDOFF)/echo_top.gds \
		$(ECO1_TOP)/synth/echo_top.v $(ECO1)/patched tools/equiv.tcl scripts/check_gds.py
	@rm -rf $(ECO1_VIEW_BAD) && mkdir -p $(ECO1_VIEW_BAD)
	@$(eco1_view_links)
	@sed -E '0,/^ sg13g2_xor2_1 eco1_/s// sg13g2_or2_1 eco1_/' $(ECO1_HANDOFF)/echo_top.v > $(ECO1_VIEW_BAD)/echo_top.v
	@! cmp -s $(ECO1_HANDOFF)/echo_top.v $(ECO1_VIEW_BAD)/echo_top.v || { echo "eco1-check-views-fails: no parity gate in the netlist"; exit 1; }
	@if $(call eco1_bad_equiv,gate,$(ECO1_VIEW_BAD)/echo_top.v); then \
		echo "eco1-check-views-fails: the changed parity gate was proved equal"; exit 1; \
	fi
	@grep -E '^equiv: ' $(ECO1_VIEW_BAD)/gate.log
	@grep -q 'not proved equal (exit 1)' $(ECO1_VIEW_BAD)/gate.log || { echo "eco1-check-views-fails: no difference was found"; exit 1; }
	@if $(call eco1_bad_equiv,release,$(TOP_HANDOFF)/echo_top.v); then \
		echo "eco1-check-views-fails: the release's netlist was proved equal to the patched RTL"; exit 1; \
	fi
	@grep -E '^equiv: ' $(ECO1_VIEW_BAD)/release.log
	@grep -q 'not proved equal (exit 1)' $(ECO1_VIEW_BAD)/release.log || { echo "eco1-check-views-fails: no difference was found"; exit 1; }
	@if $(call view_gds,echo_top,$(TOP_HANDOFF)/echo_top.gds,$(ECO1_VIEW_BAD)/gds,$(ECO1_HANDOFF)/echo_top.v \
		$(PART_HANDOFF)/echo_part.v,$(PART_HANDOFF)/echo_part.gds); then \
		echo "eco1-check-views-fails: the release's GDS passed against the ECO's netlist"; exit 1; \
	fi
	@grep -Eq '^FAIL +cells ' $(ECO1_VIEW_BAD)/gds/echo_top.log || { echo "eco1-check-views-fails: the GDS was not refused"; exit 1; }
	@echo "eco1-check-views-fails: the changed parity gate, the release's netlist and the release's GDS all fail"

# all of them
# Each check runs on its own, and the target fails at the end if any failed.
ECO1_OWN_CHECKS := eco1-fourstate span eco1-flat-timing eco1-port-clocks eco1-scan-shift eco1-check-outline eco1-check-shape \
	eco1-check-views eco1-antenna-strict eco1-drc-extra
ECO1_OWN_FAILS := eco1-bench-fails span-fails eco1-flat-timing-fails eco1-port-clocks-fails eco1-scan-shift-fails \
	eco1-check-views-fails drc-extra-fails

# own-checks-eco1: the own checks on the ECO'd top at each grade, the antenna and extra DRC runs last
own-checks-eco1:
	@failed=; \
	for check in $(ECO1_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco1: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks-eco1: PASS at $(CHECK_GRADES) MHz"; \
	echo "own-checks-eco1: scan shift, floorplan, outline, shape, equivalence, GDS, antennas and extra DRC ran once, as the one layout serves both grades"

# own-checks-eco1-fails: each check that the ECO adds refuses its bad input
own-checks-eco1-fails:
	@failed=; \
	for check in $(ECO1_OWN_FAILS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco1-fails: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks-eco1-fails: every bad input refused at $(CHECK_GRADES) MHz"
