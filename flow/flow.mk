# layout flow through detailed placement; the top Makefile includes this file

FLOW_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_ROOT)/settings.mk
include $(FLOW_ROOT)/../tools/tools.mk

FLOW_DIR = $(GRADE_BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports
PYTHON ?= python3

# the wide-word derivative has design files of its own; both speed grades of dms share one
GRADE_DESIGN_JSON.dms_w = design_w.json
DESIGN_JSON ?= $(or $(GRADE_DESIGN_JSON.$(GRADE)),design.json)
design_field = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]] or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
export RTL_FILES := $(call design_field,files)
export RTL_INCLUDES := $(call design_field,inc)
export SIGNOFF_SDC_DIR = /opt/signoff

SYNTH_NETLIST = $(FLOW_DIR)/1_synth/$(DESIGN_TOP).v
PLAN_JSON = $(FLOW_DIR)/plan/plan.json
PLAN_TCL = $(FLOW_DIR)/plan/plan.tcl
PINS_TCL = $(FLOW_DIR)/plan/pins.tcl
DETAIL_ODB = $(FLOW_DIR)/12_detail.odb
DETAIL_DEF = $(FLOW_DIR)/12_detail.def
DETAIL_NETLIST = $(FLOW_DIR)/12_detail.v
SCAN_CHAIN_LIST = $(FLOW_DIR)/scan_chains.tsv
FINAL_DEF = $(FLOW_DIR)/final/$(DESIGN_TOP).def
FINAL_NETLIST = $(FLOW_DIR)/final/$(DESIGN_TOP).v
FINAL_GDS = $(FLOW_DIR)/final/$(DESIGN_TOP).gds
CLONE_SCRIPT ?= $(wildcard $(FLOW_ROOT)/clone.tcl)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# stage hashes: a stage reruns only when its own files, its settings or an earlier stage change;
# the settings are read when the recipe runs, after every makefile is in, because some are set
# in files included after this one and would read empty here at the top level only
define stage_hash
$(STAMPS)/$(1).hash: $(if $(2),$(STAMPS)/$(2).hash) FORCE | $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2).hash;) sha256sum $(3); echo '$$(foreach name,$(4),$$(name)=$$($$(name)))'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_hash,synth,,$(RTL_FILES) $(DESIGN_JSON) $(TOOLS_DIR)synth.tcl $(SYNTH_SDC),DESIGN_TOP RTL_INCLUDES THREADS CORE_PERIOD FP_MACRO_MASTER))
$(eval $(call stage_hash,floorplan,synth,$(FLOW_ROOT)/floorplan.py $(FLOW_ROOT)/lef.py $(FLOW_ROOT)/common.tcl $(FLOW_ROOT)/floorplan.tcl,FP_UTILIZATION FP_DIE_HEIGHT FP_ASPECT FP_CORE_MARGIN FP_KIND FP_MACRO_MASTER FP_COLUMNS FP_COLUMN_ORIENTS FP_ROW_GAP FP_MACRO_HALO FP_PAIR_GAP FP_REGION_WEIGHTS FP_MIN_BAND TAP_MASTER TAP_DISTANCE SCAN_MAP PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH PDN_STRAP_MIN_SPACING PDN_MACRO_STRAPS))
$(eval $(call stage_hash,macros,floorplan,$(FLOW_ROOT)/macros.tcl,))
$(eval $(call stage_hash,pins,macros,$(FLOW_ROOT)/pins.py $(FLOW_ROOT)/pins.tcl,PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PITCH))
$(eval $(call stage_hash,taps,pins,$(FLOW_ROOT)/taps.tcl,TAP_MASTER TAP_DISTANCE TIE_SEPARATION))
$(eval $(call stage_hash,pdn,taps,$(FLOW_ROOT)/pdn.tcl,PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_M8_PITCH PDN_CUT_PITCH PDN_V1_TRACK_OFFSET PDN_V1_END_KEEPOUT PDN_M2_END_CAP PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET SUPPLY_LAYERS))
$(eval $(call stage_hash,scan,pdn,$(FLOW_ROOT)/scan_swap.tcl,SCAN_MAP))
$(eval $(call stage_hash,place,scan,$(FLOW_ROOT)/place.tcl $(SYNTH_SDC),PLACE_DENSITY PLACE_SEED SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_RC))
$(eval $(call stage_hash,spares,clone,$(FLOW_ROOT)/spares.tcl,SPARE_PREFIX SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_REGION_GROUPS SPARE_BAND_GROUPS SPARE_COVER SPARE_RESERVE_RANKS SPARE_RESERVE_GROUPS SPARE_RESERVE_DISTANCE SPARE_CLEARANCE_SITES SPARE_GROUP_WIDTH SPARE_ROUNDS PLACE_DENSITY PLACE_SEED))
$(eval $(call stage_hash,clone,place,$(FLOW_ROOT)/common.tcl $(CLONE_SCRIPT),CLONE_SCRIPT CLONE_MIN_FANOUT CLONE_SLACK_MARGIN CLONE_INPUT_MARGIN CLONE_LOADS_PER_COPY CLONE_MAX_COPIES CLONE_INVERTER))
$(eval $(call stage_hash,stitch,spares,$(FLOW_ROOT)/scan_stitch.tcl,SCAN_CHAINS SCAN_RING_CHAIN SPARE_PREFIX))
$(eval $(call stage_hash,repair,stitch,$(FLOW_ROOT)/repair.tcl,))
$(eval $(call stage_hash,detail,repair,$(FLOW_ROOT)/detail.tcl,))
$(eval $(call stage_hash,cts,detail,$(FLOW_ROOT)/cts.tcl $(FLOW_ROOT)/tree_common.tcl,CTS_SPINE_NAMES CTS_TRUNK_GROUPS CTS_ROOT_BUFFER CTS_TRUNK_BUFFER CTS_SPINE_BUFFER CTS_SPINE_FANOUT CTS_SPINE_SEGMENTS CTS_GATE_MIN_SINKS CTS_NARROW_GATE CTS_NARROW_RUN CTS_WIDE_GATE CTS_WIDE_RUN CTS_WIDE_SPINES CTS_TIE_HIGH CTS_MATCH_BUFFER CTS_DELAY_CELLS CTS_SPINE_DELAY_CELLS CTS_BALANCE_TOLERANCE CTS_SPINE_PERCENTILE CTS_GATE_PERCENTILE CTS_BALANCE_ROUNDS CTS_MACRO_GATE CTS_MACRO_FEED CTS_TRUNK_WIDTH CTS_TRUNK_SPACING CTS_BUFFERS CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MACRO_HOLD_MARGIN SUPPLY_LAYERS CLOCK_LAYERS))
$(eval $(call stage_hash,timing,cts,$(FLOW_ROOT)/timing.tcl $(FLOW_ROOT)/tree_common.tcl,SETUP_MARGIN HOLD_MARGIN RESET_DELAY_CELLS))
$(eval $(call stage_hash,groute,timing,$(FLOW_ROOT)/groute.tcl $(FLOW_ROOT)/tree_common.tcl,ROUTE_ADJUSTMENTS SIGNAL_LAYERS CLOCK_LAYERS CTS_SPINE_DELAY_CELLS CTS_SPINE_PERCENTILE CTS_BALANCE_TOLERANCE CTS_BALANCE_ROUNDS MACRO_HOLD_MARGIN))
$(eval $(call stage_hash,route,groute,$(FLOW_ROOT)/route.tcl $(FLOW_ROOT)/tree_common.tcl,ROUTE_SEED ROUTE_DRC_ROUNDS ROUTE_NUDGE_SITES))
$(eval $(call stage_hash,recover,route,$(FLOW_ROOT)/recover.tcl $(FLOW_ROOT)/recover_common.tcl $(FLOW_ROOT)/recover_check.tcl $(FLOW_ROOT)/recover_power.tcl $(FLOW_ROOT)/extract.tcl $(FLOW_ROOT)/tree_common.tcl scripts/recover_report.py,RECOVER_GUARD_BAND RECOVER_ROUTE_MARGIN RECOVER_HOLD_MARGIN RECOVER_HOLD_RESERVE RECOVER_HOLD_TOLERANCE RECOVER_SIZE_ROUNDS SPARE_PREFIX ROUTE_DRC_ROUNDS ROUTE_NUDGE_SITES))
$(eval $(call stage_hash,fill,recover,$(FLOW_ROOT)/fill.tcl,FILL_CELLS))
$(eval $(call stage_hash,eco,fill,$(FLOW_ROOT)/eco.tcl $(FLOW_ROOT)/extract.tcl $(FLOW_ROOT)/tree_common.tcl,ECO_HOLD_MARGIN RECOVER_GUARD_BAND ROUTE_DRC_ROUNDS ROUTE_NUDGE_SITES))
$(eval $(call stage_hash,final,eco,$(FLOW_ROOT)/final.tcl,))
$(eval $(call stage_hash,gds,final,$(FLOW_ROOT)/gds.py,))

