# Own sign-off checks on the routed levels: scan shift, flat timing, port registers and outline

CHECKS := $(BUILD)/checks
RUN_CHECK := scripts/run_check.sh

# routed levels
PART_NETLIST := $(BUILD)/echo_part/final.v
PART_SPEF := $(BUILD)/echo_part/final.spef
PART_DEF := $(BUILD)/echo_part/final.def
TOP_NETLIST := $(BUILD)/echo_top/final.v
TOP_SPEF := $(BUILD)/echo_top/final.spef
TOP_DEF := $(BUILD)/echo_top/final.def
PART_GDS := $(BUILD)/echo_part/final.gds
TOP_GDS := $(BUILD)/echo_top/final.gds
PART_LEF := $(PART_VIEWS)/echo_part.lef
PARTITIONS := u_part0 u_part1 u_part2 u_part3
CHECK_MODES := func shift
CHECK_CORNERS := slow fast

.PHONY: scan-shift scan-shift-fails flat-timing flat-timing-fails port-clocks port-clocks-fails

# scan shift
# The trace writes each chain's clock and length, and the simulation then
# shifts a stream through every chain. The simulation runs even when the
# trace fails, so that a broken chain shows in both.
SCAN_VERILOG := $(KIT)/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_USED:%=$(SCAN_VERILOG)/%.v) \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call scan_shift,TOP,NETLISTS,FOLDER,DEFINES)
scan_shift = ( rm -rf $(3) && mkdir -p $(3) && status=0; \
	echo "== scan trace of $(1)"; \
	$(RUN_CHECK) $(3)/trace.log '^scan trace: ' env SCAN_TOP=$(1) SCAN_CHAINS=$(3)/chains.txt \
		SCAN_LEFS="$(FLOW_LEFS_echo_part)" SCAN_NETLISTS="$(2)" \
		$(CHECK_PNR) scripts/scan_shift.tcl || status=1; \
	echo "== scan shift of $(1)"; \
	if [ -s $(3)/chains.txt ]; then \
		printf '%s\n' -DFUNCTIONAL $(4) $(SCAN_MODELS) $(2) scripts/scan_shift_tb.sv > $(3)/files.f; \
		$(RUN_CHECK) $(3)/shift.log '^scan shift: ' \
			$(call SCAN_SIM,$(3)/files.f,+chains=$(3)/chains.txt) || status=1; \
	else \
		echo "FAIL  the trace wrote no chain table"; status=1; \
	fi; \
	exit $$status )

# scan-shift: shift a pseudo-random stream through every chain of the routed partition and top
# Shift runs at 25 MHz in either grade, so this check runs once.
scan-shift: $(PART_NETLIST) $(TOP_NETLIST) scripts/scan_shift.tcl scripts/scan_shift_tb.sv
	@failed=; \
	$(call scan_shift,echo_part,$(PART_NETLIST),$(CHECKS)/scan/echo_part,) || failed="$$failed echo_part"; \
	$(call scan_shift,echo_top,$(PART_NETLIST) $(TOP_NETLIST),$(CHECKS)/scan/echo_top,-DSCAN_TOP) || failed="$$failed echo_top"; \
	if [ -n "$$failed" ]; then echo "scan-shift: FAIL at$$failed"; exit 1; fi; \
	echo "scan-shift: PASS at both levels, on the one netlist of each that serves both grades"

# scan-shift-fails: a cut chain and a used spare flop on no chain must each fail
# Chain 1 of the partition is cut halfway, which the shift must fail, and a
# spare flop is put on core_clk but on no chain, which the trace must refuse.
SCAN_CUT := $(CHECKS)/scan-cut
SCAN_SPARE := $(CHECKS)/scan-spare
scan-shift-fails: $(PART_NETLIST) scripts/scan_shift_cut.tcl scripts/scan_shift.tcl scripts/scan_shift_tb.sv
	@rm -rf $(SCAN_CUT) && mkdir -p $(SCAN_CUT)
	@FAULT_LEFS="$(FLOW_LEFS_echo_part)" FAULT_INPUT=$(PART_NETLIST) FAULT_OUTPUT=$(SCAN_CUT)/echo_part.v \
		$(CHECK_PNR) scripts/scan_shift_cut.tcl > $(SCAN_CUT)/cut.log 2>&1 || { tail -n 20 $(SCAN_CUT)/cut.log; exit 1; }
	@grep '^cut: ' $(SCAN_CUT)/cut.log
	@if $(call scan_shift,echo_part,$(SCAN_CUT)/echo_part.v,$(SCAN_CUT)/check,); then \
		echo "scan-shift-fails: the cut chain passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +chain 1: ' $(SCAN_CUT)/check/shift.log || { echo "scan-shift-fails: the simulation did not fail chain 1"; exit 1; }
	@echo "scan-shift-fails: the cut chain fails the trace and the shift simulation"
	@rm -rf $(SCAN_SPARE) && mkdir -p $(SCAN_SPARE)
	@printf '%s\n' 'foreach lef {$(FLOW_LEFS_echo_part)} { read_lef $$lef }' \
		'read_verilog $(PART_NETLIST)' \
		'link_design echo_part' \
		'set block [ord::get_db_block]' \
		'foreach inst [$$block getInsts] {' \
		'    if {[string match spare_*_flop [$$inst getName]]} { set flop $$inst; break }' \
		'}' \
		'if {![info exists flop]} { error "no spare flop to use" }' \
		'[$$flop findITerm CLK] disconnect' \
		'[$$flop findITerm CLK] connect [[$$block findBTerm core_clk] getNet]' \
		'puts "used: [$$flop getName] on core_clk and on no chain"' \
		'write_verilog $(SCAN_SPARE)/echo_part.v' > $(SCAN_SPARE)/use.tcl
	@$(CHECK_PNR) $(SCAN_SPARE)/use.tcl > $(SCAN_SPARE)/use.log 2>&1 || { tail -n 20 $(SCAN_SPARE)/use.log; exit 1; }
	@grep '^used: ' $(SCAN_SPARE)/use.log
	@if $(RUN_CHECK) $(SCAN_SPARE)/trace.log '^scan trace: ' env SCAN_TOP=echo_part SCAN_CHAINS=$(SCAN_SPARE)/chains.txt \
		SCAN_LEFS="$(FLOW_LEFS_echo_part)" SCAN_NETLISTS=$(SCAN_SPARE)/echo_part.v $(CHECK_PNR) scripts/scan_shift.tcl; then \
		echo "scan-shift-fails: the used spare flop off the chains passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +coverage: .* such as spare_\w+_flop' $(SCAN_SPARE)/trace.log || \
		{ echo "scan-shift-fails: the coverage did not name the used spare flop"; exit 1; }
	@echo "scan-shift-fails: a used spare flop on no chain fails the coverage"

