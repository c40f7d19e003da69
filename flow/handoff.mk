# Hand-off views of both levels, one folder a level, and the checks that read them back

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := echo_part echo_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := $(PART_CORNERS)

# One layout serves both grades, so each level has one GDS, LEF, netlist and
# SPEF, Liberty for each corner, and an SDC for each grade, mode and corner.
# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(grade)_$(mode)_%.sdc))))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff_copy = @mkdir -p $(@D) && cp $< $@

# The platform's extraction rules hold a single model, so the level's one
# extraction is handed over as it is, for every corner.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	$$(handoff_copy)
endef

# Resolved constraints, one session for each grade, mode and corner. The
# port budgets count from the register nearest the mean clock arrival, which
# is another register at each corner, so every corner gets its own file.
# $(call handoff_sdc,LEVEL,GRADE,MODE,CORNER)
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3)_$(4).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1)_$(3).sdc \
		constraints/grades.tcl flow/handoff_sdc.tcl $(CORNER_LIBS_$(1)_$(4))
	$$(call flow_run,$(1),flow/handoff_sdc.tcl,$$<,sdc_$(2)_$(3)_$(4),FLOW_LIBS="$(CORNER_LIBS_$(1)_$(4))" ECHO_GRADE=$(2) \
		HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_MODE_SDC=constraints/$(1)_$(3).sdc HANDOFF_SDC=$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(eval $(call handoff_sdc,$(level),$(grade),$(mode),$(corner)))))))

