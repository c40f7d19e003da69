# eco2 layout: the mute mapped onto the spare cells of the routed partition

ECO2_PART := $(BUILD)/echo_part_eco2
ECO2_TOP := $(BUILD)/echo_top_eco2

# $(call eco2_run,SCRIPT,INPUT,STAGE,MORE_ENV)
eco2_run = @echo "echo_part_eco2: $(3) from $(2)" && mkdir -p $(ECO2_PART)/logs && start=$$(date +%s) && \
	{ FLOW_DIR=flow FLOW_LEVEL=echo_part FLOW_OUT=$(ECO2_PART) FLOW_INPUT=$(2) ECHO_GRADE=$(LAYOUT_GRADE) \
	FLOW_LEFS="$(FLOW_LEFS_echo_part)" FLOW_LIBS="$(FLOW_LIBS_echo_part)" FLOW_SDC=$(FLOW_SDC_echo_part) \
	$(4) $(PNR) $(1) > $(ECO2_PART)/logs/$(3).log 2>&1 || \
	{ tail -n 40 $(ECO2_PART)/logs/$(3).log; exit 1; }; } && \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(ECO2_PART)/logs/runtime.txt

.PHONY: eco2-map eco2-route eco2-final

# eco2-map: the difference on the nearest free spares, with the touched nets' wires taken off
eco2-map: $(ECO2_PART)/patched.odb

$(ECO2_PART)/patched.odb $(ECO2_PART)/patched.def $(ECO2_PART)/eco2_nets.txt &: $(BUILD)/echo_part/final.odb eco/eco2/mute.tcl $(FLOW_COMMON) \
		$(ECO2_PART)/reports/eco2_mask_site.rpt
	$(call eco2_run,eco/eco2/mute.tcl,$<,map)

# eco2-route: the touched nets routed around every other wire, and spliced into the patched layout
eco2-route: $(ECO2_PART)/route.def

$(ECO2_PART)/held.def $(ECO2_PART)/routed.txt &: $(ECO2_PART)/patched.odb $(ECO2_PART)/eco2_nets.txt eco/eco2/hold_route.tcl
	$(call eco2_run,eco/eco2/hold_route.tcl,$<,held,ECO_NETS=$(ECO2_PART)/eco2_nets.txt)

$(ECO2_PART)/route.def: $(ECO2_PART)/patched.def $(ECO2_PART)/held.def $(ECO2_PART)/routed.txt eco/eco2/splice.py
	$(PYTHON_EXE) eco/eco2/splice.py --base $< --routed $(ECO2_PART)/held.def --nets $(ECO2_PART)/routed.txt --out $@

# eco2-final: the spliced layout checked and saved, with its parasitics, reports, GDS and picture
$(ECO2_PART)/final.odb $(ECO2_PART)/final.def $(ECO2_PART)/final.v &: $(ECO2_PART)/route.def eco/eco2/load.tcl
	$(call eco2_run,eco/eco2/load.tcl,$<,load)

$(ECO2_PART)/final.spef: $(ECO2_PART)/final.odb flow/final.tcl
	$(call eco2_run,flow/final.tcl,$<,final,$(call corner_env,echo_part) FLOW_RCX=$(FLOW_RCX))

$(ECO2_PART)/final.gds: $(ECO2_PART)/final.def flow/gds.py $(filter %.gds,$(FLOW_GDS_echo_part))
	@echo "echo_part_eco2: GDS from $<"
	@$(PYTHON_EXE) flow/gds.py --def $< --top echo_part --tech $(STREAM_TECH) --map $(STREAM_MAP) \
		--lef $(abspath $(FLOW_LEFS_echo_part)) --gds $(FLOW_GDS_echo_part) --out $@ > $(ECO2_PART)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(ECO2_PART)/logs/gds.log; exit 1; }

$(ECO2_PART)/final.png: $(ECO2_PART)/final.def flow/picture.tcl
	@echo "echo_part_eco2: picture of $<"
	@FLOW_LEFS="$(FLOW_LEFS_echo_part)" FLOW_INPUT=$< PICTURE_OUT=$@ PICTURE_PIXELS=800 \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
		openroad -no_splash -exit flow/picture.tcl > $(ECO2_PART)/logs/picture.log 2>&1 || \
		{ tail -n 20 $(ECO2_PART)/logs/picture.log; exit 1; }