# flat timing
# The top is linked with its partitions' routed netlists and parasitics,
# one session for each grade, mode and corner.
# $(call timing_env,TOP,MODE,CORNER,SDC,GRADE)
timing_env = env ECHO_GRADE=$(5) TIMING_TOP=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LIBS="$(VIEW_LIBS_$(3))" \
	TIMING_LEFS="$(FLOW_LEFS_echo_part)" TIMING_SDC=$(4) \
	$(if $(filter echo_top,$(1)),TIMING_NETLISTS="$(PART_NETLIST) $(TOP_NETLIST)" TIMING_SPEF=$(TOP_SPEF) \
		TIMING_PARTITIONS="$(PARTITIONS)" TIMING_PARTITION_SPEF=$(PART_SPEF), \
		TIMING_NETLISTS="$(PART_NETLIST)" TIMING_SPEF=$(PART_SPEF))

# $(call flat_timing,MODE,CORNER,SDC,FOLDER,GRADE,ENDPOINTS)
# ENDPOINTS, if given, are ports or pins whose worst paths are judged one by one.
flat_timing = echo "== flat timing at $(5) MHz, $(1) at $(2)"; \
	$(RUN_CHECK) $(4)/$(1)_$(2).log '^flat timing ' \
	$(call timing_env,echo_top,$(1),$(2),$(3),$(5)) TIMING_REPORT=$(4)/$(1)_$(2).rpt \
	$(if $(6),TIMING_ENDPOINTS='$(6)') $(CHECK_PNR) scripts/flat_timing.tcl

TIMING_INPUTS := $(PART_NETLIST) $(PART_SPEF) $(TOP_NETLIST) $(TOP_SPEF) scripts/open_timing.tcl constraints/grades.tcl

.PHONY: $(GRADES:%=flat-timing-%) $(GRADES:%=port-clocks-%) check-outline check-outline-fails

# flat-timing: setup and hold of the top with its partitions flat, in both modes at both corners, at each grade
flat-timing: $(CHECK_GRADES:%=flat-timing-%)

# The router's new paths are judged on their own: the FIFO output bus into
# the farthest lane registers, the decode and release logic into the valid
# and hold registers, the FIFO read behind in_ready, and the parity ports.
FLAT_ENDPOINTS := u_route.g_lane?0?.*/D u_route.g_lane?3?.*/D u_route.part_valid*/D u_route.held*/D \
	u_route.pass*/D u_route.age*/D u_route.idle*/D u_fifo.head_*/D u_merge.g_lane*.parity*/D \
	desc_data[34] desc_data[162] desc_data[290] desc_data[418]

# flat-timing-115, flat-timing-135: the same at one grade, in build/checks/GRADE/flat
$(GRADES:%=flat-timing-%): flat-timing-%: $(TIMING_INPUTS) scripts/flat_timing.tcl \
		constraints/echo_top_func.sdc constraints/echo_top_shift.sdc
	@failed=; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
		{ $(call flat_timing,$(mode),$(corner),constraints/echo_top_$(mode).sdc,$(CHECKS)/$*/flat,$*,$(FLAT_ENDPOINTS)) \
			|| failed="$$failed $(mode)/$(corner)"; }; )) \
	if [ -n "$$failed" ]; then echo "flat-timing-$*: FAIL in$$failed"; exit 1; fi; \
	echo "flat-timing-$*: PASS in both modes at both corners, paths to $(CHECKS)/$*/flat/*.rpt"

