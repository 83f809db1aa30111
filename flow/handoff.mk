# hand-off views of the hard macro; the top Makefile includes this file after flow.mk

HANDOFF_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(HANDOFF_ROOT)/../tools/handoff.mk

# a release made by a metal-only change takes its views from the change's layout and its model
# from the patched copy, after make eco ECO=NAME: make handoff HANDOFF_ECO=NAME
HANDOFF_ECO ?=
HANDOFF_DIR = $(GRADE_BUILD)/handoff$(if $(HANDOFF_ECO),_$(HANDOFF_ECO))
HANDOFF_WORK = $(GRADE_BUILD)/handoff_work$(if $(HANDOFF_ECO),_$(HANDOFF_ECO))
HANDOFF_PYTHON_MODEL = $(if $(HANDOFF_ECO),build/eco/$(HANDOFF_ECO)/)model/dms_model.py

# the views come from the routed database; a trial on a placed stage takes estimated wires
# and ideal clocks: make handoff-views HANDOFF_STAGE=build/flow/12_detail HANDOFF_WIRES=placed
HANDOFF_STAGE ?= $(FLOW_DIR)/$(if $(HANDOFF_ECO),eco/$(HANDOFF_ECO),final)/$(DESIGN_TOP)
HANDOFF_WIRES ?= routed
HANDOFF_CORNERS = SS FF

HANDOFF_LAYOUT = $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_CONSTRAINTS = $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN_TOP).gds

.PHONY: handoff handoff-views handoff-check handoff-clean

handoff: handoff-check $(HANDOFF_GDS) $(HANDOFF_DIR)/dms_model.py
	@test -s $(HANDOFF_GDS) || { echo "FAIL $(HANDOFF_GDS) is empty"; exit 1; }
	@echo "views from $(HANDOFF_STAGE).odb ($(HANDOFF_WIRES)) in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_CONSTRAINTS)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	@mkdir -p $@

# the final stage writes its database beside its DEF
$(FLOW_DIR)/final/$(DESIGN_TOP).odb: $(FINAL_DEF)
	@test -f $@ || { echo "no $@ beside $(FINAL_DEF)"; exit 1; }

# a change of input stage or wires rebuilds every view
$(HANDOFF_WORK)/source: FORCE | $(HANDOFF_WORK)
	@echo '$(HANDOFF_STAGE) $(HANDOFF_WIRES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_LAYOUT) &: $(HANDOFF_STAGE).odb $(HANDOFF_WORK)/source $(FLOW_ROOT)/handoff.tcl $(FLOW_ROOT)/common.tcl \
		| $(HANDOFF_DIR)
	STAGE_IN=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WIRES=$(HANDOFF_WIRES) \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/layout.log $(FLOW_ROOT)/handoff.tcl > /dev/null

# the models are written from the hand-off functional constraints less set_driving_cell
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef $(HANDOFF_WORK)/views.sdc \
		$(FLOW_ROOT)/handoff_timing.tcl
	STAGE_IN=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WIRES=$(HANDOFF_WIRES) HANDOFF_CORNER=$* \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/timing_$*.log $(FLOW_ROOT)/handoff_timing.tcl > /dev/null

# the hand-off constraints, written out from the routed block with every figure a number, so
# that they read without the sign-off command's files or the grade's CORE_PERIOD
HANDOFF_MODES = func shift
HANDOFF_MODE_SDC.func = $(SYNTH_SDC)
HANDOFF_MODE_SDC.shift = $(SHIFT_SDC)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef $(SYNTH_SDC) $(SHIFT_SDC) \
		$(FLOW_ROOT)/handoff_sdc.tcl $(FLOW_ROOT)/tree_common.tcl | $(HANDOFF_WORK)
	STAGE_IN=$(HANDOFF_STAGE) HANDOFF_WIRES=$(HANDOFF_WIRES) HANDOFF_SPEF=$< HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_MODE_SDC=$(or $(HANDOFF_MODE_SDC.$*),$(error no constraints of the mode $*)) HANDOFF_WRITTEN=$@ \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/constraints_$*.log $(FLOW_ROOT)/handoff_sdc.tcl > /dev/null

$(HANDOFF_GDS): $(HANDOFF_STAGE).gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/dms_model.py: $(HANDOFF_PYTHON_MODEL) | $(HANDOFF_DIR)
	cp $< $@

# the checks read the RTL's ports, the layout the views came from and the kit's LEFs; the
# derivative's top module stands in a file named for the grade
HANDOFF_RTL = $(or $(filter %/$(GRADE).sv,$(RTL_FILES)),$(filter %/$(DESIGN_TOP).sv,$(RTL_FILES)))
HANDOFF_LIBRARY = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef $(FP_MACRO_MASTER).lef)
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --rtl $(HANDOFF_RTL) --top $(DESIGN_TOP) \
	--def $(HANDOFF_STAGE).def --library $(HANDOFF_LIBRARY) --lef
