# Tool commands for synthesis, place and route, simulation and equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Every run takes this many threads, so run one at a time.
THREADS ?= 8

# place and route: $(PNR) SCRIPT.tcl runs plain OpenROAD Tcl
PNR = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# simulation of a testbench: $(SIM) -f FILES.f --top TB --seed N
SIM = $(POPPY) sim --threads $(THREADS)

# synthesis of one level
# $(call SYNTH,TOP,OUT,SDC,RTL,RESETS,BLACKBOXES)
# The SDC reader only warns about a command that it cannot take, and the
# netlist is then mapped without the clock, so any such warning stops the run.
SYNTH = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_RESETS="$(5)" SYNTH_BLACKBOX="$(6)" \
	SYNTH_LIBS="$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(STD_LEF)" \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(2)/synth.log && \
	{ ! grep -E '\[SDC-[0-9]+\]' $(2)/synth.log || { echo "synthesis: the SDC was not read cleanly"; exit 1; }; }

SYNTH_PART = $(call SYNTH,echo_part,$(@D),constraints/echo_part.sdc,$(RTL_LIB) $(RTL_PART),rst_n,)
SYNTH_TOP = $(call SYNTH,echo_top,$(@D),constraints/echo_top.sdc,$(RTL_LIB) $(RTL_PART) $(RTL_TOP),core_rst_n,echo_part)

# equivalence of a netlist with the RTL
# $(call EQUIV,TOP,FOLDER,NETLIST,STAGES,RTL,CLOCKS,BLACKBOXES,SCAN)
# SCAN is 1 for a netlist with scan flops: scan_en is held at 0 and scan_out leaves both sides.
EQUIV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/equiv.tcl \
	-top $(1) -folder $(2) -netlist $(3) -stages "$(4)" -rtl "$(5)" -clocks "$(6)" -blackboxes "$(7)" -scan $(8) \
	-libs "$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)" -threads $(THREADS)

EQ_PART = $(call EQUIV,echo_part,$(@D),$<,$(<D)/stages,$(RTL_LIB) $(RTL_PART),core_clk,,0)
EQ_TOP = $(call EQUIV,echo_top,$(@D),$<,$(<D)/stages,$(RTL_LIB) $(RTL_PART) $(RTL_TOP),core_clk traj_clk,echo_part,0)

# A placed netlist keeps the register names of synthesis, so that run's stages still guide the proof.
EQ_PART_PLACED = $(call EQUIV,echo_part,$(@D),$<,$(BUILD)/echo_part/synth/stages,$(RTL_LIB) $(RTL_PART),core_clk,,1)
EQ_TOP_PLACED = $(call EQUIV,echo_top,$(@D),$<,$(BUILD)/echo_top/synth/stages,$(RTL_LIB) $(RTL_PART) $(RTL_TOP),core_clk traj_clk,echo_part,1)

# equivalence of an RTL revision with a release's RTL, each clock gate read as its enable
# $(call EQUIV_REV,TOP,FOLDER,GOLDEN,CANDIDATE,LEVELS,CLOCKS,RESETS,BLACKBOXES[,free[,reset]])
# GOLDEN and CANDIDATE are folders with lib/, part/ and top/. The script exits 1 on a
# difference, 2 where the proof has no answer and 3 where the comparison could not run.
# A comparison is stopped after EQUIV_REV_WALL seconds (exit 124), and the prover's own
# budget is what the script has left of that time.
EQUIV_REV_WALL ?= 600
EQUIV_REV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) timeout -k 30 $(EQUIV_REV_WALL) tclsh tools/equiv_rev.tcl \
	-top $(1) -folder $(2) -golden $(3) -candidate $(4) -levels "$(5)" -clocks "$(6)" -resets "$(7)" -blackboxes "$(8)" \
	-libs "$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)" -threads $(THREADS) -registers $(or $(9),paired) -mode $(or $(10),replace) \
	-wall $(EQUIV_REV_WALL)

# $(call EQ_REV_PART,FOLDER,CANDIDATE), $(call EQ_REV_TOP,FOLDER,CANDIDATE): against REVISION_GOLDEN,
# without the candidate's ports REVISION_PORTS, and at the partition with the macro pins REVISION_OPEN
# open on both sides
EQ_REV_PART = $(call EQUIV_REV,echo_part,$(1),$(REVISION_GOLDEN),$(2),lib part,core_clk,rst_n,) \
	-drop "$(REVISION_PORTS)" -open "$(REVISION_OPEN)"
# The top's core reset reaches its registers through the write side's synchronizer, so the
# router's hold flag, constant while the start is tied low, goes by a chosen power-up.
EQ_REV_TOP = $(call EQUIV_REV,echo_top,$(1),$(REVISION_GOLDEN),$(2),lib part top,core_clk traj_clk,core_rst_n,echo_part) \
	-drop "$(REVISION_PORTS)" -power_up choose

