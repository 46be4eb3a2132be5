# Slice implementation flow

include tools/tools.mk
include flow/kit.mk
include flow/bank/config.mk
include flow/slice/config.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
LEVELS       := slc_bank slc_slice
STAGES       := synth floorplan scan power place cts grt route eco final
BUILD        := build
FLOW_DIR     := flow
PYTHON       ?= python3

export FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS RC_SCRIPT
export DONT_USE_CELLS THREADS SIGNOFF_HOME SYNTH_EFFORT CELL_LIBS_FF RCX_RULES HOOKS_DIR
export TMPDIR := /tmp

.PHONY: all model ci-flow clean-flow slc_slice-chains slc_bank-abstract slc_bank-equiv check-floorplan-bad FORCE $(foreach l,$(LEVELS),$(foreach s,$(STAGES) run check picture gds,$(l)-$(s)))
all: slc_bank-place slc_slice-place

model:
	$(MAKE) -C model

# Stage inputs are judged by content. A stamp holds the checksums of the files and settings and
# is rewritten only when they change, so that make redoes what follows.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

level_vars = MACRO_KEEPOUT SCAN_CLOCK_ROOT SCAN_ENABLE_PIN DESIGN_TOP DIE_WIDTH DIE_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_EDGE \
             PIN_LAYERS SUPPLY_PIN_LAYER SCAN_CHAINS SCAN_EXCLUDE SCAN_TAIL_EXCLUDE UTILIZATION PLACE_DENSITY
late_vars  = CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_OPTIONS BANK_CLOCK_LEAD TOP_LEAF_EARLY SETUP_MARGIN HOLD_MARGIN CLOCK_MIN_LAYER ROUTING_ADJUSTMENT \
             ECO_HOLD_MARGIN FILL_CELLS EXTRACT_FROM_DEF
level_env  = $(foreach v,$(level_vars) $(late_vars),$(v)='$($(1)_$(v))') LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) \
             LEVEL_FLOW_DIR=$(FLOW_DIR)/$($(1)_FLOW)
stamp_env  = $(foreach v,$(level_vars),$(v)='$($(1)_$(v))') LEVEL=$(1)
late_stamp = $(foreach v,$(2),$(v)='$($(1)_$(v))') LEVEL=$(1)