# flat-timing-fails: core_clk at 80% of each grade's period must fail flat setup at the slow corner
FLAT_SHORT := $(CHECKS)/flat-short
flat-timing-fails: $(TIMING_INPUTS) scripts/flat_timing.tcl constraints/echo_top_func.sdc
	@rm -rf $(FLAT_SHORT) && mkdir -p $(FLAT_SHORT)
	@sed 's/^create_clock -name core_clk -period \$$core_period /create_clock -name core_clk -period [expr {0.8 * $$core_period}] /' \
		constraints/echo_top_func.sdc > $(FLAT_SHORT)/echo_top_func.sdc
	@grep -q -- '-period \[expr {0.8 \* \$$core_period}\] ' $(FLAT_SHORT)/echo_top_func.sdc || \
		{ echo "flat-timing-fails: the period was not replaced"; exit 1; }
	@for grade in $(CHECK_GRADES); do \
		if $(call flat_timing,func,slow,$(FLAT_SHORT)/echo_top_func.sdc,$(FLAT_SHORT)/$$grade,$$grade); then \
			echo "flat-timing-fails: the short period passed at $$grade MHz"; exit 1; \
		fi; \
		grep -Eq '^FAIL +setup ' $(FLAT_SHORT)/$$grade/func_slow.log || \
			{ echo "flat-timing-fails: setup did not fail at $$grade MHz"; exit 1; }; \
	done
	@echo "flat-timing-fails: core_clk at 80% of the period fails flat setup at $(CHECK_GRADES) MHz"

# port registers
# Each level is timed alone for its own ports, and the top with its
# partitions flat for its ports and the partitions' pins.
# $(call port_clocks,TOP,MODE,CORNER,FOLDER,GRADE)
port_clocks = echo "== port registers of $(1) at $(5) MHz, $(2) at $(3)"; \
	$(RUN_CHECK) $(4)/$(1)_$(2)_$(3).log '^port clocks ' \
	$(call timing_env,$(1),$(2),$(3),constraints/$(1)_$(2).sdc,$(5)) \
	$(CHECK_PNR) scripts/port_clocks.tcl

LEVELS_CHECKED := echo_part echo_top

# port-clocks: clock arrival at port registers at both levels, at each grade
port-clocks: $(CHECK_GRADES:%=port-clocks-%)

# port-clocks-115, port-clocks-135: the same at one grade, in build/checks/GRADE/ports
$(GRADES:%=port-clocks-%): port-clocks-%: $(TIMING_INPUTS) scripts/port_clocks.tcl \
		$(foreach level,$(LEVELS_CHECKED),$(foreach mode,$(CHECK_MODES),constraints/$(level)_$(mode).sdc))
	@failed=; \
	$(foreach level,$(LEVELS_CHECKED),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
		{ $(call port_clocks,$(level),$(mode),$(corner),$(CHECKS)/$*/ports,$*) \
			|| failed="$$failed $(level)/$(mode)/$(corner)"; }; ))) \
	if [ -n "$$failed" ]; then echo "port-clocks-$*: FAIL in$$failed"; exit 1; fi; \
	echo "port-clocks-$*: PASS at both levels"

# port-clocks-fails: a port register with 3 ns of extra clock latency must fail at each grade
# The in_ready register then stands far from the partition's mean arrival.
LATE := $(CHECKS)/late
port-clocks-fails: $(PART_NETLIST) $(PART_SPEF) constraints/echo_part_func.sdc constraints/grades.tcl \
		scripts/open_timing.tcl scripts/port_clocks.tcl
	@rm -rf $(LATE) && mkdir -p $(LATE)
	@cp constraints/echo_part_func.sdc $(LATE)/echo_part_func.sdc
	@printf '\n%s\n' 'set_clock_latency 3.0 [get_pins {u_inq.in_ready$$_DFF_PN0_/CLK}]' >> $(LATE)/echo_part_func.sdc
	@for grade in $(CHECK_GRADES); do \
		if echo "== port registers of echo_part at $$grade MHz with a late in_ready register"; \
			$(RUN_CHECK) $(LATE)/$$grade/echo_part_func_slow.log '^port clocks ' \
			$(call timing_env,echo_part,func,slow,$(LATE)/echo_part_func.sdc,$$grade) $(CHECK_PNR) scripts/port_clocks.tcl; then \
			echo "port-clocks-fails: the late register passed at $$grade MHz"; exit 1; \
		fi; \
		grep -Eq '^FAIL +core_clk ports .*u_inq\.in_ready' $(LATE)/$$grade/echo_part_func_slow.log || \
			{ echo "port-clocks-fails: the late register was not refused at $$grade MHz"; exit 1; }; \
	done
	@echo "port-clocks-fails: the late port register fails at $(CHECK_GRADES) MHz"

