# Hand-off views of both levels, one folder a level

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := echo_part echo_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := $(PART_CORNERS)

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc)))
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

# Resolved constraints, one session for each mode and corner. The port
# budgets count from the register nearest the mean clock arrival, which is
# another register at each corner, so every corner gets its own file.
# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1)_$(2).sdc \
		flow/handoff_sdc.tcl $(CORNER_LIBS_$(1)_$(3))
	$$(call flow_run,$(1),flow/handoff_sdc.tcl,$$<,sdc_$(2)_$(3),FLOW_LIBS="$(CORNER_LIBS_$(1)_$(3))" \
		HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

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