# views: hand-off views of both levels in build/handoff, one folder a level
# Files that an earlier build left there and that are no longer made are removed.
views: $(HANDOFF_FILES)
	@for level in $(HANDOFF_LEVELS); do \
		for file in $(HANDOFF)/$$level/*; do \
			case " $(HANDOFF_FILES) " in \
				*" $$file "*) ;; \
				*) rm -f $$file; echo "views: removed the stale $$file";; \
			esac; \
		done; \
	done
	@ls -1 $(HANDOFF)/*

# pin-table: list each level's pins by edge and layer, and its supply stripes, from its hand-off LEF
.PHONY: pin-table
pin-table: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef) scripts/lef_pins.tcl
	@mkdir -p $(VIEW_CHECKS)
	@for level in $(HANDOFF_LEVELS); do \
		tclsh scripts/lef_pins.tcl $(HANDOFF)/$$level/$$level.lef $$level | tee $(VIEW_CHECKS)/$${level}_pins.txt; \
		echo; \
	done

# spare-list: list each routed level's spare groups in doc/ for the integration notes
SPARE_LISTS := $(HANDOFF_LEVELS:%=doc/spares_%.csv)
.PHONY: spare-list
spare-list: $(SPARE_LISTS)

doc/spares_%.csv: $(BUILD)/%/final.def scripts/spare_list.py
	$(PYTHON_EXE) scripts/spare_list.py --def $< --out $@

# checks of the views
VIEW_CHECKS := $(BUILD)/checks/views
VIEW_KIT_GDS = $(STD_GDS) $(SRAM_GDS)

# The checks read each level's views from VIEWS_LEVEL and the top's GDS from
# VIEW_TOP_GDS, so that an ECO can point them at its own, named as the base's.
VIEWS_echo_part := $(HANDOFF)/echo_part
VIEWS_echo_top := $(HANDOFF)/echo_top
VIEW_TOP_GDS = $(VIEWS_echo_top)/echo_top.gds
VIEW_FILES = $(foreach level,$(HANDOFF_LEVELS),$(patsubst $(HANDOFF)/$(level)/%,$(VIEWS_$(level))/%,$(call handoff_files,$(level))))

# $(call view_sdc_file,LEVEL,GRADE,MODE,CORNER)
view_sdc_file = $(VIEWS_$(1))/$(1)_$(2)_$(3)_$(4).sdc

# A session reads the level's hand-off netlist, abstract, Liberty and
# parasitics, and the top reads the partition's hand-off LEF and Liberty,
# or the Liberty given as BLOCK_LIB.
# $(call view_env,LEVEL,MODE,CORNER,SDC,FIGURES,BLOCK_LIB,GRADE)
view_env = env ECHO_GRADE=$(7) VIEW_TOP=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(4) VIEW_FIGURES=$(5) VIEW_MESSAGES=$(PNR_MESSAGES) \
	VIEW_NETLIST=$(VIEWS_$(1))/$(1).v VIEW_SPEF=$(VIEWS_$(1))/$(1).spef \
	VIEW_OWN_LEF=$(VIEWS_$(1))/$(1).lef VIEW_OWN_LIB=$(VIEWS_$(1))/$(1)_$(3).lib \
	$(if $(filter echo_top,$(1)), \
		VIEW_LEFS="$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(VIEWS_echo_part)/echo_part.lef" \
		VIEW_LIBS="$(VIEW_LIBS_$(3)) $(or $(strip $(6)),$(VIEWS_echo_part)/echo_part_$(3).lib)" \
		VIEW_BLOCK=echo_part VIEW_BLOCK_LEF=$(VIEWS_echo_part)/echo_part.lef \
		VIEW_BLOCK_LIB=$(or $(strip $(6)),$(VIEWS_echo_part)/echo_part_$(3).lib), \
		VIEW_LEFS="$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)" VIEW_LIBS="$(VIEW_LIBS_$(3))")

# The source SDC is read at the grade as sign-off reads it, and only its
# failures are shown. The resolved SDC must then read cleanly and give the
# same figures.
# $(call view_timing,LEVEL,GRADE,MODE,CORNER,FOLDER,RESOLVED_SDC,BLOCK_LIB)
view_source = $(RUN_CHECK) $(5)/$(1)_$(3)_$(4)_source.log '^views ' \
	$(call view_env,$(1),$(3),$(4),constraints/$(1)_$(3).sdc,$(5)/$(1)_$(3)_$(4)_source.txt,$(7),$(2)) \
	$(CHECK_PNR) scripts/check_views.tcl | grep -Ev '^(PASS|INFO) '
view_timing = echo "== $(1) at $(2) MHz, $(3) at $(4)"; \
	$(call view_source,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) && \
	$(RUN_CHECK) $(5)/$(1)_$(3)_$(4).log '^views ' \
	$(call view_env,$(1),$(3),$(4),$(6),$(5)/$(1)_$(3)_$(4).txt,$(7),$(2)) VIEW_BASELINE=$(5)/$(1)_$(3)_$(4)_source.txt \
	$(CHECK_PNR) scripts/check_views.tcl

# $(call view_gds,LEVEL,GDS,FOLDER,NETLISTS,BLOCKS)
view_gds = echo "== GDS of $(1)"; \
	$(RUN_CHECK) $(3)/$(1).log '^gds ' $(PYTHON_EXE) scripts/check_gds.py --gds $(2) --top $(1) \
	--lef $(VIEWS_$(1))/$(1).lef --netlists $(4) --kit $(VIEW_KIT_GDS) $(if $(5),--blocks $(5))

.PHONY: check-views check-views-timing check-views-eq check-views-gds check-views-fails

# check-views: read back every hand-off view on its own; fails when any check fails
check-views:
	@failed=; \
	$(MAKE) --no-print-directory check-views-timing || failed="$$failed timing"; \
	$(MAKE) --no-print-directory check-views-eq || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory check-views-gds || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL in$$failed"; exit 1; fi; \
	echo "check-views: PASS, every view read back and checked"

# check-views-timing: netlist, LEF, Liberty, SPEF and resolved SDC of each level, each grade and mode at each corner
# The sessions of a grade write to build/checks/GRADE/views.
check-views-timing: $(VIEW_FILES) scripts/check_views.tcl scripts/run_check.sh $(PNR_MESSAGES) constraints/grades.tcl
	@failed=; \
	$(foreach grade,$(CHECK_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		{ $(call view_timing,$(level),$(grade),$(mode),$(corner),$(CHECKS)/$(grade)/views,$(call view_sdc_file,$(level),$(grade),$(mode),$(corner))) \
			|| failed="$$failed $(level)/$(grade)/$(mode)/$(corner)"; }; )))) \
	if [ -n "$$failed" ]; then echo "check-views-timing: FAIL in$$failed"; exit 1; fi; \
	echo "check-views-timing: PASS for both levels at $(CHECK_GRADES) MHz in both modes at every corner"

# check-views-eq: prove each level's hand-off netlist equal to the RTL
check-views-eq: $(VIEW_CHECKS)/eq-echo_part/pass $(VIEW_CHECKS)/eq-echo_top/pass
	@cat $^

# The partition's reference is its RTL with the stages of its synthesis. An
# ECO gives its patched RTL, its own synthesis's stages and that netlist.
VIEW_EQ_RTL_echo_part = $(RTL_LIB) $(RTL_PART)
VIEW_EQ_STAGES_echo_part := $(BUILD)/echo_part/synth/stages
VIEW_EQ_SYNTH_echo_part :=
$(VIEW_CHECKS)/eq-echo_part/pass: $(VIEWS_echo_part)/echo_part.v tools/equiv.tcl $(VIEW_EQ_SYNTH_echo_part)
	@echo "equivalence: $<"
	@$(call EQUIV,echo_part,$(@D),$<,$(VIEW_EQ_STAGES_echo_part),$(VIEW_EQ_RTL_echo_part),core_clk,,1)

$(VIEW_CHECKS)/eq-echo_top/pass: $(VIEWS_echo_top)/echo_top.v tools/equiv.tcl
	@echo "equivalence: $<"
	@$(EQ_TOP_PLACED)

# check-views-gds: stream each GDS and hold its cells to the netlists, the abstract and the partition's own GDS
check-views-gds: $(VIEW_FILES) $(VIEW_TOP_GDS) scripts/check_gds.py scripts/run_check.sh
	@failed=; \
	{ $(call view_gds,echo_part,$(VIEWS_echo_part)/echo_part.gds,$(VIEW_CHECKS)/gds,$(VIEWS_echo_part)/echo_part.v,) \
		|| failed="$$failed echo_part"; }; \
	{ $(call view_gds,echo_top,$(VIEW_TOP_GDS),$(VIEW_CHECKS)/gds,$(VIEWS_echo_top)/echo_top.v \
		$(VIEWS_echo_part)/echo_part.v,$(VIEWS_echo_part)/echo_part.gds) || failed="$$failed echo_top"; }; \
	if [ -n "$$failed" ]; then echo "check-views-gds: FAIL at$$failed"; exit 1; fi; \
	echo "check-views-gds: PASS at both levels"

# check-views-fails: each check of the views refuses its bad input
# A renamed port in a resolved SDC, the slow corner's SDC timed at the fast
# corner, the 115 MHz SDC read back against the 135 MHz source, a partition
# Liberty with a renamed pin, a partition netlist with one gate changed, and
# a top GDS whose partition cell is missing.
VIEW_BAD := $(VIEW_CHECKS)/bad
VIEW_BAD_LIB := $(VIEW_BAD)/echo_part_slow.lib
VIEW_BAD_EQUIV = $(call EQUIV,echo_part,$(VIEW_BAD)/eq,$(VIEW_BAD)/echo_part.v,$(BUILD)/echo_part/synth/stages,$(RTL_LIB) $(RTL_PART),core_clk,,1)
check-views-fails: $(HANDOFF_FILES) scripts/check_views.tcl scripts/check_gds.py scripts/run_check.sh $(PNR_MESSAGES) \
		tools/equiv.tcl
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	@sed 's/get_ports {in_valid}/get_ports {in_valid_renamed}/' $(HANDOFF)/echo_part/echo_part_135_func_slow.sdc \
		> $(VIEW_BAD)/echo_part_135_func_slow.sdc
	@! cmp -s $(HANDOFF)/echo_part/echo_part_135_func_slow.sdc $(VIEW_BAD)/echo_part_135_func_slow.sdc
	@if $(call view_timing,echo_part,135,func,slow,$(VIEW_BAD)/port,$(VIEW_BAD)/echo_part_135_func_slow.sdc); then \
		echo "check-views-fails: the renamed port passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +sdc ' $(VIEW_BAD)/port/echo_part_func_slow.log || { echo "check-views-fails: the SDC was not refused"; exit 1; }
	@if $(call view_timing,echo_part,135,func,fast,$(VIEW_BAD)/corner,$(HANDOFF)/echo_part/echo_part_135_func_slow.sdc); then \
		echo "check-views-fails: the slow SDC passed at the fast corner"; exit 1; \
	fi
	@grep -Eq '^FAIL +source ' $(VIEW_BAD)/corner/echo_part_func_fast.log || { echo "check-views-fails: the figures were not compared"; exit 1; }
	@if $(call view_timing,echo_part,135,func,slow,$(VIEW_BAD)/grade,$(HANDOFF)/echo_part/echo_part_115_func_slow.sdc); then \
		echo "check-views-fails: the 115 MHz SDC passed as the 135 MHz one"; exit 1; \
	fi
	@grep -Eq '^FAIL +source .*setup ' $(VIEW_BAD)/grade/echo_part_func_slow.log || \
		{ echo "check-views-fails: the grades were not told apart"; exit 1; }
	@sed 's/pin("lane_valid")/pin("lane_valid_renamed")/' $(HANDOFF)/echo_part/echo_part_slow.lib > $(VIEW_BAD_LIB)
	@! cmp -s $(HANDOFF)/echo_part/echo_part_slow.lib $(VIEW_BAD_LIB)
	@if $(call view_timing,echo_top,135,func,slow,$(VIEW_BAD)/liberty,$(HANDOFF)/echo_top/echo_top_135_func_slow.sdc,$(VIEW_BAD_LIB)); then \
		echo "check-views-fails: the renamed Liberty pin passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +cells .*echo_part: lane_valid' $(VIEW_BAD)/liberty/*.log || \
		{ echo "check-views-fails: the Liberty was not refused"; exit 1; }
	@sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(HANDOFF)/echo_part/echo_part.v > $(VIEW_BAD)/echo_part.v
	@! cmp -s $(HANDOFF)/echo_part/echo_part.v $(VIEW_BAD)/echo_part.v
	@if $(VIEW_BAD_EQUIV) > $(VIEW_BAD)/eq.log 2>&1; then \
		echo "check-views-fails: the changed gate was proved equal"; exit 1; \
	fi
	@grep -E '^equiv: ' $(VIEW_BAD)/eq.log
	@grep -q 'not proved equal (exit 1)' $(VIEW_BAD)/eq.log || { echo "check-views-fails: no difference was found"; exit 1; }
	@printf '%s\n' 'import sys' 'import klayout.db as db' 'layout = db.Layout()' 'layout.read(sys.argv[1])' \
		'cell = layout.cell("echo_part")' 'cell.clear()' 'cell.ghost_cell = True' 'layout.write(sys.argv[2])' > $(VIEW_BAD)/ghost.py
	@$(PYTHON_EXE) $(VIEW_BAD)/ghost.py $(HANDOFF)/echo_top/echo_top.gds $(VIEW_BAD)/echo_top.gds
	@if $(call view_gds,echo_top,$(VIEW_BAD)/echo_top.gds,$(VIEW_BAD)/gds,$(HANDOFF)/echo_top/echo_top.v \
		$(HANDOFF)/echo_part/echo_part.v,$(HANDOFF)/echo_part/echo_part.gds); then \
		echo "check-views-fails: the missing partition passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +references .*echo_part' $(VIEW_BAD)/gds/echo_top.log || { echo "check-views-fails: the GDS was not refused"; exit 1; }
	@echo "check-views-fails: the renamed port, the wrong corner, the wrong grade, the renamed pin, the changed gate and the missing partition all fail"

# The hand-off checks are own checks, and so are their bad inputs.
own-checks: check-views
own-checks-fails: check-views-fails