$(STAMPS) $(LOGS) $(REPORTS) $(FLOW_DIR)/plan $(FLOW_DIR)/1_synth $(FLOW_DIR)/final:
	@mkdir -p $@

# each stage logs its wall time in seconds to logs/times.tsv
timed = start=$$(date +%s); $(1); status=$$?; \
	printf '%s\t%s\n' $(2) $$(( $$(date +%s) - start )) >> $(LOGS)/times.tsv; exit $$status

pnr_stage = STAGE_IN=$(1) STAGE_OUT=$(2) REPORT_DIR=$(REPORTS) PLAN_TCL=$(PLAN_TCL) PINS_TCL=$(PINS_TCL) SYNTH_NETLIST=$(SYNTH_NETLIST) \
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

# cloning of the high-fanout phase and setting registers, ahead of stitching so that every copy
# joins a chain; with no script (CLONE_SCRIPT empty) the stage passes its input on unchanged
$(FLOW_DIR)/9_clone.odb: $(STAMPS)/clone.hash $(FLOW_DIR)/8_place.odb
ifneq ($(CLONE_SCRIPT),)
	$(call timed,CLONE_TABLE=$(basename $@).clones.tsv $(call pnr_stage,$(FLOW_DIR)/8_place,$(basename $@),clone),clone)
