# power of the use case and idle windows on a routed layout, and the macro clock edge check:
# make power-cases, power-gating, power-workload [GRADE=dms_1200] [POWER_LAYOUT=DIR POWER_NETLIST=FILE]

include tools/power.mk

# a sign-off output folder of the layout: its database, DEF and typical parasitics, and for the
# workload its own activity and power table
POWER_LAYOUT ?= build/signoff/$(GRADE)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DIR ?= $(GRADE_BUILD)/power
POWER_CASES = usecase idle
POWER_CASE_DIR = tests/cases/$(CASES_FOLDER)
power_test = $(CASES_FOLDER)$(1)
power_window = $(shell sed -n 's/^$(2) //p' $(POWER_CASE_DIR)/$(1)/window.txt)
POWER_PERIOD_NS = $(shell awk 'BEGIN { print $(CORE_PERIOD) / 1000 }')
POWER_MACRO_MW = $(shell $(PYTHON) -c 'import sys, tomllib; \
	print(tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"][sys.argv[2]])' \
	signoff/$(GRADE).limits.toml $(FP_MACRO_MASTER))

# the registers' clock pins are read at the power split's slew (POWER_CLOCK_SLEW, scripts/checks.mk)
POWER_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/$(FP_MACRO_MASTER).lib

# cell models as the scan check builds them, with the clock gates' own models
POWER_MODELS = $(POWER_DIR)/models/cells.v $(POWER_DIR)/models/physical.v tb/models/ICGx1_ASAP7_75t_L.sv \
	tests/scan/models/icg_masters.sv $(MACRO_MODEL)
POWER_BENCH = tb/dms_tb.sv tests/power/dms_power_tb.sv tests/power/bind_$(FP_MACRO_MASTER).sv
POWER_SCOPE = dms_power_tb/bench/dut

# each step's wall time in seconds goes to times.tsv
POWER_TIMES = $(POWER_DIR)/times.tsv
power_timed = start=$$(date +%s); $(1); status=$$?; \
	printf '%s\t%s\n' $(2) $$(( $$(date +%s) - start )) >> $(POWER_TIMES); test $$status -eq 0

POWER_CASE_TARGETS = $(addprefix power-case-,$(POWER_CASES))
.PHONY: power-cases power-gating power-gating-fault power-gating-trial power-workload power-models power-harness \
	$(POWER_CASE_TARGETS)

power-models:
	@test -f $(POWER_NETLIST) || { echo "FAIL power: no netlist $(POWER_NETLIST)"; exit 1; }
	@test -f $(POWER_LAYOUT)/layout/final.odb -a -f $(POWER_LAYOUT)/parasitics/TT.spef \
	  || { echo "FAIL power: no final.odb and TT.spef in $(POWER_LAYOUT)"; exit 1; }
	@mkdir -p $(POWER_DIR)/models
	yosys -q -l $(POWER_DIR)/models/models.log \
	  -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(POWER_DIR)/models/cells.v"
	awk '/^MACRO (FILLER|DECAP|TAPCELL)/ { print "module " $$2 "; endmodule" }' $(SCAN_LEFS) > $(POWER_DIR)/models/physical.v

# harness of a netlist: folder, netlist
define power_build
	@rm -rf $(1) && mkdir -p $(1)
	$(call power_timed,$(call power_sim_build,$(POWER_MODELS) $(2) $(POWER_BENCH),dms_power_tb,$(1)/obj) \
	  > $(1)/build.log 2>&1,build_$(notdir $(1))) || { tail -20 $(1)/build.log; exit 1; }
endef

# one case window through the harness: folder, harness folder, case
define power_sim
	@rm -rf $(1) && mkdir -p $(1)
	$(call power_timed,$(2)/obj/dms_power_tb +test=$(call power_test,$(3)) +period_ns=$(POWER_PERIOD_NS) \
	  +saif=$(1)/activity.saif > $(1)/sim.log 2>&1,sim_$(3)) || { tail -20 $(1)/sim.log; exit 1; }
	@grep "^run \|^BENCH\|^power window" $(1)/sim.log
	$(PYTHON) scripts/macro_clocks.py table --log $(1)/sim.log --first $(call power_window,$(3),first) \
	  --last $(call power_window,$(3),last) --out $(1)/macros.tsv
endef

# power table of the layout: table, corner, activity; a run without activity gives the leakage
# alone and reads no parasitics
power_label = power_$(subst /,_,$(patsubst $(POWER_DIR)/%,%,$(basename $(1))))
define power_table
	$(call power_timed,PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=$(2) POWER_ODB=$(POWER_LAYOUT)/layout/final.odb \
	  POWER_SPEF=$(if $(3),$(POWER_LAYOUT)/parasitics/TT.spef) POWER_ACTIVITY=$(3) POWER_TABLE=$(1) \
	  $(POWER_TABLE_RUN) $(FLOW_ROOT)/report_power.tcl > $(basename $(1)).log 2>&1,$(call power_label,$(1))) \
	  || { grep -h "FAIL\|Error" $(basename $(1)).log; exit 1; }
	@grep -h "^activity set\|^Total\|^power table" $(basename $(1)).log