# parasitics-fails: a partition SPEF without one loaded net must fail the timing checks' annotation
# Outputs that drive nothing are left out of that count, so the dropped net
# is the first one with a load besides its driver.
BARE_NET := $(CHECKS)/bare-net
.PHONY: parasitics-fails
parasitics-fails: $(PART_NETLIST) $(PART_SPEF) constraints/echo_part_func.sdc constraints/grades.tcl \
		scripts/open_timing.tcl scripts/port_clocks.tcl
	@rm -rf $(BARE_NET) && mkdir -p $(BARE_NET)
	@awk '$$1 == "*D_NET" { section = $$0 "\n"; pins = 0; inside = 1; next } \
		inside { section = section $$0 "\n"; if ($$1 == "*I") pins++; \
			if ($$1 == "*END") { inside = 0; if (!dropped && pins >= 2) { dropped = 1 } else { printf "%s", section } } next } \
		{ print } END { exit !dropped }' $(PART_SPEF) > $(BARE_NET)/echo_part.spef || \
		{ echo "parasitics-fails: no loaded net to drop"; exit 1; }
	@if echo "== port registers of echo_part with one net's parasitics dropped"; \
		$(RUN_CHECK) $(BARE_NET)/echo_part_func_slow.log '^port clocks ' \
		$(call timing_env,echo_part,func,slow,constraints/echo_part_func.sdc,$(LAYOUT_GRADE)) \
		TIMING_SPEF=$(BARE_NET)/echo_part.spef $(CHECK_PNR) scripts/port_clocks.tcl; then \
		echo "parasitics-fails: the dropped net passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +parasitics +1 drivers without parasitics' $(BARE_NET)/echo_part_func_slow.log || \
		{ echo "parasitics-fails: the dropped net was not refused"; exit 1; }
	@echo "parasitics-fails: a loaded net without parasitics fails the annotation"

# routed floorplan and outline
# The routed DEFs go through the floorplan check and the outline measures,
# the top's with the partition abstract given as PART_LEF.
CHECK_LEFS_echo_part = $(FLOW_LEFS_echo_part)
CHECK_LEFS_echo_top = $(FLOW_LEFS_echo_part) $(PART_LEF)

# $(call floorplan,LEVEL,DEF,FOLDER)
floorplan = ( echo "== floorplan of $(1)"; status=0; \
	$(RUN_CHECK) $(3)/$(1)_floorplan.log '^check_floorplan: ' env $(call check_floorplan,$(1),$(2),$(CHECK_LEFS_$(1))) || status=1; \
	$(RUN_CHECK) $(3)/$(1)_outline.log '^outline: ' env OUTLINE_LEVEL=$(1) OUTLINE_INPUT=$(2) \
		OUTLINE_LEFS="$(CHECK_LEFS_$(1))" $(CHECK_PNR) scripts/outline.tcl || status=1; \
	exit $$status )

OUTLINE := $(CHECKS)/outline

# check-outline: the routed floorplan and outline of both levels, once for both grades
check-outline: $(PART_DEF) $(TOP_DEF) $(PART_LEF) scripts/outline.tcl scripts/check_floorplan.tcl
	@failed=; \
	{ $(call floorplan,echo_part,$(PART_DEF),$(OUTLINE)) || failed="$$failed echo_part"; }; \
	{ $(call floorplan,echo_top,$(TOP_DEF),$(OUTLINE)) || failed="$$failed echo_top"; }; \
	if [ -n "$$failed" ]; then echo "check-outline: FAIL at$$failed"; exit 1; fi; \
	echo "check-outline: PASS at both levels, whose one layout serves both grades"

# check-outline-fails: a widened channel and a wide die must each fail
# Moving u_part0 30 um north widens its channel past 40 um, and a die twice
# as wide loses the top's aspect.
MOVED := $(CHECKS)/moved
WIDE := $(CHECKS)/wide
check-outline-fails: $(TOP_DEF) $(PART_LEF) scripts/outline.tcl scripts/check_floorplan.tcl
	@rm -rf $(MOVED) $(WIDE) && mkdir -p $(MOVED) $(WIDE)
	@grep -q '^UNITS DISTANCE MICRONS 1000 ;' $(TOP_DEF) || { echo "check-outline-fails: the DEF is not in nanometres"; exit 1; }
	@awk '$$1 == "-" && $$2 == "u_part0" && $$3 == "echo_part" { $$8 += 30 * 1000; moved = 1 } { print } \
		END { exit !moved }' $(TOP_DEF) > $(MOVED)/echo_top.def || { echo "check-outline-fails: u_part0 not found"; exit 1; }
	@if $(call floorplan,echo_top,$(MOVED)/echo_top.def,$(MOVED)); then \
		echo "check-outline-fails: the moved partition passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +column .* um between u_part0 and u_part1' $(MOVED)/echo_top_floorplan.log || \
		{ echo "check-outline-fails: the channel was not refused"; exit 1; }
	@awk '$$1 == "DIEAREA" { $$7 *= 2; widened = 1 } { print } END { exit !widened }' $(TOP_DEF) > $(WIDE)/echo_top.def || \
		{ echo "check-outline-fails: no die area"; exit 1; }
	@if $(call floorplan,echo_top,$(WIDE)/echo_top.def,$(WIDE)); then \
		echo "check-outline-fails: the wide die passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +outline ' $(WIDE)/echo_top_outline.log || { echo "check-outline-fails: the aspect was not refused"; exit 1; }
	@echo "check-outline-fails: the widened channel and the wide die both fail"

