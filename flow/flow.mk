# Layout flow from the synthesized netlist through placement, for both levels

FLOW_STAGES := floorplan scan pdn gpl place

PART_VIEWS := $(BUILD)/echo_part/views
PART_CORNERS := slow typ fast

FLOW_LEFS_echo_part = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
FLOW_LEFS_echo_top = $(FLOW_LEFS_echo_part) $(PART_VIEWS)/echo_part.lef
FLOW_LIBS_echo_part = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
FLOW_LIBS_echo_top = $(FLOW_LIBS_echo_part) $(PART_VIEWS)/echo_part_slow.lib
VIEW_LIBS_slow = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
VIEW_LIBS_typ = $(STD_LIB_TYP) $(SRAM_LIBS_TYP)
VIEW_LIBS_fast = $(STD_LIB_FAST) $(SRAM_LIBS_FAST)

# $(call flow_env,LEVEL,INPUT)
flow_env = FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_INPUT=$(2) \
	FLOW_LEFS="$(FLOW_LEFS_$(1))" FLOW_LIBS="$(FLOW_LIBS_$(1))" FLOW_SDC=constraints/$(1).sdc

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

FLOW_COMMON = flow/flow.mk flow/open.tcl flow/sg13g2.tcl flow/rc.tcl $(KIT_MK)

# one level: $(call flow_level,LEVEL,SHORT,EXTRA_INPUTS)
define flow_level
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth/$(1).v flow/floorplan_$(2).tcl flow/tracks.tcl \
		flow/check_macros.tcl flow/$(1).cfg.tcl constraints/$(1).sdc $(FLOW_COMMON) $(3)
	$$(call flow_run,$(1),flow/floorplan_$(2).tcl,$$<,floorplan)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/floorplan.odb flow/scan.tcl
	$$(call flow_run,$(1),flow/scan.tcl,$$<,scan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/scan.odb flow/pdn_$(2).tcl flow/check_supply.tcl
	$$(call flow_run,$(1),flow/pdn_$(2).tcl,$$<,pdn)

$(BUILD)/$(1)/gpl.odb $(BUILD)/$(1)/gpl.def $(BUILD)/$(1)/gpl.v &: $(BUILD)/$(1)/pdn.odb flow/gpl.tcl
	$$(call flow_run,$(1),flow/gpl.tcl,$$<,gpl)

$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v &: $(BUILD)/$(1)/gpl.odb flow/place.tcl
	$$(call flow_run,$(1),flow/place.tcl,$$<,place)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.def flow/picture.tcl
	$$(call flow_picture,$(1),$$<,$$@)

.PHONY: $(2)-floorplan $(2)-scan $(2)-pdn $(2)-gpl $(2)-place $(2)-picture
$(2)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(2)-scan: $(BUILD)/$(1)/scan.odb
$(2)-pdn: $(BUILD)/$(1)/pdn.odb
$(2)-gpl: $(BUILD)/$(1)/gpl.odb
$(2)-place: $(BUILD)/$(1)/place.odb
$(2)-picture: $(BUILD)/$(1)/place.png

# A stage is repeated from the checkpoint before it, and later ones follow as asked.
rerun-$(2)-%:
	rm -f $(BUILD)/$(1)/$$*.odb $(BUILD)/$(1)/$$*.def $(BUILD)/$(1)/$$*.v
	$$(MAKE) $(2)-$$*
endef

$(eval $(call flow_level,echo_part,part,))
$(eval $(call flow_level,echo_top,top,$(PART_VIEWS)/echo_part.lef $(PART_VIEWS)/echo_part_slow.lib))

# partition views for the top, one corner a session
# The abstract is written in the slow session.
$(PART_VIEWS)/echo_part_slow.lib $(PART_VIEWS)/echo_part.lef &: $(BUILD)/echo_part/place.odb flow/views.tcl
	$(call flow_run,echo_part,flow/views.tcl,$<,views_slow,VIEW_CORNER=slow)

$(PART_VIEWS)/echo_part_typ.lib $(PART_VIEWS)/echo_part_fast.lib: $(PART_VIEWS)/echo_part_%.lib: \
		$(BUILD)/echo_part/place.odb flow/views.tcl
	$(call flow_run,echo_part,flow/views.tcl,$<,views_$*,VIEW_CORNER=$* FLOW_LIBS="$(VIEW_LIBS_$*)")

.PHONY: part-views flow-part flow-top ci-flow-part
part-views: $(PART_CORNERS:%=$(PART_VIEWS)/echo_part_%.lib) $(PART_VIEWS)/echo_part.lef

# flow-part: the partition through placement, with its views and picture
flow-part: part-place part-views part-picture

# flow-top: the top through placement, with its picture
flow-top: top-place top-picture

# ci-flow-part: the partition from synthesis through global placement, with its checks
ci-flow-part: part-gpl

# Keep-outs are judged on legal placement, so the check reads the placed stage.
CHECK_STAGE ?= place
check_floorplan = CHECK_LEVEL=$(1) CHECK_INPUT=$(2) CHECK_LIMITS=signoff/$(1).limits.toml \
	CHECK_ALLOWED="$(SRAM_ALLOWED)" CHECK_LEFS="$(FLOW_LEFS_$(1))" $(PNR) scripts/check_floorplan.tcl

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-fails

# check-floorplan-part: hold the placed partition and its settings to the floorplan and scan targets
check-floorplan-part: $(BUILD)/echo_part/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	$(call check_floorplan,echo_part,$<)

# check-floorplan-top: the same for the top
check-floorplan-top: $(BUILD)/echo_top/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	$(call check_floorplan,echo_top,$<)

# check-floorplan-fails: the check must refuse a partition with one pattern strip turned
TURNED := $(BUILD)/echo_part/turned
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
