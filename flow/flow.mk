# Layout flow from the synthesized netlist through placement, for both levels

FLOW_STAGES := floorplan scan pdn gpl stitch spare place

PART_VIEWS := $(BUILD)/echo_part/views
PART_CORNERS := slow typ fast

FLOW_LEFS_echo_part = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
FLOW_LEFS_echo_top = $(FLOW_LEFS_echo_part) $(PART_VIEWS)/echo_part.lef
FLOW_LIBS_echo_part = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
FLOW_LIBS_echo_top = $(FLOW_LIBS_echo_part) $(PART_VIEWS)/echo_part_slow.lib
VIEW_LIBS_slow = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
VIEW_LIBS_typ = $(STD_LIB_TYP) $(SRAM_LIBS_TYP)
VIEW_LIBS_fast = $(STD_LIB_FAST) $(SRAM_LIBS_FAST)

# Stages from the clock tree on time the slow and the fast corner together.
CORNER_LIBS_echo_part_slow = $(VIEW_LIBS_slow)
CORNER_LIBS_echo_part_fast = $(VIEW_LIBS_fast)
CORNER_LIBS_echo_top_slow = $(VIEW_LIBS_slow) $(PART_VIEWS)/echo_part_slow.lib
CORNER_LIBS_echo_top_fast = $(VIEW_LIBS_fast) $(PART_VIEWS)/echo_part_fast.lib
CORNER_LIBS_echo_part_typ = $(VIEW_LIBS_typ)
CORNER_LIBS_echo_top_typ = $(VIEW_LIBS_typ) $(PART_VIEWS)/echo_part_typ.lib
corner_env = FLOW_CORNERS="slow fast" FLOW_LIBS_slow="$(CORNER_LIBS_$(1)_slow)" FLOW_LIBS_fast="$(CORNER_LIBS_$(1)_fast)"

# extraction rules, and the stream layer map for the GDS merge
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_RCX := $(PLATFORM_DIR)/rcx_patterns.rules
STREAM_TECH := $(PLATFORM_DIR)/sg13g2.lyt
STREAM_MAP := $(PLATFORM_DIR)/sg13g2.map
PYTHON_EXE ?= python3

# GDS libraries, first match wins: the partition brings its own SRAMs to the top.
# The stream reader takes relative LEF paths from the DEF's folder, so the
# merge is given absolute ones.
FLOW_GDS_echo_part = $(STD_GDS) $(SRAM_GDS)
FLOW_GDS_echo_top = $(STD_GDS) $(BUILD)/echo_part/final.gds

# Constraints of the flow, one file a level, which a trial may point elsewhere.
FLOW_SDC_echo_part ?= constraints/echo_part.sdc
FLOW_SDC_echo_top ?= constraints/echo_top.sdc

# $(call flow_env,LEVEL,INPUT)
flow_env = FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_INPUT=$(2) ECHO_GRADE=$(LAYOUT_GRADE) \
	FLOW_LEFS="$(FLOW_LEFS_$(1))" FLOW_LIBS="$(FLOW_LIBS_$(1))" FLOW_SDC=$(FLOW_SDC_$(1))

# $(call flow_run,LEVEL,SCRIPT,INPUT,STAGE,MORE_ENV)
# The log keeps the whole run, and its last lines are shown when a stage fails.
flow_run = @echo "$(1): $(4) from $(3)" && mkdir -p $(BUILD)/$(1)/logs && start=$$(date +%s) && \
	{ $(call flow_env,$(1),$(3)) $(5) $(PNR) $(2) > $(BUILD)/$(1)/logs/$(4).log 2>&1 || \
	{ tail -n 40 $(BUILD)/$(1)/logs/$(4).log; exit 1; }; } && \
	echo "$(4) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/runtime.txt