CHECK_NETLIST = $(PYTHON) scripts/check_netlist.py --rtl $(HANDOFF_RTL) --top $(DESIGN_TOP) --netlist

# the models may stray from the routed block by table interpolation alone, under 1 ps at the
# constraints' driver and load. Clock to output without the 5% derates is 17 ps or more off, and
# the FF model read at SS moves every figure by 5 ps or more.
HANDOFF_TOLERANCE = 3
CHECK_MODELS = $(PYTHON) scripts/check_models.py --rtl $(HANDOFF_RTL) --top $(DESIGN_TOP) \
	--tolerance $(HANDOFF_TOLERANCE) $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)

# the checks read the hand-off constraints as the top does, with nothing of the project's
# around them (handoff_standalone.tcl)
HANDOFF_SDC = $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc
STANDALONE = env -u CORE_PERIOD

# the routed block's own timing at one corner a run, with the SPEF and the functional constraints
$(HANDOFF_WORK)/reference_%.tsv: $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef $(HANDOFF_SDC) $(FLOW_ROOT)/handoff_reference.tcl \
		$(FLOW_ROOT)/port_timing.tcl $(FLOW_ROOT)/report_common.tcl $(FLOW_ROOT)/handoff_standalone.tcl
	STAGE_IN=$(HANDOFF_STAGE) HANDOFF_WIRES=$(HANDOFF_WIRES) HANDOFF_CORNER=$* HANDOFF_SPEF=$< \
	  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_TABLE=$@ \
	  $(STANDALONE) $(HANDOFF_RUN) -log $(HANDOFF_WORK)/reference_$*.log $(FLOW_ROOT)/handoff_reference.tcl > /dev/null

# the same figures from each model as another design reads it
model_figures = HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(2) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_TABLE=$(3) $(STANDALONE) $(MODEL_CHECK_RUN) $(FLOW_ROOT)/check_models.tcl > $(basename $(3)).log 2>&1 \
	|| { grep -h "FAIL\|Error" $(basename $(3)).log; exit 1; }

$(HANDOFF_WORK)/model_%.tsv: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_SDC) $(FLOW_ROOT)/check_models.tcl \
		$(FLOW_ROOT)/port_timing.tcl $(FLOW_ROOT)/handoff_standalone.tcl
	$(call model_figures,$*,$<,$@)

# port, crossing and block slacks of each mode at SS and FF, with the project's constraints and
# with the hand-off copy, which must agree to within rounding
CONSTRAINT_TOLERANCE = 0.5
constraint_slacks = STAGE_IN=$(HANDOFF_STAGE) HANDOFF_WIRES=$(HANDOFF_WIRES) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef \
	HANDOFF_SDC=$(1) HANDOFF_STANDALONE=$(2) HANDOFF_TABLE=$(3) \
	$(if $(filter 1,$(2)),$(STANDALONE)) $(HANDOFF_RUN) $(FLOW_ROOT)/handoff_slacks.tcl
HANDOFF_SLACK_SCRIPTS = $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef $(FLOW_ROOT)/handoff_slacks.tcl $(FLOW_ROOT)/tree_common.tcl \
	$(FLOW_ROOT)/handoff_standalone.tcl
CHECK_CONSTRAINTS = $(PYTHON) scripts/check_constraints.py --tolerance $(CONSTRAINT_TOLERANCE)

$(HANDOFF_WORK)/slacks_project_%.tsv: $(SYNTH_SDC) $(SHIFT_SDC) $(HANDOFF_SLACK_SCRIPTS)
	$(call constraint_slacks,$(HANDOFF_MODE_SDC.$*),0,$@) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(HANDOFF_WORK)/slacks_handoff_%.tsv: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc $(HANDOFF_SLACK_SCRIPTS)
	$(call constraint_slacks,$<,1,$@) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# each check must also fail on a bad copy of its view, for the reason that it names
must_fail = if $(1) > $(2) 2>&1; then echo "FAIL $(strip $(3)) passed"; exit 1; \
	elif grep -q "^FAIL .*$(strip $(4))" $(2); then echo "$(strip $(3)) fails as it must"; else cat $(2); exit 1; fi

