# PART=xga builds the derivative etretat_hdr_xga (frames up to 1024 x 768, 256x64 macros) from the same
# RTL and flow, in build/xga; without it the product
PART ?=
ifeq ($(PART),xga)
DESIGN := etretat_hdr_xga
RTL_DEFINES := HDR_XGA
PART_DIR := build/xga
DESIGN_JSON ?= design_xga.json
# one grade, 115 MHz, which the layout is built for
export CLOCK_PERIOD_NS := 8.695
else ifeq ($(PART),)
DESIGN := etretat_hdr
RTL_DEFINES :=
PART_DIR := build
else
$(error PART must be xga or empty, not $(PART))
endif
export PART DESIGN
BASE_FLOW_DIR ?= $(PART_DIR)/flow
ECO_FLOW_DIR ?= $(PART_DIR)/eco

# One layout serves both speed grades. It is built for 140 MHz and signed off at each grade.
# With ECO=1 every target below works on a metal-only change of the routed layout in BASE_FLOW_DIR:
# the sources patched by ECO_PATCHES, their synthesis and the changed layout in ECO_FLOW_DIR, with the
# change list ECO_CHANGE_LIST and the sign-off configurations ECO_CONFIGS.
ECO ?=
ifeq ($(ECO),)
FLOW_DIR ?= $(BASE_FLOW_DIR)
ifeq ($(PART),xga)
GRADE_CONFIGS = signoff/etretat_hdr_xga.toml
RELEASE = 4.0
else
GRADE_CONFIGS = signoff/etretat_hdr_140.toml signoff/etretat_hdr.toml
RELEASE = 3.0
endif
unexport ECO_CHANGE_LIST
else
# set here whatever a calling make exported, so that the change never writes into the base folder
override FLOW_DIR := $(ECO_FLOW_DIR)
override SYNTH_NETLIST := $(ECO_FLOW_DIR)/1_synth.v
ECO_CONFIGS ?= signoff/etretat_hdr_140_eco.toml signoff/etretat_hdr_eco.toml
GRADE_CONFIGS = $(ECO_CONFIGS)
RELEASE ?= 3.0.1
ECO_SOURCE = $(FLOW_DIR)/source
RTL_DIR = $(ECO_SOURCE)/rtl
TB_DIR = $(ECO_SOURCE)/tb
DESIGN_JSON = $(ECO_SOURCE)/design.json
ECO_CHANGE_LIST ?= eco/change_list.txt
export ECO_CHANGE_LIST
SCAN_CHAIN_REPORT = $(BASE_FLOW_DIR)/logs/3_place.log
SCAN_SIM_ROOT = $(FLOW_DIR)/scan_sim
NETLIST = $(FLOW_DIR)/7_final.v
FLOW_NETLIST = $(FLOW_DIR)/7_final.v
PIN_ORDER_FILE = $(BASE_FLOW_DIR)/pin_order.txt
# the floorplan check counts the base cells by the netlist they were placed from
FLOORPLAN_NETLIST = $(BASE_FLOW_DIR)/1_synth.v
DECAP_BEFORE_DIR = $(BASE_FLOW_DIR)
endif
PIN_ORDER_FILE ?= $(FLOW_DIR)/pin_order.txt
DECAP_BEFORE_DIR ?= $(FLOW_DIR)
FLOORPLAN_NETLIST ?= $(SYNTH_NETLIST)
SIGNOFF_CONFIG ?= $(firstword $(GRADE_CONFIGS))
SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
FUNC_SDC ?= constraints/etretat_hdr_func.sdc
# both parts share the shift constraints
SHIFT_SDC ?= constraints/etretat_hdr_scan_shift.sdc
DONT_USE_FILE ?= build/dont_use.txt
export FLOW_DIR SYNTH_NETLIST FUNC_SDC DONT_USE_FILE BASE_FLOW_DIR

.PHONY: all synth floorplan place cts groute route eco finish views picture ci-flow check-floorplan ci-function ci-checks \
  ci-early scan-sim-final power-sources readme-picture \
  check-floorplan-case sram-clock-offset sram-clock-offset-case signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: finish views

$(FLOW_DIR)/logs:
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/views

# each stage reruns when the content of its inputs changes, whatever their dates: the stamp file
# is rewritten only when the sums differ
content_stamp = $(MD5) $(1) > $@.new; echo "tool $$($(PNR_VERSION))" >> $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

include tools/tools.mk

COMMON = flow/settings.tcl flow/open.tcl $(FUNC_SDC) $(SHIFT_SDC) $(DONT_USE_FILE)
FLOORPLAN_IN = $(SYNTH_NETLIST) $(COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl \
  scripts/pin_order.tcl
PLACE_IN = $(FLOW_DIR)/2_floorplan.odb $(COMMON) flow/place.tcl flow/spares.tcl flow/scan.tcl
CTS_IN = $(FLOW_DIR)/3_place.odb $(COMMON) flow/cts.tcl
GROUTE_IN = $(FLOW_DIR)/4_cts.odb $(COMMON) flow/groute.tcl
ROUTE_IN = $(FLOW_DIR)/5_1_groute.odb $(COMMON) flow/route.tcl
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
$(eval $(call stage_rules,5_1_groute,$(GROUTE_IN),flow/groute.tcl,$(FLOW_DIR)/5_1_groute.odb))
$(eval $(call stage_rules,5_route,$(ROUTE_IN),flow/route.tcl,$(FLOW_DIR)/5_route.odb))
$(eval $(call stage_rules,6_eco,$(ECO_IN),flow/eco.tcl,$(FLOW_DIR)/6_eco.odb))
# written beside the databases
$(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb ;
$(FLOW_DIR)/5_1_groute.def: $(FLOW_DIR)/5_1_groute.odb ;
$(eval $(call stage_rules,7_final,$(FINISH_IN),flow/finish.tcl,$(FLOW_DIR)/7_final.odb))
else
include eco/eco.mk
endif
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
groute: $(FLOW_DIR)/5_1_groute.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/7_final.odb $(GDS_OUT)
views: $(VIEWS_OUT)

picture: $(FLOW_DIR)/7_final.gds $(FLOW_DIR)/7_final.def flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd gds_file=$(FLOW_DIR)/7_final.gds -rd def_file=$(FLOW_DIR)/7_final.def \
	  -rd change_list=$(ECO_CHANGE_LIST) -rd picture=$(FLOW_DIR)/7_final.png -rd resolution=2.0 > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# the small picture that the README shows, 4 um a pixel, one for each part
README_PICTURE = doc/layout$(if $(PART),_$(PART)).png
readme-picture: $(FLOW_DIR)/7_final.gds $(FLOW_DIR)/7_final.def flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd gds_file=$(FLOW_DIR)/7_final.gds -rd def_file=$(FLOW_DIR)/7_final.def \
	  -rd change_list=$(ECO_CHANGE_LIST) -rd picture=$(README_PICTURE) -rd resolution=4.0 > $(FLOW_DIR)/logs/readme_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/readme_picture.log; exit 1; }

# placement in CI; the final layout in make signoff
FLOORPLAN_STAGE ?= 3_place

check-floorplan: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(FLOORPLAN_STAGE).def CHECK_PIN_ORDER=$(PIN_ORDER_FILE) SYNTH_NETLIST=$(FLOORPLAN_NETLIST) \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

# the floorplan check must refuse a macro turned a quarter, and a table macro given the other part's wide
# master (256x64 in the product, 512x64 in the derivative), whose pins cover the table macro's
FLOORPLAN_CASE_MASTER = $(if $(filter xga,$(PART)),RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist)
comma := ,

check-floorplan-case: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOW_DIR)/cases
	tests/cases/macro_turned_r90.sh $(FLOW_DIR)/$(FLOORPLAN_STAGE).def $(FLOW_DIR)/cases/macro_turned_r90.def
	@if CHECK_DEF=$(FLOW_DIR)/cases/macro_turned_r90.def CHECK_PIN_ORDER=$(PIN_ORDER_FILE) $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/cases/check_floorplan_r90.log 2>&1; then \
	  echo "FAIL: the check accepted a macro turned R90"; exit 1; \
	elif grep -q '^FAIL macro u_linebuf orientation R90' $(FLOW_DIR)/cases/check_floorplan_r90.log; then \
	  echo "refused as it should: $$(grep '^FAIL macro u_linebuf' $(FLOW_DIR)/cases/check_floorplan_r90.log)"; \
	else \
	  echo "FAIL: the check failed, but not on the turned macro"; exit 1; \
	fi
	tests/cases/macro_master_swapped.sh $(FLOW_DIR)/$(FLOORPLAN_STAGE).def $(FLOW_DIR)/cases/macro_master_swapped.def \
	  u_lin0 $(FLOORPLAN_CASE_MASTER)
	@$(call expect_refusal,$(FLOW_DIR)/cases/check_floorplan_master.log,^FAIL macro masters of the part .*; u_lin0 is a $(FLOORPLAN_CASE_MASTER)$(comma) not a macro of this part,$(call floorplan_check,$(FLOW_DIR)/cases/macro_master_swapped.def))

