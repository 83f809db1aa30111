# tool invocations for the flow; flow/flow.mk includes this file

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis: the script reads the environment that flow.mk exports
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl
SYNTH_VERSION = $(SYNTH_TOOL) --version

# place and route: one Tcl script a stage, OpenROAD's commands
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(PNR_TOOL) -version

# pictures and DEF reading for reports
VIEW_TOOL = openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# equivalence of the placed netlist against the RTL
EQUIV_TOOL = eqcheck
REF_RUN = $(SYNTH_TOOL) ref
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_TEMPLATE = $(TOOLS_DIR)equiv.yaml.in

# sign-off of the placed design
SIGNOFF_EARLY = signoff run signoff/$(GRADE).toml --early
SIGNOFF_RUN = signoff run

# equivalence: reference from the RTL, job from the template, run in the real folder because
# the checker refuses paths through the build link
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/$(FP_MACRO_MASTER).lib
comma = ,
# the stitched scan outputs are left out of both sides, since the RTL ties them low: the port goes
# from the reference and becomes a plain wire in the netlist's copy
EQUIV_REMOVED_PORTS = scan_out
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	perl -0pe '$(foreach port,$(EQUIV_REMOVED_PORTS),s/(module\s+$(DESIGN_TOP)\s*\x28[^;]*?)(,\s*$(port)\b|\b$(port)\s*,)/$$1/s; s/\boutput(\s*\[[^]]*\])?\s+$(port)\s*;/wire$$1 $(port);/;)' \
	  $(2) > $(1)/net/$(DESIGN_TOP).v
	cp -r $(FLOW_DIR)/1_synth/stages $(1)/st
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	  -o $(1)/ref/ref.v --findings $(1)/ref/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" $(EQUIV_TEMPLATE) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

# restricted synthesis of a metal-only change onto the spare masters; scripts/eco_map.py runs it
SPARE_MAP_RUN = $(SYNTH_TOOL) $(TOOLS_DIR)spare_map.tcl
