# eco2 own checks: the ECO partition, and the base top with four of them

ECO2_CHECKS := $(BUILD)/checks-eco2

# The base's own checks run on the ECO through these overrides, each in its
# own make, with their results under build/checks-eco2. The top keeps the
# base's netlist, DEF and parasitics, and takes the ECO partition's netlist,
# parasitics, DEF, abstract and GDS.
ECO2_OVERRIDES = CHECKS=$(ECO2_CHECKS) \
	PART_NETLIST=$(ECO2_PART)/final.v PART_SPEF=$(ECO2_PART)/final.spef PART_DEF=$(ECO2_PART)/final.def \
	PART_GDS=$(ECO2_PART)/final.gds PART_LEF=$(ECO2_PART)/views/echo_part.lef \
	FLOORPLAN_PART_INPUT=$(ECO2_PART)/final.odb \
	TOP_NETLIST=$(ECO2_TOP)/final.v TOP_DEF=$(ECO2_TOP)/final.def TOP_GDS=$(ECO2_TOP)/final.gds \
	DRC_EXTRA_PART=echo_part_eco2 DRC_EXTRA_TOP=echo_top_eco2 \
	VIEW_CHECKS=$(ECO2_CHECKS)/views VIEWS_echo_part=$(ECO2_HANDOFF) VIEW_TOP_GDS=$(ECO2_TOP)/final.gds \
	VIEW_EQ_RTL_echo_part="$(ECO2_RTL_LIB) $(ECO2_RTL_PART)" VIEW_EQ_STAGES_echo_part=$(ECO2_PART)/synth/stages \
	VIEW_EQ_SYNTH_echo_part=$(ECO2_PART)/synth/echo_part.v \
	FLAT_ENDPOINTS='$(FLAT_ENDPOINTS) $(ECO2_ENDPOINTS)'

# Flat timing also judges the ECO's new paths on their own: into the used
# spare flop, which holds the mute flag, and into the amplitude register that
# takes the three masked bits.
ECO2_ENDPOINTS := u_part?/spare_*_flop/D u_part?/u_interp.s10_amplitude*/D

# The top's floorplan check reads the base's placed top, which the ECO keeps.
# The extra DRC rules and the antenna deck run last, as they take longest.
ECO2_OWN_CHECKS := scan-shift check-floorplan-part check-floorplan-top check-outline check-shape \
	flat-timing port-clocks check-views antenna-strict drc-extra-part drc-extra-top

.PHONY: own-checks-eco2 $(ECO2_OWN_CHECKS:%=own-checks-eco2-%)

# own-checks-eco2: the own checks on the ECO at each grade, and its clock arrivals against the base
# Every check runs, and the target fails at the end if any of them failed.
own-checks-eco2:
	@mkdir -p $(ECO2_CHECKS) && rm -f $(ECO2_CHECKS)/summary.new; \
	failed=; \
	for check in fourstate-eco2 $(ECO2_OWN_CHECKS) eco2-clocks eco2-top-same; do \
		start=$$(date +%s); \
		if [ $$check = eco2-clocks ] || [ $$check = fourstate-eco2 ] || [ $$check = eco2-top-same ]; then \
			$(MAKE) --no-print-directory $$check && status=PASS || status=FAIL; \
		else \
			$(MAKE) --no-print-directory own-checks-eco2-$$check && status=PASS || status=FAIL; \
		fi; \
		echo "own-checks-eco2: $$check $$status after $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_CHECKS)/summary.new; \
		[ $$status = PASS ] || failed="$$failed $$check"; \
	done; \
	mv $(ECO2_CHECKS)/summary.new $(ECO2_CHECKS)/summary.txt; \
	echo "own-checks-eco2: eq-rev not run, as it proves release 2.1's function, which the mute changes"; \
	if [ -n "$$failed" ]; then echo "own-checks-eco2: FAIL in$$failed at $(CHECK_GRADES) MHz"; exit 1; fi; \
	echo "own-checks-eco2: PASS at $(CHECK_GRADES) MHz"