ci-flow: place check-floorplan check-floorplan-case check-floorplan-spare-cases check-floorplan-gate-case \
  sram-clock-offset-case path-classes-case path-classes-gate-case hold-modes-case check-decap decap-reserve-case
	$(MAKE) audit
	$(MAKE) path-classes PATH_STAGE=3_place
	$(MAKE) hold-modes MODE_STAGES="4_cts 5_1_groute"

sram-clock-offset: $(FLOW_DIR)/7_final.odb
	$(PNR) scripts/sram_clock_offset.tcl > $(FLOW_DIR)/logs/sram_clock_offset.log 2>&1; \
	  status=$$?; grep -vE '^(read |\[|generated-by)' $(FLOW_DIR)/logs/sram_clock_offset.log; exit $$status

# the offset check must refuse a layout whose SRAMs are clocked with their registers (placement, ideal
# clocks)
sram-clock-offset-case: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@if OFFSET_STAGE=3_place $(PNR) scripts/sram_clock_offset.tcl > $(FLOW_DIR)/cases/sram_clock_offset_placed.log 2>&1; then \
	  echo "FAIL: the offset check accepted SRAMs clocked with their registers"; exit 1; \
	elif grep -q ' 9 failed$$' $(FLOW_DIR)/cases/sram_clock_offset_placed.log; then \
	  echo "refused as it should: $$(tail -1 $(FLOW_DIR)/cases/sram_clock_offset_placed.log)"; \
	else \
	  echo "FAIL: the offset check failed, but not on the nine macros"; exit 1; \
	fi

# and a final layout whose u_lin0 leads its registers by 0.025 ns less than the low end of the part's
# window. In the product that is 0.825 ns, which release 1.1's window of 0.8 to 1.0 ns took and this
# grade's 0.85 ns must not.
.PHONY: sram-clock-offset-lead-case
sram-clock-offset-lead-case: $(FLOW_DIR)/7_final.odb
	@mkdir -p $(FLOW_DIR)/cases
	@log=$(FLOW_DIR)/cases/sram_clock_offset_short.log; \
	if OFFSET_CASE_SLOW=u_lin0 $(PNR) scripts/sram_clock_offset.tcl > $$log 2>&1; then \
	  echo "FAIL: the offset check accepted a lead of $$(sed -n 's/^case: .* lead now \([0-9.]*\) ns.*/\1/p' $$log) ns"; exit 1; \
	fi; \
	lead=$$(sed -n 's/^case: .* lead now \([0-9.]*\) ns, aimed at \1 ns$$/\1/p' $$log); \
	if test -n "$$lead" && grep -qE "^u_lin0.u_macro +[0-9]+ +[0-9.]+ +[0-9.]+ +$$lead FAIL$$" $$log && \
	    grep -q ' 1 failed$$' $$log; then \
	  echo "refused as it should: $$(grep '^u_lin0.u_macro' $$log)"; \
	else \
	  grep '^case:' $$log; echo "FAIL: the offset check failed, but not on u_lin0 alone at the lead aimed at"; exit 1; \
	fi

# cells, registers and area of the synthesized netlist by unit and main structure, for the
# specification's Size section; each bad input must be refused for its own reason
STRUCTURE_BREAKDOWN = $(PYTHON) scripts/structure_breakdown.py
.PHONY: structure-breakdown structure-breakdown-cases
structure-breakdown: $(SYNTH_NETLIST) | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/reports
	$(STRUCTURE_BREAKDOWN) $(SYNTH_NETLIST) $(SLOW_CELL_LIB) > $(FLOW_DIR)/reports/structure_breakdown.rst
	@tail -1 $(FLOW_DIR)/reports/structure_breakdown.rst

# expect_refusal LOG,REASON,COMMAND: the command must fail and say REASON
expect_refusal = if $(3) > $(1) 2>&1; then echo "FAIL: accepted: $(3)"; exit 1; \
  elif grep -q -- '$(2)' $(1); then echo "refused as it should: $$(grep -m1 -- '$(2)' $(1))"; \
  else echo "FAIL: failed, but not for '$(2)': $$(tail -1 $(1))"; exit 1; fi

structure-breakdown-cases: | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(call expect_refusal,$(FLOW_DIR)/cases/structure_unmatched.log,registers matched by no structure,$(STRUCTURE_BREAKDOWN) tests/cases/structure_breakdown_unmatched.v $(SLOW_CELL_LIB))
	@$(call expect_refusal,$(FLOW_DIR)/cases/structure_unknown_cell.log,is not in the Liberty file,$(STRUCTURE_BREAKDOWN) tests/cases/structure_breakdown_unknown_cell.v $(SLOW_CELL_LIB))
	@$(call expect_refusal,$(FLOW_DIR)/cases/structure_garbled.log,character not understood,$(STRUCTURE_BREAKDOWN) tests/cases/structure_breakdown_garbled.v $(SLOW_CELL_LIB))
	@$(call expect_refusal,$(FLOW_DIR)/cases/structure_no_area.log,has no area in the Liberty file,$(STRUCTURE_BREAKDOWN) tests/cases/structure_breakdown_unmatched.v tests/cases/structure_breakdown_no_area.txt)

