# scan shift through every chain of a stitched netlist: make check-scan, or CHECK_STAGE=15_groute

include tools/scan.mk

SCAN_STAGES = final/$(DESIGN_TOP) 18_eco 17_fill 16_route 15_groute 14_timing 13_cts 12_detail 11_repair \
	10_stitch
SCAN_LATEST = $(firstword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(FLOW_DIR)/$(stage).odb),$(stage))))

# checks.mk gives CHECK_STAGE a default of its own, so only a stage named by the caller counts here
SCAN_STAGE = $(if $(filter command line environment,$(origin CHECK_STAGE)),$(CHECK_STAGE),$(SCAN_LATEST))
SCAN_DB = $(FLOW_DIR)/$(SCAN_STAGE)
SCAN_DIR = $(FLOW_DIR)/checks/scan_$(subst /,_,$(SCAN_STAGE))
SCAN_CUT_CHAIN = 7

# cell models from the kit's Liberty; the clock gate has none there and the SRAM is a macro
SCAN_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SCAN_MODELS = $(SCAN_DIR)/cells.v $(SCAN_DIR)/physical.v tb/models/ICGx1_ASAP7_75t_L.sv \
	tests/scan/models/icg_masters.sv $(MACRO_MODEL)
SCAN_TB = tests/scan/dms_scan_tb.sv

.PHONY: check-scan

check-scan: THREADS = 4
check-scan:
	@test -n "$(SCAN_STAGE)" -a -f "$(SCAN_DB).odb" || { echo "FAIL scan: no stitched stage '$(SCAN_STAGE)' in $(FLOW_DIR)"; exit 1; }
	@test -f $(SCAN_CHAIN_LIST) || { echo "FAIL scan: no chain list $(SCAN_CHAIN_LIST)"; exit 1; }
	@test -n "$(SCAN_LIBS)" || { echo "FAIL scan: no Liberty files in $(PLATFORM_DIR)"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan shift on $(SCAN_STAGE)"

# netlist and cell models
	STAGE_IN=$(SCAN_DB) NETLIST_OUT=$(SCAN_DIR)/$(DESIGN_TOP).v $(PNR_RUN) -log $(SCAN_DIR)/write_netlist.log \
	  $(FLOW_ROOT)/write_netlist.tcl > /dev/null || { tail -5 $(SCAN_DIR)/write_netlist.log; exit 1; }
	yosys -q -l $(SCAN_DIR)/models.log \
	  -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v"
	awk '/^MACRO (FILLER|DECAP|TAPCELL)/ { print "module " $$2 "; endmodule" }' $(SCAN_LEFS) > $(SCAN_DIR)/physical.v

# chain list against the netlist, lengths for the testbench and the cut copy
	$(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_DIR)/$(DESIGN_TOP).v \
	  --models $(SCAN_MODELS) --plusargs $(SCAN_DIR)/chains.args \
	  --cut-netlist $(SCAN_DIR)/$(DESIGN_TOP)_cut.v --cut-chain $(SCAN_CUT_CHAIN)

# shift on the netlist, then on the cut copy, which must fail on the cut chain alone
	$(call scan_sim_run,$(SCAN_MODELS) $(SCAN_DIR)/$(DESIGN_TOP).v $(SCAN_TB),dms_scan_tb,$$(cat $(SCAN_DIR)/chains.args)) \
	  > $(SCAN_DIR)/shift.log 2>&1 || { grep -m 40 "FAIL\|shift\|rror" $(SCAN_DIR)/shift.log; exit 1; }
	@grep "^chain \|^PASS" $(SCAN_DIR)/shift.log
	@grep -q "^PASS scan shift" $(SCAN_DIR)/shift.log || { echo "FAIL scan: no verdict in $(SCAN_DIR)/shift.log"; exit 1; }
	@if $(call scan_sim_run,$(SCAN_MODELS) $(SCAN_DIR)/$(DESIGN_TOP)_cut.v $(SCAN_TB),dms_scan_tb,$$(cat $(SCAN_DIR)/chains.args)) \
	  > $(SCAN_DIR)/cut.log 2>&1; then echo "FAIL scan: the copy with chain $(SCAN_CUT_CHAIN) cut passed"; exit 1; \
	  elif [ "$$(grep "^FAIL chain" $(SCAN_DIR)/cut.log)" = "FAIL chain $(SCAN_CUT_CHAIN)" ]; then \
	  echo "the copy with chain $(SCAN_CUT_CHAIN) cut fails on that chain alone, as it must"; \
	  else tail -20 $(SCAN_DIR)/cut.log; exit 1; fi
