# Flat timing and clock skew of the slice

.PHONY: slc_slice-flat slc_slice-skew slc_slice-flat-estimates check-timing-bad

# Routed netlists with extracted SPEF by default. An earlier stage (FLAT_STAGE=place or cts) takes
# its netlists with parasitics estimated from the placement, or with FLAT_PARASITICS=none pin loads
# only. Clocks are ideal until the tree is built.
FLAT_STAGE        ?= final
FLAT_PARASITICS   ?= $(if $(filter final,$(FLAT_STAGE)),extracted,estimated)
FLAT_CLOCKS       ?= $(if $(filter place,$(FLAT_STAGE)),ideal,propagated)
FLAT_OUT          ?= $(BUILD)/slc_slice/flat
FLAT_MODES        ?= func shift capture bist
FLAT_CORNERS      ?= ss ff
SKEW_MODES        ?= func shift
FLAT_TOP_NETLIST  ?= $(BUILD)/slc_slice/$(FLAT_STAGE).v
FLAT_BANK_NETLIST ?= $(BUILD)/slc_bank/$(FLAT_STAGE).v
FLAT_SDC          ?= constraints/slc_slice/signoff.sdc

flat_spef = $(if $(filter extracted,$(FLAT_PARASITICS)),$(BUILD)/$(1)/$(FLAT_STAGE).spef,$(FLAT_OUT)/estimates/$(1).spef)
flat_env  = CELL_LIBS='$(CELL_LIBS)' CELL_LIBS_FF='$(CELL_LIBS_FF)' MACRO_LIBS='$(MACRO_LIBS)' \
            TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) PARASITICS=$(FLAT_PARASITICS) \
            TOP_SPEF=$(call flat_spef,slc_slice) BANK_SPEF=$(call flat_spef,slc_bank) SIGNOFF_SDC=$(FLAT_SDC)

flat_header = printf '%-8s %-6s %10s %10s %12s %12s %11s %11s %8s  %s\n' Mode Corner 'Setup (ps)' 'Hold (ps)' \
              'Setup TNS' 'Hold TNS' 'Cross setup' 'Cross hold' 'Time (s)' Result
skew_header = printf '%-8s %-6s %-12s %7s %10s %-8s %10s %8s  %s\n' Mode Corner Clock Sinks \
              'Worst (ps)' 'Part' 'Slice (ps)' 'Time (s)' Result

# $(call run_table,script,modes,clocks,header,output folder)
# Every mode and corner runs even after a failure, and the table shows a run that left no summary
# as failed.
define run_table
	@mkdir -p $(5)
	@failed=0;\
	for mode in $(2); do for corner in $(FLAT_CORNERS); do\
	  run=$(5)/$${mode}_$${corner};\
	  rm -f $$run.sum;\
	  $(flat_env) CLOCKS=$(3) SIGNOFF_MODE=$$mode CORNER=$$corner \
	    REPORT_FILE=$$run.rpt SUMMARY_FILE=$$run.sum ARRIVALS_FILE=$$run.arrivals \
	    $(PNR_RUN) -log $$run.log $(1) > /dev/null 2>&1 || { failed=1; grep -h -m 3 -E '^Error|^\[ERROR|^FAIL' $$run.log; };\
	done; done;\
	{ $(4);\
	  for mode in $(2); do for corner in $(FLAT_CORNERS); do\
	    cat $(5)/$${mode}_$${corner}.sum 2>/dev/null || printf '%-8s %-6s no result, see %s\n' $$mode $$corner $(5)/$${mode}_$${corner}.log;\
	  done; done; } | tee $(5)/summary.rpt;\
	exit $$failed
endef

# Placement estimates of each level's wires
slc_slice-flat-estimates:
	@mkdir -p $(FLAT_OUT)/estimates
	$(call level_env,slc_bank) $(call block_env,slc_bank) FROM_DB=$(BUILD)/slc_bank/$(FLAT_STAGE).odb \
	  FLOW_SDC=$(call flow_sdc,slc_bank) SPEF_FILE=$(FLAT_OUT)/estimates/slc_bank.spef \
	  $(PNR_RUN) -log $(FLAT_OUT)/estimates/slc_bank.log $(FLOW_DIR)/common/flat_estimate.tcl > /dev/null
	$(call level_env,slc_slice) $(call block_env,slc_slice) FROM_DB=$(BUILD)/slc_slice/$(FLAT_STAGE).odb \
	  FLOW_SDC=$(call flow_sdc,slc_slice) SPEF_FILE=$(FLAT_OUT)/estimates/slc_slice.spef \
	  $(PNR_RUN) -log $(FLAT_OUT)/estimates/slc_slice.log $(FLOW_DIR)/common/flat_estimate.tcl > /dev/null

flat_estimates = $(if $(filter estimated,$(FLAT_PARASITICS)),slc_slice-flat-estimates)

# Every mode at both corners, tabled in summary.rpt
slc_slice-flat: $(flat_estimates)
	$(call run_table,$(FLOW_DIR)/common/flat_timing.tcl,$(FLAT_MODES),$(FLAT_CLOCKS),$(flat_header),$(FLAT_OUT))

# Skew needs the clock tree, so clocks always propagate and the limits fail before the tree.
slc_slice-skew: $(flat_estimates)
	$(call run_table,$(FLOW_DIR)/common/clock_skew.tcl,$(SKEW_MODES),propagated,$(skew_header),$(FLAT_OUT)/skew)

# Both scripts on bad inputs
# This passes only when each fails, for its own reason.
BAD_DIR = $(FLAT_OUT)/bad
check-timing-bad: $(flat_estimates)
	@mkdir -p $(BAD_DIR)
	@if $(flat_env) BANK_NETLIST=tests/cases/flat_bank_black_box.v CLOCKS=$(FLAT_CLOCKS) SIGNOFF_MODE=func CORNER=ss \
	    REPORT_FILE=$(BAD_DIR)/black_box.rpt SUMMARY_FILE=$(BAD_DIR)/black_box.sum \
	    $(PNR_RUN) -log $(BAD_DIR)/black_box.log $(FLOW_DIR)/common/flat_timing.tcl > /dev/null 2>&1; then\
	  echo "flat_bank_black_box: the flat timing passed on a bad input"; exit 1; fi
	@grep -q 'u_bank0 is not defined by gates' $(BAD_DIR)/black_box.log ||\
	  { echo "flat_bank_black_box: failed for another reason, see $(BAD_DIR)/black_box.log"; exit 1; }
	@echo "flat_bank_black_box: the flat timing failed on its bad input, as it should"
	@if $(flat_env) SIGNOFF_SDC=tests/cases/skew_bank_unclocked.sdc CLOCKS=propagated SIGNOFF_MODE=func CORNER=ss \
	    REPORT_FILE=$(BAD_DIR)/unclocked.rpt ARRIVALS_FILE=$(BAD_DIR)/unclocked.arrivals SUMMARY_FILE=$(BAD_DIR)/unclocked.sum \
	    $(PNR_RUN) -log $(BAD_DIR)/unclocked.log $(FLOW_DIR)/common/clock_skew.tcl > /dev/null 2>&1; then\
	  echo "skew_bank_unclocked: the skew check passed on a bad input"; exit 1; fi
	@grep -q 'core_clk reaches no register of u_bank2' $(BAD_DIR)/unclocked.log ||\
	  { echo "skew_bank_unclocked: failed for another reason, see $(BAD_DIR)/unclocked.log"; exit 1; }
	@echo "skew_bank_unclocked: the skew check failed on its bad input, as it should"