# worst setup path of each class that the 140 MHz budget names, at placement or on the final layout, at
# the period that the layout is built for and again at each further grade's period (115 MHz in the
# product, none in the derivative, whose one grade the layout is built for)
PATH_STAGE ?= 7_final
PATH_GRADES = $(wordlist 2,$(words $(VIEW_GRADES)),$(VIEW_GRADES))
path_classes_at_grade = period=$$($(PYTHON) scripts/handoff/grade_clocks.py $(GRADE_LIMITS_$(1)) func clk) || exit 1; \
  CLOCK_PERIOD_NS=$$period PATH_STAGE=$(PATH_STAGE) PATH_REPORT=$(FLOW_DIR)/reports/path_classes_$(PATH_STAGE)_$(1).txt \
    $(PNR) scripts/path_classes.tcl > $(FLOW_DIR)/logs/path_classes_$(PATH_STAGE)_$(1).log 2>&1 || status=1; \
  grep -E '^(path classes|FAIL|[a-zA-Z].* ns  )' $(FLOW_DIR)/logs/path_classes_$(PATH_STAGE)_$(1).log;
.PHONY: path-classes path-classes-case path-classes-gate-case
path-classes: $(FLOW_DIR)/$(PATH_STAGE).odb
	@PATH_STAGE=$(PATH_STAGE) $(PNR) scripts/path_classes.tcl > $(FLOW_DIR)/logs/path_classes_$(PATH_STAGE).log 2>&1; \
	  status=$$?; grep -E '^(path classes|FAIL|[a-zA-Z].* ns  )' $(FLOW_DIR)/logs/path_classes_$(PATH_STAGE).log; \
	$(foreach grade,$(PATH_GRADES),$(call path_classes_at_grade,$(grade))) exit $$status

# the report must fail on a class whose registers are not in the layout
path-classes-case: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@if PATH_STAGE=3_place PATH_REPORT=$(FLOW_DIR)/cases/path_classes_renamed.txt \
	    PATH_CLASS_EXTRA='renamed slice stage=^u_slice\.grid_s99' \
	    $(PNR) scripts/path_classes.tcl > $(FLOW_DIR)/cases/path_classes_renamed.log 2>&1; then \
	  echo "FAIL: the path class report accepted a class that matches no register"; exit 1; \
	elif grep -q '^FAIL renamed slice stage: no pin matches the class' $(FLOW_DIR)/cases/path_classes_renamed.log && \
	    test "$$(grep -c '^FAIL ' $(FLOW_DIR)/cases/path_classes_renamed.log)" -eq 1; then \
	  echo "refused as it should: $$(grep '^FAIL ' $(FLOW_DIR)/cases/path_classes_renamed.log)"; \
	else \
	  echo "FAIL: the report failed, but not on the unmatched class alone"; exit 1; \
	fi

# and on the clock gate enables, when no gate is found under its name
path-classes-gate-case: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@$(call expect_refusal,$(FLOW_DIR)/cases/path_classes_no_gate.log,^FAIL clock gate enables (GATE pins): no pin matches the class,env PATH_STAGE=3_place PATH_REPORT=$(FLOW_DIR)/cases/path_classes_no_gate.txt PATH_GATE_PATTERN='^u_renamed' $(PNR) scripts/path_classes.tcl)

# functional setup, port budgets and hold of both modes before and after each stage's shift-mode
# hold repair; the functional setup slack may not fall and every port budget must hold
MODE_STAGES ?= 4_cts 5_1_groute 6_eco
MODE_COMPARE = $(PYTHON) scripts/mode_compare.py
.PHONY: hold-modes hold-modes-case
ifeq ($(ECO),)
hold-modes: $(foreach stage,$(MODE_STAGES),$(FLOW_DIR)/$(stage).odb)
	@status=0; for stage in $(MODE_STAGES); do \
	  for saved in $${stage}_func $$stage; do \
	    MODE_STAGE=$$saved $(PNR) scripts/mode_timing.tcl > $(FLOW_DIR)/logs/mode_timing_$$saved.log 2>&1 || \
	      { grep '^FAIL' $(FLOW_DIR)/logs/mode_timing_$$saved.log; echo "FAIL mode timing of $$saved did not run"; status=1; }; \
	  done; \
	  $(MODE_COMPARE) $$stage $(FLOW_DIR)/logs/mode_timing_$${stage}_func.log $(FLOW_DIR)/logs/mode_timing_$$stage.log || status=1; \
	done; exit $$status
else
# the changed layout against release 2.1's: functional setup may not fall and every port budget must hold
hold-modes: $(FLOW_DIR)/7_final.odb $(BASE_FLOW_DIR)/7_final.odb
	@status=0; \
	FLOW_DIR=$(BASE_FLOW_DIR) MODE_STAGE=7_final $(PNR) scripts/mode_timing.tcl > $(FLOW_DIR)/logs/mode_timing_base.log 2>&1 || \
	  { grep '^FAIL' $(FLOW_DIR)/logs/mode_timing_base.log; echo "FAIL mode timing of the base did not run"; status=1; }; \
	MODE_STAGE=7_final $(PNR) scripts/mode_timing.tcl > $(FLOW_DIR)/logs/mode_timing_7_final.log 2>&1 || \
	  { grep '^FAIL' $(FLOW_DIR)/logs/mode_timing_7_final.log; echo "FAIL mode timing of 7_final did not run"; status=1; }; \
	$(MODE_COMPARE) 7_final $(FLOW_DIR)/logs/mode_timing_base.log $(FLOW_DIR)/logs/mode_timing_7_final.log || status=1; \
	exit $$status
endif

hold-modes-case: | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(call expect_refusal,$(FLOW_DIR)/cases/mode_compare_setup_lost.log,FAIL functional setup fell by 0.0200 ns,$(MODE_COMPARE) 4_cts tests/cases/mode_timing_before.log tests/cases/mode_timing_setup_lost.log)

# and on the final layout, on a class whose registers are spares, whose data is tied, so that no hold
# path is timed
.PHONY: path-classes-hold-case
path-classes-hold-case: $(FLOW_DIR)/7_final.odb
	@mkdir -p $(FLOW_DIR)/cases
	@$(call expect_refusal,$(FLOW_DIR)/cases/path_classes_spares.log,FAIL spare registers: no timed hold path,env PATH_STAGE=7_final PATH_REPORT=$(FLOW_DIR)/cases/path_classes_spares.txt PATH_CLASS_EXTRA='spare registers=^spare_' $(PNR) scripts/path_classes.tcl)