else
	cp $(FLOW_DIR)/8_place.odb $@
	cp $(FLOW_DIR)/8_place.def $(basename $@).def
	@echo "no clone script: 9_clone is a copy of 8_place"
endif

# spare groups, placed around the registers and their copies and fixed before any later step can
# use their room
$(FLOW_DIR)/9_spares.odb: $(STAMPS)/spares.hash $(FLOW_DIR)/9_clone.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/9_clone,$(basename $@),spares),spares)

$(FLOW_DIR)/10_stitch.odb: $(STAMPS)/stitch.hash $(FLOW_DIR)/9_spares.odb
	$(call timed,SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) $(call pnr_stage,$(FLOW_DIR)/9_spares,$(basename $@),scan_stitch),stitch)

$(FLOW_DIR)/11_repair.odb: $(STAMPS)/repair.hash $(FLOW_DIR)/10_stitch.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/10_stitch,$(basename $@),repair),repair)

$(DETAIL_ODB): $(STAMPS)/detail.hash $(FLOW_DIR)/11_repair.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/11_repair,$(basename $@),detail),detail)

$(FLOW_DIR)/13_cts.odb: $(STAMPS)/cts.hash $(DETAIL_ODB)
	$(call timed,$(call pnr_stage,$(basename $(DETAIL_ODB)),$(basename $@),cts),cts)

$(FLOW_DIR)/14_timing.odb: $(STAMPS)/timing.hash $(FLOW_DIR)/13_cts.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/13_cts,$(basename $@),timing),timing)

$(FLOW_DIR)/15_groute.odb: $(STAMPS)/groute.hash $(FLOW_DIR)/14_timing.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/14_timing,$(basename $@),groute),groute)

$(FLOW_DIR)/16_route.odb: $(STAMPS)/route.hash $(FLOW_DIR)/15_groute.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/15_groute,$(basename $@),route),route)

