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

# RTL revision against release 3.1
# Release 4.0 takes the exact mute of release 3.1's ECO into the sources and adds the
# memory test. While mbist_start is low, every register of release 3.1 must keep its
# function, so the working tree's RTL is compared with release 3.1's, taken from git into
# the build folder with the ECO's patch applied.
#
# The comparison reads a copy of the RTL whose start level is tied low where it is read:
# mbist_start in echo_part, and in echo_top the synchronized level at the router and the
# partitions' pins. The top's tie sits behind the synchronizer, because synthesis settles
# the synchronizer as constant only after the router's registers. Synthesis then takes the
# start, hold, done and sequencer enable registers as constant from reset, the hold logic
# of u_inq, u_spawn, u_pattern and u_route reduces to release 3.1's, and every register of
# release 3.1 pairs. The BIST's other registers (the sequencer's count, element, pass,
# background and second, and the wrappers' pin_address, pin_even and pin_odd) are new,
# read by nothing that is compared, and left unpaired. The ports of the memory test are
# left out, and the partitions' mbist_start pins must be constant. The macros'
# A_BIST_CLK, A_BIST_BM, A_BIST_ADDR and A_BIST_DIN are left open on both sides, because a
# macro reads them only while its A_BIST_EN is high, and A_BIST_EN, A_BIST_MEN,
# A_BIST_WEN and A_BIST_REN stay compared.
#
# eq-rev-idle shows that the tie stands for a chip whose mbist_start is merely held low:
# it proves by induction that neither the router nor a partition then leaves idle,
# although the synchronizer has no reset.
#
# The core reset of the top changed after release 4.0: the core takes its reset from the
# write side's synchronizer, and the port opens after a release only once the core's release
# has come back. That change, as its commit made it, is applied to release 3.1's top as
# well, so that the comparison still holds every other register to release 3.1.
REVISION_BASE ?= b89745b
RESET_REPAIR := be26815 6feffc3
REVISION := $(BUILD)/eq-rev
REVISION_GOLDEN := $(REVISION)/$(REVISION_BASE)/rtl
REVISION_IDLE := $(REVISION)/idle/rtl
REVISION_PORTS := mbist_start mbist_done mbist_fail
REVISION_OPEN := A_BIST_CLK A_BIST_BM A_BIST_ADDR A_BIST_DIN

$(REVISION)/$(REVISION_BASE)/extracted:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(REVISION_BASE) rtl | tar -x -C $(@D)
	git show $(REVISION_BASE):eco/eco2/rtl.patch | patch -p1 -d $(@D)
	grep -q 's9_muted <= ' $(REVISION_GOLDEN)/part/echo_interp.sv
	git diff $(RESET_REPAIR) -- rtl/top/echo_top.sv | patch -p1 -d $(@D)
	grep -q 'u_core_release_sync' $(REVISION_GOLDEN)/top/echo_top.sv
	touch $@

# $(call idle_copy,SOURCE,COPY): the RTL of SOURCE in COPY with the start level tied low
define idle_copy
rm -rf $(2) && mkdir -p $(2)
cp -r $(1)/. $(2)
sed -i "s/(mbist_start)/(1'b0)/" $(2)/part/echo_part.sv
sed -i "/\.q *(mbist_start_sync)/! s/(mbist_start_sync)/(1'b0)/" $(2)/top/echo_top.sv
! cmp -s $(1)/part/echo_part.sv $(2)/part/echo_part.sv
! cmp -s $(1)/top/echo_top.sv $(2)/top/echo_top.sv
endef

$(REVISION)/idle/copied: $(RTL)
	$(call idle_copy,$(RTL_DIR),$(REVISION_IDLE))
	touch $@

# eq-rev-part: prove the partition's RTL equal to release 3.1's register by register, each clock gate read as its enable
eq-rev-part: $(REVISION)/echo_part/pass

$(REVISION)/echo_part/pass: $(REVISION)/$(REVISION_BASE)/extracted $(REVISION)/idle/copied $(KIT_MK) tools/equiv_rev.tcl
	@echo "equivalence: $@, registers paired, against $(REVISION_BASE) with its ECO"
	@$(call EQ_REV_PART,$(@D),$(REVISION_IDLE))