# the project's own checks beside the sign-off command; every one runs, and any failure fails the target.
# The derivative leaves out the hand mutants, which are patches of the product's release 1.x RTL, each
# with the product's bench run that catches it or the reason why it survives; its mutants are the
# sign-off command's.
PRODUCT_ONLY_CHECKS = hand-mutants
SIGNOFF_SCRIPTS = $(filter-out $(if $(filter xga,$(PART)),$(PRODUCT_ONLY_CHECKS)),$(TOOL_CHECKS) scan-sim-final \
  check-floorplan check-floorplan-case sram-clock-offset sram-clock-offset-case sram-clock-offset-lead-case \
  path-classes path-classes-case structure-breakdown structure-breakdown-cases handoff-check handoff-case hold-modes \
  hold-modes-case path-classes-hold-case check-floorplan-spare-cases check-floorplan-gate-case path-classes-gate-case \
  check-decap check-decap-final check-decap-cases clock-gate-table-check clock-gate-table-case)

scan-sim-final: $(FLOW_DIR)/7_final.odb
	$(MAKE) scan-sim NETLIST=$(FLOW_DIR)/7_final.v

# supply feed points of the IR-drop analysis, from the final layout's TopMetal1 straps
power-sources: $(FLOW_DIR)/7_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/7_final.def signoff/$(DESIGN).power.toml

# outline of the part from its synthesized netlist, by the specification's rule; a netlist with a cell
# that no view holds must be refused
.PHONY: outline outline-case
outline: $(SYNTH_NETLIST) | $(FLOW_DIR)/logs
	@$(PNR) scripts/outline.tcl > $(FLOW_DIR)/logs/outline.log 2>&1; \
	  status=$$?; grep -vE '^(read |\[|generated-by)' $(FLOW_DIR)/logs/outline.log; exit $$status

outline-case: $(SYNTH_NETLIST) | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@sed '0,/^  sg13g2_buf_2 /s//  sg13g2_buf_3 /' $(SYNTH_NETLIST) > $(FLOW_DIR)/cases/outline_unknown_cell.v
	@$(call expect_refusal,$(FLOW_DIR)/cases/outline_unknown_cell.log,outline: a cell without a view in,env OUTLINE_NETLIST=$(FLOW_DIR)/cases/outline_unknown_cell.v $(PNR) scripts/outline.tcl)

# The product built without the derivative's define must give release 3.0's synthesized netlist and
# final DEF, so that release 3.0's sign-off stands for it. A bad digest must be refused.
PRODUCT_SYNTH_DIGEST = eco/release_3_0_synth.md5
PRODUCT_DEF_DIGEST = eco/release_3_0_final_def.md5
CHECK_PRODUCT_DIGEST = $(PYTHON) scripts/eco/check_digest.py
.PHONY: product-synth-digest product-def-digest product-digest-case
product-synth-digest: | $(FLOW_DIR)/logs
	@test -z "$(PART)" || { echo "FAIL: the product's digest is checked without PART"; exit 1; }
	@$(MAKE) --no-print-directory synth > $(FLOW_DIR)/logs/product_synth.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/product_synth.log; exit 1; }
	@$(CHECK_PRODUCT_DIGEST) $(PRODUCT_SYNTH_DIGEST) $(SYNTH_NETLIST)

product-def-digest: $(FLOW_DIR)/7_final.def
	@test -z "$(PART)" || { echo "FAIL: the product's digest is checked without PART"; exit 1; }
	@$(CHECK_PRODUCT_DIGEST) $(PRODUCT_DEF_DIGEST) $(FLOW_DIR)/7_final.def

product-digest-case: | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@printf '# bad digest\n00000000000000000000000000000000  1_synth.v\n' > $(FLOW_DIR)/cases/bad_synth.md5
	@$(call expect_refusal,$(FLOW_DIR)/cases/product_digest_bad.log,^FAIL base digest: $(SYNTH_NETLIST) gives,$(CHECK_PRODUCT_DIGEST) $(FLOW_DIR)/cases/bad_synth.md5 $(SYNTH_NETLIST))

# The derivative's final DEF must be release 4.0's, the base of a later metal-only change on its masks.
# A wrong digest, and a layout with one cell moved by a site, must be refused.
XGA_DEF_DIGEST = eco/release_4_0_xga_final_def.md5
.PHONY: xga-def-digest xga-digest-case
xga-def-digest: $(FLOW_DIR)/7_final.def
	@test "$(PART)" = xga || { echo "FAIL: the derivative's digest is checked with PART=xga"; exit 1; }
	@$(CHECK_PRODUCT_DIGEST) $(XGA_DEF_DIGEST) $(FLOW_DIR)/7_final.def

xga-digest-case: $(FLOW_DIR)/7_final.def | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@printf '# bad digest\n00000000000000000000000000000000  7_final.def\n' > $(FLOW_DIR)/cases/bad_final_def.md5
	@$(call expect_refusal,$(FLOW_DIR)/cases/xga_digest_bad.log,^FAIL base digest: $(FLOW_DIR)/7_final.def gives,$(CHECK_PRODUCT_DIGEST) $(FLOW_DIR)/cases/bad_final_def.md5 $(FLOW_DIR)/7_final.def)
	@$(PYTHON) tests/cases/def_cell_moved.py $(FLOW_DIR)/7_final.def $(FLOW_DIR)/cases/xga_moved.def
	@$(call expect_refusal,$(FLOW_DIR)/cases/xga_digest_moved.log,^FAIL base digest: $(FLOW_DIR)/cases/xga_moved.def gives,$(CHECK_PRODUCT_DIGEST) $(XGA_DEF_DIGEST) $(FLOW_DIR)/cases/xga_moved.def)

# continuous integration: sign-off's function checks, the flow through global route with the project's
# checks on it, and sign-off's early checks of the placed layout
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(PART_DIR)/signoff_ci

# the product's bench runs, which hold its function in CI beside its netlist digest
.PHONY: ci-product-bench
ci-product-bench:
	@test -z "$(PART)" || { echo "FAIL: the product's bench runs without PART"; exit 1; }
	$(SIGNOFF) run signoff/etretat_hdr_140.toml --only lock,design,bench --out build/signoff_ci_product

# the change lists are written for the product's release 3.0 layout
ci-checks: ci-flow scan-sim scan-sim-case equiv-flow script-cases gating-cases $(if $(filter xga,$(PART)),outline outline-case)
	$(if $(filter xga,$(PART)),,$(MAKE) change-list-check change-list-cases CHANGE_LIST_STAGE=5_1_groute \
	  ECO_CHANGE_LIST=tests/cases/change_list_base.txt)

# each grade's constraints on the placed layout
ci-early: $(FLOW_DIR)/3_place.odb
	status=0; for config in $(GRADE_CONFIGS); do \
	  $(SIGNOFF) run $$config --early $(FLOW_DIR)/3_place.def --out build/signoff_early/$$(basename $$config .toml) || status=1; \
	done; exit $$status

# sign-off: the layout built from a clean folder, every project check on it, then the sign-off command
# at each grade, one after the other
ifeq ($(ECO),)
signoff:
	rm -rf $(BASE_FLOW_DIR) $(ECO_FLOW_DIR)
	$(MAKE) finish views picture
	$(MAKE) own-checks; echo $$? > $(FLOW_DIR)/logs/own_checks.status
	status=0; for config in $(GRADE_CONFIGS); do \
	  $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) handoff power-report || status=1; \
	test $$status -eq 0 && test "$$(cat $(FLOW_DIR)/logs/own_checks.status)" -eq 0