# $(call flow_picture,LEVEL,DEF,PNG)
flow_picture = @echo "$(1): picture of $(2)" && FLOW_LEFS="$(FLOW_LEFS_$(1))" FLOW_INPUT=$(2) PICTURE_OUT=$(3) PICTURE_PIXELS=800 \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
	openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || \
	{ tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

FLOW_COMMON = flow/flow.mk flow/open.tcl flow/sg13g2.tcl flow/rc.tcl constraints/grades.tcl $(KIT_MK)

# one level: $(call flow_level,LEVEL,SHORT,EXTRA_INPUTS)
define flow_level
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth/$(1).v flow/floorplan_$(2).tcl flow/tracks.tcl \
		flow/check_macros.tcl flow/$(1).cfg.tcl $(FLOW_SDC_$(1)) $(FLOW_COMMON) $(3)
	$$(call flow_run,$(1),flow/floorplan_$(2).tcl,$$<,floorplan)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/floorplan.odb flow/scan.tcl
	$$(call flow_run,$(1),flow/scan.tcl,$$<,scan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/scan.odb flow/pdn_$(2).tcl flow/check_supply.tcl
	$$(call flow_run,$(1),flow/pdn_$(2).tcl,$$<,pdn)

$(BUILD)/$(1)/gpl.odb $(BUILD)/$(1)/gpl.def $(BUILD)/$(1)/gpl.v &: $(BUILD)/$(1)/pdn.odb flow/gpl.tcl
	$$(call flow_run,$(1),flow/gpl.tcl,$$<,gpl)

$(BUILD)/$(1)/stitch.odb: $(BUILD)/$(1)/gpl.odb flow/stitch.tcl
	$$(call flow_run,$(1),flow/stitch.tcl,$$<,stitch)

$(BUILD)/$(1)/spare.odb $(BUILD)/$(1)/spare.def &: $(BUILD)/$(1)/stitch.odb flow/spare.tcl
	$$(call flow_run,$(1),flow/spare.tcl,$$<,spare)

$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v &: $(BUILD)/$(1)/spare.odb flow/place.tcl
	$$(call flow_run,$(1),flow/place.tcl,$$<,place)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb flow/cts.tcl flow/strip_clock.tcl flow/block_clock.tcl flow/corners.tcl flow/reports.tcl
	$$(call flow_run,$(1),flow/cts.tcl,$$<,cts,$$(call corner_env,$(1)))

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/cts.odb flow/grt.tcl flow/block_diodes.tcl
	$$(call flow_run,$(1),flow/grt.tcl,$$<,grt,$$(call corner_env,$(1)))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/grt.odb flow/route.tcl
	$$(call flow_run,$(1),flow/route.tcl,$$<,route,$$(call corner_env,$(1)))

$(BUILD)/$(1)/clock_plan.tcl: $(BUILD)/$(1)/route.odb flow/clock_plan.tcl flow/block_clock.tcl
	$$(call flow_run,$(1),flow/clock_plan.tcl,$$<,clock_plan,$$(call corner_env,$(1)) FLOW_RCX=$(FLOW_RCX))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/route.odb \
		$(BUILD)/$(1)/clock_plan.tcl flow/clock_eco.tcl flow/block_clock.tcl
	$$(call flow_run,$(1),flow/clock_eco.tcl,$$<,clock_eco,$$(call corner_env,$(1)))

$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb flow/final.tcl
	$$(call flow_run,$(1),flow/final.tcl,$$<,final,$$(call corner_env,$(1)) FLOW_RCX=$(FLOW_RCX))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $(filter %.gds,$(FLOW_GDS_$(1)))
	@echo "$(1): GDS from $$<"
	@$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(STREAM_TECH) --map $(STREAM_MAP) \
		--lef $(abspath $(FLOW_LEFS_$(1))) --gds $(FLOW_GDS_$(1)) --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	$$(call flow_picture,$(1),$$<,$$@)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.def flow/picture.tcl
	$$(call flow_picture,$(1),$$<,$$@)

.PHONY: $(2)-floorplan $(2)-scan $(2)-pdn $(2)-gpl $(2)-stitch $(2)-spare $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-picture
$(2)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(2)-scan: $(BUILD)/$(1)/scan.odb
$(2)-pdn: $(BUILD)/$(1)/pdn.odb
$(2)-gpl: $(BUILD)/$(1)/gpl.odb
$(2)-stitch: $(BUILD)/$(1)/stitch.odb
$(2)-spare: $(BUILD)/$(1)/spare.odb
$(2)-place: $(BUILD)/$(1)/place.odb
$(2)-cts: $(BUILD)/$(1)/cts.odb
$(2)-grt: $(BUILD)/$(1)/grt.odb
$(2)-route: $(BUILD)/$(1)/route.odb
$(2)-eco: $(BUILD)/$(1)/final.odb
$(2)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds \
	$(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.png
$(2)-picture: $(BUILD)/$(1)/place.png

# A stage is repeated from the checkpoint before it, and later ones follow as asked.
rerun-$(2)-%:
	rm -f $(BUILD)/$(1)/$$*.odb $(BUILD)/$(1)/$$*.def $(BUILD)/$(1)/$$*.v
	$$(MAKE) $(2)-$$*
endef

$(eval $(call flow_level,echo_part,part,))
$(eval $(call flow_level,echo_top,top,$(PART_VIEWS)/echo_part.lef $(PART_CORNERS:%=$(PART_VIEWS)/echo_part_%.lib)))

# gate-report: each clock gate group's enable slack at its gates' clock pins, with the
# level's named groups, after placement and after the clock tree, at each grade
# $(call gate_report,LEVEL,STAGE,GRADE)
define gate_report
$(BUILD)/$(1)/reports/gates_$(2)_$(3).rpt: $(BUILD)/$(1)/$(2).odb flow/gate_report.tcl flow/$(1).cfg.tcl
	$$(call flow_run,$(1),flow/gate_report.tcl,$$<,gates_$(2)_$(3),ECHO_GRADE=$(3) $(if $(filter cts,$(2)),$(call corner_env,$(1))))
endef
GATE_REPORTS :=
$(foreach level,echo_part echo_top,$(foreach stage,place cts,$(foreach grade,$(GRADES), \
	$(eval $(call gate_report,$(level),$(stage),$(grade))) \
	$(eval GATE_REPORTS += $(BUILD)/$(level)/reports/gates_$(stage)_$(grade).rpt))))
.PHONY: gate-report
gate-report: $(GATE_REPORTS)
	@for report in $(GATE_REPORTS); do sed -n '1,/^$$/p;/^group/,/^$$/p' $$report; done

# views of a routed level, from its extracted parasitics, one corner a session
# The partition's views serve the top's own flow. The abstract is written in
# the slow session.
define level_views
$(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1).lef &: $(BUILD)/$(1)/final.odb \
		$(BUILD)/$(1)/final.spef flow/views.tcl
	$$(call flow_run,$(1),flow/views.tcl,$$<,views_slow,VIEW_CORNER=slow FLOW_LIBS="$(CORNER_LIBS_$(1)_slow)")

$(BUILD)/$(1)/views/$(1)_typ.lib $(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/views/$(1)_%.lib: \
		$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl
	$$(call flow_run,$(1),flow/views.tcl,$$<,views_$$*,VIEW_CORNER=$$* FLOW_LIBS="$$(CORNER_LIBS_$(1)_$$*)")
endef

$(eval $(call level_views,echo_part))
$(eval $(call level_views,echo_top))

include flow/handoff.mk

.PHONY: part-views views flow-part flow-top ci-flow-part
part-views: $(PART_CORNERS:%=$(PART_VIEWS)/echo_part_%.lib) $(PART_VIEWS)/echo_part.lef

# part-final, top-final: a routed level with its database, DEF, GDS, netlist, parasitics and picture

# flow-part: the partition to GDS, with its views for the top
flow-part: part-final part-views

# flow-top: the top to GDS
flow-top: top-final

# ci-flow-part: the partition from synthesis through global placement, with its checks
ci-flow-part: part-gpl

# Keep-outs are judged on legal placement, so the check reads the placed stage.
CHECK_STAGE ?= place

# $(call check_floorplan,LEVEL,INPUT,LEFS): LEFS, which a DEF input needs, default to the level's own
check_floorplan = CHECK_LEVEL=$(1) CHECK_INPUT=$(2) CHECK_LIMITS=signoff/$(1).limits.toml \
	CHECK_ALLOWED="$(SRAM_ALLOWED)" CHECK_LEFS="$(or $(3),$(FLOW_LEFS_$(1)))" $(PNR) scripts/check_floorplan.tcl

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-fails

# check-floorplan-part: hold the placed partition and its settings to the floorplan and scan targets
# An ECO, which has no placed stage of its own, gives its routed database here.
FLOORPLAN_PART_INPUT := $(BUILD)/echo_part/$(CHECK_STAGE).odb
check-floorplan-part: $(FLOORPLAN_PART_INPUT) scripts/check_floorplan.tcl
	$(call check_floorplan,echo_part,$<)

# check-floorplan-top: the same for the top
check-floorplan-top: $(BUILD)/echo_top/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	$(call check_floorplan,echo_top,$<)

# $(call spare_into_channel,INPUT,NORTH,SOUTH,OUTPUT)
# A script that moves one spare group whole into the middle of the channel
# between two column members, given by name patterns. The stage fixes the
# groups, so each cell is freed before it moves.
spare_into_channel = printf '%s\n' 'read_db $(1)' \
	'set block [ord::get_db_block]' \
	'foreach inst [$$block getInsts] {' \
	'    if {[regexp {^(spare_[a-z]+_\d\d)_} [$$inst getName] -> group]} { break }' \
	'}' \
	'if {![info exists group]} { error "no spare group to move" }' \
	'set cells {}' \
	'foreach inst [$$block getInsts] {' \
	'    if {[string match $${group}_* [$$inst getName]]} { lappend cells $$inst }' \
	'}' \
	'proc macro_box {pattern} {' \
	'    foreach inst [[ord::get_db_block] getInsts] {' \
	'        if {[[$$inst getMaster] isBlock] && [string match $$pattern [$$inst getName]]} { return [$$inst getBBox] }' \
	'    }' \
	'    error "no macro matches $$pattern"' \
	'}' \
	'set north [macro_box {$(2)}]' \
	'set south [macro_box {$(3)}]' \
	'set x0 [tcl::mathfunc::min {*}[lmap inst $$cells {[$$inst getBBox] xMin}]]' \
	'set y0 [tcl::mathfunc::min {*}[lmap inst $$cells {[$$inst getBBox] yMin}]]' \
	'set y1 [tcl::mathfunc::max {*}[lmap inst $$cells {[$$inst getBBox] yMax}]]' \
	'set x [expr {([$$north xMin] + [$$north xMax]) / 2}]' \
	'set y [expr {([$$south yMax] + [$$north yMin] - ($$y1 - $$y0)) / 2}]' \
	'foreach inst $$cells {' \
	'    set box [$$inst getBBox]' \
	'    $$inst setPlacementStatus PLACED' \
	'    $$inst setLocation [expr {[$$box xMin] - $$x0 + $$x}] [expr {[$$box yMin] - $$y0 + $$y}]' \
	'}' \
	'puts "moved: [llength $$cells] cells of $$group between $(2) and $(3)"' \
	'write_db $(4)'

# check-floorplan-fails: the check must refuse every planted fault of the partition and the top
# The partition gets one pattern strip turned, a spare group moved into the
# channel between the even strips, a spare gate without dont_touch, or a
# memory test address register moved 200 um along its strip.
TURNED := $(BUILD)/echo_part/turned
PART_SPARE_MOVED := $(BUILD)/echo_part/spare_moved
PART_SPARE_LOOSE := $(BUILD)/echo_part/spare_loose
PART_DRIVER_MOVED := $(BUILD)/echo_part/driver_moved
check-floorplan-fails: $(BUILD)/echo_part/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	mkdir -p $(TURNED)
	printf '%s\n' 'read_db $<' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'    if {[string match *u_even1* [$$inst getName]] && [[$$inst getMaster] isBlock]} {' \
		'        $$inst setPlacementStatus PLACED' \
		'        $$inst setOrient R0' \
		'    }' \
		'}' \
		'write_db $(TURNED)/turned.odb' > $(TURNED)/turn.tcl
	$(PNR) $(TURNED)/turn.tcl > $(TURNED)/turn.log 2>&1
	! $(call check_floorplan,echo_part,$(TURNED)/turned.odb) > $(TURNED)/check.log 2>&1
	grep -E '^FAIL +orientation' $(TURNED)/check.log
	@echo "check-floorplan-fails: the check refused the turned strip"
	mkdir -p $(PART_SPARE_MOVED)
	$(call spare_into_channel,$<,*u_even0*,*u_even1*,$(PART_SPARE_MOVED)/moved.odb) > $(PART_SPARE_MOVED)/move.tcl
	$(PNR) $(PART_SPARE_MOVED)/move.tcl > $(PART_SPARE_MOVED)/move.log 2>&1 || { tail -n 5 $(PART_SPARE_MOVED)/move.log; exit 1; }
	! $(call check_floorplan,echo_part,$(PART_SPARE_MOVED)/moved.odb) > $(PART_SPARE_MOVED)/check.log 2>&1
	grep -E "^FAIL +spares .*cells of spare_[a-z]+_[0-9]+ lie within the column's x-range" $(PART_SPARE_MOVED)/check.log
	@echo "check-floorplan-fails: the check refused the spare group in the channel"
	mkdir -p $(PART_SPARE_LOOSE)
	printf '%s\n' 'read_db $<' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'    if {[string match spare_*_nand2 [$$inst getName]]} { set gate $$inst; break }' \
		'}' \
		'if {![info exists gate]} { error "no spare gate to free" }' \
		'$$gate setDoNotTouch 0' \
		'write_db $(PART_SPARE_LOOSE)/loose.odb' > $(PART_SPARE_LOOSE)/free.tcl
	$(PNR) $(PART_SPARE_LOOSE)/free.tcl > $(PART_SPARE_LOOSE)/free.log 2>&1 || { tail -n 5 $(PART_SPARE_LOOSE)/free.log; exit 1; }
	! $(call check_floorplan,echo_part,$(PART_SPARE_LOOSE)/loose.odb) > $(PART_SPARE_LOOSE)/check.log 2>&1
	grep -E '^FAIL +spares .*1 spare gates and ties are not dont_touch' $(PART_SPARE_LOOSE)/check.log
	@echo "check-floorplan-fails: the check refused the spare gate without dont_touch"
	mkdir -p $(PART_DRIVER_MOVED)
	printf '%s\n' 'read_db $<' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'    if {[string match {u_pattern.u_even0.pin_address?0?*} [string map {\\ {}} [$$inst getName]]]} { set driver $$inst }' \
		'}' \
		'if {![info exists driver]} { error "no address register of u_even0 to move" }' \
		'set box [$$driver getBBox]' \
		'$$driver setLocation [expr {[$$box xMin] + [ord::microns_to_dbu 200]}] [$$box yMin]' \
		'write_db $(PART_DRIVER_MOVED)/moved.odb' > $(PART_DRIVER_MOVED)/move.tcl
	$(PNR) $(PART_DRIVER_MOVED)/move.tcl > $(PART_DRIVER_MOVED)/move.log 2>&1 || { tail -n 5 $(PART_DRIVER_MOVED)/move.log; exit 1; }
	! $(call check_floorplan,echo_part,$(PART_DRIVER_MOVED)/moved.odb) > $(PART_DRIVER_MOVED)/check.log 2>&1
	grep -E '^FAIL +memory test .*pin_address.* stands [0-9.]+ um from the middle of its pins' $(PART_DRIVER_MOVED)/check.log
	@echo "check-floorplan-fails: the check refused the moved memory test driver"
	$(MAKE) --no-print-directory check-floorplan-top-fails

# check-floorplan-top-fails: the check must refuse every planted fault of the top
# The top gets one lane register moved 200 um south, a spare group moved into
# the channel between the middle partitions, or a spare flop with its clock open.
LANE_MOVED := $(BUILD)/echo_top/moved
TOP_SPARE_MOVED := $(BUILD)/echo_top/spare_moved
TOP_SPARE_OPEN := $(BUILD)/echo_top/spare_open
.PHONY: check-floorplan-top-fails
check-floorplan-top-fails: $(BUILD)/echo_top/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	mkdir -p $(LANE_MOVED)
	printf '%s\n' 'read_db $<' \
		'set inst [[ord::get_db_block] findInst {u_route.g_lane[2].data[40]$$_DFF_PP0_}]' \
		'if {$$inst eq "NULL"} { error "no lane register to move" }' \
		'set box [$$inst getBBox]' \
		'$$inst setPlacementStatus PLACED' \
		'$$inst setLocation [$$box xMin] [expr {[$$box yMin] - [ord::microns_to_dbu 200]}]' \
		'write_db $(LANE_MOVED)/moved.odb' > $(LANE_MOVED)/move.tcl
	$(PNR) $(LANE_MOVED)/move.tcl > $(LANE_MOVED)/move.log 2>&1
	! $(call check_floorplan,echo_top,$(LANE_MOVED)/moved.odb) > $(LANE_MOVED)/check.log 2>&1
	grep -E '^FAIL +lane registers +1 faults' $(LANE_MOVED)/check.log
	@echo "check-floorplan-top-fails: the check refused the moved lane register"
	mkdir -p $(TOP_SPARE_MOVED)
	$(call spare_into_channel,$<,u_part1,u_part2,$(TOP_SPARE_MOVED)/moved.odb) > $(TOP_SPARE_MOVED)/move.tcl
	$(PNR) $(TOP_SPARE_MOVED)/move.tcl > $(TOP_SPARE_MOVED)/move.log 2>&1 || { tail -n 5 $(TOP_SPARE_MOVED)/move.log; exit 1; }
	! $(call check_floorplan,echo_top,$(TOP_SPARE_MOVED)/moved.odb) > $(TOP_SPARE_MOVED)/check.log 2>&1
	grep -E "^FAIL +spares .*cells of spare_[a-z]+_[0-9]+ lie within the column's x-range" $(TOP_SPARE_MOVED)/check.log
	@echo "check-floorplan-top-fails: the check refused the spare group between partitions"
	mkdir -p $(TOP_SPARE_OPEN)
	printf '%s\n' 'read_db $<' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'    if {[string match spare_*_flop [$$inst getName]]} { set flop $$inst; break }' \
		'}' \
		'if {![info exists flop]} { error "no spare flop to untie" }' \
		'[[$$flop findITerm CLK] getNet] setDoNotTouch 0' \
		'[$$flop findITerm CLK] disconnect' \
		'write_db $(TOP_SPARE_OPEN)/open.odb' > $(TOP_SPARE_OPEN)/untie.tcl
	$(PNR) $(TOP_SPARE_OPEN)/untie.tcl > $(TOP_SPARE_OPEN)/untie.log 2>&1 || { tail -n 5 $(TOP_SPARE_OPEN)/untie.log; exit 1; }
	! $(call check_floorplan,echo_top,$(TOP_SPARE_OPEN)/open.odb) > $(TOP_SPARE_OPEN)/check.log 2>&1
	grep -E '^FAIL +spares .*unused spare_[a-z]+_[0-9]+_flop has CLK open' $(TOP_SPARE_OPEN)/check.log
	@echo "check-floorplan-top-fails: the check refused the spare flop with its clock open"