# eq-rev-top: the same for the top, with echo_part as a black box
eq-rev-top: $(REVISION)/echo_top/pass

$(REVISION)/echo_top/pass: $(REVISION)/$(REVISION_BASE)/extracted $(REVISION)/idle/copied $(KIT_MK) tools/equiv_rev.tcl
	@echo "equivalence: $@, registers paired, against $(REVISION_BASE) with its ECO"
	@$(call EQ_REV_TOP,$(@D),$(REVISION_IDLE))

# eq-rev-idle: prove that the router and the partitions stay idle while mbist_start is held low
# The property checker finds the invariant itself (PDR), so a pass is a proof at any depth.
IDLE_PROOF := $(addprefix tests/formal/,echo_mbist_idle.sv echo_mbist_idle.sby sg13g2_slgcp_1.sv)
IDLE_RTL := $(addprefix $(RTL_DIR)/,lib/echo_clock_gate.sv lib/echo_reset_sync.sv lib/echo_sync2.sv top/echo_route.sv part/echo_mbist.sv)

# $(call idle_folder,FOLDER,ROUTER): the proof's inputs in FOLDER/run, with ROUTER as the router
define idle_folder
rm -rf $(1) && mkdir -p $(1)/run
cp $(IDLE_PROOF) $(IDLE_RTL) $(1)/run/
cp $(2) $(1)/run/echo_route.sv
endef

.PHONY: eq-rev-idle
eq-rev-idle: $(REVISION)/start/pass

$(REVISION)/start/pass: $(IDLE_PROOF) $(IDLE_RTL)
	@echo "proof: $@, the memory test idle while mbist_start is low"
	$(call idle_folder,$(@D),$(RTL_DIR)/top/echo_route.sv)
	(cd $(@D)/run && sby -f echo_mbist_idle.sby) > $(@D)/prove.log 2>&1 || { tail -n 20 $(@D)/prove.log; exit 1; }
	grep -q 'engine_0: Property proved' $(@D)/prove.log
	grep 'DONE (PASS, rc=0)' $(@D)/prove.log
	touch $@

# eq-rev: both levels against release 3.1, and the idle proof
eq-rev: eq-rev-part eq-rev-top eq-rev-idle

# eq-rev-top-fails: a top whose west port opens without waiting for the core's release must be
# refused at u_fifo.rec_ready alone
REVISION_OPENING := $(REVISION)/opening
.PHONY: eq-rev-top-fails
eq-rev-top-fails: $(REVISION)/$(REVISION_BASE)/extracted $(KIT_MK)
	$(call idle_copy,$(RTL_DIR),$(REVISION_OPENING)/rtl)
	sed -i "s/traj_rst_sync_n & core_released;/traj_rst_sync_n;/" $(REVISION_OPENING)/rtl/top/echo_top.sv
	! cmp -s $(REVISION_IDLE)/top/echo_top.sv $(REVISION_OPENING)/rtl/top/echo_top.sv
	@status=0; $(call EQ_REV_TOP,$(REVISION_OPENING)/echo_top,$(REVISION_OPENING)/rtl) || status=$$?; \
	differs=$(REVISION_OPENING)/echo_top/differs; \
	case $$status in \
		0) echo "eq-rev-top-fails: the early port passed"; exit 1 ;; \
		1) ;; \
		*) echo "eq-rev-top-fails: the comparison found no difference in the early port (exit $$status)"; exit 1 ;; \
	esac; \
	if [ ! -s $$differs ] || grep -v '^u_fifo\.rec_ready:' $$differs; then \
		echo "eq-rev-top-fails: the early port differs elsewhere than in u_fifo.rec_ready"; exit 1; \
	fi; \
	echo "eq-rev-top-fails: the early port was refused at u_fifo.rec_ready alone"

