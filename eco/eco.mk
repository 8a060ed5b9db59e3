# release 1.1 stages, on the routed 1.0 layout in BASE_FLOW_DIR; included by the Makefile with ECO=1

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_IN = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json scripts/eco/source_design.py
ECO_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))

# patched copy of the sources
$(FLOW_DIR)/0_source.md5: $(ECO_SOURCE_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(ECO_SOURCE_IN))

$(ECO_SOURCE)/design.json: $(FLOW_DIR)/0_source.md5
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco/source_design.py $(ECO_SOURCE)

$(ECO_RTL): $(ECO_SOURCE)/design.json ;

.PHONY: eco-source base-layout
eco-source: $(ECO_SOURCE)/design.json

# the 1.0 layout, rebuilt by its own rules when its inputs change
BASE_FILES = $(addprefix $(BASE_FLOW_DIR)/,1_synth.v 3_place.odb 3_place.def 7_final.odb 7_final.def 7_final.v)
$(BASE_FILES): base-layout ;

base-layout:
	$(MAKE) ECO= FLOW_DIR=$(BASE_FLOW_DIR) SYNTH_NETLIST=$(BASE_FLOW_DIR)/1_synth.v finish

# target netlist: the new synthesis with the 1.0 scan chains, and the chain report of the scan checks
TARGET_IN = $(SYNTH_NETLIST) $(BASE_FLOW_DIR)/7_final.v $(BASE_FLOW_DIR)/7_final.def flow/settings.tcl \
  scripts/eco/scan_target.py scripts/scan_sim/scan_chains.py

$(FLOW_DIR)/2_eco_target.md5: $(TARGET_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(TARGET_IN))

$(FLOW_DIR)/2_eco_target.v: $(FLOW_DIR)/2_eco_target.md5
	$(PYTHON) scripts/scan_sim/scan_chains.py $(addprefix --models ,$(SCAN_SIM_MODELS)) \
	  --chain-report $(BASE_FLOW_DIR)/logs/3_place.log --plusargs $(FLOW_DIR)/base_chains.f \
	  --order $(FLOW_DIR)/base_chains.txt $(BASE_FLOW_DIR)/7_final.v > $(FLOW_DIR)/logs/base_chains.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/base_chains.log; exit 1; }
	$(PYTHON) scripts/eco/scan_target.py --synth $(SYNTH_NETLIST) --base-def $(BASE_FLOW_DIR)/7_final.def \
	  --chains $(FLOW_DIR)/base_chains.txt --settings flow/settings.tcl --out $@ \
	  > $(FLOW_DIR)/logs/2_eco_target.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/2_eco_target.log; exit 1; }
	@grep -E '^scan_target' $(FLOW_DIR)/logs/2_eco_target.log

# netlist patch and placement of the new cells, then repair, on the 1.0 routing
ECO_COMMON = $(COMMON) flow/eco_settings.tcl flow/eco_procs.tcl $(ECO_HOOK)
PATCH_IN = $(FLOW_DIR)/2_eco_target.v $(BASE_FLOW_DIR)/7_final.odb $(ECO_COMMON) flow/eco_patch.tcl
REPAIR_IN = $(FLOW_DIR)/5_patch.odb $(ECO_COMMON) flow/eco_repair.tcl

$(eval $(call stage_rules,5_patch,$(PATCH_IN),flow/eco_patch.tcl,$(FLOW_DIR)/5_patch.odb))
$(eval $(call stage_rules,6_eco,$(REPAIR_IN),flow/eco_repair.tcl,$(FLOW_DIR)/6_eco.odb))
