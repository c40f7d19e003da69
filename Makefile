# Echo generator build: kit set-up, synthesis, checks and the physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# build/ may be a link to a cache folder; a fresh checkout gets a plain folder
ifeq ($(wildcard $(BUILD)/.),)
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)
endif

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The sign-off checks read layouts with the reference flow's technology LEF, whose via
# rules differ from the PDK's own copy, so the layout is made with the same one.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
STD_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
STD_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
STD_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SDCs source sign-off's procedures for their port budgets from here.
SIGNOFF_DIR := /opt/signoff

# speed grades
# One layout of each level serves both grades, so it is built at the faster one.
# Checks of the other grade set ECHO_GRADE on their own command line.
GRADES := 115 135
LAYOUT_GRADE := 135
ECHO_GRADE ?= $(LAYOUT_GRADE)
export ECHO_GRADE

# Own checks that depend on the grade run at each of these, every one in its own session.
CHECK_GRADES ?= $(GRADES)

# $(call grade_period,GRADE): the grade's core_clk period in ns, from the grade table, for a recipe
grade_period = $$(echo 'set ECHO_GRADE $(1); source constraints/grades.tcl; puts $$core_period' | tclsh)

# $(call grade_run,GRADE,RUN): the bench run RUN at a grade
# The released grade's runs keep their names, and another grade's run is RUN/RUN_GRADE.
RELEASED_GRADE := 115
grade_run = $(if $(filter $(RELEASED_GRADE),$(1)),$(2),$(2)/$(2)_$(1))

