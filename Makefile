DESIGN := etretat_hdr
BASE_FLOW_DIR ?= build/flow
ECO_FLOW_DIR ?= build/eco
ECO_SIGNOFF_CONFIG = signoff/etretat_hdr_eco.toml

# Release 1.1 is an ECO on the routed 1.0 layout. With ECO=1 every target below works on the ECO:
# the patched copy of the sources, its synthesis and its layout in ECO_FLOW_DIR.
ECO ?=
ifeq ($(ECO),)
FLOW_DIR ?= $(BASE_FLOW_DIR)
SIGNOFF_CONFIG ?= signoff/etretat_hdr.toml
FLOORPLAN_STAGE = 3_place
RELEASE = 1.0
else
# set here whatever a calling make exported, so that the ECO never writes into the 1.0 folder
override FLOW_DIR := $(ECO_FLOW_DIR)
override SYNTH_NETLIST := $(ECO_FLOW_DIR)/1_synth.v
SIGNOFF_CONFIG ?= $(ECO_SIGNOFF_CONFIG)
FLOORPLAN_STAGE = 7_final
RELEASE = 1.1
AUDIT_NETLISTS = $(FLOW_DIR)/2_eco_target.v $(FLOW_DIR)/7_final.v
ECO_SOURCE = $(FLOW_DIR)/source
RTL_DIR = $(ECO_SOURCE)/rtl
TB_DIR = $(ECO_SOURCE)/tb
SCAN_CHAIN_REPORT ?= $(FLOW_DIR)/logs/2_eco_target.log
NETLIST ?= $(FLOW_DIR)/7_final.v
FLOW_NETLIST ?= $(FLOW_DIR)/7_final.v
endif
SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
FUNC_SDC ?= constraints/etretat_hdr_func.sdc
DONT_USE_FILE ?= build/dont_use.txt
export FLOW_DIR SYNTH_NETLIST FUNC_SDC DONT_USE_FILE BASE_FLOW_DIR

.PHONY: all eco-layout ci-function-eco synth floorplan place cts route eco finish views picture ci-flow check-floorplan ci-function ci-checks \
  ci-early scan-sim-final power-sources readme-picture \
  check-floorplan-case sram-clock-offset sram-clock-offset-case signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: finish views
ifeq ($(ECO),)
all: eco-layout
endif

$(FLOW_DIR)/logs:
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/views

# each stage reruns when the content of its inputs changes, whatever their dates: the stamp file
# is rewritten only when the sums differ
content_stamp = $(MD5) $(1) > $@.new; echo "tool $$($(PNR_VERSION))" >> $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

include tools/tools.mk

