# layout flow through detailed placement; the top Makefile includes this file

FLOW_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_ROOT)/settings.mk
include $(FLOW_ROOT)/../tools/tools.mk

FLOW_DIR = build/flow
STAMPS = $(FLOW_DIR)/stamps
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports
PYTHON ?= python3

DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]] or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
export RTL_FILES := $(call design_field,files)
export RTL_INCLUDES := $(call design_field,inc)
export SIGNOFF_SDC_DIR = /opt/signoff

SYNTH_NETLIST = $(FLOW_DIR)/1_synth/$(DESIGN_TOP).v
PLAN_JSON = $(FLOW_DIR)/plan/plan.json
PLAN_TCL = $(FLOW_DIR)/plan/plan.tcl
PINS_TCL = $(FLOW_DIR)/plan/pins.tcl
PLACED_DEF = $(FLOW_DIR)/8_place.def

# stage hashes: a stage reruns only when its own files, its settings or an earlier stage change
define stage_hash
$(STAMPS)/$(1).hash: $(if $(2),$(STAMPS)/$(2).hash) FORCE | $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2).hash;) sha256sum $(3); echo '$(foreach name,$(4),$(name)=$($(name)))'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_hash,synth,,$(RTL_FILES) $(DESIGN_JSON) $(TOOLS_DIR)synth.tcl $(SYNTH_SDC),DESIGN_TOP RTL_INCLUDES THREADS))
$(eval $(call stage_hash,floorplan,synth,$(FLOW_ROOT)/floorplan.py $(FLOW_ROOT)/lef.py $(FLOW_ROOT)/common.tcl $(FLOW_ROOT)/floorplan.tcl,FP_UTILIZATION FP_ASPECT FP_CORE_MARGIN FP_MACRO_MASTER FP_MACRO_HALO FP_PAIR_GAP FP_REGION_WEIGHTS FP_MIN_BAND TAP_MASTER TAP_DISTANCE SCAN_MAP PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH PDN_STRAP_MIN_SPACING))
$(eval $(call stage_hash,macros,floorplan,$(FLOW_ROOT)/macros.tcl,))
$(eval $(call stage_hash,pins,macros,$(FLOW_ROOT)/pins.py $(FLOW_ROOT)/pins.tcl,PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PITCH))
$(eval $(call stage_hash,taps,pins,$(FLOW_ROOT)/taps.tcl,TAP_MASTER TAP_DISTANCE TIE_SEPARATION))
$(eval $(call stage_hash,pdn,taps,$(FLOW_ROOT)/pdn.tcl,PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_M8_PITCH SUPPLY_LAYERS))
$(eval $(call stage_hash,scan,pdn,$(FLOW_ROOT)/scan_swap.tcl,SCAN_MAP))
$(eval $(call stage_hash,place,scan,$(FLOW_ROOT)/place.tcl $(SYNTH_SDC),PLACE_DENSITY PLACE_SEED SIGNAL_LAYERS CLOCK_LAYERS))
$(eval $(call stage_hash,repair,place,$(FLOW_ROOT)/repair.tcl,))
$(eval $(call stage_hash,detail,repair,$(FLOW_ROOT)/detail.tcl,))

$(STAMPS) $(LOGS) $(REPORTS) $(FLOW_DIR)/plan $(FLOW_DIR)/1_synth:
	@mkdir -p $@

# each stage logs its wall time in seconds to logs/times.tsv
timed = start=$$(date +%s); $(1); status=$$?; \
	printf '%s\t%s\n' $(2) $$(( $$(date +%s) - start )) >> $(LOGS)/times.tsv; exit $$status

pnr_stage = STAGE_IN=$(1) STAGE_OUT=$(2) PLAN_TCL=$(PLAN_TCL) PINS_TCL=$(PINS_TCL) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(PNR_RUN) -log $(LOGS)/$(3).log $(FLOW_ROOT)/$(3).tcl > /dev/null

$(SYNTH_NETLIST): $(STAMPS)/synth.hash | $(FLOW_DIR)/1_synth $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call timed,SYNTH_OUT=$(FLOW_DIR)/1_synth SYNTH_NETLIST=$@ $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1,synth)

$(PLAN_JSON) $(PLAN_TCL) &: $(STAMPS)/floorplan.hash $(SYNTH_NETLIST) | $(FLOW_DIR)/plan
	$(PYTHON) $(FLOW_ROOT)/floorplan.py --cells $(FLOW_DIR)/1_synth/cells.tsv --json $(PLAN_JSON) --tcl $(PLAN_TCL) \
	  > $(LOGS)/plan.log; status=$$?; cat $(LOGS)/plan.log; exit $$status

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash $(PLAN_TCL)
	$(call timed,$(call pnr_stage,$(SYNTH_NETLIST),$(basename $@),floorplan),floorplan)

$(FLOW_DIR)/3_macros.odb: $(STAMPS)/macros.hash $(FLOW_DIR)/2_floorplan.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/2_floorplan,$(basename $@),macros),macros)

$(PINS_TCL): $(STAMPS)/pins.hash $(FLOW_DIR)/3_macros.odb
	$(PYTHON) $(FLOW_ROOT)/pins.py --plan $(PLAN_JSON) --def $(FLOW_DIR)/3_macros.def --tcl $@ > $(LOGS)/pins_plan.log

