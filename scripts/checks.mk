# the project's own checks of the targets that the sign-off command does not measure, on any stage
# of the flow: make check-stages CHECK_STAGE=10_detail, or CHECK_STAGE=final/dms once routed

CHECK_STAGE ?= 10_detail
CHECK_DB = $(FLOW_DIR)/$(CHECK_STAGE)
CHECK_SPEF ?= $(wildcard $(CHECK_DB).spef)
CHECK_DIR = $(FLOW_DIR)/checks/$(subst /,_,$(CHECK_STAGE))
RECORD ?=

# arithmetic stages: ranks whose registers take the result of arithmetic
STAGE_RANKS = bin:s6 vresample:s10 vresample:s11 motion:s15 motion:s16 motion:s17 blend:s18 blend:s19 \
	direction:s25 direction:s26 green:s27 green:s28 chroma:s29 chroma:s30
SLVT_MAX = 0.28
MACRO_CLOCK_LEAD = 50

.PHONY: checks check-stages check-vt check-clocks check-macro-hold check-regions check-scripts

$(CHECK_DIR):
	@mkdir -p $@

check_db = @test -f $(CHECK_DB).odb -a -f $(CHECK_DB).def || { echo "FAIL: no $(CHECK_DB).odb and .def"; exit 1; }
check_report = STAGE_IN=$(CHECK_DB) STAGE_SPEF=$(CHECK_SPEF) $(2) $(PNR_RUN) -log $(CHECK_DIR)/$(1).log \
	$(FLOW_ROOT)/$(1).tcl > /dev/null || { grep -h "FAIL\|Error" $(CHECK_DIR)/$(1).log; exit 1; }

check-stages: | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_stages,STAGE_RANKS="$(STAGE_RANKS)" STAGE_TABLE=$(CHECK_DIR)/stages.tsv)
	$(PYTHON) scripts/stage_report.py --table $(CHECK_DIR)/stages.tsv --stages "$(STAGE_RANKS)" \
	  $(if $(RECORD),--record runs/stage_report.txt)

check-vt:
	$(check_db)
	$(PYTHON) scripts/vt_mix.py --def $(CHECK_DB).def --slvt-max $(SLVT_MAX)

check-clocks: | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_clocks,CHECK_CORNER=ss CLOCK_TABLE=$(CHECK_DIR)/clocks_ss.tsv)
	$(call check_report,report_clocks,CHECK_CORNER=ff CLOCK_TABLE=$(CHECK_DIR)/clocks_ff.tsv)
	$(PYTHON) scripts/clock_report.py --table $(CHECK_DIR)/clocks_ss.tsv --table $(CHECK_DIR)/clocks_ff.tsv \
	  --plan $(PLAN_JSON) --lead $(MACRO_CLOCK_LEAD) --report $(CHECK_DIR)/clocks.rpt

check-macro-hold: | $(CHECK_DIR)
	$(check_db)
	$(call check_report,report_macro_hold,CHECK_CORNER=ff HOLD_TABLE=$(CHECK_DIR)/macro_hold.tsv)
	$(PYTHON) scripts/macro_hold.py --table $(CHECK_DIR)/macro_hold.tsv --report $(CHECK_DIR)/macro_hold.rpt

# utilization by the plan's measure, from the flow's own region report
check-regions: | $(CHECK_DIR)
	$(check_db)
	@test -f $(PLAN_JSON) || { echo "FAIL: no $(PLAN_JSON)"; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/report_regions.py --def $(CHECK_DB).def --plan $(PLAN_JSON) --report $(CHECK_DIR)/regions.rpt

check-scripts:
	$(PYTHON) -m pytest -q tests/test_scripts.py

checks: check-stages check-vt check-clocks check-macro-hold check-regions