COMMON = flow/settings.tcl flow/open.tcl $(FUNC_SDC) $(DONT_USE_FILE)
FLOORPLAN_IN = $(SYNTH_NETLIST) $(COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl \
  scripts/pin_order.tcl
PLACE_IN = $(FLOW_DIR)/2_floorplan.odb $(COMMON) flow/place.tcl flow/scan.tcl
CTS_IN = $(FLOW_DIR)/3_place.odb $(COMMON) flow/cts.tcl
ROUTE_IN = $(FLOW_DIR)/4_cts.odb $(COMMON) flow/route.tcl
ECO_IN = $(FLOW_DIR)/5_route.odb $(COMMON) flow/eco.tcl
FINISH_IN = $(FLOW_DIR)/6_eco.odb $(COMMON) flow/finish.tcl flow/gds.py
VIEWS_IN = $(FLOW_DIR)/7_final.odb $(COMMON) flow/views.tcl

VIEWS_OUT = $(FLOW_DIR)/views/$(DESIGN).lef
VIEW_CORNERS = slow fast typ

# stage_rules NAME,INPUTS,SCRIPT,OUTPUT
define stage_rules
$(FLOW_DIR)/$(1).md5: $(2) FORCE | $(FLOW_DIR)/logs
	@$$(call content_stamp,$(2))

$(4): $(FLOW_DIR)/$(1).md5
	$$(call pnr_stage,$(3),$(FLOW_DIR)/logs/$(1).log)
endef

ifeq ($(ECO),)
$(eval $(call stage_rules,2_floorplan,$(FLOORPLAN_IN),flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call stage_rules,3_place,$(PLACE_IN),flow/place.tcl,$(FLOW_DIR)/3_place.odb))
$(eval $(call stage_rules,4_cts,$(CTS_IN),flow/cts.tcl,$(FLOW_DIR)/4_cts.odb))
$(eval $(call stage_rules,5_route,$(ROUTE_IN),flow/route.tcl,$(FLOW_DIR)/5_route.odb))
$(eval $(call stage_rules,6_eco,$(ECO_IN),flow/eco.tcl,$(FLOW_DIR)/6_eco.odb))
# written beside the databases
$(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb ;
else
include eco/eco.mk
endif
$(eval $(call stage_rules,7_final,$(FINISH_IN),flow/finish.tcl,$(FLOW_DIR)/7_final.odb))
$(FLOW_DIR)/7_final.v $(FLOW_DIR)/7_final.def $(FLOW_DIR)/7_final.spef: $(FLOW_DIR)/7_final.odb ;

$(FLOW_DIR)/8_views.md5: $(VIEWS_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(VIEWS_IN))

$(VIEWS_OUT): $(FLOW_DIR)/8_views.md5
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(call pnr_stage,flow/views.tcl,$(FLOW_DIR)/logs/8_views_$$corner.log) || exit 1; \
	done

GDS_OUT = $(FLOW_DIR)/7_final.gds
$(GDS_OUT): $(FLOW_DIR)/7_final.odb flow/gds.py
	$(call gds_merge,$(FLOW_DIR)/7_final.def,$@,$(FLOW_DIR)/logs/7_final_gds.log)

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/7_final.odb $(GDS_OUT)
views: $(VIEWS_OUT)

picture: $(FLOW_DIR)/7_final.odb
	PICTURE_STAGE=7_final $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# the small picture that the README shows, 4 um a pixel
readme-picture: $(FLOW_DIR)/7_final.odb
	PICTURE_STAGE=7_final PICTURE_RESOLUTION=4.0 PICTURE_FILE=doc/layout.png $(PICTURE) flow/picture.tcl \
	  > $(FLOW_DIR)/logs/readme_picture.log 2>&1

# the ECO's layout is checked whole, against the 1.0 pin order
check-floorplan: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(FLOORPLAN_STAGE).def CHECK_PIN_ORDER=$(BASE_FLOW_DIR)/pin_order.txt \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

# the floorplan check must refuse a macro turned a quarter
check-floorplan-case: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOW_DIR)/cases
	tests/cases/macro_turned_r90.sh $(FLOW_DIR)/$(FLOORPLAN_STAGE).def $(FLOW_DIR)/cases/macro_turned_r90.def
	@if CHECK_DEF=$(FLOW_DIR)/cases/macro_turned_r90.def CHECK_PIN_ORDER=$(BASE_FLOW_DIR)/pin_order.txt $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/cases/check_floorplan_r90.log 2>&1; then \
	  echo "FAIL: the check accepted a macro turned R90"; exit 1; \
	elif grep -q '^FAIL macro u_linebuf orientation R90' $(FLOW_DIR)/cases/check_floorplan_r90.log; then \
	  echo "refused as it should: $$(grep '^FAIL macro u_linebuf' $(FLOW_DIR)/cases/check_floorplan_r90.log)"; \
	else \
	  echo "FAIL: the check failed, but not on the turned macro"; exit 1; \
	fi

ci-flow: place audit check-floorplan check-floorplan-case sram-clock-offset-case

sram-clock-offset: $(FLOW_DIR)/7_final.odb
	$(PNR) scripts/sram_clock_offset.tcl > $(FLOW_DIR)/logs/sram_clock_offset.log 2>&1; \
	  status=$$?; grep -vE '^(read |\[|generated-by)' $(FLOW_DIR)/logs/sram_clock_offset.log; exit $$status

# the offset check must refuse a layout whose SRAMs are clocked with their registers (placement, ideal
# clocks); the ECO has no placement of its own, so the 1.0 one serves
sram-clock-offset-case: $(BASE_FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@if FLOW_DIR=$(BASE_FLOW_DIR) OFFSET_STAGE=3_place $(PNR) scripts/sram_clock_offset.tcl > $(FLOW_DIR)/cases/sram_clock_offset_placed.log 2>&1; then \
	  echo "FAIL: the offset check accepted SRAMs clocked with their registers"; exit 1; \
	elif grep -q ' 9 failed$$' $(FLOW_DIR)/cases/sram_clock_offset_placed.log; then \
	  echo "refused as it should: $$(tail -1 $(FLOW_DIR)/cases/sram_clock_offset_placed.log)"; \
	else \
	  echo "FAIL: the offset check failed, but not on the nine macros"; exit 1; \
	fi

# the project's own checks beside the sign-off command; every one runs, and any failure fails the target
SIGNOFF_SCRIPTS = $(TOOL_CHECKS) scan-sim-final check-floorplan check-floorplan-case sram-clock-offset \
  sram-clock-offset-case handoff-check handoff-case

scan-sim-final: $(FLOW_DIR)/7_final.odb
	$(MAKE) scan-sim NETLIST=$(FLOW_DIR)/7_final.v

# supply feed points of the IR-drop analysis, from the final layout's TopMetal1 straps
power-sources: $(FLOW_DIR)/7_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/7_final.def signoff/etretat_hdr.power.toml

# continuous integration: sign-off's function checks, the flow through placement with the
# project's checks on it, and sign-off's early checks of the placed layout
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# the same checks on the patched RTL and bench of release 1.1
ci-function-eco:
	$(MAKE) ECO=1 eco-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_eco

ci-checks: ci-flow scan-sim scan-sim-case equiv-flow script-cases

ci-early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff_early

# the ECO's bench in the four-state simulator, on the patched and the 1.0 RTL
ECO_CHECKS = bench-four-state

# sign-off of the delivered design, release 1.1: the 1.0 layout rebuilt, the ECO on it, every project
# check on the ECO's layout, and the sign-off command on the ECO's configuration
signoff: clean-flow
	$(MAKE) ECO=1 finish views picture
	$(MAKE) ECO=1 -k $(SIGNOFF_SCRIPTS) $(ECO_CHECKS); echo $$? > $(ECO_FLOW_DIR)/logs/own_checks.status
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) ECO=1 handoff || status=1; \
	  test $$status -eq 0 && test "$$(cat $(ECO_FLOW_DIR)/logs/own_checks.status)" -eq 0

clean-flow:
	rm -rf $(BASE_FLOW_DIR) $(ECO_FLOW_DIR)

# the ECO's layout and views, from the 1.0 layout
eco-layout:
	$(MAKE) ECO=1 finish views

# hand-off
# The views of the run are gathered into one folder with the scan chain order and a manifest. The
# manifest takes the sign-off verdict only from a report whose inputs are unchanged, so the folder is
# gathered again once the sign-off command has run.
HANDOFF_DIR ?= $(dir $(FLOW_DIR))handoff
SIGNOFF_REPORT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json
VIEW_MODES = func scan_shift
MODE_SDC = $(foreach mode,$(VIEW_MODES),$(FLOW_DIR)/views/$(DESIGN)_$(mode).sdc)
HANDOFF_COPIES = $(FLOW_DIR)/views/$(DESIGN).lef $(FLOW_DIR)/views/$(DESIGN).v $(MODE_SDC) \
  $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/$(DESIGN)_$(corner).lib $(FLOW_DIR)/views/$(DESIGN)_$(corner).spef) \
  scripts/pin_order.tcl $(BASE_FLOW_DIR)/pin_order.txt scripts/dont_use.tcl $(DONT_USE_FILE)