# sources
RTL_DIR ?= rtl
RTL_LIB := $(sort $(wildcard $(RTL_DIR)/lib/*.sv))
RTL_PART := $(sort $(wildcard $(RTL_DIR)/part/*.sv))
RTL_TOP := $(sort $(wildcard $(RTL_DIR)/top/*.sv))
RTL := $(RTL_LIB) $(RTL_PART) $(RTL_TOP)

# allowed SRAM macros, written by the set-up step
KIT_MK := $(BUILD)/kit/macros.mk
-include $(KIT_MK)

include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
include scripts/checks.mk

PART := $(BUILD)/echo_part
TOP := $(BUILD)/echo_top

.PHONY: all help setup synth-part synth-top sizing check-shape check-shape-fails \
	eq-part eq-top eq-part-placed eq-top-placed eq-rev eq-rev-part eq-rev-top check-sdc early bench ci

# all: kit set-up, synthesis of both levels, the constraint and shape checks, and the hand-off views
all: setup synth-part synth-top check-sdc check-shape views

# help: list the targets
help:
	@grep -hE '^# [a-z0-9-]+(, [a-z0-9-]+)*: ' $(MAKEFILE_LIST) | sed 's/^# //'

# setup: list the kit's allowed SRAM macros and the ones the RTL uses
setup: $(KIT_MK)

$(KIT_MK): scripts/kit_setup.tcl $(RTL)
	tclsh scripts/kit_setup.tcl -rtl $(RTL_DIR) -out $@

# Synthesis and layout take the faster grade's constraints.
$(PART)/synth/echo_part.v $(TOP)/synth/echo_top.v: ECHO_GRADE = $(LAYOUT_GRADE)

# synth-part: synthesize the partition, flat, with its SRAMs as macros
synth-part: $(PART)/synth/echo_part.v

$(PART)/synth/echo_part.v: $(KIT_MK) $(RTL_LIB) $(RTL_PART) constraints/echo_part.sdc constraints/grades.tcl tools/synth.tcl
	@echo "synthesis: echo_part"
	@$(SYNTH_PART)

# synth-top: synthesize the top with echo_part as a black box
synth-top: $(TOP)/synth/echo_top.v

$(TOP)/synth/echo_top.v: $(KIT_MK) $(RTL) constraints/echo_top.sdc constraints/grades.tcl tools/synth.tcl
	@echo "synthesis: echo_top"
	@$(SYNTH_TOP)

# sizing: synthesize copies of the partition at weight widths 6, 8 and 10 and list their cell counts
SIZING := $(PART)/sizing
SIZING_WIDTHS := 6 8 10

sizing: $(SIZING)/cells.txt

$(SIZING)/cells.txt: $(foreach width,$(SIZING_WIDTHS),$(SIZING)/w$(width)/synth/echo_part.v)
	for width in $(SIZING_WIDTHS); do \
		echo "W=$$width $$(grep -E '^(logic_cells|registers) ' $(SIZING)/w$$width/synth/cells.txt | tr '\n' ' ')"; \
	done | tee $@

# The copy differs from rtl/ only in the default of W in echo_part, which sets the submodules' W.
$(SIZING)/w%/synth/echo_part.v: $(KIT_MK) $(RTL_LIB) $(RTL_PART) constraints/echo_part.sdc tools/synth.tcl
	rm -rf $(SIZING)/w$*/rtl && mkdir -p $(SIZING)/w$*/rtl
	cp -r $(RTL_DIR)/lib $(RTL_DIR)/part $(SIZING)/w$*/rtl/
	sed -i 's/^\(  parameter int W = \)[0-9]\+$$/\1$*/' $(SIZING)/w$*/rtl/part/echo_part.sv
	grep -qx '  parameter int W = $*' $(SIZING)/w$*/rtl/part/echo_part.sv
	@echo "synthesis: echo_part at W=$*"
	@$(call SYNTH,echo_part,$(@D),constraints/echo_part.sdc,$(patsubst $(RTL_DIR)/%,$(SIZING)/w$*/rtl/%,$(RTL_LIB) $(RTL_PART)),rst_n,)

# check-shape: fail on any reference to the withdrawn SRAM shape in sources or built views
check-shape: $(KIT_MK)
	tclsh scripts/check_shape.tcl $(wildcard $(RTL_DIR) constraints flow scripts designs signoff tb tools) $(BUILD)/

# check-shape-fails: show that the set-up step and the shape check refuse a wrapper naming the withdrawn shape
SHAPE_PLANT := $(BUILD)/shape-plant
check-shape-fails:
	rm -rf $(SHAPE_PLANT) && mkdir -p $(SHAPE_PLANT)/rtl
	trap 'rm -rf $(SHAPE_PLANT)' EXIT; \
	wrapper=$$(grep -l 'RM_IHPSG13_1P_512x64_c2_bm_bist' $(RTL_LIB) | head -n 1); \
	test -n "$$wrapper"; \
	sed 's/RM_IHPSG13_1P_512x64_/RM_IHPSG13_1P_1024x64_/' $$wrapper > $(SHAPE_PLANT)/rtl/$$(basename $$wrapper); \
	if tclsh scripts/kit_setup.tcl -rtl $(SHAPE_PLANT)/rtl -out $(SHAPE_PLANT)/macros.mk; then \
		echo "check-shape-fails: the set-up step accepted the planted wrapper"; exit 1; \
	fi; \
	if tclsh scripts/check_shape.tcl $(SHAPE_PLANT)/rtl; then \
		echo "check-shape-fails: the shape check accepted the planted wrapper"; exit 1; \
	fi; \
	echo "check-shape-fails: both steps refused the planted wrapper"

# eq-part: prove the partition's synthesized netlist equal to its RTL
eq-part: $(PART)/eq-synth/pass

$(PART)/eq-synth/pass: $(PART)/synth/echo_part.v tools/equiv.tcl
	@echo "equivalence: $@"
	@$(EQ_PART)

# eq-top: prove the top's synthesized netlist equal to its RTL, with echo_part as a black box
eq-top: $(TOP)/eq-synth/pass

$(TOP)/eq-synth/pass: $(TOP)/synth/echo_top.v tools/equiv.tcl
	@echo "equivalence: $@"
	@$(EQ_TOP)

# eq-part-placed, eq-top-placed: the same for the placed netlist with its scan flops
EQ_STAGE ?= gpl

eq-part-placed: $(PART)/eq-$(EQ_STAGE)/pass
eq-top-placed: $(TOP)/eq-$(EQ_STAGE)/pass

$(PART)/eq-$(EQ_STAGE)/pass: $(PART)/$(EQ_STAGE).v tools/equiv.tcl
	@echo "equivalence: $@"
	@$(EQ_PART_PLACED)

$(TOP)/eq-$(EQ_STAGE)/pass: $(TOP)/$(EQ_STAGE).v tools/equiv.tcl
	@echo "equivalence: $@"
	@$(EQ_TOP_PLACED)

# RTL revision against release 2.1
# A revision that only adds clock gates must keep every register's function, so the
# working tree's RTL is compared with the release's, taken from git into the build folder.
REVISION_BASE ?= a6f7e8f
REVISION := $(BUILD)/eq-rev
REVISION_GOLDEN := $(REVISION)/$(REVISION_BASE)/rtl

$(REVISION)/$(REVISION_BASE)/extracted:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(REVISION_BASE) rtl | tar -x -C $(@D)
	test -d $(REVISION_GOLDEN)/part
	touch $@

# Two changes need more than a register-by-register proof. The Doppler accumulators
# take the stage 7 sum through their channel's select, so their data inputs differ
# from release 2.1's while their gates are closed. A lane register is clocked only
# while its current flag is clear, which is exact because the flag is set only while
# the lane equals the FIFO output register. The registers are paired against a copy
# without the select and with the lane gates open whenever the lane is free. At the
# partition the copy is then proved equal to the revision at the outputs and macro
# pins with registers free.
REVISION_PAIRED := $(REVISION)/paired/rtl
$(REVISION)/paired/copied: $(RTL_LIB) $(RTL_PART) $(RTL_TOP)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(RTL_DIR) $(REVISION_PAIRED)
	sed -i 's/value <= channel_advanced;/value <= advanced;/' $(REVISION_PAIRED)/part/echo_profile.sv
	! cmp -s $(RTL_DIR)/part/echo_profile.sv $(REVISION_PAIRED)/part/echo_profile.sv
	sed -i 's/(~held\[lane\] & ~current)/(~held[lane])/' $(REVISION_PAIRED)/top/echo_route.sv
	! cmp -s $(RTL_DIR)/top/echo_route.sv $(REVISION_PAIRED)/top/echo_route.sv
	touch $@

# eq-rev-part: prove the partition's RTL equal to that of release 2.1 cycle for cycle, each clock gate read as its enable
eq-rev-part: $(REVISION)/echo_part/pass $(REVISION)/echo_part_select/pass

$(REVISION)/echo_part/pass: $(REVISION)/$(REVISION_BASE)/extracted $(REVISION)/paired/copied $(KIT_MK) tools/equiv_rev.tcl
	@echo "equivalence: $@, registers paired, against $(REVISION_BASE)"
	@$(call EQ_REV_PART,$(@D),$(REVISION_PAIRED))

$(REVISION)/echo_part_select/pass: $(REVISION)/paired/copied $(KIT_MK) $(RTL_LIB) $(RTL_PART) tools/equiv_rev.tcl
	@echo "equivalence: $@, registers free, the accumulators' select"
	@$(call EQUIV_REV,echo_part,$(@D),$(REVISION_PAIRED),$(RTL_DIR),lib part,core_clk,rst_n,,free)

# eq-rev-top: the same for the top, with echo_part as a black box, and the copy's lane gates against the current flags
# The equivalence tool finds no relation between the current flags and the lane
# registers, so the step from the copy's open lane gates to the flags is proved by
# k-induction with the open prover instead (eq-rev-lanes).
eq-rev-top: $(REVISION)/echo_top/pass $(REVISION)/lanes/pass

$(REVISION)/echo_top/pass: $(REVISION)/$(REVISION_BASE)/extracted $(REVISION)/paired/copied $(KIT_MK) tools/equiv_rev.tcl
	@echo "equivalence: $@, registers paired, against $(REVISION_BASE)"
	@$(call EQ_REV_TOP,$(@D),$(REVISION_PAIRED))

# The revision's FIFO feeds its own router and the copy's, whose module is renamed.
LANE_PROOF := $(addprefix tests/formal/,echo_lane_compare.sv sg13g2_slgcp_1.sv echo_lane_compare.sby)
LANE_RTL := $(RTL_DIR)/lib/echo_clock_gate.sv $(RTL_DIR)/lib/echo_sync2.sv $(RTL_DIR)/top/echo_fifo.sv

# $(call lane_folder,FOLDER,ROUTER): the proof's inputs in FOLDER, with ROUTER as the revision's router
define lane_folder
rm -rf $(1) && mkdir -p $(1)
cp $(LANE_PROOF) $(LANE_RTL) $(1)/
cp $(2) $(1)/echo_route.sv
sed 's/^module echo_route (/module echo_route_paired (/' $(REVISION_PAIRED)/top/echo_route.sv > $(1)/echo_route_paired.sv
grep -q '^module echo_route_paired (' $(1)/echo_route_paired.sv
endef

# eq-rev-lanes: prove the copy's lane gates equal to the current flags by k-induction
.PHONY: eq-rev-lanes
eq-rev-lanes: $(REVISION)/lanes/pass

$(REVISION)/lanes/pass: $(REVISION)/paired/copied $(LANE_PROOF) $(LANE_RTL) $(RTL_DIR)/top/echo_route.sv
	@echo "proof: $@, the copy's lane gates against the current flags, by k-induction"
	$(call lane_folder,$(@D)/run,$(RTL_DIR)/top/echo_route.sv)
	(cd $(@D)/run && sby -f echo_lane_compare.sby prove) > $(@D)/prove.log 2>&1 || { tail -n 20 $(@D)/prove.log; exit 1; }
	grep -q 'successful proof by k-induction' $(@D)/prove.log
	grep 'DONE (PASS' $(@D)/prove.log
	touch $@

# eq-rev: both levels against release 2.1
eq-rev: eq-rev-part eq-rev-top

# eq-rev-lanes-fails: a current flag that no read clears must be refused with a trace
# from reset, and that trace must reach a difference at the lane registers
LANE_UNCLEARED := $(REVISION)/lanes-uncleared
.PHONY: eq-rev-lanes-fails
eq-rev-lanes-fails: $(REVISION)/paired/copied $(LANE_PROOF) $(LANE_RTL)
	rm -rf $(LANE_UNCLEARED) && mkdir -p $(LANE_UNCLEARED)
	sed "s/current <= ~head_load & (current | ~held\[lane\]);/current <= current | ~held[lane];/" \
		$(RTL_DIR)/top/echo_route.sv > $(LANE_UNCLEARED)/echo_route.sv
	! cmp -s $(RTL_DIR)/top/echo_route.sv $(LANE_UNCLEARED)/echo_route.sv
	$(call lane_folder,$(LANE_UNCLEARED)/run,$(LANE_UNCLEARED)/echo_route.sv)
	@for task in prove trace; do \
		status=0; (cd $(LANE_UNCLEARED)/run && sby -f echo_lane_compare.sby $$task) > $(LANE_UNCLEARED)/$$task.log 2>&1 || status=$$?; \
		if [ $$status -ne 2 ]; then \
			tail -n 20 $(LANE_UNCLEARED)/$$task.log; echo "eq-rev-lanes-fails: the $$task task ended with exit $$status, not a failure"; exit 1; \
		fi; \
	done
	grep -q 'returned FAIL for basecase' $(LANE_UNCLEARED)/prove.log
	grep -m 1 'failed assertion .*lane_current' $(LANE_UNCLEARED)/prove.log
	grep -m 1 'failed assertion .*lane_data_equal' $(LANE_UNCLEARED)/trace.log \
		|| { echo "eq-rev-lanes-fails: the trace reached no difference at the lane registers"; exit 1; }
	@echo "eq-rev-lanes-fails: the proof refused a current flag that no read clears, with a trace from reset"

# eq-rev-fails: a returned_mask gate that misses the slot release must be refused
# The copy drops s4_retire from the gate's enable, so a retire descriptor in a cycle
# without epoch_start no longer returns its slot.
REVISION_MISSED := $(REVISION)/missed
.PHONY: eq-rev-fails
eq-rev-fails: $(REVISION)/$(REVISION_BASE)/extracted $(REVISION)/paired/copied $(KIT_MK)
	rm -rf $(REVISION_MISSED) && mkdir -p $(REVISION_MISSED)
	cp -r $(REVISION_PAIRED) $(REVISION_MISSED)/rtl
	sed -i 's/(s4_retire || epoch_start)/(epoch_start)/' $(REVISION_MISSED)/rtl/part/echo_spawn.sv
	! cmp -s $(REVISION_PAIRED)/part/echo_spawn.sv $(REVISION_MISSED)/rtl/part/echo_spawn.sv
	@status=0; $(call EQ_REV_PART,$(REVISION_MISSED)/echo_part,$(REVISION_MISSED)/rtl) || status=$$?; \
	differs=$(REVISION_MISSED)/echo_part/differs; \
	case $$status in \
		0) echo "eq-rev-fails: the returned_mask gate without s4_retire passed"; exit 1 ;; \
		1) ;; \
		*) echo "eq-rev-fails: the comparison found no difference in the missed copy (exit $$status)"; exit 1 ;; \
	esac; \
	if [ ! -s $$differs ] || grep -v '^u_spawn\.returned_mask\[' $$differs; then \
		echo "eq-rev-fails: the missed copy differs elsewhere than in returned_mask"; exit 1; \
	fi; \
	echo "eq-rev-fails: the comparison refused the returned_mask gate without s4_retire"

