# Flow tools and options

# Results repeat exactly only at one thread count, so every run uses this one.
THREADS       := 8

SYNTH         := gatesyn
PNR           := laypnr
SIM           := poppy
EQUIV         := eqcheck
PICTURE       := openroad
EXTRACT       := openroad

SYNTH_RUN      = $(SYNTH) --run-record $$SYNTH_DIR/run.json tools/synth.tcl
SYNTH_EFFORT  ?= medium
# The top's own cells are held to 51,000 by the sign-off, and the balanced goal drew 51,435 on the
# RTL of slice-39 where the area goal draws 50,468, with a better estimate of the worst path.
slc_slice_SYNTH_GOAL := area
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_init -no_splash -threads 1
EXTRACT_RUN    = $(EXTRACT) -exit -no_init -no_splash -threads $(THREADS)
export EXTRACT_RUN
EQUIV_RUN      = $(EQUIV) --config
EQUIV_JOB      = tools/equivalence.yaml.in
EQUIV_WALL_S  ?= 900
SIGNOFF_HOME  := /opt/signoff
HOOKS_DIR     := tools/hooks