# timing views and abstract of the ECO partition, one corner a session
$(ECO2_PART)/views/echo_part_slow.lib $(ECO2_PART)/views/echo_part.lef &: $(ECO2_PART)/final.odb $(ECO2_PART)/final.spef flow/views.tcl
	$(call eco2_run,flow/views.tcl,$<,views_slow,VIEW_CORNER=slow FLOW_LIBS="$(CORNER_LIBS_echo_part_slow)")

$(ECO2_PART)/views/echo_part_typ.lib $(ECO2_PART)/views/echo_part_fast.lib: $(ECO2_PART)/views/echo_part_%.lib: \
		$(ECO2_PART)/final.odb $(ECO2_PART)/final.spef flow/views.tcl
	$(call eco2_run,flow/views.tcl,$<,views_$*,VIEW_CORNER=$* FLOW_LIBS="$(CORNER_LIBS_echo_part_$*)")

ECO2_PART_VIEWS := $(addprefix $(ECO2_PART)/views/echo_part,.lef _slow.lib _typ.lib _fast.lib)

# eco2-final: the ECO partition with its parasitics, GDS, picture and views
eco2-final: $(ECO2_PART)/final.spef $(ECO2_PART)/final.gds $(ECO2_PART)/final.png $(ECO2_PART_VIEWS)

# eco2-synth: the patched RTL synthesized, the reference of sign-off's equivalence for the ECO
.PHONY: eco2-synth
eco2-synth: $(ECO2_PART)/synth/echo_part.v $(ECO2_TOP)/synth/echo_top.v

$(ECO2_PART)/synth/echo_part.v $(ECO2_TOP)/synth/echo_top.v: ECHO_GRADE = $(LAYOUT_GRADE)

$(ECO2_PART)/synth/echo_part.v: $(ECO2)/patched $(KIT_MK) constraints/echo_part.sdc constraints/grades.tcl tools/synth.tcl
	@echo "synthesis: echo_part with the ECO's patches"
	@$(call SYNTH,echo_part,$(@D),constraints/echo_part.sdc,$(ECO2_RTL_LIB) $(ECO2_RTL_PART),rst_n,)

$(ECO2_TOP)/synth/echo_top.v: $(ECO2)/patched $(KIT_MK) constraints/echo_top.sdc constraints/grades.tcl tools/synth.tcl
	@echo "synthesis: echo_top with the ECO's patches"
	@$(call SYNTH,echo_top,$(@D),constraints/echo_top.sdc,$(ECO2_RTL_LIB) $(ECO2_RTL_PART) $(ECO2_RTL_TOP),core_rst_n,echo_part)

# the top with four ECO partitions: its own layout is the base's, and the GDS merge takes the ECO partition
$(ECO2_TOP)/final.def: $(BUILD)/echo_top/final.def
	mkdir -p $(@D) && cp $< $@

$(ECO2_TOP)/final.v: $(BUILD)/echo_top/final.v
	mkdir -p $(@D) && cp $< $@

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(ECO2_PART)/final.gds flow/gds.py
	@echo "echo_top_eco2: GDS from $< with the ECO partition"
	@mkdir -p $(ECO2_TOP)/logs
	@$(PYTHON_EXE) flow/gds.py --def $< --top echo_top --tech $(STREAM_TECH) --map $(STREAM_MAP) \
		--lef $(abspath $(FLOW_LEFS_echo_part) $(ECO2_PART)/views/echo_part.lef) --gds $(STD_GDS) $(ECO2_PART)/final.gds \
		--out $@ > $(ECO2_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(ECO2_TOP)/logs/gds.log; exit 1; }

.PHONY: eco2-top
# eco2-top: the top's layout with the ECO partitions
eco2-top: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v $(ECO2_TOP)/final.gds

# eco2-clocks: clock arrival at every strip read register and east launch register, base against ECO, at both corners
ECO2_ARRIVALS := $(foreach design,base eco2,$(foreach corner,slow fast,$(ECO2_PART)/arrivals/$(design)_$(corner).txt))
$(ECO2_PART)/arrivals/base_%.txt: $(BUILD)/echo_part/final.odb $(BUILD)/echo_part/final.spef eco/eco2/arrivals.tcl
	@mkdir -p $(@D)
	$(call eco2_run,eco/eco2/arrivals.tcl,$<,arrivals_base_$*,FLOW_LIBS="$(CORNER_LIBS_echo_part_$*)" \
		FLOW_SDC=constraints/echo_part_func.sdc ARRIVAL_SPEF=$(BUILD)/echo_part/final.spef ARRIVAL_OUT=$@)