HANDOFF_CHECK_DIR = $(FLOW_DIR)/handoff_check
STA = sta -no_splash -exit

.PHONY: handoff handoff-check handoff-case
views: $(MODE_SDC)

$(MODE_SDC): $(FLOW_DIR)/views/$(DESIGN)_%.sdc: $(FLOW_DIR)/8_views.md5 constraints/$(DESIGN)_scan_shift.sdc
	VIEW_MODE=$* $(call pnr_stage,flow/views.tcl,$(FLOW_DIR)/logs/8_views_$*.log)

handoff: $(VIEWS_OUT) $(MODE_SDC) $(GDS_OUT) $(DONT_USE_FILE)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_COPIES) $(HANDOFF_DIR)/
	cp $(GDS_OUT) $(HANDOFF_DIR)/$(DESIGN).gds
	SCAN_CHAIN_FILE=$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt SCAN_CHAIN_REPORT=$(SCAN_CHAIN_REPORT) \
	  $(call pnr_stage,scripts/handoff/scan_chains.tcl,$(FLOW_DIR)/logs/handoff_scan_chains.log)
	@grep -E '^scan chain' $(FLOW_DIR)/logs/handoff_scan_chains.log
	$(PYTHON) scripts/handoff/manifest.py --design $(DESIGN) --flow-dir $(FLOW_DIR) \
	  --signoff-report $(SIGNOFF_REPORT) --release $(RELEASE) $(HANDOFF_DIR)

# the views read back in the router and in static timing, against the block's own timing
handoff_check = $(PYTHON) scripts/handoff/check_views.py --design $(DESIGN) --corners $(VIEW_CORNERS) \
  --def $(FLOW_DIR)/7_final.def --router "$(PNR)" --sta "$(STA)" --cell-models $(SCAN_SIM_MODELS) \
  --chain-report $(SCAN_CHAIN_REPORT) --jobs 4 --work $(2) $(1)

handoff-check: handoff
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)) > $(FLOW_DIR)/logs/handoff_check.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/handoff_check.log; exit $$status

# the check must refuse a slow model whose setup on in_raw0[0] is 1.2 times the block's, on that alone
HANDOFF_CASE_DIR = $(FLOW_DIR)/cases/handoff_setup_scaled

handoff-case: handoff
	@rm -rf $(HANDOFF_CASE_DIR)
	$(PYTHON) tests/cases/handoff_setup_scaled.py $(HANDOFF_DIR) $(HANDOFF_CASE_DIR)/views slow 'in_raw0[0]' 1.2
	@if $(call handoff_check,$(HANDOFF_CASE_DIR)/views,$(HANDOFF_CASE_DIR)/work) > $(HANDOFF_CASE_DIR)/check.log 2>&1; then \
	  echo "FAIL: the hand-off check accepted the scaled setup"; exit 1; \
	elif grep -q '^FAIL slow inputs, input stream (in_\*):.* in_raw0\[0\] model ' $(HANDOFF_CASE_DIR)/check.log && \
	    test "$$(grep -c '^FAIL ' $(HANDOFF_CASE_DIR)/check.log)" -eq 1; then \
	  echo "refused as it should: $$(grep '^FAIL ' $(HANDOFF_CASE_DIR)/check.log)"; \
	else \
	  grep '^FAIL' $(HANDOFF_CASE_DIR)/check.log; echo "FAIL: the check failed, but not on the scaled setup alone"; exit 1; \
	fi