# eq-rev-fails: an in_ready one packet early, which shows only while no test holds it, must be refused at u_inq.in_ready
REVISION_MISSED := $(REVISION)/missed
.PHONY: eq-rev-fails
eq-rev-fails: $(REVISION)/$(REVISION_BASE)/extracted $(KIT_MK)
	$(call idle_copy,$(RTL_DIR),$(REVISION_MISSED)/rtl)
	sed -i "s/(held_next <= 3'd3)/(held_next <= 3'd2)/" $(REVISION_MISSED)/rtl/part/echo_inq.sv
	! cmp -s $(RTL_DIR)/part/echo_inq.sv $(REVISION_MISSED)/rtl/part/echo_inq.sv
	@status=0; $(call EQ_REV_PART,$(REVISION_MISSED)/echo_part,$(REVISION_MISSED)/rtl) || status=$$?; \
	differs=$(REVISION_MISSED)/echo_part/differs; \
	case $$status in \
		0) echo "eq-rev-fails: the early in_ready passed"; exit 1 ;; \
		1) ;; \
		*) echo "eq-rev-fails: the comparison found no difference in the missed copy (exit $$status)"; exit 1 ;; \
	esac; \
	if [ ! -s $$differs ] || grep -v '^u_inq\.in_ready:' $$differs; then \
		echo "eq-rev-fails: the missed copy differs elsewhere than in u_inq.in_ready"; exit 1; \
	fi; \
	echo "eq-rev-fails: the comparison refused the early in_ready at u_inq.in_ready"

# eq-rev-idle-fails: a router whose start register resets to 0 must be refused with a trace
# The synchronizer's power-up value then reaches the router as a rising edge.
REVISION_STARTING := $(REVISION)/starting
.PHONY: eq-rev-idle-fails
eq-rev-idle-fails: $(IDLE_PROOF) $(IDLE_RTL)
	rm -rf $(REVISION_STARTING) && mkdir -p $(REVISION_STARTING)
	sed "s/mbist_start_last <= 1'b1;/mbist_start_last <= 1'b0;/" $(RTL_DIR)/top/echo_route.sv > $(REVISION_STARTING)/echo_route.sv
	! cmp -s $(RTL_DIR)/top/echo_route.sv $(REVISION_STARTING)/echo_route.sv
	$(call idle_folder,$(REVISION_STARTING)/proof,$(REVISION_STARTING)/echo_route.sv)
	@status=0; (cd $(REVISION_STARTING)/proof/run && sby -f echo_mbist_idle.sby) > $(REVISION_STARTING)/proof/prove.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
		tail -n 20 $(REVISION_STARTING)/proof/prove.log; echo "eq-rev-idle-fails: the proof ended with exit $$status, not a failure"; exit 1; \
	fi
	grep -m 1 'Assert failed in echo_mbist_idle: router_idle' $(REVISION_STARTING)/proof/prove.log
	@echo "eq-rev-idle-fails: the proof refused the router's start register that resets to 0"

# eq-mutants: prove sign-off's equivalent mutants equal to the RTL
# Each mutant is rebuilt by its edit below in a copy of the RTL. The partition's three
# change a gate's enable, and a gate whose enable differs on both sides does not pair,
# so they are compared at the outputs and macro pins with registers free. Both sides
# start from the reset, because from an arbitrary state the memory test may already be
# running. Mutant 92 sits in u_part1 of the top and is proved on the partition, which
# covers every instance.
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
	@echo "equivalence: mutant $* against the partition's RTL, registers free, from the reset"
	@$(call EQUIV_REV,echo_part,$(@D),$(RTL_DIR),$(@D)/rtl,lib part,core_clk,rst_n,,free,reset)

$(MUTANTS_TOP:%=$(MUTANTS)/%/pass): $(MUTANTS)/%/pass: $(RTL) $(KIT_MK) tools/equiv_rev.tcl
	$(call mutant_copy,$*)
	@echo "equivalence: mutant $* against the top's RTL, registers paired"
	@$(call EQUIV_REV,echo_top,$(@D),$(RTL_DIR),$(@D)/rtl,lib part top,core_clk traj_clk,core_rst_n,echo_part)

# The comparisons run on four threads. On eight the diagnosis of the planted gate also
# names 251 BIST pins of the five macros, with the same trace from the reset, and release
# 4.0's closure ran the mutants there without an answer, so the count is pinned.
MUTANT_THREADS := 4
$(MUTANTS_PART:%=$(MUTANTS)/%/pass) $(MUTANTS_TOP:%=$(MUTANTS)/%/pass) eq-mutants-fails: THREADS = $(MUTANT_THREADS)