$(ECO2_PART)/arrivals/eco2_%.txt: $(ECO2_PART)/final.odb $(ECO2_PART)/final.spef eco/eco2/arrivals.tcl
	@mkdir -p $(@D)
	$(call eco2_run,eco/eco2/arrivals.tcl,$<,arrivals_eco2_$*,FLOW_LIBS="$(CORNER_LIBS_echo_part_$*)" \
		FLOW_SDC=constraints/echo_part_func.sdc ARRIVAL_SPEF=$(ECO2_PART)/final.spef ARRIVAL_OUT=$@)

.PHONY: eco2-clocks
eco2-clocks: $(ECO2_ARRIVALS) eco/eco2/compare_arrivals.py
	$(PYTHON_EXE) eco/eco2/compare_arrivals.py --dir $(ECO2_PART)/arrivals | tee $(ECO2_PART)/reports/eco2_clocks.rpt

# hand-off views of the ECO partition, named as the partition's own
ECO2_HANDOFF := $(HANDOFF)/echo_part_eco2
ECO2_HANDOFF_FILES := $(addprefix $(ECO2_HANDOFF)/echo_part,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(grade)_$(mode)_%.sdc))))

$(ECO2_HANDOFF)/echo_part.gds: $(ECO2_PART)/final.gds
	$(handoff_copy)
$(ECO2_HANDOFF)/echo_part.v: $(ECO2_PART)/final.v
	$(handoff_copy)
$(ECO2_HANDOFF)/echo_part.spef: $(ECO2_PART)/final.spef
	$(handoff_copy)
$(ECO2_HANDOFF)/echo_part.lef: $(ECO2_PART)/views/echo_part.lef
	$(handoff_copy)
$(ECO2_HANDOFF)/echo_part_%.lib: $(ECO2_PART)/views/echo_part_%.lib
	$(handoff_copy)

# $(call eco2_handoff_sdc,GRADE,MODE,CORNER)
define eco2_handoff_sdc
$(ECO2_HANDOFF)/echo_part_$(1)_$(2)_$(3).sdc: $(ECO2_PART)/final.odb $(ECO2_PART)/final.spef constraints/echo_part_$(2).sdc \
		constraints/grades.tcl flow/handoff_sdc.tcl $(CORNER_LIBS_echo_part_$(3))
	$$(call eco2_run,flow/handoff_sdc.tcl,$$<,sdc_$(1)_$(2)_$(3),FLOW_LIBS="$(CORNER_LIBS_echo_part_$(3))" ECHO_GRADE=$(1) \
		HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=constraints/echo_part_$(2).sdc HANDOFF_SDC=$$@)
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call eco2_handoff_sdc,$(grade),$(mode),$(corner))))))

.PHONY: eco2-views
# eco2-views: hand-off views of the ECO partition in build/handoff/echo_part_eco2
eco2-views: $(ECO2_HANDOFF_FILES)
	@ls -1 $(ECO2_HANDOFF)

# eco2-clocks-fails: the comparison must refuse a strip read register moved by 20 ps
.PHONY: eco2-clocks-fails
eco2-clocks-fails: $(ECO2_ARRIVALS) eco/eco2/compare_arrivals.py
	rm -rf $(ECO2_PART)/arrivals_moved && cp -r $(ECO2_PART)/arrivals $(ECO2_PART)/arrivals_moved
	awk '!done && $$1 == "strip_read" {$$3 = $$3 + 0.020; done = 1} {print}' $(ECO2_PART)/arrivals/eco2_slow.txt \
		> $(ECO2_PART)/arrivals_moved/eco2_slow.txt
	! $(PYTHON_EXE) eco/eco2/compare_arrivals.py --dir $(ECO2_PART)/arrivals_moved
	@echo "eco2-clocks-fails: the comparison refused the moved strip read register"

.PHONY: eco2-inputs
# eco2-inputs: all that the ECO's sign-off configurations read
eco2-inputs: eco2-sources eco2-cases eco2-synth eco2-final eco2-top eco2-views eco2-top-views eco2-clocks eco2-paths