# power recovery, timed on the parasitics that the routed repair reads; the result is extracted
# and timed again, and the report checks the rule on the slacks of both, first with one pin taken
# under the band, which must fail; the activity only weighs the power record, so it stays out of
# the stage hash
RECOVER_ACTIVITY ?= $(wildcard $(GRADE_BUILD)/signoff/$(GRADE)/activity/activity.tcl)
RECOVER_REPORT = $(PYTHON) scripts/recover_report.py --before $(REPORTS)/recover_before.tsv \
	--after $(REPORTS)/recover_after.tsv --changes $(REPORTS)/recover_changes.tsv \
	--power-before $(REPORTS)/recover_power_before.tsv --power-after $(REPORTS)/recover_power_after.tsv \
	--band-share $(RECOVER_GUARD_BAND) --period $(CORE_PERIOD) --hold-margin $(RECOVER_HOLD_MARGIN) \
	--hold-tolerance $(RECOVER_HOLD_TOLERANCE) --spare-prefix $(SPARE_PREFIX) --macro $(FP_MACRO_MASTER)
recover_extract = EXTRACT_DEF=$(FLOW_DIR)/$(1).def EXTRACT_SPEF=$(FLOW_DIR)/$(2).spef \
	$(VIEW_RUN) $(FLOW_ROOT)/extract.tcl > $(LOGS)/extract_$(2).log 2>&1
recover_power = POWER_DEF=$(FLOW_DIR)/$(1).def POWER_SPEF=$(FLOW_DIR)/$(2).spef POWER_ACTIVITY=$(RECOVER_ACTIVITY) \
	POWER_TABLE=$(REPORTS)/recover_power_$(3).tsv $(VIEW_RUN) $(FLOW_ROOT)/recover_power.tcl > $(LOGS)/recover_power_$(3).log 2>&1

$(FLOW_DIR)/16_recover.odb: $(STAMPS)/recover.hash $(FLOW_DIR)/16_route.odb | $(REPORTS)
	@rm -f $@ $(FLOW_DIR)/16_recover.def
	$(call timed,$(call recover_extract,16_route,16_recover_in) \
	  && STAGE_SPEF=$(FLOW_DIR)/16_recover_in.spef RECOVER_BEFORE=$(REPORTS)/recover_before.tsv \
	  RECOVER_CHANGES=$(REPORTS)/recover_changes.tsv $(call pnr_stage,$(FLOW_DIR)/16_route,$(FLOW_DIR)/16_recover.new,recover),recover)
	$(call timed,$(call recover_extract,16_recover.new,16_recover) \
	  && STAGE_SPEF=$(FLOW_DIR)/16_recover.spef RECOVER_AFTER=$(REPORTS)/recover_after.tsv \
	  $(call pnr_stage,$(FLOW_DIR)/16_recover.new,,recover_check) \
	  && $(call recover_power,16_route,16_recover_in,before) && $(call recover_power,16_recover.new,16_recover,after),recover_check)
	@if $(RECOVER_REPORT) --fault > $(LOGS)/recover_fault.log 2>&1; then echo "the recovery check passed a pin under the band"; exit 1; \
	  elif grep -q "^FAIL recover: 1 pins above the band" $(LOGS)/recover_fault.log; then echo "the recovery check fails on a pin under the band, as it must"; \
	  else cat $(LOGS)/recover_fault.log; exit 1; fi
	$(RECOVER_REPORT) --report $(REPORTS)/recover.rpt > $(LOGS)/recover_report.log; status=$$?; \
	  grep -e "^FAIL" -e "^PASS" $(LOGS)/recover_report.log; exit $$status
	mv $(FLOW_DIR)/16_recover.new.def $(FLOW_DIR)/16_recover.def
	mv $(FLOW_DIR)/16_recover.new.odb $@

$(FLOW_DIR)/17_fill.odb: $(STAMPS)/fill.hash $(FLOW_DIR)/16_recover.odb
	$(call timed,$(call pnr_stage,$(FLOW_DIR)/16_recover,$(basename $@),fill),fill)

