# the project's own checks of the targets that the sign-off command does not measure, on any stage
# of the flow: make check-stages CHECK_STAGE=10_detail, or CHECK_STAGE=final/dms once routed

CHECK_STAGE ?= 12_detail
CHECK_DB = $(FLOW_DIR)/$(CHECK_STAGE)
CHECK_SPEF ?= $(wildcard $(CHECK_DB).spef)
CHECK_DIR = $(FLOW_DIR)/checks/$(subst /,_,$(CHECK_STAGE))
RECORD ?=
# the records of the grade dms stand in runs/, every other grade's in a folder of its own there
RECORD_DIR = runs$(if $(filter-out dms,$(GRADE)),/$(GRADE))

# arithmetic stages: ranks whose registers take a sum, difference, product or compare of pixel data;
# s14 counts because the unregistered exposure product is the mirror's east tap
STAGE_RANKS = bin:s6 vresample:s10 vresample:s11 motion:s12 motion:s14 motion:s15 motion:s16 motion:s17 \
	blend:s18 blend:s19 direction:s25 direction:s26 green:s27 green:s28 chroma:s29 chroma:s30
SLVT_MAX = 0.28
MACRO_HOLD_FLOOR = 10

include tools/sim.mk

# simulation model of the grade's SRAM macro; the kit's 2048x39 model is the locked one in tb/
MACRO_MODEL = $(if $(filter fakeram7_2048x39,$(FP_MACRO_MASTER)),tb/fakeram7_2048x39.sv,sim/$(FP_MACRO_MASTER).sv)

.PHONY: checks check-stages check-reset-edges check-vt check-clocks check-macro-hold check-regions check-scripts check-xprop check-hold-margin \
	check-lef-pins lef-pin-list clone-record

$(CHECK_DIR):
	@mkdir -p $@

check_db = @test -f $(CHECK_DB).odb -a -f $(CHECK_DB).def || { echo "FAIL: no $(CHECK_DB).odb and .def"; exit 1; }
check_report = STAGE_IN=$(CHECK_DB) STAGE_SPEF=$(CHECK_SPEF) $(2) $(PNR_RUN) -log $(CHECK_DIR)/$(1).log \
	$(FLOW_ROOT)/$(1).tcl > /dev/null || { grep -h "FAIL\|Error" $(CHECK_DIR)/$(1).log; exit 1; }

check-stages: | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_stages,STAGE_RANKS="$(STAGE_RANKS)" STAGE_TABLE=$(CHECK_DIR)/stages.tsv STAGE_NAMES=$(SPARE_USED))
	$(if $(RECORD),mkdir -p $(RECORD_DIR) &&) $(PYTHON) scripts/stage_report.py --table $(CHECK_DIR)/stages.tsv --stages "$(STAGE_RANKS)" \
	  $(if $(RECORD),--record $(RECORD_DIR)/stage_report.txt)

# outputs low from the second edge after a reset falls, as the interface gives, by the routed
# timing at SS; the claim of the first edge must fail
check-reset-edges: | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_reset_edges,RESET_TABLE=$(CHECK_DIR)/reset_edges.tsv)
	@grep -v "^#" $(CHECK_DIR)/reset_edges.tsv | column -t -s "$$(printf '\t')"
	@grep -h "^PASS" $(CHECK_DIR)/report_reset_edges.log
	@if STAGE_IN=$(CHECK_DB) STAGE_SPEF=$(CHECK_SPEF) RESET_EDGE=1 RESET_TABLE=$(CHECK_DIR)/reset_first_edge.tsv \
	  $(PNR_RUN) -log $(CHECK_DIR)/reset_first_edge.log $(FLOW_ROOT)/report_reset_edges.tcl > /dev/null 2>&1; then \
	  echo "FAIL reset edges: the first edge passed"; exit 1; \
	  elif grep -q "FAIL reset edges: outputs not low at edge 1" $(CHECK_DIR)/reset_first_edge.log; then \
	  echo "the first edge fails as it must"; else tail -5 $(CHECK_DIR)/reset_first_edge.log; exit 1; fi

check-vt:
	$(check_db)
	$(PYTHON) scripts/vt_mix.py --def $(CHECK_DB).def --slvt-max $(SLVT_MAX) --macro $(FP_MACRO_MASTER)

