# Descriptor parity (release 1.2): patched copies of the sources, their synthesis and the ECO on the routed top

# Release 1.1's sources stay as they are. The patches in eco/eco1 are applied
# to a copy in build/eco1, whose RTL is the ECO's reference design.
ECO1 := $(BUILD)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(RTL) $(wildcard model/*.py) tb/echo_tb.sv tb/run.sh
ECO1_RTL_LIB = $(patsubst $(RTL_DIR)/%,$(ECO1)/rtl/%,$(RTL_LIB))
ECO1_RTL_PART = $(patsubst $(RTL_DIR)/%,$(ECO1)/rtl/%,$(RTL_PART))
ECO1_RTL_TOP = $(patsubst $(RTL_DIR)/%,$(ECO1)/rtl/%,$(RTL_TOP))
ECO1_RTL = $(ECO1_RTL_LIB) $(ECO1_RTL_PART) $(ECO1_RTL_TOP)

.PHONY: eco1-sources eco1-synth eco1-eq-synth

# eco1-sources: copy rtl/, model/ and tb/ to build/eco1 and apply the ECO's patches
eco1-sources: $(ECO1)/patched

# The copy is made beside the old one and swapped in whole, so a failed patch leaves no half-patched tree.
$(ECO1)/patched: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1/eco1.mk
	rm -rf $(ECO1).new && mkdir -p $(ECO1).new
	cp -r $(RTL_DIR) $(ECO1).new/rtl
	cp -r model tb $(ECO1).new/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO1).new < $$patch; \
	done
	! find $(ECO1).new -name '*.rej' -o -name '*.orig' | grep .
	rm -rf $(ECO1)/rtl $(ECO1)/model $(ECO1)/tb && mkdir -p $(ECO1)
	mv $(ECO1).new/rtl $(ECO1).new/model $(ECO1).new/tb $(ECO1)/ && rm -rf $(ECO1).new
	printf '%s\n' $(ECO1_PATCHES) > $@

# The copy's file lists follow the released ones, so the patched files exist once the copy is made.
$(ECO1_RTL): $(ECO1)/patched

# eco1-synth: synthesize the patched top, the reference of the ECO's equivalence
ECO1_TOP := $(BUILD)/echo_top_eco1
$(ECO1_TOP)/synth/echo_top.v: ECHO_GRADE = $(LAYOUT_GRADE)
eco1-synth: $(ECO1_TOP)/synth/echo_top.v

$(ECO1_TOP)/synth/echo_top.v: $(ECO1)/patched $(KIT_MK) constraints/echo_top.sdc constraints/grades.tcl tools/synth.tcl
	@echo "synthesis: echo_top with the ECO's patches"
	@$(call SYNTH,echo_top,$(@D),constraints/echo_top.sdc,$(ECO1_RTL),core_rst_n,echo_part)

# eco1-eq-synth: prove the patched top's netlist equal to the patched RTL
eco1-eq-synth: $(ECO1_TOP)/eq-synth/pass

$(ECO1_TOP)/eq-synth/pass: $(ECO1_TOP)/synth/echo_top.v tools/equiv.tcl
	@echo "equivalence: $@"
	@$(call EQUIV,echo_top,$(@D),$<,$(<D)/stages,$(ECO1_RTL),core_clk traj_clk,echo_part,0)

# the ECO on the routed top, into a folder of its own
# $(call eco1_run,SCRIPT,INPUT,STAGE,MORE_ENV)
eco1_run = @echo "echo_top_eco1: $(3) from $(2)" && mkdir -p $(ECO1_TOP)/logs && start=$$(date +%s) && \
	{ FLOW_LEVEL=echo_top FLOW_OUT=$(ECO1_TOP) FLOW_INPUT=$(2) ECHO_GRADE=$(LAYOUT_GRADE) \
	FLOW_LEFS="$(FLOW_LEFS_echo_top)" FLOW_LIBS="$(FLOW_LIBS_echo_top)" FLOW_SDC=$(FLOW_SDC_echo_top) \
	$(call corner_env,echo_top) $(4) $(PNR) $(1) > $(ECO1_TOP)/logs/$(3).log 2>&1 || \
	{ tail -n 40 $(ECO1_TOP)/logs/$(3).log; exit 1; }; } && \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(ECO1_TOP)/logs/runtime.txt

.PHONY: eco1-route
eco1-route: $(ECO1_TOP)/final.odb

$(ECO1_TOP)/final.odb $(ECO1_TOP)/final.def $(ECO1_TOP)/final.v &: $(BUILD)/echo_top/final.odb eco/eco1/parity.tcl \
		$(FLOW_COMMON) flow/corners.tcl
	$(call eco1_run,eco/eco1/parity.tcl,$<,parity)

# parasitics, reports, GDS and picture, by the base flow's own scripts
$(ECO1_TOP)/final.spef: $(ECO1_TOP)/final.odb flow/final.tcl
	$(call eco1_run,flow/final.tcl,$<,final,FLOW_RCX=$(FLOW_RCX))

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def flow/gds.py $(filter %.gds,$(FLOW_GDS_echo_top))
	@echo "echo_top_eco1: GDS from $<"
	@$(PYTHON_EXE) flow/gds.py --def $< --top echo_top --tech $(STREAM_TECH) --map $(STREAM_MAP) \
		--lef $(abspath $(FLOW_LEFS_echo_top)) --gds $(FLOW_GDS_echo_top) --out $@ > $(ECO1_TOP)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(ECO1_TOP)/logs/gds.log; exit 1; }

$(ECO1_TOP)/final.png: $(ECO1_TOP)/final.def flow/picture.tcl
	@echo "echo_top_eco1: picture of $<"
	@FLOW_LEFS="$(FLOW_LEFS_echo_top)" FLOW_INPUT=$< PICTURE_OUT=$@ PICTURE_PIXELS=800 \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
		openroad -no_splash -exit flow/picture.tcl > $(ECO1_TOP)/logs/picture.log 2>&1 || \
		{ tail -n 20 $(ECO1_TOP)/logs/picture.log; exit 1; }

.PHONY: eco1-final eco1-views
# eco1-final: the ECO'd top with its parasitics, reports, GDS and picture
eco1-final: $(ECO1_TOP)/final.odb $(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef \
	$(ECO1_TOP)/final.gds $(ECO1_TOP)/final.png

# timing views and abstract, one corner a session
$(ECO1_TOP)/views/echo_top_slow.lib $(ECO1_TOP)/views/echo_top.lef &: $(ECO1_TOP)/final.odb $(ECO1_TOP)/final.spef flow/views.tcl
	$(call eco1_run,flow/views.tcl,$<,views_slow,VIEW_CORNER=slow FLOW_LIBS="$(CORNER_LIBS_echo_top_slow)" FLOW_CORNERS=)

$(ECO1_TOP)/views/echo_top_typ.lib $(ECO1_TOP)/views/echo_top_fast.lib: $(ECO1_TOP)/views/echo_top_%.lib: \
		$(ECO1_TOP)/final.odb $(ECO1_TOP)/final.spef flow/views.tcl
	$(call eco1_run,flow/views.tcl,$<,views_$*,VIEW_CORNER=$* FLOW_LIBS="$(CORNER_LIBS_echo_top_$*)" FLOW_CORNERS=)

# hand-off views of the ECO'd top, named as the top's own
ECO1_HANDOFF := $(HANDOFF)/echo_top_eco1
ECO1_HANDOFF_FILES := $(addprefix $(ECO1_HANDOFF)/echo_top,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(grade)_$(mode)_%.sdc))))

$(ECO1_HANDOFF)/echo_top.gds: $(ECO1_TOP)/final.gds
	$(handoff_copy)
$(ECO1_HANDOFF)/echo_top.v: $(ECO1_TOP)/final.v
	$(handoff_copy)
$(ECO1_HANDOFF)/echo_top.spef: $(ECO1_TOP)/final.spef
	$(handoff_copy)
$(ECO1_HANDOFF)/echo_top.lef: $(ECO1_TOP)/views/echo_top.lef
	$(handoff_copy)
$(ECO1_HANDOFF)/echo_top_%.lib: $(ECO1_TOP)/views/echo_top_%.lib
	$(handoff_copy)

# $(call eco1_handoff_sdc,GRADE,MODE,CORNER)
define eco1_handoff_sdc
$(ECO1_HANDOFF)/echo_top_$(1)_$(2)_$(3).sdc: $(ECO1_TOP)/final.odb $(ECO1_TOP)/final.spef constraints/echo_top_$(2).sdc \
		constraints/grades.tcl flow/handoff_sdc.tcl $(CORNER_LIBS_echo_top_$(3))
	$$(call eco1_run,flow/handoff_sdc.tcl,$$<,sdc_$(1)_$(2)_$(3),FLOW_LIBS="$(CORNER_LIBS_echo_top_$(3))" ECHO_GRADE=$(1) \
		HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=constraints/echo_top_$(2).sdc HANDOFF_SDC=$$@)
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call eco1_handoff_sdc,$(grade),$(mode),$(corner))))))

# eco1-views: hand-off views of the ECO'd top in build/handoff/echo_top_eco1
eco1-views: $(ECO1_HANDOFF_FILES)
	@ls -1 $(ECO1_HANDOFF)

# eco1-picture: the ECO's cells in lane 1's part of the east strip, other standard cells left out
.PHONY: eco1-picture
eco1-picture: $(ECO1_TOP)/lane1.png

$(ECO1_TOP)/lane1.png: $(ECO1_TOP)/final.def eco/eco1/picture.tcl
	@echo "echo_top_eco1: picture of lane 1's parity cells"
	@FLOW_LEFS="$(FLOW_LEFS_echo_top)" FLOW_INPUT=$< PICTURE_OUT=$@ PICTURE_PIXELS=400 PICTURE_AREA="2380 2660 2532 3150" \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
		openroad -no_splash -exit eco/eco1/picture.tcl > $(ECO1_TOP)/logs/lane1_picture.log 2>&1 || \
		{ tail -n 20 $(ECO1_TOP)/logs/lane1_picture.log; exit 1; }
