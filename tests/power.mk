# Bank power and drop in shift

.PHONY: bank-shift-drop bank-shift-drop-bad

SHIFT_DROP_DIR      := $(CHECKS_DIR)/bank-shift-drop
SHIFT_DROP_BANK     ?= $(BUILD)/slc_bank
SHIFT_DROP_SCOPE    := slc_tb/dut/u_bank0
SHIFT_DROP_PERIOD   := 4.0
SHIFT_DROP_SEED     ?= 1
SHIFT_DROP_WORKLOAD := signoff/workload/slc_bank_shift.toml
SHIFT_DROP_LIMITS   := signoff/slc_bank.limits.toml
SHIFT_DROP_CASES    := tests/cases/bank_shift_drop

# The analysis shares the machine with other runs.
bank-shift-drop bank-shift-drop-bad: THREADS := 4

# $(call shift_drop_analysis,folder,activity dump)
shift_drop_analysis = mkdir -p $(1) && rm -f $(1)/*.rpt $(1)/drop_*.csv $(1)/report.txt &&\
  $(PYTHON) tests/power/shift_drop.py macros --workload $(SHIFT_DROP_WORKLOAD) --out $(1)/macro_power.txt &&\
  OUT_DIR=$(1) CELL_LIBS_TT='$(CELL_LIBS_TT)' BANK_DB=$(SHIFT_DROP_BANK)/final.odb \
  BANK_SPEF=$(SHIFT_DROP_BANK)/final.spef SHIFT_PERIOD_NS=$(SHIFT_DROP_PERIOD) \
  ACTIVITY_VCD=$(2) ACTIVITY_SCOPE=$(SHIFT_DROP_SCOPE) MACRO_POWER=$(1)/macro_power.txt \
  SUPPLY_VOLTS=$(IR_SUPPLY) SUPPLY_PIN_LAYER=$(slc_bank_SUPPLY_PIN_LAYER) \
  $(PNR_RUN) -log $(1)/analysis.log tests/power/bank_shift_drop.tcl > /dev/null

# $(call shift_drop_judge,folder,simulation log)
shift_drop_judge = $(PYTHON) tests/power/shift_drop.py judge --folder $(1) --sim-log $(2) \
  --workload $(SHIFT_DROP_WORKLOAD) --limits $(SHIFT_DROP_LIMITS) --scope $(SHIFT_DROP_SCOPE) \
  --period $(SHIFT_DROP_PERIOD) --supply $(IR_SUPPLY) --out $(1)/report.txt

# Every bank runs on its netlist in two states from a random start, because unreset flops would
# otherwise hold X through the shift and show no toggles. The dump covers the first burst of shift.
bank-shift-drop: $(LVT_MODELS)
	$(call require,$(SHIFT_DROP_BANK)/final.odb $(SHIFT_DROP_BANK)/final.spef $(SHIFT_DROP_BANK)/final.v)
	@mkdir -p $(SHIFT_DROP_DIR)
	@rm -f $(SHIFT_DROP_DIR)/activity.vcd $(SHIFT_DROP_DIR)/sim.log $(SHIFT_DROP_DIR)/report.txt
	grep -v '^rtl/bank/' tb/slc_tb.f > $(SHIFT_DROP_DIR)/slc_tb.f
	$(call sim_run,slc_tb,$(SHIFT_DROP_DIR)/slc_tb.f $(SHIFT_DROP_BANK)/final.v tests/power/slc_shift_activity.sv,\
	  $(CELL_MODELS) $(LVT_MODELS),$(call sim_two_state,slc_bank,$(SHIFT_DROP_SEED)) +test=shift \
	  +activity_vcd=$(SHIFT_DROP_DIR)/activity.vcd) 2>&1 | tee $(SHIFT_DROP_DIR)/sim.log
	$(call shift_drop_analysis,$(SHIFT_DROP_DIR),$(SHIFT_DROP_DIR)/activity.vcd) ||\
	  { echo "bank-shift-drop: the analysis failed, see $(SHIFT_DROP_DIR)/analysis.log"; exit 1; }
	$(call shift_drop_judge,$(SHIFT_DROP_DIR),$(SHIFT_DROP_DIR)/sim.log)

# Bad inputs
# A dump without bank 0's scope stops the analysis before it reports. A dump of bank 0's ports
# alone leaves its inner pins without activity, and that run is judged again on a power report
# with a figure lost from its Clock row.
SHIFT_DROP_BAD_DIR := $(CHECKS_DIR)/bank-shift-drop-bad
bank-shift-drop-bad:
	$(call require,$(SHIFT_DROP_BANK)/final.odb $(SHIFT_DROP_BANK)/final.spef)
	@if $(call shift_drop_analysis,$(SHIFT_DROP_BAD_DIR)/other_scope,$(SHIFT_DROP_CASES)_other_scope.vcd); then\
	  echo "bank_shift_drop_other_scope: the analysis passed on a bad input"; exit 1; fi
	@test ! -e $(SHIFT_DROP_BAD_DIR)/other_scope/annotation.rpt ||\
	  { echo "bank_shift_drop_other_scope: the analysis read the dump, see $(SHIFT_DROP_BAD_DIR)/other_scope/analysis.log"; exit 1; }
	@echo "bank_shift_drop_other_scope: the analysis stopped at the dump, as it should"
	$(call shift_drop_analysis,$(SHIFT_DROP_BAD_DIR)/ports_only,$(SHIFT_DROP_CASES)_ports_only.vcd) ||\
	  { echo "bank_shift_drop_ports_only: the analysis failed, see $(SHIFT_DROP_BAD_DIR)/ports_only/analysis.log"; exit 1; }
	@if $(call shift_drop_judge,$(SHIFT_DROP_BAD_DIR)/ports_only,$(SHIFT_DROP_CASES)_sim.log) \
	    > $(SHIFT_DROP_BAD_DIR)/ports_only/check.log 2>&1; then\
	  echo "bank_shift_drop_ports_only: the check passed on a bad input"; exit 1; fi
	@grep -q '[0-9]* pins have no activity from the dump of $(SHIFT_DROP_SCOPE)' $(SHIFT_DROP_BAD_DIR)/ports_only/check.log &&\
	  grep -q 'result    FAIL' $(SHIFT_DROP_BAD_DIR)/ports_only/check.log ||\
	  { echo "bank_shift_drop_ports_only: failed for another reason, see $(SHIFT_DROP_BAD_DIR)/ports_only/check.log"; exit 1; }
	@echo "bank_shift_drop_ports_only: the check failed on its bad input, as it should"
	cp $(SHIFT_DROP_CASES)_power.rpt $(SHIFT_DROP_BAD_DIR)/ports_only/power.rpt
	@if $(call shift_drop_judge,$(SHIFT_DROP_BAD_DIR)/ports_only,$(SHIFT_DROP_CASES)_sim.log) \
	    > $(SHIFT_DROP_BAD_DIR)/ports_only/check_power.log 2>&1; then\
	  echo "bank_shift_drop_power: the check passed on a bad input"; exit 1; fi
	@grep -q "power.rpt: unparsed row 'Clock" $(SHIFT_DROP_BAD_DIR)/ports_only/check_power.log &&\
	  test ! -e $(SHIFT_DROP_BAD_DIR)/ports_only/report.txt ||\
	  { echo "bank_shift_drop_power: failed for another reason, see $(SHIFT_DROP_BAD_DIR)/ports_only/check_power.log"; exit 1; }
	@echo "bank_shift_drop_power: the check failed on its bad input, as it should"
