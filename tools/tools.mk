PNR_THREADS := 8
LAYPNR ?= laypnr
PNR = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION = $(LAYPNR) -version
KLAYOUT = klayout -zz
SIGNOFF = signoff
MD5 = md5sum

# run one layout stage: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# stream the final DEF with the kit's cell and SRAM layouts: $(call gds_merge,DEF,GDS,LOG)
gds_merge = $(KLAYOUT) -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

include tools/synth.mk
include tools/scan_sim.mk
include tools/hand_mutants.mk
include tools/word_map_sim.mk

# the project's own checks that run on these tools, for make signoff
TOOL_CHECKS = audit equiv-synth equiv-flow reset-sim script-cases unit-breakdown-cases scan-sim scan-sim-case gating-cases \
  hand-mutants