$(FLOW_DIR)/4_pins.odb: $(STAMPS)/pins.hash $(PINS_TCL)
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/3_macros,$(basename $@),pins),pins)

$(FLOW_DIR)/5_taps.odb: $(STAMPS)/taps.hash $(FLOW_DIR)/4_pins.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/4_pins,$(basename $@),taps),taps)

$(FLOW_DIR)/6_pdn.odb: $(STAMPS)/pdn.hash $(FLOW_DIR)/5_taps.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/5_taps,$(basename $@),pdn),pdn)

$(FLOW_DIR)/7_scan.odb: $(STAMPS)/scan.hash $(FLOW_DIR)/6_pdn.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/6_pdn,$(basename $@),scan_swap),scan)

$(FLOW_DIR)/8_place.odb: $(STAMPS)/place.hash $(FLOW_DIR)/7_scan.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/7_scan,$(basename $@),place),place)

$(FLOW_DIR)/9_repair.odb: $(STAMPS)/repair.hash $(FLOW_DIR)/8_place.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/8_place,$(basename $@),repair),repair)

$(FLOW_DIR)/10_detail.odb: $(STAMPS)/detail.hash $(FLOW_DIR)/9_repair.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/9_repair,$(basename $@),detail),detail)

# reports of the placed design
$(REPORTS)/timing.rpt: $(FLOW_DIR)/10_detail.odb | $(REPORTS)
	STAGE_IN=$(FLOW_DIR)/10_detail REPORT_DIR=$(REPORTS) $(PNR_RUN) -log $(LOGS)/report_timing.log \
	  $(FLOW_ROOT)/report_timing.tcl > /dev/null
	@tail -1 $(LOGS)/report_timing.log

$(REPORTS)/regions.rpt: $(FLOW_DIR)/10_detail.odb $(FLOW_ROOT)/report_regions.py | $(REPORTS)
	$(PYTHON) $(FLOW_ROOT)/report_regions.py --def $(FLOW_DIR)/10_detail.def --plan $(PLAN_JSON) \
	  --report $@ --image $(REPORTS)/density.png

$(REPORTS)/layout.png: $(FLOW_DIR)/10_detail.odb | $(REPORTS)
	IMAGE_DEF=$(FLOW_DIR)/10_detail.def IMAGE_DIR=$(REPORTS) $(VIEW_RUN) $(FLOW_ROOT)/images.tcl > $(LOGS)/images.log 2>&1

# checks for continuous integration
CHECK_CASE = tests/cases/floorplan_bad

flow-check: $(FLOW_DIR)/10_detail.odb
	STAGE_IN=$(FLOW_DIR)/8_place $(PNR_RUN) -log $(LOGS)/check_placed.log $(FLOW_ROOT)/check_placed.tcl > /dev/null \
	  || { grep -A40 "check failed" $(LOGS)/check_placed.log; exit 1; }
	@tail -1 $(LOGS)/check_placed.log
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/10_detail.def --floorplan-def $(FLOW_DIR)/7_scan.def \
	  --settings $(FLOW_ROOT)/settings.mk
	@if $(PYTHON) scripts/check_floorplan.py --def $(CHECK_CASE)/bad.def --settings $(FLOW_ROOT)/settings.mk \
	  > $(LOGS)/check_bad.log 2>&1; then echo "the bad floorplan case passed"; exit 1; \
	  elif grep -q "^FAIL" $(LOGS)/check_bad.log; then echo "the bad floorplan case fails as it must"; \
	  else cat $(LOGS)/check_bad.log; exit 1; fi

$(FLOW_DIR)/10_detail.v: $(FLOW_DIR)/10_detail.odb
	STAGE_IN=$(FLOW_DIR)/10_detail NETLIST_OUT=$@ $(PNR_RUN) -log $(LOGS)/write_netlist.log \
	  $(FLOW_ROOT)/write_netlist.tcl > /dev/null

flow-equiv: $(FLOW_DIR)/10_detail.v
	$(call equiv_run,$(FLOW_DIR)/equiv,$<)

flow-early: $(FLOW_DIR)/10_detail.odb
	$(SIGNOFF_EARLY) $(FLOW_DIR)/10_detail.def

flow-reports: $(REPORTS)/timing.rpt $(REPORTS)/regions.rpt $(REPORTS)/layout.png
	@cat $(LOGS)/times.tsv

flow-ci: flow-check flow-equiv flow-early

.PHONY: FORCE flow-synth flow-floorplan flow-macros flow-pins flow-taps flow-pdn flow-scan flow-place \
	flow-repair flow-detail flow-reports flow-check flow-equiv flow-early flow-ci flow-clean
FORCE:

flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-macros: $(FLOW_DIR)/3_macros.odb
flow-pins: $(FLOW_DIR)/4_pins.odb
flow-taps: $(FLOW_DIR)/5_taps.odb
flow-pdn: $(FLOW_DIR)/6_pdn.odb
flow-scan: $(FLOW_DIR)/7_scan.odb
flow-place: $(FLOW_DIR)/8_place.odb
flow-repair: $(FLOW_DIR)/9_repair.odb
flow-detail: $(FLOW_DIR)/10_detail.odb

flow-clean:
	rm -rf $(FLOW_DIR)