# drc-extra-part, drc-extra-top: the kit's extra DRC rules on a routed level, once, in a folder of its own
# The configuration is the level's, with a copy of its shared part that switches the extra
# rules on, written at run time, so the committed one keeps the setting that every other
# run uses. The run time is kept beside the report.
# The top's run takes its partition as a black box only if the partition's sign-off report
# passed on the same GDS. Otherwise the deck reads four partitions flat, which ran out of
# memory, so the report is held to the GDS first and the run must name the black box.
# DRC_EXTRA_PART and DRC_EXTRA_TOP name the sign-off configurations, whose
# GDS must be PART_GDS and TOP_GDS.
DRC_EXTRA := $(BUILD)/drc-extra
DRC_EXTRA_JOBS ?= 4
DRC_EXTRA_PART := echo_part
DRC_EXTRA_TOP := echo_top
.PHONY: drc-extra-part drc-extra-top drc-extra-fails
drc-extra-part: $(PART_GDS) $(PART_DEF)
	$(call drc_extra,$(DRC_EXTRA_PART),)

drc-extra-top: $(TOP_GDS) $(TOP_DEF) scripts/block_report.py
	$(PYTHON_EXE) scripts/block_report.py --report $(BUILD)/signoff/$(DRC_EXTRA_PART)/report.json --gds $(PART_GDS)
	$(call drc_extra,$(DRC_EXTRA_TOP),echo_part)

# drc-extra-fails: a partition report whose run read another GDS must stop the top's run
DRC_EXTRA_BAD := $(DRC_EXTRA)/bad
drc-extra-fails: $(BUILD)/echo_part/final.gds scripts/block_report.py
	@rm -rf $(DRC_EXTRA_BAD) && mkdir -p $(DRC_EXTRA_BAD)
	@printf '%s\n' 'import json, sys' 'report = {"name": "echo_part", "verdict": "PASS", "inputs": {sys.argv[1]: "0" * 64}}' \
		'json.dump(report, open(sys.argv[2], "w"))' > $(DRC_EXTRA_BAD)/stale.py
	@$(PYTHON_EXE) $(DRC_EXTRA_BAD)/stale.py $(BUILD)/echo_part/final.gds $(DRC_EXTRA_BAD)/report.json
	@if $(PYTHON_EXE) scripts/block_report.py --report $(DRC_EXTRA_BAD)/report.json --gds $(BUILD)/echo_part/final.gds \
		> $(DRC_EXTRA_BAD)/check.log; then \
		echo "drc-extra-fails: the stale report passed"; exit 1; \
	fi
	@grep -E '^FAIL +block report .*another' $(DRC_EXTRA_BAD)/check.log
	@echo "drc-extra-fails: the report of another GDS is refused"

# $(call drc_extra,LEVEL,BLACK_BOXES)
drc_extra = rm -rf $(DRC_EXTRA)/$(1) && mkdir -p $(DRC_EXTRA)/$(1) && \
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1)_shared.toml > $(DRC_EXTRA)/$(1)/$(1)_shared.toml && \
	grep -qx 'extra_rules = true' $(DRC_EXTRA)/$(1)/$(1)_shared.toml && \
	sed 's|"signoff/$(1)_shared.toml"|"$(DRC_EXTRA)/$(1)/$(1)_shared.toml"|' signoff/$(1).toml > $(DRC_EXTRA)/$(1)/$(1).toml && \
	grep -qF '"$(DRC_EXTRA)/$(1)/$(1)_shared.toml"' $(DRC_EXTRA)/$(1)/$(1).toml && \
	start=$$(date +%s); status=0; \
	signoff run $(DRC_EXTRA)/$(1)/$(1).toml --only drc -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA)/$(1)/out -v \
		> $(DRC_EXTRA)/$(1)/run.log 2>&1 || status=$$?; \
	echo "drc-extra $(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(1)/run.log; \
	tail -n 30 $(DRC_EXTRA)/$(1)/run.log; \
	for box in $(2); do \
		grep -Eq "note: black boxes, not checked inside: .*\b$$box\b" $(DRC_EXTRA)/$(1)/run.log || \
			{ echo "drc-extra $(1): $$box was read flat, not as a black box"; status=1; }; \
	done; \
	exit $$status

# stricter antenna deck on the top
# The kit's deck counts a partition's diode wherever the finished net joins
# it, and the partition's abstract gives the router no gate area, so a net
# across the partition edge can pass both. The stricter copy of the deck is
# written from the kit's at run time. A metal ratio up to 220 against the
# limit of 200 may stand, and every other marker fails.
ANTENNA := $(CHECKS)/antenna
ANTENNA_RULE := --limit 200 --allowance 220

.PHONY: antenna-strict antenna-strict-fails

# antenna-strict: the stricter antenna deck on the top's GDS, each marker named by its gate and nets
antenna-strict: $(TOP_GDS) $(TOP_DEF) $(PART_DEF) $(PART_LEF) scripts/antenna_strict.sh scripts/antenna_report.py
	@THREADS=$(THREADS) scripts/antenna_strict.sh $< echo_top $(ANTENNA) $(ANTENNA_RULE) \
		--def $(TOP_DEF) --block-def $(PART_DEF) --block echo_part --lef $(CHECK_LEFS_echo_top) \
		2>&1 | tee $(ANTENNA).log

