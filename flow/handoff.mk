# Hand-off views for chip integration

.PHONY: handoff handoff-views handoff-sdc handoff-gds handoff-descriptions handoff-ir-maps handoff-check \
        handoff-check-bad bist-description

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES   := func shift capture bist
HANDOFF_IR_DIR  ?= $(REPORT_DIR)

# The views come from the final databases as they stand, and no stage is redone for them. The final
# stage has its own target, and a missing input fails here.
handoff_inputs = $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.odb $(BUILD)/$(l)/final.v $(BUILD)/$(l)/final.gds \
                 $(BUILD)/$(l)/reports/final_facts.json) $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/slc_bank/abstract/slc_bank_$(c).lib) \
                 $(slc_slice_BLOCK_LEFS)
handoff_require = @for file in $(1); do test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done

corner_cell_libs = $(if $(filter ff,$(1)),$(CELL_LIBS_FF),$(if $(filter tt,$(1)),$(CELL_LIBS_TT),$(CELL_LIBS)))
corner_bank_libs = $(if $(filter slc_slice,$(2)),$(BUILD)/slc_bank/abstract/slc_bank_$(1).lib)

# We run one session per level and corner, because a session with several corners loaded gives
# the fast corner's views the slow delays. The netlists and the abstract come with the slow corner.
handoff_views = $(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),handoff-views-$(l)-$(c)))
view_level    = $(word 1,$(subst -, ,$(1)))
view_corner   = $(word 2,$(subst -, ,$(1)))
.PHONY: $(handoff_views)

handoff-views: $(handoff_views)

$(handoff_views): handoff-views-%:
	$(call handoff_require,$(handoff_inputs))
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call level_env,$(call view_level,$*)) BLOCK_LEFS='$($(call view_level,$*)_BLOCK_LEFS)' \
	  BLOCK_LIBS='$(call corner_bank_libs,$(call view_corner,$*),$(call view_level,$*))' \
	  CELL_LIBS='$(call corner_cell_libs,$(call view_corner,$*))' CORNER=$(call view_corner,$*) \
	  FROM_DB=$(BUILD)/$(call view_level,$*)/final.odb FLOW_SDC=constraints/$(call view_level,$*)/views.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR) WRITE_NETLISTS=$(if $(filter ss,$(call view_corner,$*)),1,0) \
	  WRITE_LEF=$(if $(filter ss,$(call view_corner,$*)),1,0) \
	  $(PNR_RUN) -log $(HANDOFF_DIR)/logs/views_$*.log $(FLOW_DIR)/handoff/views.tcl > /dev/null

# Boundary constraints, one file a mode
handoff_sdcs = $(foreach m,$(HANDOFF_MODES),handoff-sdc-$(m))
.PHONY: $(handoff_sdcs)

handoff-sdc: $(handoff_sdcs)

$(handoff_sdcs): handoff-sdc-%:
	$(call handoff_require,$(handoff_inputs))
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call level_env,slc_slice) $(call block_env,slc_slice) CORNER=ss SIGNOFF_MODE=$* \
	  FROM_DB=$(BUILD)/slc_slice/final.odb FLOW_SDC=constraints/slc_slice/signoff.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR_RUN) -log $(HANDOFF_DIR)/logs/sdc_$*.log $(FLOW_DIR)/handoff/mode_sdc.tcl > /dev/null

# Layout with fill and the banks in place, as slc_slice-gds streams it
handoff-gds:
	$(call handoff_require,$(BUILD)/slc_slice/final.gds)
	@mkdir -p $(HANDOFF_DIR)/gds
	cp $(BUILD)/slc_slice/final.gds $(HANDOFF_DIR)/gds/slc_slice.gds

# Scan chains and memory BIST
handoff-descriptions:
	$(call handoff_require,$(handoff_inputs))
	@mkdir -p $(HANDOFF_DIR)/test
	$(PYTHON) scripts/chain_description.py --top $(BUILD)/slc_slice/reports/final_facts.json \
	  --bank $(BUILD)/slc_bank/reports/final_facts.json --top-netlist $(BUILD)/slc_slice/final.v \
	  --bank-netlist $(BUILD)/slc_bank/final.v --out $(HANDOFF_DIR)/test/slc_slice_scan_chains.txt
	$(PYTHON) scripts/bist_description.py --out $(HANDOFF_DIR)/test/slc_slice_bist.rst

# Committed copy
bist-description:
	@mkdir -p views
	$(PYTHON) scripts/bist_description.py --out views/slc_slice_bist.rst

# Drop maps, as ir-maps draws them
HANDOFF_IR_MAPS = $(foreach l,$(REPORT_LEVELS),$(foreach w,$(IR_WORKLOADS),$(foreach n,VDD VSS,$(l)_$(w)_$(n)_ir.png)))

