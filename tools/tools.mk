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
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_init -no_splash -threads 1
EXTRACT_RUN    = $(EXTRACT) -exit -no_init -no_splash -threads $(THREADS)
export EXTRACT_RUN
EQUIV_RUN      = $(EQUIV) --config
EQUIV_JOB      = tools/equivalence.yaml.in
EQUIV_WALL_S  ?= 900
SIGNOFF_HOME  := /opt/signoff
HOOKS_DIR     := tools/hooks

