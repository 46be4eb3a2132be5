# Sign-off of the whole slice

.PHONY: signoff signoff-summary signoff-summary-bad

SIGNOFF       := signoff
SUMMARY_DIR   := $(BUILD)/signoff-summary
comma         := ,

# $(call step,name,command)
# Each step runs even after another has failed and leaves its log and exit status for the summary.
step = { echo "== $(1)"; { $(2); } > $(SUMMARY_DIR)/$(1).log 2>&1; echo $$? > $(SUMMARY_DIR)/$(1).status;\
  tail -3 $(SUMMARY_DIR)/$(1).log; }

# Generated files that are committed must come out the same from this build.
committed_same = $(MAKE) $(1) && git diff --exit-code --stat -- $(2)

# One whole sign-off run at a time
# The shift workload's power and drop, and the own checks that read only the layouts, run beside
# it. The whole runs record their figures in runs/signoff.csv.
signoff:
	@rm -rf $(SUMMARY_DIR) && mkdir -p $(SUMMARY_DIR)
	@$(call step,build,$(MAKE) slc_bank-gds slc_bank-abstract slc_slice-gds slc_slice-final-picture)
	@$(call step,bump-sources,$(call committed_same,slc_slice-bump-sources,signoff/slc_slice_bumps.toml))
	@$(call step,slc_bank-func,$(SIGNOFF) run signoff/slc_bank.toml --record) &\
	  $(call step,slc_bank-shift,$(SIGNOFF) run signoff/slc_bank.toml -D workload=shift --only power$(comma)ir \
	    --out $(BUILD)/signoff/slc_bank-shift) &\
	  wait
	@$(call step,slc_slice-func,$(SIGNOFF) run signoff/slc_slice.toml --record) &\
	  { $(call step,slc_slice-shift,$(SIGNOFF) run signoff/slc_slice.toml -D workload=shift --only power$(comma)ir \
	      --out $(BUILD)/signoff/slc_slice-shift);\
	    $(call step,scan-chain-description,$(call committed_same,scan-chain-description,views/slc_slice_scan_chains.txt));\
	    $(call step,scan-sim-netlist,$(MAKE) scan-sim-netlist);\
	    $(call step,xcheck-netlist,$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/slc_slice/final.v \
	      XCHECK_BANK=$(BUILD)/slc_bank/final.v);\
	    $(call step,flat-timing,$(MAKE) slc_slice-flat);\
	    $(call step,skew,$(MAKE) slc_slice-skew);\
	    $(call step,slvt-share,$(MAKE) report-cells);\
	    $(call step,utilization,$(MAKE) report-utilization);\
	    $(call step,scan-balance,$(MAKE) report-scan-balance);\
	    $(call step,hold-classes,$(MAKE) report-hold-classes);\
	    $(call step,bank-shift-drop,$(MAKE) bank-shift-drop); } &\
	  wait
	@$(call step,ir-maps,$(MAKE) ir-maps)
	@$(MAKE) --no-print-directory signoff-summary

# One line a check, the sign-off runs' checks first and then the own steps
signoff-summary:
	@$(PYTHON) scripts/signoff_summary.py --steps $(SUMMARY_DIR) \
	  --run slc_bank-func=$(BUILD)/signoff/slc_bank-func --run slc_bank-shift=$(BUILD)/signoff/slc_bank-shift \
	  --run slc_slice-func=$(BUILD)/signoff/slc_slice-func --run slc_slice-shift=$(BUILD)/signoff/slc_slice-shift \
	  --pending signoff/pending | tee $(SUMMARY_DIR)/summary.txt

# Summary on a bad input
# A run left open and a failed step must give no pass.
SUMMARY_CASES := tests/cases/signoff_summary
signoff-summary-bad:
	@mkdir -p $(BUILD)/checks/signoff-summary-bad
	@if $(PYTHON) scripts/signoff_summary.py --steps $(SUMMARY_CASES)/steps --run slc_bank-func=$(SUMMARY_CASES)/run \
	    --run slc_slice-func=$(SUMMARY_CASES)/missing --pending $(SUMMARY_CASES)/pending \
	    > $(BUILD)/checks/signoff-summary-bad/summary.txt; then\
	  echo "signoff_summary: the summary passed on a bad input"; exit 1; fi
	@grep -q 'slc_bank-func    verdict      OPEN' $(BUILD)/checks/signoff-summary-bad/summary.txt &&\
	  grep -q 'slc_slice-func   -            FAIL     no report' $(BUILD)/checks/signoff-summary-bad/summary.txt &&\
	  grep -q 'flat-timing.*FAIL' $(BUILD)/checks/signoff-summary-bad/summary.txt &&\
	  grep -q 'MAKE SIGNOFF FAIL' $(BUILD)/checks/signoff-summary-bad/summary.txt ||\
	  { echo "signoff_summary: failed for another reason, see $(BUILD)/checks/signoff-summary-bad/summary.txt"; exit 1; }
	@echo "signoff_summary: the summary failed on its bad input, as it should"
	@if $(PYTHON) scripts/signoff_summary.py --steps $(SUMMARY_CASES)/steps_pass \
	    --run slc_bank-shift=$(SUMMARY_CASES)/partial_fail --pending $(SUMMARY_CASES)/pending \
	    > $(BUILD)/checks/signoff-summary-bad/partial_fail.txt; then\
	  echo "signoff_summary: a run with --only and a failed check passed"; exit 1; fi
	@grep -q 'MAKE SIGNOFF FAIL' $(BUILD)/checks/signoff-summary-bad/partial_fail.txt ||\
	  { echo "signoff_summary: see $(BUILD)/checks/signoff-summary-bad/partial_fail.txt"; exit 1; }
	@$(PYTHON) scripts/signoff_summary.py --steps $(SUMMARY_CASES)/steps_pass \
	  --run slc_bank-shift=$(SUMMARY_CASES)/partial_open --pending $(SUMMARY_CASES)/pending \
	  > $(BUILD)/checks/signoff-summary-bad/partial_open.txt
	@grep -q 'MAKE SIGNOFF OPEN' $(BUILD)/checks/signoff-summary-bad/partial_open.txt ||\
	  { echo "signoff_summary: a run with --only and open checks alone is not open, see $(BUILD)/checks/signoff-summary-bad/partial_open.txt"; exit 1; }
	@echo "signoff_summary: a run with --only fails on a failed check and stays open on open ones, as it should"