# constraint check on a synthesized netlist: $(call CHECK_SDC,SDC,LOG,TOP,NETLISTS,ASYNCHRONOUS_INPUTS)
# The run fails on any warning while the SDC is read and on any unconstrained endpoint.
CHECK_SDC = mkdir -p $(dir $(2)) && \
	{ CHECK_LEFS="$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)" CHECK_LIBS="$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
	CHECK_TOP=$(3) CHECK_NETLISTS="$(4)" CHECK_SDC=$(1) CHECK_ASYNC="$(5)" \
	$(PNR) scripts/check_sdc.tcl > $(2).tmp 2>&1 || { tail -n 20 $(2).tmp; exit 1; }; } && \
	! grep -E -A3 '^(\[WARNING|\[ERROR|Warning|Error)' $(2).tmp && \
	mv $(2).tmp $(2) && echo "$(1): $$(tail -n 1 $(2))"

# four-state simulation of the bench: every run checks that rec_ready, desc_valid, mbist_done
# and mbist_fail are never unknown once reset has acted, which a two-state simulator can't
# show, and mbist runs a memory test, whose fail bits have no reset
FOURSTATE_RUNS ?= workload latency config slots epoch traj_reset core_reset pattern mixed doppler edges phases mbist
# bound into the design: every clock gate enable is known once the power-on reset has
# acted, and a lane register whose current flag is set equals the FIFO output register
FOURSTATE_CHECKS := tests/fourstate/echo_gate_known.sv tests/fourstate/echo_lane_current.sv
.PHONY: fourstate $(GRADES:%=fourstate-%)

# fourstate: the bench's runs in the four-state simulator at each grade
fourstate: $(CHECK_GRADES:%=fourstate-%)

# fourstate-115, fourstate-135: the same at one grade and its core period, in build/fourstate/GRADE
$(GRADES:%=fourstate-%): fourstate-%:
	tb/run.sh --files
	rm -rf $(BUILD)/fourstate/$* && mkdir -p $(BUILD)/fourstate/$*
	{ cat $(BUILD)/bench/files.f; printf "%s\n" $(FOURSTATE_CHECKS); } > $(BUILD)/fourstate/$*/files.f
	@period=$(call grade_period,$*); test -n "$$period"; \
	for run in $(FOURSTATE_RUNS); do \
		case=$(call grade_run,$*,$${run}); log=$(BUILD)/fourstate/$*/$$run.log; \
		test -f tests/cases/$$case/stim.hex || { echo "fourstate $$case: no stimulus in tests/cases/$$case"; exit 1; }; \
		$(POPPY) sim -f $(BUILD)/fourstate/$*/files.f --top echo_tb --threads 4 +test=$$case +period_ns=$$period \
			> $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
		echo "fourstate $$case at $$period ns: BENCH PASS"; \
	done

