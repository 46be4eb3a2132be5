# Views and files of the kit

# Cell views at SS, FF and TT
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef
VT_LIST       ?= R L
CELL_LIBS      = $(foreach vt,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
CELL_LIBS_FF   = $(foreach vt,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz)
CELL_LIBS_TT   = $(foreach vt,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz)
MACRO_NAMES   := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LIBS     = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS     = $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
RC_SCRIPT      = $(PLATFORM_DIR)/setRC.tcl

# The flops map to DFFHQN, whose scan twin SDFH the scan stage swaps in. FAx1 stays out because
# its sum output took 120 to 180 ps a stage at SS in the bank's parity trees, where XOR gates take 50.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*
RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS       = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP      = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