# eco2-top-same: the top's own layout of the ECO is the base's, byte for byte
# Sign-off refuses a frozen start that equals the final layout, so its table
# for the top compares the netlist, and this compares the layout.
.PHONY: eco2-top-same eco2-top-same-fails
eco2-top-same: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v
	cmp $(BUILD)/echo_top/final.def $(ECO2_TOP)/final.def
	cmp $(BUILD)/echo_top/final.v $(ECO2_TOP)/final.v
	@echo "eco2-top-same: the ECO top's DEF and netlist are the base's"

# eco2-top-same-fails: a DEF with one cell moved must be refused
eco2-top-same-fails: $(ECO2_TOP)/final.def
	mkdir -p $(ECO2_TOP)/moved
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "PLACED ( 100"); done = 1} {print}' \
		$(ECO2_TOP)/final.def > $(ECO2_TOP)/moved/final.def
	! cmp -s $(BUILD)/echo_top/final.def $(ECO2_TOP)/moved/final.def
	@echo "eco2-top-same-fails: the comparison refused the moved cell"

# eco2-paths: slack of the ECO's new paths, setup at slow and hold at fast, each grade and mode
ECO2_PATHS := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach check,setup hold, \
	$(ECO2_PART)/paths/$(grade)_$(mode)_$(check).txt)))
$(ECO2_PART)/paths/%.txt: $(ECO2_PART)/final.odb $(ECO2_PART)/final.spef eco/eco2/paths.tcl
	@mkdir -p $(@D)
	$(call eco2_run,eco/eco2/paths.tcl,$<,paths_$*,ECHO_GRADE=$(word 1,$(subst _, ,$*)) \
		FLOW_SDC=constraints/echo_part_$(word 2,$(subst _, ,$*)).sdc PATHS_CHECK=$(word 3,$(subst _, ,$*)) \
		FLOW_LIBS="$(CORNER_LIBS_echo_part_$(if $(filter setup,$(word 3,$(subst _, ,$*))),slow,fast))" \
		PATHS_SPEF=$(ECO2_PART)/final.spef PATHS_OUT=$@)

.PHONY: eco2-paths
eco2-paths: $(ECO2_PATHS)
	@for file in $(ECO2_PATHS); do echo "== $$(basename $$file .txt)"; cat $$file; done | tee $(ECO2_PART)/reports/eco2_paths.rpt

# the top's views with the ECO partitions' timing, one corner a session
ECO2_TOP_LEFS = $(FLOW_LEFS_echo_part) $(ECO2_PART)/views/echo_part.lef
ECO2_TOP_LIBS_slow = $(VIEW_LIBS_slow) $(ECO2_PART)/views/echo_part_slow.lib
ECO2_TOP_LIBS_typ = $(VIEW_LIBS_typ) $(ECO2_PART)/views/echo_part_typ.lib
ECO2_TOP_LIBS_fast = $(VIEW_LIBS_fast) $(ECO2_PART)/views/echo_part_fast.lib

# $(call eco2_top_run,SCRIPT,INPUT,STAGE,MORE_ENV)
eco2_top_run = @echo "echo_top_eco2: $(3) from $(2)" && mkdir -p $(ECO2_TOP)/logs && \
	{ FLOW_LEVEL=echo_top FLOW_OUT=$(ECO2_TOP) FLOW_INPUT=$(2) ECHO_GRADE=$(LAYOUT_GRADE) \
	FLOW_LEFS="$(ECO2_TOP_LEFS)" FLOW_SDC=$(FLOW_SDC_echo_top) \
	$(4) $(PNR) $(1) > $(ECO2_TOP)/logs/$(3).log 2>&1 || \
	{ tail -n 40 $(ECO2_TOP)/logs/$(3).log; exit 1; }; }

$(ECO2_TOP)/final.odb: $(BUILD)/echo_top/final.odb
	mkdir -p $(@D) && cp $< $@

$(ECO2_TOP)/final.spef: $(BUILD)/echo_top/final.spef
	mkdir -p $(@D) && cp $< $@

$(ECO2_TOP)/views/echo_top_slow.lib $(ECO2_TOP)/views/echo_top.lef &: $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.spef \
		$(ECO2_PART_VIEWS) flow/views.tcl
	$(call eco2_top_run,flow/views.tcl,$<,views_slow,VIEW_CORNER=slow FLOW_LIBS="$(ECO2_TOP_LIBS_slow)")