# antenna-strict-fails: a gate whose diode joins its Metal2 wire only over Metal3, and a cut GDS, must fail
ANTENNA_BAD := $(CHECKS)/antenna-bad
antenna-strict-fails: scripts/antenna_strict.sh scripts/antenna_report.py scripts/antenna_bad_layout.py
	@rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	@$(PYTHON_EXE) scripts/antenna_bad_layout.py --cells $(STD_GDS) --top antenna_bad --out $(ANTENNA_BAD)/antenna_bad.gds
	@if THREADS=2 scripts/antenna_strict.sh $(ANTENNA_BAD)/antenna_bad.gds antenna_bad $(ANTENNA_BAD)/bridged \
		$(ANTENNA_RULE) > $(ANTENNA_BAD)/bridged.log 2>&1; then \
		cat $(ANTENNA_BAD)/bridged.log; echo "antenna-strict-fails: the bridged diode passed"; exit 1; \
	fi
	@grep -E '^(FAIL|INFO|antenna strict)' $(ANTENNA_BAD)/bridged.log
	@grep -Eq '^FAIL +gate at \(0\.[0-9]+, [0-9.]+\), from Metal2, metal ratio' $(ANTENNA_BAD)/bridged.log || \
		{ echo "antenna-strict-fails: the bridged net's gate was not refused"; exit 1; }
	@! grep -E 'gate at \([0-9.]+, 4[0-9]\.' $(ANTENNA_BAD)/bridged.log || \
		{ echo "antenna-strict-fails: the joined net was refused too"; exit 1; }
	@head -c 4096 $(ANTENNA_BAD)/antenna_bad.gds > $(ANTENNA_BAD)/cut.gds
	@if THREADS=2 scripts/antenna_strict.sh $(ANTENNA_BAD)/cut.gds antenna_bad $(ANTENNA_BAD)/cut \
		$(ANTENNA_RULE) > $(ANTENNA_BAD)/cut.log 2>&1; then \
		cat $(ANTENNA_BAD)/cut.log; echo "antenna-strict-fails: the cut GDS passed"; exit 1; \
	fi
	@grep -E '^(ERROR: In |FAIL )' $(ANTENNA_BAD)/cut.log
	@echo "antenna-strict-fails: the bridged diode and the cut GDS both fail"

# antenna-strict-bare: the top's GDS without its boundary diodes must fail (a full run of the deck)
ANTENNA_BARE := $(CHECKS)/antenna-bare
.PHONY: antenna-strict-bare
antenna-strict-bare: $(BUILD)/echo_top/final.gds $(TOP_DEF) $(PART_DEF) $(PART_VIEWS)/echo_part.lef \
		scripts/antenna_strict.sh scripts/antenna_report.py scripts/remove_cell.py
	@rm -rf $(ANTENNA_BARE) && mkdir -p $(ANTENNA_BARE)
	@$(PYTHON_EXE) scripts/remove_cell.py --gds $< --top echo_top --cell sg13g2_antennanp --out $(ANTENNA_BARE)/echo_top.gds
	@if THREADS=$(THREADS) scripts/antenna_strict.sh $(ANTENNA_BARE)/echo_top.gds echo_top $(ANTENNA_BARE)/check \
		$(ANTENNA_RULE) --def $(TOP_DEF) --block-def $(PART_DEF) --block echo_part --lef $(FLOW_LEFS_echo_top) \
		> $(ANTENNA_BARE)/check.log 2>&1; then \
		tail -n 5 $(ANTENNA_BARE)/check.log; echo "antenna-strict-bare: the top without diodes passed"; exit 1; \
	fi
	@grep -m 10 -E '^FAIL ' $(ANTENNA_BARE)/check.log
	@grep -E '^antenna strict: ' $(ANTENNA_BARE)/check.log
	@grep -Eq '^antenna strict: FAIL, [0-9]+ markers' $(ANTENNA_BARE)/check.log || \
		{ echo "antenna-strict-bare: the run failed without a verdict on its markers"; exit 1; }
	@echo "antenna-strict-bare: the top without its boundary diodes fails, report in $(ANTENNA_BARE)/check.log"

# spare-report: the spare figures of both levels after placement and after routing
SPARE_REPORT := $(CHECKS)/spares
.PHONY: spare-report
spare-report: $(foreach level,echo_part echo_top,$(foreach stage,place final,$(BUILD)/$(level)/$(stage).odb)) scripts/check_floorplan.tcl
	@mkdir -p $(SPARE_REPORT)
	@for level in echo_part echo_top; do for stage in place final; do \
		$(call check_floorplan,$$level,$(BUILD)/$$level/$$stage.odb) > $(SPARE_REPORT)/$${level}_$$stage.log 2>&1 || \
			{ tail -n 20 $(SPARE_REPORT)/$${level}_$$stage.log; exit 1; }; \
		echo "$$level after $$stage:"; grep -E '^(PASS|FAIL|INFO) +spare' $(SPARE_REPORT)/$${level}_$$stage.log; \
	done; done

# memory test fail bits in the chains
# Each partition's five fail bits have no reset and are read by a scan unload
# after a failing test, so the tester needs their chain and position. In the
# top, a partition's chain c is the top's chain 4+4p+c.
SCAN_REPORT := $(CHECKS)/scan-report
FAIL_BITS := u_mbist.fail*
FAIL_BIT_COUNT := 5