else
signoff:
	$(MAKE) finish views picture
	$(MAKE) own-checks; echo $$? > $(FLOW_DIR)/logs/own_checks.status
	status=0; for config in $(GRADE_CONFIGS); do \
	  $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) handoff || status=1; \
	test $$status -eq 0 && test "$$(cat $(FLOW_DIR)/logs/own_checks.status)" -eq 0
endif

# every project check on the final layout; each runs, and any failure fails the target
# The product's layout must be release 3.0's and the derivative's release 4.0's, whose outline is derived
# again from its netlist.
PART_CHECKS = $(if $(filter xga,$(PART)),outline outline-case xga-def-digest xga-digest-case,product-synth-digest \
  product-def-digest product-digest-case)
.PHONY: own-checks
ifeq ($(ECO),)
own-checks:
	$(MAKE) -k FLOORPLAN_STAGE=7_final $(SIGNOFF_SCRIPTS) bench-four-state bench-four-state-case word-map-sim \
	  word-map-sim-case $(PART_CHECKS)
else
own-checks:
	$(MAKE) -k FLOORPLAN_STAGE=7_final $(ECO_SIGNOFF_SCRIPTS)
endif

clean-flow:
	rm -rf $(FLOW_DIR)

# hand-off
# The views of the run are gathered into one folder with the scan chain order and a manifest. The
# manifest takes the sign-off verdict only from a report whose inputs are unchanged, so the folder is
# gathered again once the sign-off command has run.
HANDOFF_DIR ?= $(dir $(FLOW_DIR))handoff
SIGNOFF_REPORTS = $(foreach config,$(GRADE_CONFIGS),build/signoff/$(basename $(notdir $(config)))/report.json)
VIEW_MODES = func scan_shift
# the constraints are written for each grade at the clk period of its limits, which the functional
# constraints read; the timing models are written at the first grade, the one the layout is built for
ifeq ($(PART),xga)
VIEW_GRADES = 115
GRADE_LIMITS_115 = signoff/etretat_hdr_xga.limits.toml
else
VIEW_GRADES = 140 115
GRADE_LIMITS_140 = signoff/etretat_hdr_140.limits.toml
GRADE_LIMITS_115 = signoff/etretat_hdr.limits.toml
endif
MODE_SDC = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(FLOW_DIR)/views/$(DESIGN)_$(grade)_$(mode).sdc))
HANDOFF_COPIES = $(FLOW_DIR)/views/$(DESIGN).lef $(FLOW_DIR)/views/$(DESIGN).v $(MODE_SDC) \
  $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/$(DESIGN)_$(corner).lib $(FLOW_DIR)/views/$(DESIGN)_$(corner).spef) \
  scripts/pin_order.tcl $(PIN_ORDER_FILE) scripts/dont_use.tcl $(DONT_USE_FILE)
HANDOFF_CHECK_DIR = $(FLOW_DIR)/handoff_check
STA = sta -no_splash -exit

.PHONY: handoff handoff-check handoff-case
views: $(MODE_SDC)

view_grade = $(firstword $(subst _, ,$(1)))
.SECONDEXPANSION:
$(MODE_SDC): $(FLOW_DIR)/views/$(DESIGN)_%.sdc: $(FLOW_DIR)/8_views.md5 $(SHIFT_SDC) \
    $$(GRADE_LIMITS_$$(call view_grade,$$*)) scripts/handoff/grade_clocks.py
	period=$$($(PYTHON) scripts/handoff/grade_clocks.py $(GRADE_LIMITS_$(call view_grade,$*)) func clk) || exit 1; \
	VIEW_GRADE=$(call view_grade,$*) VIEW_MODE=$(patsubst $(call view_grade,$*)_%,%,$*) CLOCK_PERIOD_NS=$$period \
	  $(call pnr_stage,flow/views.tcl,$(FLOW_DIR)/logs/8_views_$*.log)

handoff: $(VIEWS_OUT) $(MODE_SDC) $(GDS_OUT) $(DONT_USE_FILE)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_COPIES) $(HANDOFF_DIR)/
	cp $(GDS_OUT) $(HANDOFF_DIR)/$(DESIGN).gds
	$(PYTHON) scripts/handoff/spare_list.py $(if $(ECO_CHANGE_LIST),--change-list $(ECO_CHANGE_LIST)) $(FLOW_DIR)/7_final.def \
	  $(HANDOFF_DIR)/$(DESIGN)_spares.txt
	SCAN_CHAIN_FILE=$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt SCAN_CHAIN_REPORT=$(SCAN_CHAIN_REPORT) \
	  $(call pnr_stage,scripts/handoff/scan_chains.tcl,$(FLOW_DIR)/logs/handoff_scan_chains.log)
	@grep -E '^scan chain' $(FLOW_DIR)/logs/handoff_scan_chains.log
	$(PYTHON) scripts/handoff/manifest.py --design $(DESIGN) --flow-dir $(FLOW_DIR) \
	  $(addprefix --signoff-report ,$(SIGNOFF_REPORTS)) --release $(RELEASE) $(HANDOFF_DIR)

# the views read back in the router and in static timing, against the block's own timing
handoff_check = $(PYTHON) scripts/handoff/check_views.py --design $(DESIGN) --corners $(VIEW_CORNERS) \
  --grades $(foreach grade,$(VIEW_GRADES),$(grade):$(GRADE_LIMITS_$(grade))) \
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
# and constraints of the 115 MHz grade that carry the 140 MHz period, on that alone (one line a corner).
# The product's 140 MHz constraints take their place, and the derivative, which has no such grade, keeps
# its own with the product's 140 MHz clk period.
HANDOFF_GRADE_CASE_DIR = $(FLOW_DIR)/cases/handoff_sdc_swapped
HANDOFF_GRADE_CASE_SOURCE = $(if $(filter xga,$(PART)),--period \
  $$($(PYTHON) scripts/handoff/grade_clocks.py signoff/etretat_hdr_140.limits.toml func clk),$(DESIGN)_140_func.sdc)

handoff-case: handoff-grade-case
.PHONY: handoff-grade-case
handoff-grade-case: handoff
	@rm -rf $(HANDOFF_GRADE_CASE_DIR)
	$(PYTHON) tests/cases/handoff_sdc_swapped.py $(HANDOFF_DIR) $(HANDOFF_GRADE_CASE_DIR)/views \
	  $(DESIGN)_115_func.sdc $(HANDOFF_GRADE_CASE_SOURCE)
	@if $(call handoff_check,$(HANDOFF_GRADE_CASE_DIR)/views,$(HANDOFF_GRADE_CASE_DIR)/work) \
	    > $(HANDOFF_GRADE_CASE_DIR)/check.log 2>&1; then \
	  echo "FAIL: the hand-off check accepted the 140 MHz period in the 115 MHz constraints"; exit 1; \
	elif test "$$(grep -c '^FAIL [a-z]* sdc 115 func: .*clk period 7.1420 ns, grade 115 wants 8.6950 ns' \
	    $(HANDOFF_GRADE_CASE_DIR)/check.log)" -eq $(words $(VIEW_CORNERS)) && \
	    test "$$(grep -c '^FAIL ' $(HANDOFF_GRADE_CASE_DIR)/check.log)" -eq $(words $(VIEW_CORNERS)); then \
	  echo "refused as it should: $$(grep -m1 '^FAIL ' $(HANDOFF_GRADE_CASE_DIR)/check.log) (and at each corner)"; \
	else \
	  grep '^FAIL' $(HANDOFF_GRADE_CASE_DIR)/check.log; \
	  echo "FAIL: the check failed, but not on the 115 MHz period alone"; exit 1; \
	fi