# eq-mutants: prove sign-off's equivalent mutants equal to the RTL
# Each mutant is rebuilt by its edit below in a copy of the RTL. The partition's three
# change a gate's enable, and a gate whose enable differs on both sides does not pair,
# so they are compared at the outputs and macro pins with registers free. Mutant 92
# sits in u_part1 of the top and is proved on the partition, which covers every instance.
MUTANTS := $(BUILD)/eq-mutants
MUTANTS_PART := 92 93 105
MUTANTS_TOP := 102
MUTANT_FILE_92 := part/echo_spawn.sv
MUTANT_EDIT_92 := s/\.enable      (grant || epoch_start),/.enable      (1'b1),/
MUTANT_FILE_93 := part/echo_spawn.sv
MUTANT_EDIT_93 := s/(addressed\[c\] && (is_record || is_profile || is_control))/(addressed[c] \&\& ((c == 4) || is_record || is_profile || is_control))/
MUTANT_FILE_105 := part/echo_spawn.sv
MUTANT_EDIT_105 := s/assign state_enable = epoch_start || /assign state_enable = epoch_start || (c == 7) || /
MUTANT_FILE_102 := top/echo_route.sv
MUTANT_EDIT_102 := s/assign record = head_valid & ~malformed & (kind == KIND_RECORD);/assign record = 1'b1 \& (kind == KIND_RECORD);/

# $(call mutant_copy,NUMBER): the RTL with one mutant, in $(MUTANTS)/NUMBER/rtl
define mutant_copy
rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1)
cp -r $(RTL_DIR) $(MUTANTS)/$(1)/rtl
sed -i "$(MUTANT_EDIT_$(1))" $(MUTANTS)/$(1)/rtl/$(MUTANT_FILE_$(1))
! cmp -s $(RTL_DIR)/$(MUTANT_FILE_$(1)) $(MUTANTS)/$(1)/rtl/$(MUTANT_FILE_$(1))
endef