# $(call scan_report,TOP,NETLISTS,FOLDER)
scan_report = $(RUN_CHECK) $(3)/$(1).log '^scan report: ' env SCAN_TOP=$(1) SCAN_LEFS="$(FLOW_LEFS_echo_part)" \
	SCAN_NETLISTS="$(2)" REPORT_FLOPS='$(FAIL_BITS)' REPORT_COUNT=$(FAIL_BIT_COUNT) REPORT_TABLE=$(3)/$(1).txt \
	$(CHECK_PNR) scripts/scan_report.tcl

.PHONY: scan-report scan-report-fails

# scan-report: the chain and position of each fail bit of each partition in the routed partition and top
scan-report: $(PART_NETLIST) $(TOP_NETLIST) scripts/scan_report.tcl
	@rm -rf $(SCAN_REPORT) && mkdir -p $(SCAN_REPORT)
	@failed=; \
	for level in echo_part echo_top; do \
		netlists="$(PART_NETLIST)"; [ $$level = echo_top ] && netlists="$(PART_NETLIST) $(TOP_NETLIST)"; \
		echo "== fail bits in $$level"; \
		$(call scan_report,$$level,$$netlists,$(SCAN_REPORT)) || failed="$$failed $$level"; \
		[ -s $(SCAN_REPORT)/$$level.txt ] && cat $(SCAN_REPORT)/$$level.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-report: FAIL at$$failed"; exit 1; fi; \
	echo "scan-report: every fail bit on a whole chain, tables in $(SCAN_REPORT)"

# scan-report-fails: a partition with a fail bit taken off its chain must fail the report
# The next flop takes its scan data from the fail bit's own scan input, so the
# bit is left out of the chain, as a stitch that missed it would leave it.
FAIL_BIT_SKIPPED := $(CHECKS)/scan-report-skipped
scan-report-fails: $(PART_NETLIST) scripts/scan_report.tcl
	@rm -rf $(FAIL_BIT_SKIPPED) && mkdir -p $(FAIL_BIT_SKIPPED)
	@printf '%s\n' 'foreach lef {$(FLOW_LEFS_echo_part)} { read_lef $$lef }' \
		'read_verilog $(PART_NETLIST)' \
		'link_design echo_part' \
		'set block [ord::get_db_block]' \
		'foreach inst [$$block getInsts] {' \
		'    if {![string match {$(FAIL_BITS)} [string map {\\ {}} [$$inst getName]]]} { continue }' \
		'    foreach load [[[$$inst findITerm Q] getNet] getITerms] {' \
		'        if {[[$$load getMTerm] getName] eq "SCD"} { set bit $$inst; set next $$load }' \
		'    }' \
		'    if {[info exists bit]} { break }' \
		'}' \
		'if {![info exists bit]} { error "no fail bit drives a scan input directly" }' \
		'$$next disconnect' \
		'$$next connect [[$$bit findITerm SCD] getNet]' \
		'puts "skipped: [$$bit getName] left off its chain"' \
		'write_verilog $(FAIL_BIT_SKIPPED)/echo_part.v' > $(FAIL_BIT_SKIPPED)/skip.tcl
	@$(CHECK_PNR) $(FAIL_BIT_SKIPPED)/skip.tcl > $(FAIL_BIT_SKIPPED)/skip.log 2>&1 || { tail -n 20 $(FAIL_BIT_SKIPPED)/skip.log; exit 1; }
	@grep '^skipped: ' $(FAIL_BIT_SKIPPED)/skip.log
	@if $(call scan_report,echo_part,$(FAIL_BIT_SKIPPED)/echo_part.v,$(FAIL_BIT_SKIPPED)); then \
		echo "scan-report-fails: the skipped fail bit passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +coverage: 1 named flops on no whole chain' $(FAIL_BIT_SKIPPED)/echo_part.log || \
		{ echo "scan-report-fails: the skipped fail bit was not refused"; exit 1; }
	@echo "scan-report-fails: a fail bit left off its chain fails the report"

# memory test fail bits through scan
# A failing test on the routed partition, with one stuck cell in u_odd1 and one in
# the profile table, then the scan entry and a shift that must find each fail bit at
# the place that the scan report gives.
MBIST_SCAN := $(CHECKS)/mbist-scan

# $(call mbist_scan,NETLIST,REPORT,FOLDER)
mbist_scan = ( rm -rf $(3) && mkdir -p $(3) && \
	printf '%s\n' -DFUNCTIONAL $(SCAN_MODELS) $(1) scripts/mbist_scan_tb.sv > $(3)/files.f && \
	$(RUN_CHECK) $(3)/sim.log '^mbist scan: ' $(call MBIST_SCAN_SIM,$(3)/files.f,+report=$(2)) )

.PHONY: mbist-scan mbist-scan-fails
mbist-scan: scan-report scripts/mbist_scan_tb.sv
	@$(call mbist_scan,$(PART_NETLIST),$(SCAN_REPORT)/echo_part.txt,$(MBIST_SCAN))
	@grep -q '^mbist scan: the failing' $(MBIST_SCAN)/sim.log
	@echo "mbist-scan: PASS, the fail bits of u_odd1 and the profile table survive the scan entry"