# the routed repair reads the open extractor that sign-off runs, because the flow's own read 16% less
# coupling on the long clock wires down the channels and 13 ps more hold at FF than sign-off did
$(FLOW_DIR)/18_eco.odb: $(STAMPS)/eco.hash $(FLOW_DIR)/17_fill.odb
	$(call timed,EXTRACT_DEF=$(FLOW_DIR)/17_fill.def EXTRACT_SPEF=$(FLOW_DIR)/17_fill.spef \
	  $(VIEW_RUN) $(FLOW_ROOT)/extract.tcl > $(LOGS)/extract.log 2>&1 \
	  && STAGE_SPEF=$(FLOW_DIR)/17_fill.spef $(call pnr_stage,$(FLOW_DIR)/17_fill,$(basename $@),eco),eco)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/final.hash $(FLOW_DIR)/18_eco.odb | $(FLOW_DIR)/final
	$(call timed,FINAL_NETLIST=$(FINAL_NETLIST) $(call pnr_stage,$(FLOW_DIR)/18_eco,$(basename $(FINAL_DEF)),final),final)

$(FINAL_GDS): $(STAMPS)/gds.hash $(FINAL_DEF)
	$(call timed,$(KLAYOUT_PYTHON) $(FLOW_ROOT)/gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) \
	  --out $@ > $(LOGS)/gds.log 2>&1,gds)
	@tail -1 $(LOGS)/gds.log

$(REPORTS)/layout_final.png: $(FINAL_DEF) | $(REPORTS)
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=1000 $(VIEW_RUN) $(FLOW_ROOT)/images.tcl > $(LOGS)/images_final.log 2>&1

# reports of the placed design
$(REPORTS)/timing.rpt: $(DETAIL_ODB) | $(REPORTS)
	STAGE_IN=$(basename $(DETAIL_ODB)) REPORT_DIR=$(REPORTS) $(PNR_RUN) -log $(LOGS)/report_timing.log \
	  $(FLOW_ROOT)/report_timing.tcl > /dev/null
	@tail -1 $(LOGS)/report_timing.log

$(REPORTS)/regions.rpt: $(DETAIL_ODB) $(FLOW_ROOT)/report_regions.py | $(REPORTS)
	$(PYTHON) $(FLOW_ROOT)/report_regions.py --def $(DETAIL_DEF) --plan $(PLAN_JSON) \
	  --report $@ --image $(REPORTS)/density.png