.PHONY: eq-mutants
eq-mutants: $(foreach number,$(MUTANTS_PART) $(MUTANTS_TOP),$(MUTANTS)/$(number)/pass)

$(MUTANTS_PART:%=$(MUTANTS)/%/pass): $(MUTANTS)/%/pass: $(RTL_LIB) $(RTL_PART) $(KIT_MK) tools/equiv_rev.tcl
	$(call mutant_copy,$*)
	@echo "equivalence: mutant $* against the partition's RTL, registers free"
	@$(call EQUIV_REV,echo_part,$(@D),$(RTL_DIR),$(@D)/rtl,lib part,core_clk,rst_n,,free)

$(MUTANTS_TOP:%=$(MUTANTS)/%/pass): $(MUTANTS)/%/pass: $(RTL) $(KIT_MK) tools/equiv_rev.tcl
	$(call mutant_copy,$*)
	@echo "equivalence: mutant $* against the top's RTL, registers paired"
	@$(call EQUIV_REV,echo_top,$(@D),$(RTL_DIR),$(@D)/rtl,lib part top,core_clk traj_clk,core_rst_n,echo_part)

# eq-mutants-fails: the free mask's gate enable stuck at 0 must be refused
MUTANT_FILE_planted := $(MUTANT_FILE_92)
MUTANT_EDIT_planted := s/\.enable      (grant || epoch_start),/.enable      (1'b0),/
.PHONY: eq-mutants-fails
eq-mutants-fails: $(RTL_LIB) $(RTL_PART) $(KIT_MK)
	$(call mutant_copy,planted)
	@status=0; $(call EQUIV_REV,echo_part,$(MUTANTS)/planted,$(RTL_DIR),$(MUTANTS)/planted/rtl,lib part,core_clk,rst_n,,free) || status=$$?; \
	case $$status in \
		0) echo "eq-mutants-fails: the free mask's gate stuck at 0 passed"; exit 1 ;; \
		1) ;; \
		*) echo "eq-mutants-fails: the comparison found no difference in the planted copy (exit $$status)"; exit 1 ;; \
	esac; \
	grep -q '^u_spawn\.u_free_gate\.' $(MUTANTS)/planted/differs || { echo "eq-mutants-fails: the planted copy differs elsewhere"; exit 1; }; \
	echo "eq-mutants-fails: the comparison refused the free mask's gate stuck at 0"