# fourstate-fails: a copy of the RTL whose east valid register takes no reset must fail the
# latency run of each grade, which a two-state simulator that starts from zeros would pass
UNRESET := $(BUILD)/fourstate-unreset
.PHONY: fourstate-fails
fourstate-fails:
	tb/run.sh --files
	rm -rf $(UNRESET) && mkdir -p $(UNRESET)
	sed "s/desc_valid <= '0;/desc_valid <= desc_valid;/" rtl/top/echo_merge.sv > $(UNRESET)/echo_merge.sv
	! cmp -s rtl/top/echo_merge.sv $(UNRESET)/echo_merge.sv
	sed "s|^rtl/top/echo_merge.sv$$|$(UNRESET)/echo_merge.sv|" $(BUILD)/bench/files.f > $(UNRESET)/files.f
	grep -qx '$(UNRESET)/echo_merge.sv' $(UNRESET)/files.f
	@$(foreach grade,$(CHECK_GRADES), \
		case=$(call grade_run,$(grade),latency); log=$(UNRESET)/latency_$(grade).log; period=$(call grade_period,$(grade)); \
		test -n "$$period"; \
		test -f tests/cases/$$case/stim.hex || { echo "fourstate-fails: no stimulus in tests/cases/$$case"; exit 1; }; \
		if $(POPPY) sim -f $(UNRESET)/files.f --top echo_tb --threads 4 +test=$$case +period_ns=$$period > $$log 2>&1; then \
			echo "fourstate-fails: the unreset register passed $$case"; exit 1; \
		fi; \
		grep -m 1 -E 'ERROR.*desc_valid unknown' $$log || { tail -n 20 $$log; echo "fourstate-fails: $$case failed for another reason"; exit 1; }; )
	@echo "fourstate-fails: the unreset valid register fails the four-state run at $(CHECK_GRADES) MHz"
	sed "s/current <= 1'b1;/current <= current;/" rtl/top/echo_route.sv > $(UNRESET)/echo_route.sv
	! cmp -s rtl/top/echo_route.sv $(UNRESET)/echo_route.sv
	sed "s|^rtl/top/echo_route.sv$$|$(UNRESET)/echo_route.sv|" $(BUILD)/bench/files.f > $(UNRESET)/gate.f
	grep -qx '$(UNRESET)/echo_route.sv' $(UNRESET)/gate.f
	printf "%s\n" $(FOURSTATE_CHECKS) >> $(UNRESET)/gate.f
	@$(foreach grade,$(CHECK_GRADES), \
		case=$(call grade_run,$(grade),latency); log=$(UNRESET)/gate_$(grade).log; period=$(call grade_period,$(grade)); \
		test -n "$$period"; \
		if $(POPPY) sim -f $(UNRESET)/gate.f --top echo_tb --threads 4 +test=$$case +period_ns=$$period > $$log 2>&1; then \
			echo "fourstate-fails: the unreset gate enable passed $$case"; exit 1; \
		fi; \
		grep -m 1 -E 'clock gate .*g_lane.*enable unknown' $$log || { tail -n 20 $$log; echo "fourstate-fails: $$case failed for another reason"; exit 1; }; )
	@echo "fourstate-fails: the lane gate whose flag takes no reset fails the four-state run at $(CHECK_GRADES) MHz"
	sed "s/current <= ~head_load & (current | ~held\[lane\]);/current <= current | ~held[lane];/" rtl/top/echo_route.sv > $(UNRESET)/echo_route.sv
	! cmp -s rtl/top/echo_route.sv $(UNRESET)/echo_route.sv
	@$(foreach grade,$(CHECK_GRADES), \
		case=$(call grade_run,$(grade),latency); log=$(UNRESET)/current_$(grade).log; period=$(call grade_period,$(grade)); \
		test -n "$$period"; \
		if $(POPPY) sim -f $(UNRESET)/gate.f --top echo_tb --threads 4 +test=$$case +period_ns=$$period > $$log 2>&1; then \
			echo "fourstate-fails: the flag that no read clears passed $$case"; exit 1; \
		fi; \
		grep -m 1 -E 'lane [0-3]: current flag 1' $$log || { tail -n 20 $$log; echo "fourstate-fails: $$case failed for another reason"; exit 1; }; )
	@echo "fourstate-fails: a current flag that no read clears fails the four-state run at $(CHECK_GRADES) MHz"
	sed "s/mbist_done <= 1'b0;/mbist_done <= mbist_done;/; s/mbist_fail <= 1'b0;/mbist_fail <= mbist_fail;/" \
		rtl/part/echo_mbist.sv > $(UNRESET)/echo_mbist.sv
	test $$(diff rtl/part/echo_mbist.sv $(UNRESET)/echo_mbist.sv | grep -c '^>') -eq 2
	sed "s|^rtl/part/echo_mbist.sv$$|$(UNRESET)/echo_mbist.sv|" $(BUILD)/bench/files.f > $(UNRESET)/mbist.f
	grep -qx '$(UNRESET)/echo_mbist.sv' $(UNRESET)/mbist.f
	@$(foreach grade,$(CHECK_GRADES), \
		case=$(call grade_run,$(grade),latency); log=$(UNRESET)/mbist_$(grade).log; period=$(call grade_period,$(grade)); \
		test -n "$$period"; \
		if $(POPPY) sim -f $(UNRESET)/mbist.f --top echo_tb --threads 4 +test=$$case +period_ns=$$period > $$log 2>&1; then \
			echo "fourstate-fails: the unreset memory test outputs passed $$case"; exit 1; \
		fi; \
		grep -m 1 -E 'ERROR.*mbist_done .* or mbist_fail .* unknown' $$log || { tail -n 20 $$log; echo "fourstate-fails: $$case failed for another reason"; exit 1; }; )
	@echo "fourstate-fails: memory test outputs that take no reset fail the four-state run at $(CHECK_GRADES) MHz"

# own sign-off checks (scripts/checks.mk)
# Each session takes four threads, and the checks run one session at a time.
CHECK_PNR = $(LAYPNR) -threads 4 -no_splash -exit

# Warnings of the layout tool's readers that the hand-off checks may accept
PNR_MESSAGES := tools/pnr_messages.tcl

# gate-level scan shift: $(call SCAN_SIM,FILES.f,PLUSARGS)
# The cell models' specify blocks hold only zero delays and zero-width checks, so they are left out.
SCAN_SIM = $(POPPY) sim -nospecify --threads 4 -f $(1) --top scan_shift_tb $(2)

# gate-level memory test and fail bit unload: $(call MBIST_SCAN_SIM,FILES.f,PLUSARGS)
MBIST_SCAN_SIM = $(POPPY) sim -nospecify --threads 4 -f $(1) --top mbist_scan_tb $(2)