handoff-ir-maps:
	@for file in $(addprefix $(HANDOFF_IR_DIR)/,$(HANDOFF_IR_MAPS)); do test -s $$file ||\
	  { echo "handoff: missing $$file (make ir-maps, or HANDOFF_IR_DIR=<folder of the maps>)"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/ir
	cp $(addprefix $(HANDOFF_IR_DIR)/,$(HANDOFF_IR_MAPS)) $(HANDOFF_DIR)/ir/

# Timing models against flat timing
# The flat side is the top's netlist without physical cells, its parasitics and each bank by its
# own model, at each corner. The model's delay arcs carry no derate while its checks do, so we
# derate the arcs as a user of the model would, with the factors of constraints/slc_slice/derates.tcl.
LIBERTY_TOLERANCE    := 10
LIBERTY_DELAY_DERATE := 0.95 1.05
LIBERTY_INPUT_SLEW   := 10
LIBERTY_OUTPUT_LOAD  := 5
LIBERTY_ARCS := mesh_req_valid:core_clk mesh_req_addr[45]:core_clk mesh_req_data[0]:core_clk \
                mesh_rsp_valid:core_clk mesh_rsp_data[255]:core_clk mesh_req_credit:core_clk \
                mem_fill_data[0]:core_clk mem_rd_credit:core_clk mem_rd_addr[0]:core_clk mem_wr_data[255]:core_clk \
                ahb_hwdata[0]:fab_clk ahb_haddr[2]:fab_clk ahb_hrdata[0]:fab_clk ahb_hreadyout:fab_clk \
                scan_en:core_clk scan_in[0]:core_clk scan_in[28]:core_clk scan_out[0]:core_clk scan_out[28]:core_clk
CHECK_DIR = $(HANDOFF_DIR)/check

handoff_flats = $(foreach c,$(HANDOFF_CORNERS),handoff-flat-$(c))
.PHONY: $(handoff_flats)

$(handoff_flats): handoff-flat-%:
	$(call handoff_require,$(HANDOFF_DIR)/netlist/slc_slice.v $(HANDOFF_DIR)/spef/slc_slice_$*.spef \
	  $(BUILD)/slc_bank/abstract/slc_bank_$*.lib)
	@mkdir -p $(CHECK_DIR)
	CELL_LIBS='$(call corner_cell_libs,$*)' MACRO_LIBS='$(MACRO_LIBS)' \
	  BANK_LIB=$(BUILD)/slc_bank/abstract/slc_bank_$*.lib NETLIST=$(HANDOFF_DIR)/netlist/slc_slice.v \
	  SPEF=$(HANDOFF_DIR)/spef/slc_slice_$*.spef VIEWS_SDC=constraints/slc_slice/views.sdc FLAT_FILE=$(CHECK_DIR)/flat_$*.tsv \
	  INPUT_SLEW=$(LIBERTY_INPUT_SLEW) OUTPUT_LOAD=$(LIBERTY_OUTPUT_LOAD) ARCS='$(LIBERTY_ARCS)' \
	  $(PNR_RUN) -log $(CHECK_DIR)/flat_$*.log $(FLOW_DIR)/handoff/flat_arcs.tcl > /dev/null

handoff-check: $(handoff_flats)
	$(call handoff_require,$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/slc_slice_$(c).lib))
	$(PYTHON) scripts/check_liberty.py $(foreach c,$(HANDOFF_CORNERS),--corner $(c) \
	  $(HANDOFF_DIR)/liberty/slc_slice_$(c).lib $(CHECK_DIR)/flat_$(c).tsv) \
	  --tolerance $(LIBERTY_TOLERANCE) --delay-derate $(LIBERTY_DELAY_DERATE) --out $(CHECK_DIR)/liberty.rpt

# Check of a bad model
# The slow model is passed off as the fast one, and a scan input's hold check is moved to the
# falling edge. This passes only when the check fails on both.
LIBERTY_BAD_DIR = $(CHECK_DIR)/bad
handoff-check-bad:
	$(call handoff_require,$(HANDOFF_DIR)/liberty/slc_slice_ss.lib $(CHECK_DIR)/flat_ff.tsv)
	@mkdir -p $(LIBERTY_BAD_DIR)
	sed -f tests/cases/liberty_slow_as_fast.sed $(HANDOFF_DIR)/liberty/slc_slice_ss.lib > $(LIBERTY_BAD_DIR)/slc_slice_ff.lib
	@! cmp -s $(HANDOFF_DIR)/liberty/slc_slice_ss.lib $(LIBERTY_BAD_DIR)/slc_slice_ff.lib ||\
	  { echo "liberty_slow_as_fast.sed does not change the model"; exit 1; }
	@if $(PYTHON) scripts/check_liberty.py --corner ff $(LIBERTY_BAD_DIR)/slc_slice_ff.lib $(CHECK_DIR)/flat_ff.tsv \
	    --tolerance $(LIBERTY_TOLERANCE) --delay-derate $(LIBERTY_DELAY_DERATE) > $(LIBERTY_BAD_DIR)/check.log; then\
	  echo "liberty_slow_as_fast: the check passed on a bad model"; exit 1; fi
	@grep -q 'FAIL ff: mesh_rsp_valid late rise: model .* beyond' $(LIBERTY_BAD_DIR)/check.log &&\
	  grep -q 'FAIL ff: scan_in\[0\] hold rise: 0 hold_rising arcs from core_clk' $(LIBERTY_BAD_DIR)/check.log ||\
	  { echo "liberty_slow_as_fast: failed for another reason, see $(LIBERTY_BAD_DIR)/check.log"; exit 1; }
	@echo "liberty_slow_as_fast: the check failed on its bad model, as it should"

# All views, checked and listed
handoff: handoff-views handoff-sdc handoff-gds handoff-descriptions handoff-ir-maps
	$(MAKE) --no-print-directory handoff-check
	@cd $(HANDOFF_DIR) && find . -type f ! -path './logs/*' ! -path './check/*' ! -name MANIFEST.txt -printf '%s\t%P\n' |\
	  sort -k2 | awk -F'\t' '{ printf "%12d  %s\n", $$1, $$2 }' > MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
