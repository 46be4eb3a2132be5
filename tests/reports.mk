# Layout reports of both levels

.PHONY: reports report-cells report-utilization report-scan-balance report-hold-classes ir-maps reports-bad

LEVEL_STAGE    ?= final
REPORT_LEVELS  ?= slc_bank slc_slice
REPORT_SOURCE  ?= $(BUILD)
REPORT_DIR     ?= $(BUILD)/reports
REPORT_CHAINS  ?= $(REPORT_SOURCE)/slc_slice/scan_chains.txt
SIGNOFF_RUNS   ?= $(REPORT_SOURCE)/signoff

# Cell LEFs of every threshold voltage, so that any flavour is recognised
REPORT_LEFS     = $(TECH_LEF) $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
BANK_LEF        = $(REPORT_SOURCE)/slc_bank/abstract/slc_bank.lef
level_lefs      = $(REPORT_LEFS) $(if $(filter slc_slice,$(1)),$(BANK_LEF))
level_def       = $(REPORT_SOURCE)/$(1)/$(LEVEL_STAGE).def

SLVT_MAX_PCT        := 35
SCAN_SPREAD_MAX_PCT := 10
IR_WORKLOADS        := func shift
IR_NETS             := VDD VSS:ground

# The sign-off drop is taken at the typical corner, whose Liberty gives 0.7 V
IR_SUPPLY           := 0.7

reports: report-cells report-utilization report-scan-balance report-hold-classes ir-maps

report-cells:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/report_cells.py --lef $(call level_lefs,$(REPORT_LEVELS)) \
	  --def $(foreach l,$(REPORT_LEVELS),$(call level_def,$(l))) --partitions slc_bank \
	  --max-slvt $(SLVT_MAX_PCT) --out $(REPORT_DIR)/cells_$(LEVEL_STAGE).txt

report-utilization: $(foreach l,$(REPORT_LEVELS),report-utilization-$(l))

report-utilization-%:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/report_utilization.py --lef $(call level_lefs,$*) --def $(call level_def,$*) \
	  --keepout $($*_MACRO_KEEPOUT) --max-utilization $($*_UTILIZATION) \
	  --out $(REPORT_DIR)/utilization_$*_$(LEVEL_STAGE).txt

report-scan-balance:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/report_scan_balance.py $(REPORT_CHAINS) --max-spread $(SCAN_SPREAD_MAX_PCT) \
	  --out $(REPORT_DIR)/scan_balance.txt

# Hold buffers of the top by path class
report-hold-classes:
	@mkdir -p $(REPORT_DIR)
	$(call level_env,slc_slice) $(call block_env,slc_slice) FROM_DB=$(REPORT_SOURCE)/slc_slice/$(LEVEL_STAGE).odb \
	  FLOW_SDC=$(call flow_sdc,slc_slice) REPORT_FILE=$(REPORT_DIR)/hold_classes_slc_slice.txt \
	  $(PNR_RUN) -log $(REPORT_DIR)/hold_classes_slc_slice.log $(FLOW_DIR)/common/hold_classes.tcl > /dev/null
	cat $(REPORT_DIR)/hold_classes_slc_slice.txt

# Drop maps from the node voltages in each sign-off run's ir folder
# One run of signoff/LEVEL.toml a level and workload is read, from its default folder or from
# SIGNOFF_RUNS/LEVEL-W.
ir-maps: $(foreach l,$(REPORT_LEVELS),$(foreach w,$(IR_WORKLOADS),ir-map-$(l)-$(w)))

# The bank's shift workload is drawn from the project's own check, which stands in for the
# sign-off's power check there (Simulation checks of the slice, Bank power and drop in shift).
ir_run      = $(if $(filter slc_bank-shift,$(1)),$(CHECKS_DIR)/bank-shift-drop,$(SIGNOFF_RUNS)/$(1))
ir_voltages = $(if $(filter slc_bank-shift,$(1)),drop_{net}.csv,ir/{net}.voltage.csv)

ir-map-%:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/ir_map.py --run $(call ir_run,$*) --voltages '$(call ir_voltages,$*)' --nets $(IR_NETS) \
	  --supply $(IR_SUPPLY) --def $(call level_def,$(firstword $(subst -, ,$*))) --label $(subst -,_,$*) \
	  --out-dir $(REPORT_DIR)

# Reports on bad inputs
# Each passes only when the report fails, for its own reason.
REPORT_CASES := tests/cases/reports
BAD_DIR       = $(REPORT_DIR)/bad

define expect_report_failure
	@mkdir -p $(BAD_DIR)
	@if $(3) > $(BAD_DIR)/$(1).log 2>&1; then echo "$(1): the report passed on a bad input"; exit 1; fi
	@grep -E '$(2)' $(BAD_DIR)/$(1).log > /dev/null ||\
	  { echo "$(1): the report failed, but not with '$(2)'; see $(BAD_DIR)/$(1).log"; exit 1; }
	@echo "$(1): the report failed on its bad input, as it should"
endef

reports-bad:
	$(call expect_report_failure,cells_slvt,FAIL cells_slvt: SLVT share 50.00% is above 35%,\
	  $(PYTHON) scripts/report_cells.py --lef $(REPORT_LEFS) --def $(REPORT_CASES)/cells_slvt.def \
	  --max-slvt $(SLVT_MAX_PCT))
	$(call expect_report_failure,utilization_full,FAIL utilization 77.5% is above the target of 53%,\
	  $(PYTHON) scripts/report_utilization.py --lef $(REPORT_LEFS) --def $(REPORT_CASES)/utilization_full.def \
	  --keepout $(slc_bank_MACRO_KEEPOUT) --max-utilization $(slc_bank_UTILIZATION))
	$(call expect_report_failure,scan_unbalanced,FAIL phase 0: chain 13 \(1649\) is 323.9% longer than chain 11 \(389\),\
	  $(PYTHON) scripts/report_scan_balance.py $(REPORT_CASES)/scan_unbalanced.txt --max-spread $(SCAN_SPREAD_MAX_PCT))
	$(call expect_report_failure,bumps_short_line,bumps_short_line.csv:2: expected x. y. pad. volts,\
	  $(PYTHON) scripts/bump_sources.py --die 560 550 --supply VDD=$(REPORT_CASES)/bumps_short_line.csv \
	  --out $(BAD_DIR)/bumps_short_line.toml)
	$(call expect_report_failure,ir_truncated,VDD.voltage.csv:7: cannot read,\
	  $(PYTHON) scripts/ir_map.py --run $(REPORT_CASES)/ir_truncated --nets $(IR_NETS) --supply $(IR_SUPPLY) \
	  --label truncated --out-dir $(BAD_DIR)/ir_truncated)