# eq-mutants-fails: the free mask's gate enable stuck at 0 must be refused at that gate alone
# The comparison must suspect that gate and no other cell, and every register input that
# differs must belong to a flip-flop that the gate clocks: the free mask, the waiting
# slot and its valid bit.
MUTANT_FILE_planted := $(MUTANT_FILE_92)
MUTANT_EDIT_planted := s/\.enable      (grant || epoch_start),/.enable      (1'b0),/
.PHONY: eq-mutants-fails
eq-mutants-fails: $(RTL_LIB) $(RTL_PART) $(KIT_MK)
	$(call mutant_copy,planted)
	@status=0; $(call EQUIV_REV,echo_part,$(MUTANTS)/planted,$(RTL_DIR),$(MUTANTS)/planted/rtl,lib part,core_clk,rst_n,,free,reset) || status=$$?; \
	case $$status in \
		0) echo "eq-mutants-fails: the free mask's gate stuck at 0 passed"; exit 1 ;; \
		1) ;; \
		124) echo "eq-mutants-fails: the comparison ran out of its $(EQUIV_REV_WALL) s"; exit 1 ;; \
		*) echo "eq-mutants-fails: the comparison found no difference in the planted copy (exit $$status)"; exit 1 ;; \
	esac; \
	suspects=$$(cat $(MUTANTS)/planted/suspects); \
	if [ "$$suspects" != "u_spawn.u_free_gate.u_cell" ]; then \
		echo "eq-mutants-fails: the comparison suspects $${suspects:-no cell}, not the free mask's gate alone"; exit 1; \
	fi; \
	if [ ! -s $(MUTANTS)/planted/differs ] || grep -v -E '^u_spawn\.(free_mask\[[0-9]+\]|next_slot\[[0-9]+\]|next_slot_valid):data ' $(MUTANTS)/planted/differs; then \
		echo "eq-mutants-fails: the planted copy differs elsewhere than at the flip-flops of the free mask's gate"; exit 1; \
	fi; \
	grep -q '^u_spawn\.free_mask\[' $(MUTANTS)/planted/differs || { echo "eq-mutants-fails: no bit of the free mask differs"; exit 1; }; \
	echo "eq-mutants-fails: the comparison refused the free mask's gate stuck at 0 at that gate alone, $$(wc -l < $(MUTANTS)/planted/differs) register inputs of its flip-flops"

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
# grades, the project's own checks, and the power and IR drop of the test modes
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
	$(MAKE) test-power || echo test-power >> $(SIGNOFF_FAILED)
	$(MAKE) -k eq-mutants || { grep -Eq '^eq-mutants[[:space:]]' signoff/pending 2>/dev/null && echo "eq-mutants: failed, a miss listed in signoff/pending"; } || echo eq-mutants >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	echo "signoff: four sign-off runs, the own checks at $(GRADES) MHz and the test-mode power ran; the verdicts are above"

$(SIGNOFF_RUNS): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* || echo $* >> $(SIGNOFF_FAILED)

signoff-run-echo_top: signoff-run-echo_part
signoff-run-echo_top_135: signoff-run-echo_part_135

# test-power: power and static IR drop of both levels at both grades in the memory test and in
# scan shift, by the sign-off command's own checks in the configurations *_mbist.toml and
# *_shift.toml, which sign nothing off
# A top configuration holds its partitions' power from the partition's run in the same test
# mode, so the partitions run first, and scripts/test_power.py compares the two.
TEST_POWER := $(BUILD)/test-power
TEST_POWER_JOBS ?= 4
TEST_PART_CONFIGS := $(foreach activity,mbist shift,echo_part_$(activity) echo_part_135_$(activity))
TEST_TOP_CONFIGS := $(foreach activity,mbist shift,echo_top_$(activity) echo_top_135_$(activity))

