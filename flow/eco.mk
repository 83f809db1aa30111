# metal-only ECO on the routed base of a grade: make eco ECO=NAME [GRADE=dms_1200]; the top
# Makefile includes this file after the others

ECO ?=
ECO_SOURCE ?= eco/$(ECO)
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_BASE = $(ECO_BASE_DIR)/final/$(DESIGN_TOP)
ECO_BASE_CHECK ?= yes
ECO_CHECKSUMS = runs/base_checksums.tsv
ECO_ROOT ?= $(FLOW_DIR)
ECO_DIR = $(ECO_ROOT)/eco/$(ECO)

export ECO_DRC_ROUNDS = 4
export ECO_CLOCK_REACH = 25

# with the grade's own flow folder as the base, make builds it first
ECO_BASE_TARGET = $(if $(filter $(abspath $(FLOW_DIR)),$(abspath $(ECO_BASE_DIR))),$(FINAL_GDS))

.PHONY: eco eco-checks eco-select eco-base-checksum eco-signoff eco-signoff-checks eco-function

# a functional change (eco/NAME/rtl.patch) takes its change list and name map from the mapping
# onto the grade's spares; any other change commits its own, those of dms in eco/NAME and those
# of another grade in eco/NAME/GRADE, because the spares' and nets' names differ by grade
ECO_PATCH = $(wildcard $(ECO_SOURCE)/rtl.patch)
ECO_MAP_DIR = $(ECO_ROOT)/eco_map/$(ECO)
ECO_LISTS = $(ECO_SOURCE)$(if $(filter-out dms,$(GRADE)),/$(GRADE))
ECO_CHANGES = $(if $(ECO_PATCH),$(ECO_MAP_DIR),$(ECO_LISTS))/changes.tsv
ECO_NAMES = $(if $(ECO_PATCH),$(ECO_MAP_DIR),$(ECO_LISTS))/names.tsv

