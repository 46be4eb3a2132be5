# Simulation checks of the slice

include tools/sim.mk

.PHONY: xcheck xcheck-netlist xcheck-bad scan-sim scan-sim-netlist scan-sim-bad

CHECKS_DIR      := $(BUILD)/checks
SLICE_RTL       := $(BUILD)/slc_slice/rtl.f
MACRO_MODELS    := $(sort $(wildcard tb/models/*.sv))
CELL_MODELS     := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                   $(PLATFORM_DIR)/verilog/stdcell/empty.v
LVT_MODELS      := $(CHECKS_DIR)/cells/asap7sc7p5t_LVT.v

XCHECK_NETLIST  ?= $(BUILD)/slc_slice/synth/slc_slice.v
XCHECK_BANK     ?= $(BUILD)/slc_bank/synth/slc_bank.v
SCAN_NETLIST    ?= $(BUILD)/slc_slice/final.v
SCAN_BANK       ?= $(BUILD)/slc_bank/final.v
SCAN_CHAIN_FILE ?= $(BUILD)/slc_slice/scan_chains.txt

# The kit models only its RVT cells. An LVT cell has the same function, so its model is the
# RVT one renamed, without the primitives that the RVT files already define.
$(LVT_MODELS): $(CELL_MODELS)
	@mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# $(call check_run,name,top,sources,cell libraries,plusargs)
define check_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	$(call sim_run,$(2),$(3),$(4),$(5)) 2>&1 | tee $(CHECKS_DIR)/$(1)/sim.log
endef

# $(call expect_failure,name,failure pattern,top,sources,cell libraries,plusargs)
define expect_failure
	@mkdir -p $(CHECKS_DIR)/$(1)
	@if $(call sim_run,$(3),$(4),$(5),$(6)) > $(CHECKS_DIR)/$(1)/sim.log 2>&1; then\
	  echo "$(1): the check passed on a bad input"; exit 1;\
	fi
	@grep -E '$(2)' $(CHECKS_DIR)/$(1)/sim.log ||\
	  { echo "$(1): the run failed, but not with '$(2)'; see $(CHECKS_DIR)/$(1)/sim.log"; exit 1; }
	@echo "$(1): the check failed on its bad input, as it should"
endef

# $(call mutant,sed script,source file,folder)
# Writes the changed copy and its file list.
define mutant
	@mkdir -p $(3)
	sed -f $(1) $(2) > $(3)/$(notdir $(2))
	@! cmp -s $(2) $(3)/$(notdir $(2)) || { echo "$(1) does not change $(2)"; exit 1; }
	sed 's|^$(2)$$|$(3)/$(notdir $(2))|' $(SLICE_RTL) > $(3)/rtl.f
endef

require = @for file in $(1); do test -f $$file || { echo "missing: $$file"; exit 1; }; done

# Known control outputs after reset
xcheck: $(SLICE_RTL)
	$(call check_run,xcheck,slc_xcheck_tb,tests/xcheck/xcheck.f $(MACRO_MODELS) $(SLICE_RTL),$(CELL_MODELS))

xcheck-netlist: $(LVT_MODELS)
	$(call require,$(XCHECK_NETLIST) $(XCHECK_BANK))
	$(call check_run,xcheck-netlist,slc_xcheck_tb,tests/xcheck/xcheck.f $(MACRO_MODELS) $(XCHECK_NETLIST) \
	  $(XCHECK_BANK),$(CELL_MODELS) $(LVT_MODELS))

xcheck-bad: $(SLICE_RTL)
	$(call mutant,tests/cases/xcheck_reset_lost.sed,rtl/common/slc_reset_sync.sv,$(CHECKS_DIR)/xcheck-bad)
	$(call expect_failure,xcheck-bad,unknown in [0-9]+ samples,slc_xcheck_tb,\
	  tests/xcheck/xcheck.f $(MACRO_MODELS) $(CHECKS_DIR)/xcheck-bad/rtl.f,$(CELL_MODELS))

# Scan shift, clock slots on the RTL and every chain on the netlist
scan-sim: $(SLICE_RTL)
	$(call check_run,scan-sim,slc_scan_tb,tests/scan/scan.f $(MACRO_MODELS) $(SLICE_RTL),$(CELL_MODELS),+no_chains)

scan-sim-netlist: $(LVT_MODELS)
	$(call require,$(SCAN_NETLIST) $(SCAN_BANK))
	$(call check_run,scan-sim-netlist,slc_scan_tb,tests/scan/scan.f $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BANK),\
	  $(CELL_MODELS) $(LVT_MODELS),+chains=$(SCAN_CHAIN_FILE))

scan-sim-bad: $(SLICE_RTL)
	$(call mutant,tests/cases/scan_gate_test_enable.sed,rtl/top/slc_clkgen.sv,$(CHECKS_DIR)/scan-sim-bad)
	$(call expect_failure,scan-sim-bad,scan_clk pulse [0-9]+ at cycle,slc_scan_tb,\
	  tests/scan/scan.f $(MACRO_MODELS) $(CHECKS_DIR)/scan-sim-bad/rtl.f,$(CELL_MODELS),+no_chains)
	$(call expect_failure,scan-sim-bad/chains,chain [0-9]+ .* expected,slc_scan_tb,\
	  tests/scan/scan.f $(MACRO_MODELS) $(SLICE_RTL),$(CELL_MODELS),+chains=tests/cases/scan_chains_unstitched.txt)
	$(call expect_failure,scan-sim-bad/missing,cannot be read,slc_scan_tb,\
	  tests/scan/scan.f $(MACRO_MODELS) $(SLICE_RTL),$(CELL_MODELS),+chains=$(CHECKS_DIR)/scan-sim-bad/none.txt)

# Bank with twelve ways against a model of its victim choice
.PHONY: ways-sim ways-sim-bad

BANK_RTL       := $(BUILD)/slc_bank/rtl.f
WAYS_SOURCES   := tests/ways/ways.f $(MACRO_MODELS)
WAYS_BAD_DIR   := $(CHECKS_DIR)/ways-sim-bad
WAYS_MUTANT    := tests/cases/mutant_bank_absent_way_over.patch
WAYS_COMPARE   := rtl/bank/slc_bank_tag_compare.sv

# The run must also reach the bench's last line, so that a run cut short is no pass.
ways-sim: $(BANK_RTL)
	$(call require,tests/ways/ways.f tests/ways/slc_bank_ways_tb.sv)
	$(call check_run,ways-sim,slc_bank_ways_tb,$(WAYS_SOURCES) $(BANK_RTL),$(CELL_MODELS))
	@grep -qx 'BENCH PASS' $(CHECKS_DIR)/ways-sim/sim.log ||\
	  { echo "ways-sim: the bench did not pass, see $(CHECKS_DIR)/ways-sim/sim.log"; exit 1; }

ways-sim-bad: $(BANK_RTL)
	$(call require,tests/ways/ways.f tests/ways/slc_bank_ways_tb.sv $(WAYS_MUTANT))
	@mkdir -p $(WAYS_BAD_DIR)
	patch -s -o - $(WAYS_COMPARE) $(WAYS_MUTANT) > $(WAYS_BAD_DIR)/$(notdir $(WAYS_COMPARE))
	@! cmp -s $(WAYS_COMPARE) $(WAYS_BAD_DIR)/$(notdir $(WAYS_COMPARE)) ||\
	  { echo "$(WAYS_MUTANT) does not change $(WAYS_COMPARE)"; exit 1; }
	sed 's|^$(WAYS_COMPARE)$$|$(WAYS_BAD_DIR)/$(notdir $(WAYS_COMPARE))|' $(BANK_RTL) > $(WAYS_BAD_DIR)/rtl.f
	@grep -qx '$(WAYS_BAD_DIR)/$(notdir $(WAYS_COMPARE))' $(WAYS_BAD_DIR)/rtl.f ||\
	  { echo "$(BANK_RTL) does not list $(WAYS_COMPARE)"; exit 1; }
	$(call expect_failure,ways-sim-bad,BENCH FAIL: .*(victim|model holds the line),slc_bank_ways_tb,\
	  $(WAYS_SOURCES) $(WAYS_BAD_DIR)/rtl.f,$(CELL_MODELS))