.PHONY: test-power $(TEST_PART_CONFIGS:%=test-power-%) $(TEST_TOP_CONFIGS:%=test-power-%)
test-power:
	rm -rf $(TEST_POWER) && mkdir -p $(TEST_POWER)
	$(MAKE) -k -j 4 $(TEST_PART_CONFIGS:%=test-power-%)
	$(MAKE) -k -j 4 $(TEST_TOP_CONFIGS:%=test-power-%)
	python3 scripts/test_power.py $(TEST_POWER) | tee $(TEST_POWER)/summary.txt

$(TEST_PART_CONFIGS:%=test-power-%) $(TEST_TOP_CONFIGS:%=test-power-%): test-power-%:
	@status=0; signoff run signoff/$*.toml --only power,ir -j $(TEST_POWER_JOBS) --out $(TEST_POWER)/$* \
		> $(TEST_POWER)/$*.log 2>&1 || status=$$?; tail -n 1 $(TEST_POWER)/$*.log; exit $$status

# test-power-fails: a partition result 2% above the figure that its top holds, and a partition
# drop over its 2%, must each be refused by the table's checks
TEST_POWER_PLANT := $(BUILD)/checks/test-power-plant
.PHONY: test-power-fails
test-power-fails:
	@[ -f $(TEST_POWER)/echo_part_mbist/report.json ] || { echo "test-power-fails: run make test-power first"; exit 1; }
	@rm -rf $(TEST_POWER_PLANT) && mkdir -p $(TEST_POWER_PLANT) && cp -r $(TEST_POWER)/. $(TEST_POWER_PLANT)/
	@python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); report["figures"]["power_mw"] *= 1.02; json.dump(report, open(path, "w"))' \
		$(TEST_POWER_PLANT)/echo_part_mbist/report.json
	@python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); report["figures"]["ir_drop_pct"] = 2.5; json.dump(report, open(path, "w"))' \
		$(TEST_POWER_PLANT)/echo_part_135_shift/report.json
	@if python3 scripts/test_power.py $(TEST_POWER_PLANT) > $(TEST_POWER_PLANT)/summary.txt; then \
		cat $(TEST_POWER_PLANT)/summary.txt; echo "test-power-fails: the planted results passed"; exit 1; fi
	@grep -q '^FAIL  echo_top_mbist: power.macro_mw gives echo_part' $(TEST_POWER_PLANT)/summary.txt || \
		{ cat $(TEST_POWER_PLANT)/summary.txt; echo "test-power-fails: the partition's changed power was not refused"; exit 1; }
	@grep -q '^FAIL  echo_part_135_shift: IR drop 2.5000% over 2.0%' $(TEST_POWER_PLANT)/summary.txt || \
		{ cat $(TEST_POWER_PLANT)/summary.txt; echo "test-power-fails: the drop over its limit was not refused"; exit 1; }
	@[ $$(grep -c '^FAIL' $(TEST_POWER_PLANT)/summary.txt) -eq 2 ] || { cat $(TEST_POWER_PLANT)/summary.txt; echo "test-power-fails: refused elsewhere too"; exit 1; }
	@echo "test-power-fails: the partition's changed power and the drop over its limit were refused"

# own-checks: the project's checks of what the sign-off command does not measure, at each grade
own-checks: fourstate check-floorplan-part check-floorplan-top scan-shift scan-report mbist-scan flat-timing port-clocks check-outline \
		check-shape antenna-strict check-views drc-extra-part drc-extra-top eq-rev check-release
	@echo "own-checks: PASS at $(CHECK_GRADES) MHz"
	@echo "own-checks: scan shift, the fail bits' places in the chains and their unload after a failing memory test, floorplans, outline, shape, antennas, the extra DRC rules, the views' netlists and GDS, the RTL comparison with release 3.1 and the partition against release 4.0's digests ran once, as one layout of each level serves both grades"

# own-checks-fails: each own check refuses its bad input
.PHONY: own-checks-fails
own-checks-fails: check-shape-fails check-floorplan-fails fourstate-fails scan-shift-fails scan-report-fails mbist-scan-fails flat-timing-fails port-clocks-fails parasitics-fails \
		check-outline-fails antenna-strict-fails check-views-fails drc-extra-fails eq-rev-fails eq-rev-top-fails \
		eq-rev-idle-fails eq-mutants-fails check-release-fails test-power-fails