# check-sdc: read every SDC on the synthesized netlists, with no unmatched name or unconstrained endpoint
SDC_PART := $(addprefix constraints/,echo_part.sdc echo_part_func.sdc echo_part_shift.sdc)
SDC_TOP := $(addprefix constraints/,echo_top.sdc echo_top_func.sdc echo_top_shift.sdc)

# Every SDC is read at both speed grades.
check-sdc: $(foreach grade,$(GRADES),$(patsubst constraints/%.sdc,$(PART)/sdc/$(grade)/%.log,$(SDC_PART)) \
	$(patsubst constraints/%.sdc,$(TOP)/sdc/$(grade)/%.log,$(SDC_TOP)))

define check_sdc_grade
$(PART)/sdc/$(1)/%.log $(TOP)/sdc/$(1)/%.log: ECHO_GRADE = $(1)

$(PART)/sdc/$(1)/%.log: constraints/%.sdc constraints/grades.tcl $(PART)/synth/echo_part.v scripts/check_sdc.tcl
	@$$(call CHECK_SDC,$$<,$$@,echo_part,$(PART)/synth/echo_part.v,)

$(TOP)/sdc/$(1)/%.log: constraints/%.sdc constraints/grades.tcl $(TOP)/synth/echo_top.v $(PART)/synth/echo_part.v scripts/check_sdc.tcl
	@$$(call CHECK_SDC,$$<,$$@,echo_top,$(PART)/synth/echo_part.v $(TOP)/synth/echo_top.v,core_rst_n traj_rst_n test_mode mbist_start mbist_done mbist_fail)