# a change list against a base database: at global route while it is drawn, and on the routed layout
# in make signoff, since the routed stages add cells
CHANGE_LIST_STAGE ?= 7_final
change_list_check = ECO_CHECK_ONLY=1 ECO_BASE_STAGE=$(CHANGE_LIST_STAGE) ECO_CHANGE_LIST=$(1) $(PNR) flow/spare_connect.tcl
.PHONY: change-list-check change-list-cases

change-list-check: $(BASE_FLOW_DIR)/$(CHANGE_LIST_STAGE).odb | $(FLOW_DIR)/logs
	@$(call change_list_check,$(ECO_CHANGE_LIST)) > $(FLOW_DIR)/logs/change_list_$(CHANGE_LIST_STAGE).log 2>&1; \
	  status=$$?; grep -E '^(FAIL|spare_connect)' $(FLOW_DIR)/logs/change_list_$(CHANGE_LIST_STAGE).log; exit $$status

# it must refuse a cell that is not a spare, a spare already in use, a pin that its cell lacks, a second
# driver, a clock net, a moved scan pin, a pin named twice, a spare clock gate's gated clock taken
# elsewhere and its enable on a net other than its group's high tie; each bad fragment is added to a
# small valid change list of the base layout and must be refused for its own reason alone
CHANGE_CASE_BASE = tests/cases/change_list_base.txt

# change_list_case NAME,REASON
change_list_case = cat $(CHANGE_CASE_BASE) tests/cases/change_list_$(1).txt > $(FLOW_DIR)/cases/change_list_$(1).txt; \
  $(call expect_refusal,$(FLOW_DIR)/cases/change_list_$(1).log,$(2),$(call change_list_check,$(FLOW_DIR)/cases/change_list_$(1).txt)); \
  if [ "$$(grep -c '^FAIL' $(FLOW_DIR)/cases/change_list_$(1).log)" -ne 1 ]; then grep '^FAIL' $(FLOW_DIR)/cases/change_list_$(1).log; \
    echo "FAIL: change list case $(1) refused for more than its own reason"; exit 1; fi

change-list-cases: $(BASE_FLOW_DIR)/$(CHANGE_LIST_STAGE).odb | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(call change_list_case,not_spare,^FAIL spare u_regs.set_offset.*: not a spare cell)
	@$(call change_list_case,used_spare,^FAIL spare spare_regs_tielo_0: already used)
	@$(call change_list_case,no_pin,^FAIL pin spare_regs_inv_2_0/B: no such signal pin)
	@$(call change_list_case,two_drivers,^FAIL pin spare_regs_inv_2_1/Y: eco_offset_bit10_n is already driven by spare_regs_inv_2_0/Y)
	@$(call change_list_case,clock_net,^FAIL pin spare_regs_buf_2_0/A: spare_regs_slgcp_1_0_gclk is a clock net)
	@$(call change_list_case,scan_move,/SCD: the clock and scan pins and the reset stay connected)
	@$(call change_list_case,pin_twice,^FAIL pin spare_regs_inv_2_0/A: named twice)
	@$(call change_list_case,gate_clock,^FAIL pin spare_regs_slgcp_1_0/GCLK: the clock pins and the scan enable of a spare clock gate stay connected)
	@$(call change_list_case,gate_enable,^FAIL pin spare_regs_slgcp_1_0/GATE: a spare clock gate opens only on the high tie of its group (spare_regs_tiehi_0_out))

# the floorplan check must refuse a change list that leaves out a used spare: the base layout is
# connected by the small valid change list and checked against that list without spare_regs_inv_2_0,
# and every failure must name that spare
CHANGE_CASE_CONNECT = $(FLOW_DIR)/cases/change_list_connect
.PHONY: check-floorplan-change-list-case
check-floorplan-change-list-case: $(BASE_FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(CHANGE_CASE_CONNECT)
	@FLOW_DIR=$(CHANGE_CASE_CONNECT) ECO_BASE_STAGE=$(FLOORPLAN_STAGE) ECO_CHANGE_LIST=$(CHANGE_CASE_BASE) \
	  $(call pnr_stage,flow/spare_connect.tcl,$(CHANGE_CASE_CONNECT)/connect.log)
	@$(call expect_refusal,$(FLOW_DIR)/cases/check_floorplan_spare_left_out.log,^FAIL spare spare_regs_inv_2_0 (inv_2 in spare_regs) is in use but not in the change list,env ECO_CHANGE_LIST=tests/cases/change_list_spare_left_out.txt $(call floorplan_check,$(CHANGE_CASE_CONNECT)/6_1_connect.def))
	@if grep '^FAIL' $(FLOW_DIR)/cases/check_floorplan_spare_left_out.log | grep -v spare_regs_inv_2_0; then \
	  echo "FAIL: refused for more than the spare left out"; exit 1; fi

# spare groups and decaps
.PHONY: check-floorplan-spare-cases spare-lattice-case spare-unit-case spare-clock-case check-decap \
  check-decap-cases decap-reserve-case decap-shifted-case spare-list

# the floorplan check must refuse a layout without one lattice group, without the AXI slave's group,
# or with a spare flop of one lattice group clocked behind the gate of another
check-floorplan-spare-cases: spare-lattice-case spare-unit-case spare-clock-case
SPARE_CASE_GROUP = spare_t3_2
SPARE_CASE_OTHER_GROUP = spare_t4_2

floorplan_check = CHECK_DEF=$(1) CHECK_PIN_ORDER=$(PIN_ORDER_FILE) SYNTH_NETLIST=$(FLOORPLAN_NETLIST) $(PNR) scripts/check_floorplan.tcl

spare-lattice-case: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOW_DIR)/cases
	@CASE_DEF=$(FLOW_DIR)/$(FLOORPLAN_STAGE).def CASE_BAD_DEF=$(FLOW_DIR)/cases/spare_lattice_removed.def CASE_GROUP=$(SPARE_CASE_GROUP) \
	  $(call pnr_stage,tests/cases/spare_group_removed.tcl,$(FLOW_DIR)/cases/spare_lattice_removed_make.log)
	@$(call expect_refusal,$(FLOW_DIR)/cases/spare_lattice_removed.log,^FAIL lattice group $(SPARE_CASE_GROUP) missing,$(call floorplan_check,$(FLOW_DIR)/cases/spare_lattice_removed.def))