# own-checks-eco2-CHECK: one of the checks above on the ECO, such as own-checks-eco2-scan-shift
$(ECO2_OWN_CHECKS:%=own-checks-eco2-%): own-checks-eco2-%:
	@mkdir -p $(ECO2_CHECKS)
	@$(MAKE) --no-print-directory $* $(ECO2_OVERRIDES)

# own-checks-eco2-fails: the checks that read the ECO's own inputs refuse a bad one
# The spare flop that the mapping put on a chain takes its scan data from
# another flop instead, which the trace and the shift must fail, and the
# base's netlist, without the mute, must not be proved equal to the patched RTL.
ECO2_CHECKS_BAD := $(ECO2_CHECKS)/bad
ECO2_MAP_REPORT := $(ECO2_PART)/reports/eco2_map.rpt
.PHONY: own-checks-eco2-fails
own-checks-eco2-fails: $(ECO2_PART)/final.v $(HANDOFF)/echo_part/echo_part.v $(ECO2_PART)/synth/echo_part.v \
		scripts/scan_shift_cut.tcl scripts/scan_shift.tcl scripts/scan_shift_tb.sv tools/equiv.tcl
	@rm -rf $(ECO2_CHECKS_BAD) && mkdir -p $(ECO2_CHECKS_BAD)
	@spare=$$(sed -n 's/^scan: \(spare_[a-z0-9_]*_flop\) between .*/\1/p' $(ECO2_MAP_REPORT)); \
	test -n "$$spare" || { echo "own-checks-eco2-fails: $(ECO2_MAP_REPORT) names no spare flop on a chain"; exit 1; }; \
	FAULT_VICTIM=$$spare FAULT_LEFS="$(FLOW_LEFS_echo_part)" FAULT_INPUT=$(ECO2_PART)/final.v \
		FAULT_OUTPUT=$(ECO2_CHECKS_BAD)/echo_part.v $(CHECK_PNR) scripts/scan_shift_cut.tcl > $(ECO2_CHECKS_BAD)/cut.log 2>&1 || \
		{ tail -n 20 $(ECO2_CHECKS_BAD)/cut.log; exit 1; }
	@grep '^cut: ' $(ECO2_CHECKS_BAD)/cut.log
	@if $(call scan_shift,echo_part,$(ECO2_CHECKS_BAD)/echo_part.v,$(ECO2_CHECKS_BAD)/scan,); then \
		echo "own-checks-eco2-fails: the chain cut at the spare flop passed"; exit 1; \
	fi
	@chain=$$(sed -n 's/^cut: .* on chain \([0-9]*\) now .*/\1/p' $(ECO2_CHECKS_BAD)/cut.log); \
	grep -Eq "^FAIL +chain $$chain: " $(ECO2_CHECKS_BAD)/scan/trace.log || \
		{ echo "own-checks-eco2-fails: the trace did not fail chain $$chain"; exit 1; }; \
	grep -Eq "^FAIL +chain $$chain: " $(ECO2_CHECKS_BAD)/scan/shift.log || \
		{ echo "own-checks-eco2-fails: the simulation did not fail chain $$chain"; exit 1; }; \
	echo "own-checks-eco2-fails: the cut at the spare flop fails chain $$chain in the trace and the shift simulation"
	@status=0; $(call EQUIV,echo_part,$(ECO2_CHECKS_BAD)/eq,$(HANDOFF)/echo_part/echo_part.v,$(ECO2_PART)/synth/stages,$(ECO2_RTL_LIB) $(ECO2_RTL_PART),core_clk,,1) \
		> $(ECO2_CHECKS_BAD)/eq.log 2>&1 || status=$$?; \
	grep -E '^equiv: ' $(ECO2_CHECKS_BAD)/eq.log; \
	case $$status in \
		0) echo "own-checks-eco2-fails: the base's netlist was proved equal to the patched RTL"; exit 1 ;; \
		1) ;; \
		*) echo "own-checks-eco2-fails: the comparison of the base's netlist gave no answer (exit $$status)"; exit 1 ;; \
	esac; \
	grep -q 'not proved equal (exit 1)' $(ECO2_CHECKS_BAD)/eq.log || { echo "own-checks-eco2-fails: no difference was found"; exit 1; }
	@echo "own-checks-eco2-fails: the cut at the spare flop and the base's netlist against the patched RTL both fail"
