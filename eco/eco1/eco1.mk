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