$(REPORTS)/layout.png: $(DETAIL_ODB) | $(REPORTS)
	IMAGE_DEF=$(DETAIL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=1600 $(VIEW_RUN) $(FLOW_ROOT)/images.tcl > $(LOGS)/images.log 2>&1

# global route of the placed design: congestion, the macro buses' lengths
$(REPORTS)/place_congestion.rpt: $(DETAIL_ODB) | $(REPORTS)
	STAGE_IN=$(basename $(DETAIL_ODB)) REPORT_DIR=$(REPORTS) $(PNR_RUN) -log $(LOGS)/report_congestion.log \
	  $(FLOW_ROOT)/report_congestion.tcl > /dev/null
	@grep -e "GRT-9038\] Overflow:" -e "GRT-9011" -e "GRT-0018" $(LOGS)/report_congestion.log | tail -3
	$(PYTHON) $(FLOW_ROOT)/report_congestion.py --segments $(REPORTS)/place_routes.txt --def $(DETAIL_DEF) \
	  --plan $(PLAN_JSON) --adjustments "$(ROUTE_ADJUSTMENTS)" --bus-nets $(REPORTS)/bus_nets.tsv \
	  --bus-lengths $(REPORTS)/bus_length.tsv --report $(REPORTS)/place_routes.rpt --image $(REPORTS)/congestion.png

# checks for continuous integration; the derivative's rows have a bad case of their own
CHECK_CASE.dms_w = tests/cases/floorplan_bad_rows
CHECK_CASE = $(or $(CHECK_CASE.$(GRADE)),tests/cases/floorplan_bad)

flow-check: $(DETAIL_ODB)
	STAGE_IN=$(FLOW_DIR)/9_spares $(PNR_RUN) -log $(LOGS)/check_placed.log $(FLOW_ROOT)/check_placed.tcl > /dev/null \
	  || { grep -A40 "check failed" $(LOGS)/check_placed.log; exit 1; }
	@tail -1 $(LOGS)/check_placed.log
	$(PYTHON) scripts/check_floorplan.py --def $(DETAIL_DEF) --floorplan-def $(FLOW_DIR)/7_scan.def \
	  --settings $(FLOW_ROOT)/settings.mk --grade $(GRADE)
	@if $(PYTHON) scripts/check_floorplan.py --def $(CHECK_CASE)/bad.def --settings $(FLOW_ROOT)/settings.mk --grade $(GRADE) \
	  > $(LOGS)/check_bad.log 2>&1; then echo "the bad floorplan case passed"; exit 1; \
	  elif grep -q "^FAIL" $(LOGS)/check_bad.log; then echo "the bad floorplan case fails as it must"; \
	  else cat $(LOGS)/check_bad.log; exit 1; fi

$(DETAIL_NETLIST): $(DETAIL_ODB)
	STAGE_IN=$(basename $(DETAIL_ODB)) NETLIST_OUT=$@ $(PNR_RUN) -log $(LOGS)/write_netlist.log \
	  $(FLOW_ROOT)/write_netlist.tcl > /dev/null

flow-equiv: $(DETAIL_NETLIST)
	$(call equiv_run,$(FLOW_DIR)/equiv,$<)

# the RTL against a netlist made elsewhere, such as a release's: make flow-equiv-netlist EQUIV_NETLIST=FILE
flow-equiv-netlist: $(SYNTH_NETLIST)
	$(call equiv_run,$(FLOW_DIR)/equiv_netlist,$(or $(EQUIV_NETLIST),$(error give EQUIV_NETLIST)))

flow-early: $(DETAIL_ODB)
	$(SIGNOFF_EARLY) $(DETAIL_DEF)

flow-reports: $(REPORTS)/timing.rpt $(REPORTS)/regions.rpt $(REPORTS)/layout.png
	@cat $(LOGS)/times.tsv

flow-congestion: $(REPORTS)/place_congestion.rpt

flow-ci: flow-check flow-equiv flow-early

# whole sign-off of the final layout; the grade's configuration names its flow folder's outputs
flow-signoff: $(FINAL_GDS)
	$(SIGNOFF_RUN) signoff/$(GRADE).toml

.PHONY: FORCE flow-synth flow-floorplan flow-macros flow-pins flow-taps flow-pdn flow-scan flow-place \
	flow-spares flow-stitch flow-repair flow-clone flow-detail flow-cts flow-timing flow-groute flow-route flow-recover flow-fill \
	flow-eco flow-final flow-gds flow-signoff flow-reports flow-congestion flow-check flow-equiv flow-equiv-netlist flow-early flow-ci flow-clean
FORCE:

flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-macros: $(FLOW_DIR)/3_macros.odb
flow-pins: $(FLOW_DIR)/4_pins.odb
flow-taps: $(FLOW_DIR)/5_taps.odb
flow-pdn: $(FLOW_DIR)/6_pdn.odb
flow-scan: $(FLOW_DIR)/7_scan.odb
flow-place: $(FLOW_DIR)/8_place.odb
flow-clone: $(FLOW_DIR)/9_clone.odb
flow-spares: $(FLOW_DIR)/9_spares.odb
flow-stitch: $(FLOW_DIR)/10_stitch.odb
flow-repair: $(FLOW_DIR)/11_repair.odb
flow-detail: $(DETAIL_ODB)
flow-cts: $(FLOW_DIR)/13_cts.odb
flow-timing: $(FLOW_DIR)/14_timing.odb
flow-groute: $(FLOW_DIR)/15_groute.odb
flow-route: $(FLOW_DIR)/16_route.odb
flow-recover: $(FLOW_DIR)/16_recover.odb
flow-fill: $(FLOW_DIR)/17_fill.odb
flow-eco: $(FLOW_DIR)/18_eco.odb
flow-final: $(FINAL_DEF)
flow-gds: $(FINAL_GDS) $(REPORTS)/layout_final.png

flow-clean:
	rm -rf $(FLOW_DIR)