# Constraints, or a bare clock for bring-up
# The files that an SDC sources count among a stage's inputs.
flow_sdc = $(firstword $(wildcard constraints/$(1).sdc) $(BUILD)/$(1)/bare.sdc)
sdc_files = $(call flow_sdc,$(1)) $(wildcard constraints/$(1)/*)

$(BUILD)/%/bare.sdc:
	@mkdir -p $(dir $@)
	@{ echo '# Bring-up constraints written by the flow';\
	  for clock in $($*_CLOCKS); do\
	    echo "create_clock -name $${clock%%:*} -period $${clock##*:} [get_ports $${clock%%:*}]";\
	  done;\
	  echo 'set_clock_groups -asynchronous $(foreach c,$($*_CLOCKS),-group [get_clocks $(firstword $(subst :, ,$(c)))])';\
	  echo 'set_clock_uncertainty -setup 30 [all_clocks]';\
	  echo 'set_clock_uncertainty -hold 10 [all_clocks]';\
	  echo 'set_timing_derate -early 0.95';\
	  echo 'set_timing_derate -late 1.05';\
	  echo 'set_input_delay 700 -clock $(firstword $(subst :, ,$(firstword $($*_CLOCKS)))) [delete_from_list [all_inputs] [get_ports {$(foreach c,$($*_CLOCKS),$(firstword $(subst :, ,$(c))))}]]';\
	  echo 'set_output_delay 700 -clock $(firstword $(subst :, ,$(firstword $($*_CLOCKS)))) [all_outputs]';\
	} > $@

# RTL of each level in name order
# RTL_FILES replaces the list for bring-up on a stub.
rtl_files = $(if $(RTL_FILES),$(RTL_FILES),$(sort $(foreach d,$($(1)_RTL_DIRS),$(wildcard $(d)/*.sv))))

# Blocks that the top takes as hardened views
slc_slice_BLOCK_LEFS := $(BUILD)/slc_bank/abstract/slc_bank.lef
slc_slice_BLOCK_LIBS := $(BUILD)/slc_bank/abstract/slc_bank_ss.lib
slc_slice_BLOCK_LIBS_FF := $(BUILD)/slc_bank/abstract/slc_bank_ff.lib
slc_slice_BLOCK_FACTS := $(BUILD)/slc_bank/reports/place_facts.json
slc_slice_BLOCK_TREE  := $(BUILD)/slc_bank/abstract/slc_bank_tree_ss.txt
slc_slice_BLOCK_NAME  := slc_bank
slc_slice_BLOCK_GDS   := $(BUILD)/slc_bank/final.gds
block_env = BLOCK_LEFS='$($(1)_BLOCK_LEFS)' BLOCK_LIBS='$($(1)_BLOCK_LIBS)' BLOCK_LIBS_FF='$($(1)_BLOCK_LIBS_FF)' \
            BLOCK_FACTS='$($(1)_BLOCK_FACTS)' BLOCK_TREE='$($(1)_BLOCK_TREE)' \
            BLOCK_NAME='$($(1)_BLOCK_NAME)'

define level_rules
$(BUILD)/$(1)/rtl.f: FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(call rtl_files,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth.sum: $(BUILD)/$(1)/rtl.f $$(call sdc_files,$(1)) $$($(1)_BLOCK_LIBS) FORCE
	$$(call stamp,tools/synth.tcl $(BUILD)/$(1)/rtl.f $$(shell cat $(BUILD)/$(1)/rtl.f) $$(call sdc_files,$(1)) $$($(1)_BLOCK_LIBS),\
	  $(SYNTH) $$(SYNTH_EFFORT) $$($(1)_SYNTH_GOAL) $$(CELL_LIBS) $$(DONT_USE_CELLS) $$($(1)_BLACK_BOXES) $$($(1)_KEEP_MODULES))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $$(dir $$@)
	DESIGN_TOP=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth RTL_FILE_LIST=$(BUILD)/$(1)/rtl.f \
	  SYNTH_SDC=$$(call flow_sdc,$(1)) BLACK_BOXES='$$($(1)_BLACK_BOXES)' KEEP_MODULES='$$($(1)_KEEP_MODULES)' \
	  MACRO_LIBS='$$(MACRO_LIBS) $$($(1)_BLOCK_LIBS)' SYNTH_GOAL='$$($(1)_SYNTH_GOAL)' \
	  $$(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth/$(1).v $$(call sdc_files,$(1)) $$($(1)_BLOCK_LEFS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/$($(1)_FLOW)/floorplan.tcl,\
	  $$(call stamp_env,$(1)))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/floorplan.log $(FLOW_DIR)/$($(1)_FLOW)/floorplan.tcl

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb

$(BUILD)/$(1)/scan.sum: $(BUILD)/$(1)/floorplan.odb $$(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/scan_swap.tcl \
	  $(FLOW_DIR)/common/supply.tcl,$$(call stamp_env,$(1)))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/floorplan.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/scan.log $(FLOW_DIR)/common/scan_swap.tcl

$(1)-scan: $(BUILD)/$(1)/scan.odb

$(BUILD)/$(1)/power.sum: $(BUILD)/$(1)/scan.odb $$(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/supply.tcl \
	  $(FLOW_DIR)/$($(1)_FLOW)/power.tcl,$$(call stamp_env,$(1)))

$(BUILD)/$(1)/power.odb: $(BUILD)/$(1)/power.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/scan.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/power.log $(FLOW_DIR)/$($(1)_FLOW)/power.tcl

$(1)-power: $(BUILD)/$(1)/power.odb

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/power.odb $$(call sdc_files,$(1)) $$($(1)_BLOCK_FACTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/place.tcl \
	  $(FLOW_DIR)/common/scan_stitch.tcl $(FLOW_DIR)/common/scan_tail.tcl $(FLOW_DIR)/common/timing.tcl \
	  $(FLOW_DIR)/common/facts.tcl \
	  $(FLOW_DIR)/common/drop.tcl $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/spare.tcl \
	  $(wildcard $(FLOW_DIR)/$($(1)_FLOW)/spare.tcl),\
	  $$(call stamp_env,$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/power.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  SPARE_PLAN='$(wildcard $(FLOW_DIR)/$($(1)_FLOW)/spare.tcl)' \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/place.log $(FLOW_DIR)/common/place.tcl

$(1)-place: $(BUILD)/$(1)/place.odb

# Clock tree, routing and finished layout
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb $$(call sdc_files,$(1)) $$($(1)_BLOCK_LIBS_FF) $$($(1)_BLOCK_TREE) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/timing.tcl $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/facts.tcl $(HOOKS_DIR)/*.tcl \
	  $(FLOW_DIR)/common/scan_tail.tcl $(wildcard $(FLOW_DIR)/$($(1)_FLOW)/cts_*.tcl),\
	  $$(call late_stamp,$(1),CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_OPTIONS BANK_CLOCK_LEAD TOP_LEAF_EARLY SETUP_MARGIN HOLD_MARGIN \
	    CLOCK_MIN_LAYER ROUTING_ADJUSTMENT))

$(BUILD)/$(1)/grt.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/grt.tcl $(FLOW_DIR)/common/timing.tcl \
	  $(FLOW_DIR)/common/constraints.tcl,\
	  $$(call late_stamp,$(1),CLOCK_MIN_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN))

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/grt.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/route.tcl,$$(call late_stamp,$(1),CLOCK_MIN_LAYER ROUTING_ADJUSTMENT))

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/constraints.tcl \
	  $(FLOW_DIR)/common/extract.tcl $(FLOW_DIR)/common/extract_def.tcl $(wildcard $(FLOW_DIR)/$($(1)_FLOW)/eco_*.tcl),\
	  $$(call late_stamp,$(1),CLOCK_MIN_LAYER ROUTING_ADJUSTMENT ECO_HOLD_MARGIN EXTRACT_FROM_DEF))

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/eco.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_DIR)/common/final.tcl $(FLOW_DIR)/common/corner_timing.tcl \
	  $(FLOW_DIR)/common/timing.tcl $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/extract.tcl \
	  $(FLOW_DIR)/common/extract_def.tcl $$($(1)_BLOCK_LIBS_FF),$$(call late_stamp,$(1),FILL_CELLS EXTRACT_FROM_DEF))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/place.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/cts.log $(FLOW_DIR)/common/cts.tcl

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/cts.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/grt.log $(FLOW_DIR)/common/grt.tcl

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/grt.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/route.log $(FLOW_DIR)/common/route.tcl

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/route.odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/eco.log $(FLOW_DIR)/common/eco.tcl

# We time the finished layout one corner a session, as the sign-off does. With both loaded, a
# clock's latency and the constraints' reference register mix the corners.
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/eco.odb FLOW_SDC=$$(call flow_sdc,$(1)) CORNER=ss \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/final.log $(FLOW_DIR)/common/final.tcl
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/final.odb FLOW_SDC=$$(call flow_sdc,$(1)) CORNER=ff \
	  CELL_LIBS='$$(CELL_LIBS_FF)' BLOCK_LIBS='$$($(1)_BLOCK_LIBS_FF)' \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/final_ff.log $(FLOW_DIR)/common/corner_timing.tcl

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/stream_gds.py $$($(1)_BLOCK_GDS)
	$$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD)/$(1)/final.def --tech-lef $$(TECH_LEF) \
	  --lef $$(CELL_LEFS) $$(MACRO_LEFS) $$($(1)_BLOCK_LEFS) --gds $$(CELL_GDS) $$($(1)_BLOCK_GDS) \
	  --layer-map $$(LAYER_MAP) --out $$@

$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds

# Own script on a saved stage, as in make LEVEL-run FROM=place SCRIPT=file.tcl
$(1)-run:
	$$(call level_env,$(1)) $$(call block_env,$(1)) FROM_DB=$(BUILD)/$(1)/$$(FROM).odb FLOW_SDC=$$(call flow_sdc,$(1)) \
	  $$(PNR_RUN) $$(SCRIPT)

$(1)-check: $(BUILD)/$(1)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --build $(BUILD)/$(1)

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb
	$(PYTHON) scripts/picture_def.py < $(BUILD)/$(1)/$$*.def > $(BUILD)/$(1)/picture_$$*.def
	TECH_LEF=$$(TECH_LEF) LEFS='$$(CELL_LEFS) $$(MACRO_LEFS) $$($(1)_BLOCK_LEFS)' DEF=$(BUILD)/$(1)/picture_$$*.def IMAGE=$$@ \
	  $$(PICTURE_RUN) $(FLOW_DIR)/common/picture.tcl

$(1)-picture: $(BUILD)/$(1)/place.png
$(1)-final-picture: $(BUILD)/$(1)/final.png
endef

slc_bank_FLOW  := bank
slc_slice_FLOW := slice
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# Hardened bank views, one corner a session
# The constraints have no port drivers, because a driver on the clock port would add its delay to
# every arc of the model.
views_sdc := $(firstword $(wildcard constraints/slc_bank/views.sdc) $(BUILD)/slc_bank/abstract/views.sdc)

ABSTRACT_FROM ?= final
$(BUILD)/slc_bank/abstract.sum: $(BUILD)/slc_bank/$(ABSTRACT_FROM).odb $(views_sdc) $(call sdc_files,slc_bank) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_DIR)/bank/abstract.tcl,$(call level_env,slc_bank))

$(BUILD)/slc_bank/abstract/views.sdc: $(call flow_sdc,slc_bank)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(BUILD)/slc_bank/abstract/slc_bank.lef $(BUILD)/slc_bank/abstract/slc_bank_ss.lib $(BUILD)/slc_bank/abstract/slc_bank_ff.lib \
    $(BUILD)/slc_bank/abstract/slc_bank_tt.lib $(BUILD)/slc_bank/abstract/slc_bank_tree_ss.txt &: \
    $(BUILD)/slc_bank/abstract.sum $(views_sdc)
	@mkdir -p $(BUILD)/slc_bank/abstract
	$(call level_env,slc_bank) FROM_DB=$(BUILD)/slc_bank/$(ABSTRACT_FROM).odb FLOW_SDC=$(views_sdc) CORNER=ss WRITE_LEF=1 \
	  BLOCK_LEFS= BLOCK_LIBS= $(PNR_RUN) -log $(BUILD)/slc_bank/abstract_ss.log $(FLOW_DIR)/bank/abstract.tcl
	$(call level_env,slc_bank) FROM_DB=$(BUILD)/slc_bank/$(ABSTRACT_FROM).odb FLOW_SDC=$(views_sdc) CORNER=ff WRITE_LEF=0 \
	  CELL_LIBS='$(CELL_LIBS_FF)' BLOCK_LEFS= BLOCK_LIBS= $(PNR_RUN) -log $(BUILD)/slc_bank/abstract_ff.log $(FLOW_DIR)/bank/abstract.tcl
	$(call level_env,slc_bank) FROM_DB=$(BUILD)/slc_bank/$(ABSTRACT_FROM).odb FLOW_SDC=$(views_sdc) CORNER=tt WRITE_LEF=0 \
	  CELL_LIBS='$(CELL_LIBS_TT)' BLOCK_LEFS= BLOCK_LIBS= $(PNR_RUN) -log $(BUILD)/slc_bank/abstract_tt.log $(FLOW_DIR)/bank/abstract.tcl

slc_bank-abstract: $(BUILD)/slc_bank/abstract/slc_bank.lef

# Scan chains of the routed slice for the shift simulation
# Lengths come from the facts and the flop order from the final netlists, which come with final.odb.
$(BUILD)/slc_slice/scan_chains.txt: $(BUILD)/slc_slice/final.odb $(BUILD)/slc_bank/final.odb scripts/chain_description.py
	$(PYTHON) scripts/chain_description.py --top $(BUILD)/slc_slice/reports/final_facts.json \
	  --bank $(BUILD)/slc_bank/reports/final_facts.json --top-netlist $(BUILD)/slc_slice/final.v \
	  --bank-netlist $(BUILD)/slc_bank/final.v --out $@

slc_slice-chains: $(BUILD)/slc_slice/scan_chains.txt

# Feed points for the slice's sign-off drop analysis
# They come from the power stage's bump lists and are committed as a configuration include. The
# lanes match each supply's M9 straps in a bump column in flow/slice/power.tcl.
BUMP_LANES := VDD=-7,7 VSS=-2.5,2.5
.PHONY: slc_slice-bump-sources
slc_slice-bump-sources: $(BUILD)/slc_slice/power.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --die $(slc_slice_DIE_WIDTH) $(slc_slice_DIE_HEIGHT) $(addprefix --lanes ,$(BUMP_LANES)) \
	  --supply VDD=$(BUILD)/slc_slice/bumps_VDD.csv --supply VSS=$(BUILD)/slc_slice/bumps_VSS.csv \
	  --out signoff/slc_slice_bumps.toml

# Committed description
.PHONY: scan-chain-description chains-bad
scan-chain-description: $(BUILD)/slc_slice/scan_chains.txt
	@mkdir -p views
	cp $< views/slc_slice_scan_chains.txt

# Bad netlist pair
# A bank chain is broken after its first flop, two top flops loop on no chain, and a top chain is
# one flop shorter than its facts.
CHAINS_BAD_DIR = $(CHECKS_DIR)/chains-bad
chains-bad:
	@mkdir -p $(CHAINS_BAD_DIR)
	@rm -f $(CHAINS_BAD_DIR)/scan_chains.txt
	@if $(PYTHON) scripts/chain_description.py --top tests/cases/chains_broken_slice_facts.json \
	    --bank tests/cases/chains_broken_bank_facts.json --top-netlist tests/cases/chains_broken_slice.v \
	    --bank-netlist tests/cases/chains_broken_bank.v --top-chains 2 --banks 2 --bank-chains 2 \
	    --out $(CHAINS_BAD_DIR)/scan_chains.txt 2> $(CHAINS_BAD_DIR)/check.log; then\
	  echo "chains_broken: the check passed on a bad input"; exit 1; fi
	@grep -q 'bank chain 1: broken link: QN of u_tag_pipeline.hit' $(CHAINS_BAD_DIR)/check.log &&\
	  grep -q 'slice: loop of 2 flops on no chain' $(CHAINS_BAD_DIR)/check.log &&\
	  grep -q 'chain 0: 2 flops traced, the flow recorded 3' $(CHAINS_BAD_DIR)/check.log &&\
	  test ! -e $(CHAINS_BAD_DIR)/scan_chains.txt ||\
	  { echo "chains_broken: failed for another reason, see $(CHAINS_BAD_DIR)/check.log"; exit 1; }
	@echo "chains_broken: the check failed on its bad input, as it should"

# Equivalence of the placed bank with its RTL, scan held off
EQUIV_DIR = $(realpath $(BUILD))/slc_bank/equiv
slc_bank-equiv: $(BUILD)/slc_bank/place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top slc_bank $(foreach l,$(CELL_LIBS) $(MACRO_LIBS),--lib $(l)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(shell cat $(BUILD)/slc_bank/rtl.f)
	$(PYTHON) scripts/drop_ports.py scan_out < $(BUILD)/slc_bank/place.v > $(EQUIV_DIR)/in/placed.v
	$(PYTHON) scripts/fill_template.py $(EQUIV_JOB) \
	  LIBERTY="$(CELL_LIBS) $(MACRO_LIBS)" TOP=slc_bank CLOCK=clk WALL=$(EQUIV_WALL_S) \
	  HINTS=$(realpath $(BUILD))/slc_bank/synth/stages > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml 2>&1 | tee equiv.log

# Floorplan check on bad inputs
# This passes only when the check fails on each, for its own reason.
CASES_DIR = $(BUILD)/checks/floorplan-bad
check-floorplan-bad: $(BUILD)/slc_bank/place.odb
	@mkdir -p $(CASES_DIR)/settings $(CASES_DIR)/flipped $(CASES_DIR)/channel
	@if $(PYTHON) -c 'import sys, json; sys.path.insert(0, "scripts"); import check_floorplan as floorplan;\
	    check = floorplan.Check(); floorplan.check_top_banks(check, json.load(open(sys.argv[1])));\
	    print("\n".join(check.failures)); sys.exit(1 if check.failures else 0)'\
	    tests/cases/floorplan_slice_channel_facts.json > $(CASES_DIR)/channel/check.log; then\
	  echo "floorplan_slice_channel: the check passed on a bad input"; exit 1; fi
	@grep -q 'is 10.32 um, not 8 to 10 um' $(CASES_DIR)/channel/check.log ||\
	  { echo "floorplan_slice_channel: failed for another reason, see $(CASES_DIR)/channel/check.log"; exit 1; }
	@echo "floorplan_slice_channel: the check failed on its bad input, as it should"
	@if $(PYTHON) scripts/check_floorplan.py --level slc_bank --build $(BUILD)/slc_bank \
	    --config flow/bank/config.mk --config tests/cases/floorplan_bank_settings.mk > $(CASES_DIR)/settings/check.log; then\
	  echo "floorplan_bank_settings: the check passed on a bad input"; exit 1; fi
	@grep -q 'setting MAX_ROUTING_LAYER is M7' $(CASES_DIR)/settings/check.log &&\
	  grep -q 'setting PIN_EDGE is left' $(CASES_DIR)/settings/check.log ||\
	  { echo "floorplan_bank_settings: failed for another reason, see $(CASES_DIR)/settings/check.log"; exit 1; }
	@echo "floorplan_bank_settings: the check failed on its bad input, as it should"
	$(call level_env,slc_bank) $(call block_env,slc_bank) STAGE_DIR=$(CASES_DIR)/flipped FROM_DB=$(BUILD)/slc_bank/place.odb \
	  FLOW_SDC=$(call flow_sdc,slc_bank) $(PNR_RUN) -log $(CASES_DIR)/flipped/flipped.log tests/cases/floorplan_bank_flipped.tcl
	@if $(PYTHON) scripts/check_floorplan.py --level slc_bank --build $(BUILD)/slc_bank \
	    --facts $(CASES_DIR)/flipped/reports/flipped_facts.json > $(CASES_DIR)/flipped/check.log; then\
	  echo "floorplan_bank_flipped: the check passed on a bad input"; exit 1; fi
	@grep -q 'not a mirrored pair' $(CASES_DIR)/flipped/check.log &&\
	  grep -q 'inside the keep-out' $(CASES_DIR)/flipped/check.log &&\
	  grep -q 'overlap' $(CASES_DIR)/flipped/check.log &&\
	  grep -q 'supply pins unconnected' $(CASES_DIR)/flipped/check.log ||\
	  { echo "floorplan_bank_flipped: failed for another reason, see $(CASES_DIR)/flipped/check.log"; exit 1; }
	@echo "floorplan_bank_flipped: the check failed on its bad input, as it should"
	@mkdir -p $(CASES_DIR)/constraints
	$(call level_env,slc_bank) $(call block_env,slc_bank) STAGE_DIR=$(CASES_DIR)/constraints FROM_DB=$(BUILD)/slc_bank/place.odb \
	  FLOW_SDC=tests/cases/floorplan_bank_constraints.sdc $(PNR_RUN) -log $(CASES_DIR)/constraints/constraints.log \
	  tests/cases/floorplan_bank_constraints.tcl
	@if $(PYTHON) scripts/check_floorplan.py --level slc_bank --build $(CASES_DIR)/constraints --stages constraints \
	    --facts $(CASES_DIR)/constraints/reports/constraints_facts.json > $(CASES_DIR)/constraints/check.log; then\
	  echo "floorplan_bank_constraints: the check passed on a bad input"; exit 1; fi
	@grep -q 'a constraint matches nothing' $(CASES_DIR)/constraints/check.log &&\
	  grep -q 'some endpoints are unconstrained' $(CASES_DIR)/constraints/check.log ||\
	  { echo "floorplan_bank_constraints: failed for another reason, see $(CASES_DIR)/constraints/check.log"; exit 1; }
	@echo "floorplan_bank_constraints: the check failed on its bad input, as it should"

ci-flow:
	$(MAKE) slc_bank-place
	$(MAKE) slc_bank-check
	$(MAKE) check-floorplan-bad
	$(MAKE) slc_bank-equiv

clean-flow:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

FORCE:
include tests/checks.mk
include tests/reports.mk
include tests/timing.mk
include tests/power.mk
include signoff.mk
include flow/handoff.mk