spare-unit-case: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOW_DIR)/cases
	@CASE_DEF=$(FLOW_DIR)/$(FLOORPLAN_STAGE).def CASE_BAD_DEF=$(FLOW_DIR)/cases/spare_unit_removed.def CASE_GROUP=spare_axi_slave \
	  $(call pnr_stage,tests/cases/spare_group_removed.tcl,$(FLOW_DIR)/cases/spare_unit_removed_make.log)
	@$(call expect_refusal,$(FLOW_DIR)/cases/spare_unit_removed.log,^FAIL unit group spare_axi_slave missing,$(call floorplan_check,$(FLOW_DIR)/cases/spare_unit_removed.def))

spare-clock-case: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOW_DIR)/cases
	@CASE_DEF=$(FLOW_DIR)/$(FLOORPLAN_STAGE).def CASE_BAD_DEF=$(FLOW_DIR)/cases/spare_clock_gated.def CASE_FLOP=$(SPARE_CASE_GROUP)_sdfrbpq_1_0 \
	  CASE_GATE=$(SPARE_CASE_OTHER_GROUP)_slgcp_1_0 $(call pnr_stage,tests/cases/spare_clock_gated.tcl,$(FLOW_DIR)/cases/spare_clock_gated_make.log)
	@$(call expect_refusal,$(FLOW_DIR)/cases/spare_clock_gated.log,^FAIL spare flop clocks: .*$(SPARE_CASE_GROUP)_sdfrbpq_1_0/CLK traced to $(SPARE_CASE_OTHER_GROUP)_slgcp_1_0/GCLK .* not its group.s gate $(SPARE_CASE_GROUP)_slgcp_1_0/GCLK,$(call floorplan_check,$(FLOW_DIR)/cases/spare_clock_gated.def))

# the floorplan check must refuse a clock gate whose test input is not scan_en
.PHONY: check-floorplan-gate-case
check-floorplan-gate-case: $(FLOW_DIR)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOW_DIR)/cases
	@CASE_DEF=$(FLOW_DIR)/$(FLOORPLAN_STAGE).def CASE_BAD_DEF=$(FLOW_DIR)/cases/clock_gate_test_input.def \
	  $(call pnr_stage,tests/cases/clock_gate_test_input.tcl,$(FLOW_DIR)/cases/clock_gate_test_input_make.log)
	@$(call expect_refusal,$(FLOW_DIR)/cases/clock_gate_test_input.log,^FAIL clock gate test inputs: .*/SCE traced to port test_mode. not scan_en,$(call floorplan_check,$(FLOW_DIR)/cases/clock_gate_test_input.def))

# decaps before detailed routing, or with DECAP_FINAL=1 the final layout against them
DECAP_STAGE ?= 5_1_groute
DECAP_FINAL ?= 0
DECAP_CHECK_DEF = $(if $(filter 1,$(DECAP_FINAL)),$(FLOW_DIR)/7_final.def,$(FLOW_DIR)/$(DECAP_STAGE).def)
DECAP_CHECK_BEFORE = $(if $(filter 1,$(DECAP_FINAL)),$(DECAP_BEFORE_DIR)/$(DECAP_STAGE).def)
DECAP_CHECK_LOG = $(FLOW_DIR)/logs/check_decap$(if $(filter 1,$(DECAP_FINAL)),_final).log

check-decap: $(DECAP_CHECK_DEF) $(DECAP_CHECK_BEFORE) | $(FLOW_DIR)/logs
	@DECAP_DEF=$(DECAP_CHECK_DEF) DECAP_BEFORE_DEF=$(DECAP_CHECK_BEFORE) $(PNR) scripts/check_decap.tcl > $(DECAP_CHECK_LOG) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|not run|not checked|check_decap)' $(DECAP_CHECK_LOG); exit $$status

# the decap check must refuse a row piece whose free run a decap_4 fills, and a final decap moved by a site
check-decap-cases: decap-reserve-case decap-shifted-case decap-removed-case

decap-reserve-case: $(FLOW_DIR)/$(DECAP_STAGE).def
	@mkdir -p $(FLOW_DIR)/cases
	@CASE_DEF=$(FLOW_DIR)/$(DECAP_STAGE).def CASE_BAD_DEF=$(FLOW_DIR)/cases/decap_reserve_filled.def \
	  $(call pnr_stage,tests/cases/decap_reserve_filled.tcl,$(FLOW_DIR)/cases/decap_reserve_filled_make.log)
	@piece=$$(sed -n 's/^filled row \([^ ]*\) piece \([0-9]*\) .*/\1 piece \2/p' $(FLOW_DIR)/cases/decap_reserve_filled_make.log); \
	if DECAP_DEF=$(FLOW_DIR)/cases/decap_reserve_filled.def $(PNR) scripts/check_decap.tcl \
	    > $(FLOW_DIR)/cases/decap_reserve_filled.log 2>&1; then \
	  echo "FAIL: the decap check accepted a filled reserve"; exit 1; \
	elif test -n "$$piece" && grep -q "^FAIL reserve of row $$piece " $(FLOW_DIR)/cases/decap_reserve_filled.log; then \
	  echo "refused as it should: $$(grep "^FAIL reserve of row $$piece " $(FLOW_DIR)/cases/decap_reserve_filled.log)"; \
	else \
	  echo "FAIL: the decap check failed, but not on the filled piece ($$piece)"; exit 1; \
	fi

decap-shifted-case: $(FLOW_DIR)/7_final.def $(FLOW_DIR)/$(DECAP_STAGE).def
	@mkdir -p $(FLOW_DIR)/cases
	@CASE_DEF=$(FLOW_DIR)/7_final.def CASE_BAD_DEF=$(FLOW_DIR)/cases/decap_shifted.def \
	  $(call pnr_stage,tests/cases/decap_shifted.tcl,$(FLOW_DIR)/cases/decap_shifted_make.log)
	@decap=$$(sed -n 's/^shifted \(decap_[0-9]*\) .*/\1/p' $(FLOW_DIR)/cases/decap_shifted_make.log); \
	if DECAP_DEF=$(FLOW_DIR)/cases/decap_shifted.def DECAP_BEFORE_DEF=$(FLOW_DIR)/$(DECAP_STAGE).def \
	    $(PNR) scripts/check_decap.tcl > $(FLOW_DIR)/cases/decap_shifted.log 2>&1; then \
	  echo "FAIL: the decap check accepted a shifted decap"; exit 1; \
	elif test -n "$$decap" && grep -q "^FAIL decap $$decap moved:" $(FLOW_DIR)/cases/decap_shifted.log; then \
	  echo "refused as it should: $$(grep "^FAIL decap $$decap moved:" $(FLOW_DIR)/cases/decap_shifted.log)"; \
	else \
	  echo "FAIL: the decap check failed, but not on the shifted decap ($$decap)"; exit 1; \
	fi