endef

# figures of a window: name, folder, window options, more options
power_figures = $(PYTHON) scripts/power_case.py --name $(1) $(3) --period-ns $(POWER_PERIOD_NS) \
	--table $(2)/instances.tsv --ss-table $(POWER_DIR)/ss_instances.tsv --def $(POWER_LAYOUT)/layout/final.def \
	--activity $(2)/activity.tsv $(addprefix --liberty ,$(POWER_LIBS)) --macro-mw $(POWER_MACRO_MW) \
	--clock-slew-ps $(POWER_CLOCK_SLEW) $(4)
power_case_options = --window $(POWER_CASE_DIR)/$(1)/window.txt --stimulus $(POWER_CASE_DIR)/$(1)/stimulus.hex \
	--macros $(POWER_DIR)/$(1)/macros.tsv $(if $(filter idle,$(1)),--idle)

# the figures must fail on an empty window and on activity without a clock net
define power_figures_fault
	@if out=$$($(call power_figures,$(1),$(POWER_DIR)/$(1),$(call power_case_options,$(1)),--fault $(2)) 2>&1); then \
	  echo "FAIL power case: the $(2) case passed"; exit 1; \
	  elif echo "$$out" | grep "^FAIL power case: $(3)"; then echo "power case: the $(2) case fails as it must"; \
	  else echo "$$out" | tail -20; exit 1; fi
endef

# the harness on the netlist, and the leakage of the layout at the slow corner
power-harness: power-models
	@mkdir -p $(POWER_DIR)
	$(call power_build,$(POWER_DIR)/sim,$(POWER_NETLIST))
	$(call power_table,$(POWER_DIR)/ss_instances.tsv,SS,)

$(POWER_CASE_TARGETS): power-case-%:
	$(call power_sim,$(POWER_DIR)/$*,$(POWER_DIR)/sim,$*)
	$(call power_timed,$(PYTHON) scripts/power_activity.py --saif $(POWER_DIR)/$*/activity.saif --scope $(POWER_SCOPE) \
	  --first $(call power_window,$*,first) --last $(call power_window,$*,last) \
	  --period-ns $(POWER_PERIOD_NS) --out $(POWER_DIR)/$*/activity.tsv,activity_$*)
	$(call power_table,$(POWER_DIR)/$*/instances.tsv,TT,$(POWER_DIR)/$*/activity.tsv)
	$(call power_timed,$(call power_figures,$*,$(POWER_DIR)/$*,$(call power_case_options,$*), \
	  --report $(POWER_DIR)/$*/figures.rpt),figures_$*)

power-cases:
	@rm -f $(POWER_DIR)/times.tsv
	$(MAKE) power-harness
	$(MAKE) $(POWER_CASE_TARGETS)
	$(call power_figures_fault,idle,empty_window,the window from cycle .* is empty)
	$(call power_figures_fault,idle,drop_clock_activity,the activity has no toggle rate for the clock net)
	@cat $(POWER_DIR)/times.tsv

# Every macro clock edge must come with an access, in both windows. The macro clocks of release
# 2.0 run free, so there this check fails.
power-gating:
	$(PYTHON) scripts/macro_clocks.py check $(foreach case,$(POWER_CASES),--table $(POWER_DIR)/$(case)/macros.tsv \
	  --names $(case))

# The check must fail on a netlist whose gate on one macro clock is tied open. The tie needs a clock
# gate on that macro's clock pin, which release 2.0 does not have.
POWER_FAULT_NETLIST ?= $(POWER_NETLIST)
POWER_FAULT_DIR = $(POWER_DIR)/fault
power-gating-fault: POWER_TIMES = $(POWER_FAULT_DIR)/times.tsv
power-gating-fault: power-models
	@mkdir -p $(POWER_FAULT_DIR)
	$(PYTHON) scripts/macro_clocks.py tie-enable --master $(FP_MACRO_MASTER) --netlist $(POWER_FAULT_NETLIST) --models $(POWER_DIR)/models/cells.v \
	  $(addprefix --models ,$(filter %.sv,$(POWER_MODELS))) --out $(POWER_FAULT_DIR)/tied.v
	$(call power_build,$(POWER_FAULT_DIR)/sim,$(POWER_FAULT_DIR)/tied.v)
	$(call power_sim,$(POWER_FAULT_DIR)/idle,$(POWER_FAULT_DIR)/sim,idle)
	@if $(PYTHON) scripts/macro_clocks.py check --table $(POWER_FAULT_DIR)/idle/macros.tsv --names idle \
	  > $(POWER_FAULT_DIR)/check.log; then cat $(POWER_FAULT_DIR)/check.log; \
	  echo "FAIL gating check: the macro whose gate is tied open passed"; exit 1; \
	  elif grep -q "^FAIL gating check: 1 of" $(POWER_FAULT_DIR)/check.log; then \
	  echo "gating check: the macro whose gate is tied open fails as it must"; \
	  else cat $(POWER_FAULT_DIR)/check.log; exit 1; fi