handoff-check: handoff-views $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reference_$(corner).tsv \
		$(HANDOFF_WORK)/model_$(corner).tsv) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/slacks_project_$(mode).tsv $(HANDOFF_WORK)/slacks_handoff_$(mode).tsv)
	@for view in $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_CONSTRAINTS); do \
	  test -s $$view || { echo "FAIL $$view is empty"; exit 1; }; done

	$(CHECK_ABSTRACT) $(HANDOFF_DIR)/$(DESIGN_TOP).lef
	@sed '0,/DIRECTION INPUT/s//DIRECTION OUTPUT/' $(HANDOFF_DIR)/$(DESIGN_TOP).lef > $(HANDOFF_WORK)/turned_pin.lef
	@$(call must_fail,$(CHECK_ABSTRACT) $(HANDOFF_WORK)/turned_pin.lef,$(HANDOFF_WORK)/turned_pin.log,\
	  the abstract with a turned pin,OUTPUT in the abstract)
	@sed -E 's/^(  SIZE )([0-9.]+) BY ([0-9.]+)/\1\3 BY \2/' $(HANDOFF_DIR)/$(DESIGN_TOP).lef > $(HANDOFF_WORK)/turned_outline.lef
	@$(call must_fail,$(CHECK_ABSTRACT) $(HANDOFF_WORK)/turned_outline.lef,$(HANDOFF_WORK)/turned_outline.log,\
	  the abstract with a turned outline,outline:)
	@sed '/^  OBS/,/^  END/{/LAYER M5 ;/,+1d}' $(HANDOFF_DIR)/$(DESIGN_TOP).lef > $(HANDOFF_WORK)/open_m5.lef
	@$(call must_fail,$(CHECK_ABSTRACT) $(HANDOFF_WORK)/open_m5.lef,$(HANDOFF_WORK)/open_m5.log,\
	  the abstract without its M5 obstruction,on M5 lie outside)

	$(CHECK_NETLIST) $(HANDOFF_DIR)/$(DESIGN_TOP).v
	@sed '0,/^ output /s// input /' $(HANDOFF_DIR)/$(DESIGN_TOP).v > $(HANDOFF_WORK)/turned_port.v
	@$(call must_fail,$(CHECK_NETLIST) $(HANDOFF_WORK)/turned_port.v,$(HANDOFF_WORK)/turned_port.log,\
	  the netlist with a turned port,INPUT in the netlist)

	$(CHECK_MODELS) $(foreach corner,$(HANDOFF_CORNERS),--reference $(corner)=$(HANDOFF_WORK)/reference_$(corner).tsv \
	  --model $(corner)=$(HANDOFF_WORK)/model_$(corner).tsv) --report $(HANDOFF_WORK)/models.tsv
	@$(call model_figures,SS,$(HANDOFF_DIR)/$(DESIGN_TOP)_FF.lib,$(HANDOFF_WORK)/wrong_corner.tsv)
	@$(call must_fail,$(CHECK_MODELS) --reference SS=$(HANDOFF_WORK)/reference_SS.tsv \
	  --model SS=$(HANDOFF_WORK)/wrong_corner.tsv,$(HANDOFF_WORK)/wrong_corner_check.log,\
	  the FF model against the block at SS,apart)

	$(CHECK_CONSTRAINTS) --project $(HANDOFF_WORK)/slacks_project_func.tsv --handoff $(HANDOFF_WORK)/slacks_handoff_func.tsv \
	  --report $(HANDOFF_WORK)/slacks_func.tsv
	$(CHECK_CONSTRAINTS) --project $(HANDOFF_WORK)/slacks_project_shift.tsv --handoff $(HANDOFF_WORK)/slacks_handoff_shift.tsv \
	  --report $(HANDOFF_WORK)/slacks_shift.tsv
	@cp $(SYNTH_SDC) $(HANDOFF_WORK)/project_func.sdc
	@$(call must_fail,$(call constraint_slacks,$(HANDOFF_WORK)/project_func.sdc,1,$(HANDOFF_WORK)/project_func.tsv),\
	  $(HANDOFF_WORK)/project_func.log,the project's functional constraints read alone,reads CORE_PERIOD)
	@sed 's/$$::env(CORE_PERIOD)/$(CORE_PERIOD)/' $(SYNTH_SDC) > $(HANDOFF_WORK)/period_func.sdc
	@$(call must_fail,$(call constraint_slacks,$(HANDOFF_WORK)/period_func.sdc,1,$(HANDOFF_WORK)/period_func.tsv),\
	  $(HANDOFF_WORK)/period_func.log,the project's functional constraints with the period filled in,sources)
	@awk '!moved && /^set_input_delay .* -max / {$$2 += 10; moved = 1} 1' $(HANDOFF_SDC) > $(HANDOFF_WORK)/moved_budget.sdc
	@$(call constraint_slacks,$(HANDOFF_WORK)/moved_budget.sdc,1,$(HANDOFF_WORK)/moved_budget.tsv) \
	  > $(HANDOFF_WORK)/moved_budget.log 2>&1 || { tail -5 $(HANDOFF_WORK)/moved_budget.log; exit 1; }
	@$(call must_fail,$(CHECK_CONSTRAINTS) --project $(HANDOFF_WORK)/slacks_project_func.tsv \
	  --handoff $(HANDOFF_WORK)/moved_budget.tsv,$(HANDOFF_WORK)/moved_budget_check.log,\
	  the functional constraints with one input budget 10 ps longer,apart)

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