# largest launch-late skew between units at SS, an aim that is reported and never failed
CLOCK_SKEW_AIM = 25

check-clocks: | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_clocks,CHECK_CORNER=ss CLOCK_TABLE=$(CHECK_DIR)/clocks_ss.tsv)
	$(call check_report,report_clocks,CHECK_CORNER=ff CLOCK_TABLE=$(CHECK_DIR)/clocks_ff.tsv)
	$(PYTHON) scripts/clock_report.py --table $(CHECK_DIR)/clocks_ss.tsv --table $(CHECK_DIR)/clocks_ff.tsv \
	  --plan $(PLAN_JSON) --hold-floor $(MACRO_HOLD_FLOOR) --skew-aim $(CLOCK_SKEW_AIM) $(if $(SPARE_USED),--names $(SPARE_USED)) \
	  --report $(CHECK_DIR)/clocks.rpt

# the SRAM clock lead at FF comes from the clock table that check-clocks writes
check-macro-hold: check-clocks | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_macro_hold,CHECK_CORNER=ff HOLD_TABLE=$(CHECK_DIR)/macro_hold.tsv)
	$(PYTHON) scripts/macro_hold.py --table $(CHECK_DIR)/macro_hold.tsv --clocks $(CHECK_DIR)/clocks_ff.tsv \
	  --floor $(MACRO_HOLD_FLOOR) --report $(CHECK_DIR)/macro_hold.rpt

# worst setup paths of a layout with their whole clock paths, each clock stage with its delay; the
# PATHS_ settings of report_paths.tcl pass through, so that one factor of the timing can be changed at
# a time, and PATHS_RUN can name the router's binary instead of OpenROAD's
PATHS_DIR ?= $(FLOW_DIR)/paths
PATHS_NAME ?= final
PATHS_DEF ?= $(FINAL_DEF)
PATHS_SPEF ?= $(GRADE_BUILD)/signoff/$(GRADE)/parasitics/SS.spef
PATHS_RUN ?= $(VIEW_RUN)
paths = $(PATHS_DIR)/$(PATHS_NAME)

.PHONY: report-paths
report-paths:
	@mkdir -p $(PATHS_DIR)
	PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_TABLE=$(paths).tsv PATHS_REPORT=$(paths).rpt \
	  $(PATHS_RUN) $(FLOW_ROOT)/report_paths.tcl > $(paths).log 2>&1 || { grep -h "FAIL\|Error" $(paths).log; exit 1; }
	$(PYTHON) scripts/clock_stages.py --report $(paths).rpt --table $(paths)_stages.tsv > $(paths)_stages.txt
	@grep "^worst setup" $(paths).log