# and a final decap removed where no cell came
.PHONY: decap-removed-case
decap-removed-case: $(FLOW_DIR)/7_final.def $(FLOW_DIR)/$(DECAP_STAGE).def
	@mkdir -p $(FLOW_DIR)/cases
	@decap=$$($(PYTHON) tests/cases/def_decap_removed.py $(FLOW_DIR)/7_final.def $(FLOW_DIR)/cases/decap_removed.def | sed -n 's/^removed //p'); \
	if DECAP_DEF=$(FLOW_DIR)/cases/decap_removed.def DECAP_BEFORE_DEF=$(FLOW_DIR)/$(DECAP_STAGE).def \
	    $(PNR) scripts/check_decap.tcl > $(FLOW_DIR)/cases/decap_removed.log 2>&1; then \
	  echo "FAIL: the decap check accepted a removed decap"; exit 1; \
	elif test -n "$$decap" && grep -q "^FAIL decap $$decap gone from .* where no cell was added" $(FLOW_DIR)/cases/decap_removed.log; then \
	  echo "refused as it should: $$(grep "^FAIL decap $$decap gone from" $(FLOW_DIR)/cases/decap_removed.log)"; \
	else \
	  echo "FAIL: the decap check failed, but not on the removed decap ($$decap)"; exit 1; \
	fi

# the final layout's decaps against those before detailed routing
.PHONY: check-decap-final
check-decap-final: $(FLOW_DIR)/7_final.def $(DECAP_BEFORE_DIR)/$(DECAP_STAGE).def
	$(MAKE) check-decap DECAP_FINAL=1

# the clock tree of the final layout by cell size, branch and power, against release 2.2's; the power
# figures come from the sign-off power check of each
TREE_POWER ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/power/instances.tsv
TREE_REFERENCE_NETLIST ?= $(ECO_FLOW_DIR)/7_final.v
TREE_REFERENCE_SPEF ?= $(ECO_FLOW_DIR)/7_final.spef
TREE_REFERENCE_POWER ?= build/signoff/etretat_hdr_140_eco/power/instances.tsv
TREE_REFERENCE_SUMMARY = $(FLOW_DIR)/reports/clock_tree_reference.txt

.PHONY: clock-tree-report
clock-tree-report: $(FLOW_DIR)/7_final.odb | $(FLOW_DIR)/logs
	@TREE_LABEL="release 2.2" TREE_NETLIST=$(TREE_REFERENCE_NETLIST) TREE_SPEF=$(TREE_REFERENCE_SPEF) \
	  TREE_POWER=$(TREE_REFERENCE_POWER) TREE_SUMMARY=$(TREE_REFERENCE_SUMMARY) \
	  $(PNR) scripts/clock_tree_report.tcl > $(FLOW_DIR)/logs/clock_tree_reference.log 2>&1 || \
	  { grep '^FAIL' $(FLOW_DIR)/logs/clock_tree_reference.log; echo "FAIL clock tree report of release 2.2"; exit 1; }
	@TREE_LABEL="$(FLOW_DIR)" TREE_POWER=$(TREE_POWER) TREE_REFERENCE=$(TREE_REFERENCE_SUMMARY) \
	  $(PNR) scripts/clock_tree_report.tcl > $(FLOW_DIR)/logs/clock_tree.log 2>&1; \
	  status=$$?; grep -vE '^(read |\[|generated-by)' $(FLOW_DIR)/logs/clock_tree.log; exit $$status

# the specification's table of clock gates, written from the RTL with the part's defines and the part's
# synthesized netlist, one table for each part; the check fails when the committed table differs or a
# gate's test input is not scan_en (test_mode for the AXI clock gate), and the case gives one gate test_mode
CLOCK_GATE_DOC = $(if $(filter xga,$(PART)),doc/clock_gates_xga.rst,doc/clock_gates.rst)
CLOCK_GATE_TABLE = $(PYTHON) scripts/clock_gate_table.py --rtl $(RTL_DIR) --top $(DESIGN) $(addprefix --define ,$(RTL_DEFINES)) \
  $(if $(filter xga,$(PART)),--title 'Clock gates of $(DESIGN)')
.PHONY: clock-gate-table clock-gate-table-check clock-gate-table-case
clock-gate-table: $(SYNTH_NETLIST)
	$(CLOCK_GATE_TABLE) $(SYNTH_NETLIST) $(CLOCK_GATE_DOC)

clock-gate-table-check: $(SYNTH_NETLIST) | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/reports
	@$(CLOCK_GATE_TABLE) $(SYNTH_NETLIST) $(FLOW_DIR)/reports/clock_gates.rst && \
	  if cmp -s $(FLOW_DIR)/reports/clock_gates.rst $(CLOCK_GATE_DOC); then \
	    echo "clock gate table: $(CLOCK_GATE_DOC) is this netlist's"; \
	  else diff $(CLOCK_GATE_DOC) $(FLOW_DIR)/reports/clock_gates.rst | head -10; \
	    echo "FAIL clock gate table: $(CLOCK_GATE_DOC) differs from this netlist's (make clock-gate-table)"; exit 1; fi

clock-gate-table-case: $(SYNTH_NETLIST) | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@awk '/sg13g2_slgcp_1 .u_blur.u_datapath_gate.u_cell/ {inside = 1} inside && /\.SCE\(scan_en\)/ {sub(/scan_en/, "test_mode"); inside = 0} {print}' \
	  $(SYNTH_NETLIST) > $(FLOW_DIR)/cases/clock_gate_test_mode.v
	@$(call expect_refusal,$(FLOW_DIR)/cases/clock_gate_table_test_mode.log,^FAIL u_blur.u_datapath_gate.u_cell: test input test_mode. wants scan_en,$(CLOCK_GATE_TABLE) $(FLOW_DIR)/cases/clock_gate_test_mode.v $(FLOW_DIR)/cases/clock_gates.rst)

# power of the signed-off layout by group, unit, register class and clock tree, from each grade's
# sign-off power check, against release 2.2 (run 26); the derivative has no earlier release to compare
ifeq ($(PART),xga)
POWER_GRADES = 115:etretat_hdr_xga
POWER_REFERENCE =
else
POWER_GRADES = 140:etretat_hdr_140 115:etretat_hdr
POWER_REFERENCE = --reference runs/power_release22_$$mhz.json
endif
.PHONY: power-report
power-report: $(FLOW_DIR)/7_final.v
	@mkdir -p $(FLOW_DIR)/reports
	@status=0; for grade in $(POWER_GRADES); do \
	  mhz=$${grade%%:*}; run=build/signoff/$${grade#*:}; \
	  $(PYTHON) scripts/power_breakdown.py $$run/power/instances.tsv $(FLOW_DIR)/7_final.v --report $$run/report.json \
	    --label "release $(RELEASE) at $$mhz MHz" $(POWER_REFERENCE) \
	    > $(FLOW_DIR)/reports/power_$$mhz.txt || status=1; \
	  head -12 $(FLOW_DIR)/reports/power_$$mhz.txt; \
	done; exit $$status

# spare cells of the final layout for the hand-off
spare-list: $(FLOW_DIR)/7_final.def
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff/spare_list.py $(FLOW_DIR)/7_final.def $(HANDOFF_DIR)/$(DESIGN)_spares.txt