# mbist-scan-fails: fail bits that take the core reset must fail the unload
# The copy joins every fail bit's reset pin to rst_n, so the scan entry clears them.
MBIST_SCAN_RESET := $(CHECKS)/mbist-scan-reset
mbist-scan-fails: scan-report scripts/mbist_scan_tb.sv
	@rm -rf $(MBIST_SCAN_RESET) && mkdir -p $(MBIST_SCAN_RESET)
	@printf '%s\n' 'foreach lef {$(FLOW_LEFS_echo_part)} { read_lef $$lef }' \
		'read_verilog $(PART_NETLIST)' \
		'link_design echo_part' \
		'set block [ord::get_db_block]' \
		'set reset [[$$block findBTerm rst_n] getNet]' \
		'set count 0' \
		'foreach inst [$$block getInsts] {' \
		'    if {![string match {$(FAIL_BITS)} [string map {\\ {}} [$$inst getName]]]} { continue }' \
		'    [$$inst findITerm RESET_B] disconnect' \
		'    [$$inst findITerm RESET_B] connect $$reset' \
		'    incr count' \
		'}' \
		'if {$$count != $(FAIL_BIT_COUNT)} { error "$$count fail bits found" }' \
		'puts "reset: $$count fail bits on rst_n"' \
		'write_verilog $(MBIST_SCAN_RESET)/echo_part.v' > $(MBIST_SCAN_RESET)/reset.tcl
	@$(CHECK_PNR) $(MBIST_SCAN_RESET)/reset.tcl > $(MBIST_SCAN_RESET)/reset.log 2>&1 || { tail -n 20 $(MBIST_SCAN_RESET)/reset.log; exit 1; }
	@grep '^reset: ' $(MBIST_SCAN_RESET)/reset.log
	@if $(call mbist_scan,$(MBIST_SCAN_RESET)/echo_part.v,$(SCAN_REPORT)/echo_part.txt,$(MBIST_SCAN_RESET)/check); then \
		echo "mbist-scan-fails: fail bits with a reset passed"; exit 1; \
	fi
	@grep -Eq '^FAIL +fail bit 3: 0 on scan_out' $(MBIST_SCAN_RESET)/check/sim.log || \
		{ echo "mbist-scan-fails: the unload did not miss fail bit 3"; exit 1; }
	@echo "mbist-scan-fails: fail bits cleared by the scan entry fail the unload"

# check-release: the partition's netlists, layout and views against release 4.0's digests
# The partition is release 4.0's, and the top is new since its core reset changed. A GDS may
# differ in its dates alone, since release 4.0 wrote the time of its run there.
RELEASE_DIGEST := tests/release_4_0.sha256
RELEASE_LEVELS := echo_part
check-release: views $(RELEASE_DIGEST) scripts/release_digest.py
	python3 scripts/release_digest.py check $(BUILD) $(RELEASE_DIGEST) $(RELEASE_LEVELS)

# check-release-fails: one byte of the partition's GDS changed outside the dates must fail there
# The copy of the build links every file but that GDS.
RELEASE_PLANT := $(CHECKS)/release-plant
check-release-fails: views $(RELEASE_DIGEST) scripts/release_digest.py
	@rm -rf $(RELEASE_PLANT) && mkdir -p $(RELEASE_PLANT)
	@cd $(BUILD) && for name in $$(awk '!/^#/ { print $$3 }' $(CURDIR)/$(RELEASE_DIGEST)); do \
		mkdir -p $(abspath $(RELEASE_PLANT))/$$(dirname $$name) && ln -s $(abspath $(BUILD))/$$name $(abspath $(RELEASE_PLANT))/$$name; done
	@rm $(RELEASE_PLANT)/echo_part/final.gds && cp $(PART_GDS) $(RELEASE_PLANT)/echo_part/final.gds
	@size=$$(stat -c %s $(PART_GDS)); offset=$$((size / 2)); \
		byte=$$(od -An -tu1 -j $$offset -N 1 $(PART_GDS) | tr -d ' '); \
		printf "\\$$(printf %o $$(( (byte + 1) % 256 )))" | dd of=$(RELEASE_PLANT)/echo_part/final.gds bs=1 seek=$$offset conv=notrunc status=none
	@! cmp -s $(PART_GDS) $(RELEASE_PLANT)/echo_part/final.gds
	@if python3 scripts/release_digest.py check $(RELEASE_PLANT) $(RELEASE_DIGEST) $(RELEASE_LEVELS) > $(RELEASE_PLANT)/check.txt; then \
		cat $(RELEASE_PLANT)/check.txt; echo "check-release-fails: the changed GDS passed"; exit 1; fi
	@grep -v '^dates only' $(RELEASE_PLANT)/check.txt | grep '^FAIL' | grep -qx 'FAIL  echo_part/final.gds: differs' || \
		{ cat $(RELEASE_PLANT)/check.txt; echo "check-release-fails: not refused at the changed GDS alone"; exit 1; }
	@[ $$(grep -c '^FAIL' $(RELEASE_PLANT)/check.txt) -eq 1 ] || { cat $(RELEASE_PLANT)/check.txt; echo "check-release-fails: refused elsewhere too"; exit 1; }
	@echo "check-release-fails: the partition's GDS with one byte changed was refused"
.PHONY: check-release check-release-fails