# utilization by the plan's measure, from the flow's own region report
check-regions: | $(CHECK_DIR)
	$(check_db)
	@test -f $(PLAN_JSON) || { echo "FAIL: no $(PLAN_JSON)"; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/report_regions.py --def $(CHECK_DB).def --plan $(PLAN_JSON) --report $(CHECK_DIR)/regions.rpt

# spare groups, then two planted faults that must fail; SPARE_USED lists the spares that a
# metal-only change has taken, one per line with the register or net each serves
SPARE_REPORT_COVER = 25
SPARE_REPORT_RESERVE_DISTANCE = 40
SPARE_REPORT_RESERVE_GROUPS = 8
SPARE_USED ?=
spare_report = $(PYTHON) scripts/spare_report.py --def $(CHECK_DB).def --plan $(PLAN_JSON) --prefix $(SPARE_PREFIX) \
	--cells "$(SPARE_CELLS)" --tie-high $(SPARE_TIE_HIGH) --tie-low $(SPARE_TIE_LOW) --tap $(TAP_MASTER) \
	--clearance-sites $(SPARE_CLEARANCE_SITES) --cover $(SPARE_REPORT_COVER) \
	--reserve-distance $(SPARE_REPORT_RESERVE_DISTANCE) --reserve-groups $(SPARE_REPORT_RESERVE_GROUPS) \
	--ranks "$(SPARE_RESERVE_RANKS)" $(if $(SPARE_USED),--used $(SPARE_USED))
spare_fault = @if out=$$($(spare_report) --fault $(1) 2>&1); then echo "the $(1) case passed"; exit 1; \
	  elif echo "$$out" | grep "^FAIL spare ties: .*$(2)"; then echo "the $(1) case fails as it must"; \
	  else echo "$$out"; exit 1; fi

.PHONY: check-spares spare-map
check-spares: | $(CHECK_DIR)
	$(if $(RECORD),mkdir -p $(RECORD_DIR) &&) $(spare_report) \
	  --report $(if $(RECORD),$(RECORD_DIR)/spare_report.txt,$(CHECK_DIR)/spares.rpt)
	$(call spare_fault,open_input,is open)
	$(call spare_fault,clock_net,on the clock net clk)

# picture of the spare groups on a placed or routed stage
spare-map: | $(CHECK_DIR)
	$(check_db)
	$(PYTHON) scripts/spare_map.py --def $(CHECK_DB).def --prefix $(SPARE_PREFIX) --image $(CHECK_DIR)/spares.png \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

check-scripts:
	$(PYTHON) -m pytest -q tests/test_scripts.py

# four-state run of the RTL; the same bench without any reset must fail
XPROP_DIR = $(FLOW_DIR)/checks/xprop
XPROP_FILES = $(RTL_FILES) $(wildcard tb/models/*.sv) $(MACRO_MODEL) tests/xprop/dms_xprop_tb.sv

# hold at FF that the block keeps for the chip's flat timing, read from a whole sign-off run
HOLD_CHIP_MARGIN = 10
HOLD_REPORT ?= build/signoff/$(GRADE)/report.json

check-hold-margin:
	$(PYTHON) scripts/hold_margin.py --report $(HOLD_REPORT) --margin-ps $(HOLD_CHIP_MARGIN)
	@if $(PYTHON) scripts/hold_margin.py --report $(HOLD_REPORT) --margin-ps $(HOLD_CHIP_MARGIN) --fault thin_hold \
	  > /dev/null; then echo "FAIL hold margin: a thin hold passed"; exit 1; else echo "hold margin: a thin hold fails as it must"; fi

# the hand-off abstract must keep release 1.3's pins, shapes, order along each edge and outline,
# so that the block drops into the chip in its place; the grades' release 1.3 LEFs were the same,
# so one list serves both
LEF_PINS = flow/pins_release_1_3.tsv
LEF_PINS_LEF ?= $(HANDOFF_DIR)/$(DESIGN_TOP).lef
lef_pins = $(PYTHON) scripts/lef_pins.py --lef $(LEF_PINS_LEF) --list $(LEF_PINS) --pitch $(PIN_PITCH)

check-lef-pins:
	$(lef_pins)
	@if out=$$($(lef_pins) --fault moved_pin 2>&1); then echo "FAIL lef pins: a moved pin passed"; exit 1; \
	  elif echo "$$out" | grep -q "^FAIL lef pins: .* shapes moved"; then echo "lef pins: a moved pin fails as it must"; \
	  else echo "$$out"; exit 1; fi

# a new list from one LEF a grade: make lef-pin-list LEF="a.lef b.lef" LEF_GRADES="dms dms_1200" LEF_RELEASE=1.3
LEF_GRADES ?= $(GRADE)
lef-pin-list:
	$(PYTHON) scripts/lef_pins.py $(addprefix --lef ,$(or $(LEF),$(error LEF names no abstract))) \
	  $(addprefix --grade ,$(LEF_GRADES)) --release $(or $(LEF_RELEASE),$(error LEF_RELEASE is not set)) --write $(LEF_PINS)

# power of the clock network against the rest, an estimate from a sign-off power run
# POWER_RUN and POWER_DEF can name another release's run and layout. The clock pin energy of the
# registers is read at 15 ps, where it matches the run's own figure on registers with idle data pins.
POWER_RUN ?= build/signoff/$(GRADE)
POWER_DEF ?= $(FINAL_DEF)
POWER_REPORT ?= $(FLOW_DIR)/checks/power_split.rpt
POWER_CLOCK_SLEW = 15
power_split = $(PYTHON) scripts/power_split.py --table $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF) \
	--activity $(POWER_RUN)/activity/activity.tcl --power-script $(POWER_RUN)/power/power.tcl \
	--figures $(POWER_RUN)/report.json --clock-slew-ps $(POWER_CLOCK_SLEW)

power-split:
	@mkdir -p $(dir $(POWER_REPORT))
	$(power_split) --report $(POWER_REPORT)
	@if out=$$($(power_split) --fault drop_clock_net 2>&1); then echo "FAIL power split: a dropped clock net passed"; \
	  exit 1; elif echo "$$out" | grep "^FAIL power split: clock cells"; then \
	  echo "power split: a dropped clock net fails as it must"; else echo "$$out"; exit 1; fi

check-xprop:
	@mkdir -p $(XPROP_DIR)
	$(call sim_run,$(XPROP_FILES),dms_xprop_tb,) > $(XPROP_DIR)/reset.log 2>&1 \
	  || { grep -m 20 "ERROR\|error" $(XPROP_DIR)/reset.log; exit 1; }
	@grep "^four-state\|^PASS" $(XPROP_DIR)/reset.log
	@if $(call sim_run,$(XPROP_FILES),dms_xprop_tb,+no_reset) > $(XPROP_DIR)/no_reset.log 2>&1; then \
	  echo "FAIL four-state: the run without a reset passed"; exit 1; \
	  elif grep -q "ERROR.*out_valid x" $(XPROP_DIR)/no_reset.log; then echo "the run without a reset fails as it must"; \
	  else tail -20 $(XPROP_DIR)/no_reset.log; exit 1; fi

# every grade's RTL read by a front end that holds to declaration before use (IEEE 1800-2017,
# 6.5), which the simulator and synthesis do not enforce; the bench's cell and macro models stand
# in for the kit's views
RTL_READER = yosys -p
READ_DIR = build/read
read_rtl = $(RTL_READER) 'read_slang $(wildcard tb/models/*.sv) $(MACRO_MODEL) $(1) --top $(2)'

.PHONY: check-declarations check-declarations-grade

check-declarations:
	@mkdir -p $(READ_DIR)
	@for grade in $(CI_GRADES); do $(MAKE) --no-print-directory check-declarations-grade GRADE=$$grade || exit 1; done
	@if $(call read_rtl,rtl/dms_clock_gate.sv tests/cases/declaration_bad/late_declaration.sv,late_declaration) \
	  > $(READ_DIR)/bad.log 2>&1; then echo "FAIL declarations: the bad case was read"; exit 1; \
	  elif grep -q "used before its declaration" $(READ_DIR)/bad.log; then echo "the bad case fails as it must"; \
	  else cat $(READ_DIR)/bad.log; exit 1; fi

check-declarations-grade:
	@$(call read_rtl,$(RTL_FILES),$(DESIGN_TOP)) > $(READ_DIR)/$(GRADE).log 2>&1 \
	  || { grep "error:" $(READ_DIR)/$(GRADE).log; echo "FAIL declarations: $(GRADE)"; exit 1; }
	@echo "$(GRADE): $(words $(RTL_FILES)) RTL files read with every name declared before use"

# cloning of high-fanout registers: fanout counted through buffers and inverters, slack at SS
# with placement estimates, which leave out the tree and the routing, so a quarter of the period
# counts as near failing; copies spread over the die took 100 to 250 ps from the shared data
# input on the placed design, so that input needs a margin too
export CLONE_MIN_FANOUT = 32
export CLONE_SLACK_MARGIN = 222
export CLONE_INPUT_MARGIN = 150
export CLONE_LOADS_PER_COPY = 32
export CLONE_MAX_COPIES = 8
export CLONE_INVERTER = INVx2_ASAP7_75t_L
CLONE_TABLE = $(FLOW_DIR)/9_clone.clones.tsv

# the cloning stage itself is the flow's flow-clone; this turns its table into the record
clone-record:
	@test -f $(CLONE_TABLE) || { echo "FAIL: no $(CLONE_TABLE); run the cloning stage first"; exit 1; }
	$(if $(RECORD),mkdir -p $(RECORD_DIR) &&) $(PYTHON) $(FLOW_ROOT)/clone_record.py --table $(CLONE_TABLE) $(if $(RECORD),--record $(RECORD_DIR)/cloning.rst)

# unit clock gates against the ranks they serve, with the testbench and the case files of runs
# with long idle stretches; CHECK_RTL takes the RTL from a copy, and a copy whose fused lines' gate
# is held open must fail
GATES_DIR = $(FLOW_DIR)/checks/gates
GATES_RUNS = gaps stop errors random
# the derivative runs at dms's period and shares its cases
CASES_FOLDER = $(if $(filter dms_1200,$(GRADE)),$(GRADE)/)
GATES_CASES = $(CASES_FOLDER)
GATES_OPEN_RTL = $(GATES_DIR)/open_gate
CHECK_RTL ?= rtl
# the derivative's line units have gates and macros of their own
GATES_CHECKS = tests/gates/$(if $(filter dms_w,$(GRADE)),dms_w,dms)_gate_checks.sv
GATES_FUSED_LINES = $(if $(filter dms_w,$(GRADE)),dms_w_fused_lines,dms_fused_lines).sv
gates_files = $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(wildcard tb/models/*.sv) $(MACRO_MODEL) tb/dms_tb.sv \
	$(GATES_CHECKS)
GATES_PERIOD_NS = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(GRADE_DESIGN.$(GRADE)))
gates_run = $(call sim_run,$(call gates_files,$(2)),dms_tb,+test=$(GATES_CASES)$(1) +period_ns=$(GATES_PERIOD_NS))
gates_passed = grep -q "^BENCH PASS" $(1) && grep -q "^gate checks: .* 0 errors" $(1) && ! grep -qi "error:" $(1)

.PHONY: check-gates check-test-mode
check-gates:
	@mkdir -p $(GATES_DIR)
	@for run in $(GATES_RUNS); do \
	  $(call gates_run,$$run,$(CHECK_RTL)) > $(GATES_DIR)/$$run.log 2>&1; \
	  if $(call gates_passed,$(GATES_DIR)/$$run.log); then grep "^gate checks" $(GATES_DIR)/$$run.log | sed "s/^/$$run: /"; \
	  else echo "FAIL gates: $$run"; grep -m 10 "rror\|MISMATCH" $(GATES_DIR)/$$run.log; exit 1; fi; \
	done
	@rm -rf $(GATES_OPEN_RTL) && mkdir -p $(GATES_OPEN_RTL) && cp $(RTL_FILES) $(GATES_OPEN_RTL)/
	@sed -i 's/\.enable(in_active | (|delayed_active/.enable(1 | in_active | (|delayed_active/' $(GATES_OPEN_RTL)/$(GATES_FUSED_LINES)
	@grep -q "enable(1 | in_active" $(GATES_OPEN_RTL)/$(GATES_FUSED_LINES) || { echo "FAIL gates: no gate to hold open"; exit 1; }
	@$(call gates_run,stop,$(GATES_OPEN_RTL)) > $(GATES_DIR)/open_gate.log 2>&1; \
	  if $(call gates_passed,$(GATES_DIR)/open_gate.log); then echo "FAIL gates: the gate held open passed"; exit 1; \
	  elif grep -q "u_fused_lines's gated clock pulses" $(GATES_DIR)/open_gate.log; then echo "gates: a gate held open fails as it must"; \
	  else tail -20 $(GATES_DIR)/open_gate.log; exit 1; fi

# the resets in test mode, at the ports; the run without the test-mode reset pulse must fail
TEST_MODE_FILES = $(patsubst rtl/%,$(CHECK_RTL)/%,$(RTL_FILES)) $(wildcard tb/models/*.sv) $(MACRO_MODEL) tests/test_mode/dms_test_mode_tb.sv

check-test-mode:
	@mkdir -p $(GATES_DIR)
	$(call sim_run,$(TEST_MODE_FILES),dms_test_mode_tb,) > $(GATES_DIR)/test_mode.log 2>&1 \
	  || { grep -m 10 "FAIL\|FATAL\|rror" $(GATES_DIR)/test_mode.log; exit 1; }
	@grep "^PASS" $(GATES_DIR)/test_mode.log
	@if $(call sim_run,$(TEST_MODE_FILES),dms_test_mode_tb,+no_test_reset) > $(GATES_DIR)/test_mode_fault.log 2>&1; then \
	  echo "FAIL test mode: the run without the reset pulse passed"; exit 1; \
	  elif grep -q "^FAIL test mode: .* inside the accept window" $(GATES_DIR)/test_mode_fault.log; then \
	  echo "test mode: the run without the reset pulse fails as it must"; else tail -20 $(GATES_DIR)/test_mode_fault.log; exit 1; fi