# A trial of the check and its fault on a copy of the netlist whose macro clock buffers are
# replaced by clock gates enabled by each macro's chip enable, as the next revision plans; the copy
# only runs in the simulator.
POWER_TRIAL_DIR = $(POWER_DIR)/trial
power-gating-trial: POWER_TIMES = $(POWER_TRIAL_DIR)/times.tsv
power-gating-trial: power-models
	@mkdir -p $(POWER_TRIAL_DIR)
	$(PYTHON) scripts/macro_clocks.py gate-clocks --master $(FP_MACRO_MASTER) --netlist $(POWER_NETLIST) --models $(POWER_DIR)/models/cells.v \
	  $(addprefix --models ,$(filter %.sv,$(POWER_MODELS))) --out $(POWER_TRIAL_DIR)/gated.v
	$(call power_build,$(POWER_TRIAL_DIR)/sim,$(POWER_TRIAL_DIR)/gated.v)
	$(call power_sim,$(POWER_TRIAL_DIR)/usecase,$(POWER_TRIAL_DIR)/sim,usecase)
	$(call power_sim,$(POWER_TRIAL_DIR)/idle,$(POWER_TRIAL_DIR)/sim,idle)
	$(PYTHON) scripts/macro_clocks.py check --table $(POWER_TRIAL_DIR)/usecase/macros.tsv --names usecase \
	  --table $(POWER_TRIAL_DIR)/idle/macros.tsv --names idle
	$(MAKE) power-gating-fault POWER_FAULT_NETLIST=$(POWER_TRIAL_DIR)/gated.v POWER_DIR=$(POWER_TRIAL_DIR)

# the workload over its whole run, from the harness and from the sign-off's own activity, each
# against the sign-off's power table of the same layout
POWER_WORKLOAD_LAST = $(shell echo $$(( $$(cat tests/cases/workload/run.txt) - 1 )))
power_workload_options = --first 0 --last $(POWER_WORKLOAD_LAST) --stimulus tests/cases/workload/stimulus.hex \
	--reference $(POWER_LAYOUT)/power/instances.tsv
power-workload:
	@test -f $(POWER_LAYOUT)/activity/activity.tcl -a -f $(POWER_LAYOUT)/power/instances.tsv \
	  || { echo "FAIL power: no sign-off activity and power table in $(POWER_LAYOUT)"; exit 1; }
	@test -x $(POWER_DIR)/sim/obj/dms_power_tb -a -f $(POWER_DIR)/ss_instances.tsv || $(MAKE) power-harness
	@rm -rf $(POWER_DIR)/workload && mkdir -p $(POWER_DIR)/workload
	$(call power_timed,$(POWER_DIR)/sim/obj/dms_power_tb +test=workload +period_ns=$(POWER_PERIOD_NS) \
	  +window_first=0 +window_last=$(POWER_WORKLOAD_LAST) +saif=$(POWER_DIR)/workload/activity.saif \
	  > $(POWER_DIR)/workload/sim.log 2>&1,sim_workload) || { tail -20 $(POWER_DIR)/workload/sim.log; exit 1; }
	$(PYTHON) scripts/macro_clocks.py table --log $(POWER_DIR)/workload/sim.log --first 0 --last $(POWER_WORKLOAD_LAST) \
	  --out $(POWER_DIR)/workload/macros.tsv
	$(PYTHON) scripts/power_activity.py --saif $(POWER_DIR)/workload/activity.saif --scope $(POWER_SCOPE) \
	  --first 0 --last $(POWER_WORKLOAD_LAST) --period-ns $(POWER_PERIOD_NS) --out $(POWER_DIR)/workload/activity.tsv
	$(call power_table,$(POWER_DIR)/workload/instances.tsv,TT,$(POWER_DIR)/workload/activity.tsv)
	$(call power_figures,workload,$(POWER_DIR)/workload,$(power_workload_options) \
	  --macros $(POWER_DIR)/workload/macros.tsv,--report $(POWER_DIR)/workload/figures.rpt)
	@rm -rf $(POWER_DIR)/workload_signoff && mkdir -p $(POWER_DIR)/workload_signoff
	$(PYTHON) scripts/power_activity.py --signoff-activity $(POWER_LAYOUT)/activity/activity.tcl \
	  --out $(POWER_DIR)/workload_signoff/activity.tsv
	$(call power_table,$(POWER_DIR)/workload_signoff/instances.tsv,TT,$(POWER_DIR)/workload_signoff/activity.tsv)
	$(call power_figures,workload_signoff,$(POWER_DIR)/workload_signoff,$(power_workload_options), \
	  --report $(POWER_DIR)/workload_signoff/figures.rpt)