$(ECO2_TOP)/views/echo_top_typ.lib $(ECO2_TOP)/views/echo_top_fast.lib: $(ECO2_TOP)/views/echo_top_%.lib: \
		$(ECO2_TOP)/final.odb $(ECO2_TOP)/final.spef $(ECO2_PART_VIEWS) flow/views.tcl
	$(call eco2_top_run,flow/views.tcl,$<,views_$*,VIEW_CORNER=$* FLOW_LIBS="$(ECO2_TOP_LIBS_$*)")

# hand-off views of the top with four ECO partitions
ECO2_TOP_HANDOFF := $(HANDOFF)/echo_top_eco2
ECO2_TOP_HANDOFF_FILES := $(addprefix $(ECO2_TOP_HANDOFF)/echo_top,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(grade)_$(mode)_%.sdc))))

$(ECO2_TOP_HANDOFF)/echo_top.gds: $(ECO2_TOP)/final.gds
	$(handoff_copy)
$(ECO2_TOP_HANDOFF)/echo_top.v: $(ECO2_TOP)/final.v
	$(handoff_copy)
$(ECO2_TOP_HANDOFF)/echo_top.spef: $(ECO2_TOP)/final.spef
	$(handoff_copy)
$(ECO2_TOP_HANDOFF)/echo_top.lef: $(ECO2_TOP)/views/echo_top.lef
	$(handoff_copy)
$(ECO2_TOP_HANDOFF)/echo_top_%.lib: $(ECO2_TOP)/views/echo_top_%.lib
	$(handoff_copy)

# $(call eco2_top_handoff_sdc,GRADE,MODE,CORNER)
define eco2_top_handoff_sdc
$(ECO2_TOP_HANDOFF)/echo_top_$(1)_$(2)_$(3).sdc: $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.spef constraints/echo_top_$(2).sdc \
		constraints/grades.tcl flow/handoff_sdc.tcl $(ECO2_PART_VIEWS)
	$$(call eco2_top_run,flow/handoff_sdc.tcl,$$<,sdc_$(1)_$(2)_$(3),FLOW_LIBS="$(ECO2_TOP_LIBS_$(3))" ECHO_GRADE=$(1) \
		HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=constraints/echo_top_$(2).sdc HANDOFF_SDC=$$@)
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call eco2_top_handoff_sdc,$(grade),$(mode),$(corner))))))

.PHONY: eco2-top-views
# eco2-top-views: hand-off views of the top with four ECO partitions in build/handoff/echo_top_eco2
eco2-top-views: $(ECO2_TOP_HANDOFF_FILES)
	@ls -1 $(ECO2_TOP_HANDOFF)

# eco2-mask-site: the base's slack at the places the mask could sit, at 135 MHz, before the mapping
.PHONY: eco2-mask-site
eco2-mask-site: $(ECO2_PART)/reports/eco2_mask_site.rpt
	@cat $<

$(ECO2_PART)/reports/eco2_mask_site.rpt: $(BUILD)/echo_part/final.odb $(BUILD)/echo_part/final.spef eco/eco2/mask_site.tcl
	@mkdir -p $(@D)
	$(call eco2_run,eco/eco2/mask_site.tcl,$<,mask_site,ECHO_GRADE=135 FLOW_SDC=constraints/echo_part_func.sdc \
		SITE_SPEF=$(BUILD)/echo_part/final.spef SITE_OUT=$@)

# eco2-picture: the used spares and the ECO's routed nets over the partition's macros
.PHONY: eco2-picture
eco2-picture: $(ECO2_PART)/eco2.png

$(ECO2_PART)/eco2.png: $(ECO2_PART)/final.def $(ECO2_PART)/routed.txt eco/eco2/picture.tcl
	@echo "echo_part_eco2: picture of the ECO"
	@FLOW_LEFS="$(FLOW_LEFS_echo_part)" FLOW_INPUT=$< PICTURE_NETS=$(ECO2_PART)/routed.txt PICTURE_OUT=$@ PICTURE_PIXELS=800 \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
		openroad -no_splash -exit eco/eco2/picture.tcl > $(ECO2_PART)/logs/eco2_picture.log 2>&1 || \
		{ tail -n 20 $(ECO2_PART)/logs/eco2_picture.log; exit 1; }

include eco/eco2/checks.mk