endef
$(foreach grade,$(GRADES),$(eval $(call check_sdc_grade,$(grade))))

# early: sign-off's early check at both grades, of the placed partition and of the synthesized top, as CI runs it
# The partition's scan exceptions match paths only once the chains are stitched, so it is checked placed.
early: $(PART)/place.def $(TOP)/synth/echo_top.v
	signoff run signoff/echo_part.toml --early $(PART)/place.def --out $(BUILD)/early/echo_part
	signoff run signoff/echo_part_135.toml --early $(PART)/place.def --out $(BUILD)/early/echo_part_135
	signoff run signoff/echo_top.toml --early $(TOP)/synth/echo_top.v --out $(BUILD)/early/echo_top
	signoff run signoff/echo_top_135.toml --early $(TOP)/synth/echo_top.v --out $(BUILD)/early/echo_top_135

# bench: build the testbench and run all its runs
ifeq ($(wildcard tb/bench.mk),)
bench:
	tb/run.sh
endif

# ci: the landing checks
ci:
	scripts/ci.sh

# signoff: both levels from the sources to GDS with their views, the sign-off command at both
# grades, and the project's own checks
# Every step runs, and the target fails at the end if any of them failed.
# Each partition run comes before its top, whose levels check reads it, and
# two runs go side by side. Each run renews only its own configuration's rows
# of runs/signoff.csv.
SIGNOFF_JOBS ?= 7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIGS := echo_part echo_part_135 echo_top echo_top_135
# The failures are listed in a file between the recipe's lines, so that make -n
# runs only the line that calls make.
SIGNOFF_FAILED := $(BUILD)/signoff-failed.txt
SIGNOFF_RUNS := $(SIGNOFF_CONFIGS:%=signoff-run-%)
.PHONY: signoff own-checks $(SIGNOFF_RUNS)
signoff: flow-part part-views flow-top views
	rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	$(MAKE) -j $(SIGNOFF_PARALLEL) $(SIGNOFF_RUNS)
	$(MAKE) -k own-checks CHECK_GRADES="$(GRADES)" || echo own-checks >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	echo "signoff: four sign-off runs and the own checks at $(GRADES) MHz ran; the verdicts are above"

$(SIGNOFF_RUNS): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* || echo $* >> $(SIGNOFF_FAILED)

signoff-run-echo_top: signoff-run-echo_part
signoff-run-echo_top_135: signoff-run-echo_part_135

# own-checks: the project's checks of what the sign-off command does not measure, at each grade
own-checks: fourstate check-floorplan-part check-floorplan-top scan-shift scan-report flat-timing port-clocks check-outline \
		check-shape antenna-strict check-views drc-extra-part drc-extra-top eq-rev eq-mutants
	@echo "own-checks: PASS at $(CHECK_GRADES) MHz"
	@echo "own-checks: scan shift, the fail bits' places in the chains, floorplans, outline, shape, antennas, the extra DRC rules, the views' netlists and GDS, the RTL comparison with release 2.1 and the equivalent mutants ran once, as one layout of each level serves both grades"

# own-checks-fails: each own check refuses its bad input
.PHONY: own-checks-fails
own-checks-fails: check-shape-fails check-floorplan-fails fourstate-fails scan-shift-fails scan-report-fails flat-timing-fails port-clocks-fails parasitics-fails \
		check-outline-fails antenna-strict-fails check-views-fails drc-extra-fails eq-rev-fails \
		eq-rev-lanes-fails eq-mutants-fails
