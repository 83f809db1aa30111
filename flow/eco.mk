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

.PHONY: eco eco-checks eco-select eco-base-checksum

eco: $(ECO_BASE_TARGET)
	@test -n "$(ECO)" || { echo "FAIL eco: give ECO=NAME, a folder under eco/"; exit 1; }
	@test -f $(ECO_SOURCE)/changes.tsv -a -f $(ECO_SOURCE)/names.tsv \
	  || { echo "FAIL eco: $(ECO_SOURCE) needs changes.tsv and names.tsv"; exit 1; }
	@test -f $(ECO_BASE).odb -a -f $(ECO_BASE).def || { echo "FAIL eco: no base $(ECO_BASE).odb and .def"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/reports
	cp $(ECO_BASE).odb $(ECO_DIR)/base.odb
	cp $(ECO_BASE).def $(ECO_DIR)/base.def
	$(call eco_start,$(ECO_DIR)/base.def)
	$(if $(wildcard $(ECO_SOURCE)/rtl.patch),$(call eco_rtl))
	$(call timed_eco,STAGE_IN=$(ECO_DIR)/base STAGE_OUT=$(ECO_DIR)/$(DESIGN_TOP) \
	  REPORT_DIR=$(ECO_DIR)/reports ECO_CHANGES=$(ECO_SOURCE)/changes.tsv ECO_NAMES=$(ECO_SOURCE)/names.tsv \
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

# a functional change: the patch goes onto a copy of the RTL and its tests, whose bench must pass
ECO_COPY = rtl tb tests model design.json design_1200.json
define eco_rtl
	mkdir -p $(ECO_DIR)/source && cp -r $(ECO_COPY) $(ECO_DIR)/source/
	patch -p1 -d $(ECO_DIR)/source < $(ECO_SOURCE)/rtl.patch > $(ECO_DIR)/patch.log
	BENCH_DESIGN=$(GRADE_DESIGN.$(GRADE)) BENCH_BUILD=$(abspath $(ECO_DIR))/bench \
	  bash $(ECO_DIR)/source/tests/run_bench.sh > $(ECO_DIR)/bench.log 2>&1 || { tail -20 $(ECO_DIR)/bench.log; exit 1; }
	@tail -1 $(ECO_DIR)/bench.log
endef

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
	$(MAKE) -k check-stages check-clocks check-macro-hold check-scan check-vt check-spares $(ECO_CHECK_VARS)

# a change list made by a script of the ECO's own, from the base's routed timing
eco-select: $(ECO_BASE_TARGET)
	@test -f $(ECO_SOURCE)/select.tcl || { echo "FAIL: no $(ECO_SOURCE)/select.tcl"; exit 1; }
	mkdir -p $(ECO_DIR)
	EXTRACT_DEF=$(ECO_BASE).def EXTRACT_SPEF=$(ECO_DIR)/select.spef $(VIEW_RUN) $(FLOW_ROOT)/extract.tcl \
	  > $(ECO_DIR)/select_extract.log 2>&1 || { tail -5 $(ECO_DIR)/select_extract.log; exit 1; }
	STAGE_IN=$(ECO_BASE) STAGE_SPEF=$(ECO_DIR)/select.spef SELECT_CHANGES=$(ECO_SOURCE)/changes.tsv \
	  SELECT_NAMES=$(ECO_SOURCE)/names.tsv $(PNR_RUN) $(ECO_SOURCE)/select.tcl | grep "^select:"