eco: $(ECO_BASE_TARGET) $(if $(ECO_PATCH),eco-map)
	@test -n "$(ECO)" || { echo "FAIL eco: give ECO=NAME, a folder under eco/"; exit 1; }
	@test -f $(ECO_CHANGES) -a -f $(ECO_NAMES) || { echo "FAIL eco: no $(ECO_CHANGES) and $(ECO_NAMES)"; exit 1; }
	@test -f $(ECO_BASE).odb -a -f $(ECO_BASE).def || { echo "FAIL eco: no base $(ECO_BASE).odb and .def"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/reports
	cp $(ECO_BASE).odb $(ECO_DIR)/base.odb
	cp $(ECO_BASE).def $(ECO_DIR)/base.def
	$(call eco_start,$(ECO_DIR)/base.def)
	$(call timed_eco,STAGE_IN=$(ECO_DIR)/base STAGE_OUT=$(ECO_DIR)/$(DESIGN_TOP) \
	  REPORT_DIR=$(ECO_DIR)/reports ECO_CHANGES=$(ECO_CHANGES) ECO_NAMES=$(ECO_NAMES) \
	  ECO_NAMES_OUT=$(ECO_DIR)/names.tsv ECO_CHAINS_IN=$(ECO_BASE_DIR)/scan_chains.tsv \
	  ECO_CHAINS_OUT=$(ECO_DIR)/scan_chains.tsv FINAL_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v \
	  $(PNR_RUN) -log $(ECO_DIR)/eco_metal.log $(FLOW_ROOT)/eco_metal.tcl > /dev/null \
	  || { grep -h "Error\|ERROR" $(ECO_DIR)/eco_metal.log; exit 1; })
	EXTRACT_DEF=$(ECO_DIR)/$(DESIGN_TOP).def EXTRACT_SPEF=$(ECO_DIR)/$(DESIGN_TOP).spef $(VIEW_RUN) \
	  $(FLOW_ROOT)/extract.tcl > $(ECO_DIR)/extract.log 2>&1 || { tail -5 $(ECO_DIR)/extract.log; exit 1; }
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/gds.py --def $(ECO_DIR)/$(DESIGN_TOP).def --platform $(PLATFORM_DIR) \
	  --out $(ECO_DIR)/$(DESIGN_TOP).gds > $(ECO_DIR)/gds.log 2>&1 || { cat $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log
	@cat $(ECO_DIR)/reports/eco.rpt

timed_eco = start=$$(date +%s); $(1); status=$$?; \
	printf 'eco\t%s\t%s\n' $(ECO) $$(( $$(date +%s) - start )) >> $(ECO_DIR)/times.tsv; exit $$status

# the start is proven by the checksum of the base's final DEF, recorded for each grade when its
# base is released; ECO_BASE_CHECK=no lets a trial go on from any base
define eco_start
	@sum=$$(sha256sum $(1) | cut -d' ' -f1); \
	  recorded=$$(awk -F'\t' -v grade=$(GRADE) 'NR > 1 && $$1 == grade { print $$2 }' $(ECO_CHECKSUMS)); \
	  echo "$$sum" > $(ECO_DIR)/base.sha256; \
	  if [ "$$sum" = "$$recorded" ]; then echo "eco: base $(ECO_BASE).def is the recorded base of $(GRADE)"; \
	  elif [ "$(ECO_BASE_CHECK)" = no ]; then \
	    echo "************************************************************************"; \
	    echo "eco: START NOT PROVEN: $(ECO_BASE).def ($$sum)"; \
	    echo "eco: is not the base recorded for $(GRADE) in $(ECO_CHECKSUMS) ($${recorded:-no row})"; \
	    echo "************************************************************************"; \
	    echo "not proven: $$sum against $${recorded:-no row}" > $(ECO_DIR)/base.sha256.unproven; \
	  else echo "FAIL eco: $(ECO_BASE).def ($$sum) is not the base recorded for $(GRADE) in $(ECO_CHECKSUMS)" \
	    "($${recorded:-no row}); ECO_BASE_CHECK=no runs it unproven"; exit 1; fi
endef

# functional change: rtl.patch goes onto a copy of the RTL, the model and the tests, which serves
# both grades. The locked bench reads tests/cases/NAME under the project's root, so the copy's
# design files name its RTL and its cases by their paths from the root.
ECO_COPY = build/eco/$(ECO)
ECO_COPY_DESIGN = $(ECO_COPY)/$(if $(filter dms,$(GRADE)),design.json,design_1200.json)
ECO_SYNTH_BUILD = $(GRADE_BUILD)/eco_synth/$(ECO)
ECO_SYNTH = $(ECO_SYNTH_BUILD)/flow/1_synth/$(DESIGN_TOP).v
eco_design = $(PYTHON) scripts/eco_design.py --copy $(ECO_COPY) --design design.json --design design_1200.json

.PHONY: eco-source eco-synth eco-map eco-bench FORCE

# the copy is made again only when the content of its inputs changes
ECO_COPY_INPUTS = rtl model tests design.json design_1200.json $(ECO_SOURCE)/rtl.patch scripts/eco_design.py

$(ECO_COPY).hash: FORCE
	@test -f $(ECO_SOURCE)/rtl.patch || { echo "FAIL eco-source: no $(ECO_SOURCE)/rtl.patch"; exit 1; }
	@mkdir -p $(dir $@)
	@find $(ECO_COPY_INPUTS) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

eco-source: $(ECO_COPY)/ready

$(ECO_COPY)/ready: $(ECO_COPY).hash
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl model tests design.json design_1200.json $(ECO_COPY)/
	patch -p1 -d $(ECO_COPY) < $(ECO_SOURCE)/rtl.patch > $(ECO_COPY)/patch.log || { cat $(ECO_COPY)/patch.log; exit 1; }
	cd $(ECO_COPY) && $(PYTHON) model/generate_cases.py > cases.log \
	  && $(PYTHON) model/generate_cases.py --period-ns 0.8333 --out tests/cases/dms_1200 >> cases.log
	cd $(ECO_COPY) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py > model_test.log \
	  || { tail -20 model_test.log; exit 1; }
	@tail -1 $(ECO_COPY)/model_test.log
	$(eco_design)
	@if $(eco_design) --fault workload > $(ECO_COPY)/design_fault.log 2>&1; then \
	  echo "FAIL eco design: a changed workload case passed"; exit 1; \
	  else echo "eco design: a changed workload case fails as it must"; fi
	@touch $@

# the copy is synthesized by the project's script at the grade's period
eco-synth: eco-source
	$(MAKE) flow-synth DESIGN_JSON=$(ECO_COPY_DESIGN) GRADE_BUILD=$(ECO_SYNTH_BUILD)

eco-map: eco-synth $(ECO_BASE_TARGET)
	@test -f $(ECO_BASE).def || { echo "FAIL eco-map: no base $(ECO_BASE).def"; exit 1; }
	rm -rf $(ECO_MAP_DIR) && mkdir -p $(ECO_MAP_DIR)
	$(PYTHON) scripts/eco_map.py --base-synth $(ECO_BASE_DIR)/1_synth/$(DESIGN_TOP).v --patched-synth $(ECO_SYNTH) \
	  --def $(ECO_BASE).def --plan $(ECO_BASE_DIR)/plan/plan.json --platform $(PLATFORM_DIR) --prefix $(SPARE_PREFIX) \
	  --map-command "$(SPARE_MAP_RUN)" --period-ps $(CORE_PERIOD) --name $(ECO) --out-dir $(ECO_MAP_DIR) \
	  --report $(ECO_MAP_DIR)/eco_map.rpt > $(ECO_MAP_DIR)/eco_map.log 2>&1 || { tail -20 $(ECO_MAP_DIR)/eco_map.log; exit 1; }
	@tail -3 $(ECO_MAP_DIR)/eco_map.log

# the copy's bench with the transfer assertions, which the sign-off bench must not hold
eco-bench: eco-source
	BENCH_DESIGN=$(ECO_COPY_DESIGN) BENCH_BUILD=$(ECO_SYNTH_BUILD)/bench bash tests/run_bench.sh

# records the grade's base: make eco-base-checksum RUN=r29
eco-base-checksum:
	@test -n "$(RUN)" -a -f $(ECO_BASE).def || { echo "FAIL: give RUN=NAME, with $(ECO_BASE).def built"; exit 1; }
	@sum=$$(sha256sum $(ECO_BASE).def | cut -d' ' -f1); \
	  { head -1 $(ECO_CHECKSUMS); tail -n +2 $(ECO_CHECKSUMS) | awk -F'\t' -v grade=$(GRADE) '$$1 != grade'; \
	    printf '%s\t%s\t%s\n' $(GRADE) $$sum $(RUN); } > $(ECO_CHECKSUMS).new && mv $(ECO_CHECKSUMS).new $(ECO_CHECKSUMS); \
	  echo "$(GRADE) $$sum $(RUN)"

# the own checks on the ECO's layout, with its chain list and its complete name map; -k lets
# every check report
ECO_CHECK_VARS = FLOW_DIR=$(ECO_ROOT) PLAN_JSON=$(ECO_BASE_DIR)/plan/plan.json CHECK_STAGE=eco/$(ECO)/$(DESIGN_TOP) \
	SCAN_CHAIN_LIST=$(ECO_DIR)/scan_chains.tsv SPARE_USED=$(ECO_DIR)/names.tsv

eco-checks:
	@test -f $(ECO_DIR)/$(DESIGN_TOP).odb -a -f $(ECO_DIR)/$(DESIGN_TOP).spef \
	  || { echo "FAIL: no ECO result in $(ECO_DIR); run make eco ECO=$(ECO) first"; exit 1; }
	$(MAKE) -k check-stages check-clocks check-macro-hold check-scan check-vt check-spares $(ECO_CHECK_VARS) \
	  $(if $(ECO_PATCH),check-xprop DESIGN_JSON=$(ECO_COPY_DESIGN) XPROP_DIR=$(ECO_DIR)/checks/xprop)

# the ECO's own sign-off configuration, then its own checks with the run's hold figures
ECO_SIGNOFF_CONFIG = signoff/$(GRADE)_$(ECO).toml

eco-signoff:
	@test -f $(ECO_SIGNOFF_CONFIG) || { echo "FAIL: no $(ECO_SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# the patched copy's lock, design and bench checks, which need no layout
eco-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff_$(ECO)/function

eco-signoff-checks: eco-checks
	$(MAKE) check-hold-margin HOLD_REPORT=build/signoff/$(GRADE)_$(ECO)/report.json

# a change list made by a script of the ECO's own, from the base's routed timing and the base's
# record of the recovery stage
ECO_RECOVER_CHANGES ?= $(ECO_BASE_DIR)/reports/recover_changes.tsv

eco-select: $(ECO_BASE_TARGET)
	@test -f $(ECO_SOURCE)/select.tcl || { echo "FAIL: no $(ECO_SOURCE)/select.tcl"; exit 1; }
	mkdir -p $(ECO_DIR) $(ECO_LISTS)
	EXTRACT_DEF=$(ECO_BASE).def EXTRACT_SPEF=$(ECO_DIR)/select.spef $(VIEW_RUN) $(FLOW_ROOT)/extract.tcl \
	  > $(ECO_DIR)/select_extract.log 2>&1 || { tail -5 $(ECO_DIR)/select_extract.log; exit 1; }
	STAGE_IN=$(ECO_BASE) STAGE_SPEF=$(ECO_DIR)/select.spef SELECT_CHANGES=$(ECO_CHANGES) \
	  SELECT_NAMES=$(ECO_NAMES) RECOVER_CHANGES=$(ECO_RECOVER_CHANGES) \
	  $(PNR_RUN) $(ECO_SOURCE)/select.tcl | grep "^select:"
