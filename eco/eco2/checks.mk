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
	VIEW_EQ_SYNTH_echo_part=$(ECO2_PART)/synth/echo_part.v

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
	for check in $(ECO2_OWN_CHECKS) eco2-clocks; do \
		start=$$(date +%s); \
		if [ $$check = eco2-clocks ]; then \
			$(MAKE) --no-print-directory eco2-clocks && status=PASS || status=FAIL; \
		else \
			$(MAKE) --no-print-directory own-checks-eco2-$$check && status=PASS || status=FAIL; \
		fi; \
		echo "own-checks-eco2: $$check $$status after $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_CHECKS)/summary.new; \
		[ $$status = PASS ] || failed="$$failed $$check"; \
	done; \
	mv $(ECO2_CHECKS)/summary.new $(ECO2_CHECKS)/summary.txt; \
	echo "own-checks-eco2: eq-rev not run, as it proves release 2.1's function, which the mute changes"; \
	echo "own-checks-eco2: the four-state runs of the patched RTL are not among these checks"; \
	if [ -n "$$failed" ]; then echo "own-checks-eco2: FAIL in$$failed at $(CHECK_GRADES) MHz"; exit 1; fi; \
	echo "own-checks-eco2: PASS at $(CHECK_GRADES) MHz"

# own-checks-eco2-CHECK: one of the checks above on the ECO, such as own-checks-eco2-scan-shift
$(ECO2_OWN_CHECKS:%=own-checks-eco2-%): own-checks-eco2-%:
	@mkdir -p $(ECO2_CHECKS)
	@$(MAKE) --no-print-directory $* $(ECO2_OVERRIDES)
