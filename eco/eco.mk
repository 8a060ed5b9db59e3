# metal-only change stages, on the routed layout in BASE_FLOW_DIR; included by the Makefile with ECO=1
# A change names its RTL and bench patches (ECO_PATCHES), its change list and its configurations.

ECO_PATCHES ?=
ECO_SOURCE_IN = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json scripts/eco/source_design.py
# the released final DEF of the part
BASE_DIGEST ?= $(if $(filter xga,$(PART)),$(XGA_DEF_DIGEST),eco/release_3_0_final_def.md5)

# patched copy of the sources
$(FLOW_DIR)/0_source.md5: $(ECO_SOURCE_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(ECO_SOURCE_IN))

$(DESIGN_JSON): $(FLOW_DIR)/0_source.md5
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco/source_design.py $(ECO_SOURCE)

$(RTL_SOURCES) $(TB_DIR)/hdr_model_pkg.sv $(TB_DIR)/etretat_hdr_tb.sv: $(DESIGN_JSON) ;

.PHONY: eco-source base-layout base-digest base-digest-case
eco-source: $(DESIGN_JSON)

# the base layout, rebuilt by its own rules when its inputs change
BASE_FILES = $(addprefix $(BASE_FLOW_DIR)/,1_synth.v 5_1_groute.odb 5_1_groute.def 7_final.odb 7_final.def \
  7_final.v 7_final.gds pin_order.txt)
$(BASE_FILES): base-layout ;

base-layout:
	$(MAKE) ECO= FLOW_DIR=$(BASE_FLOW_DIR) SYNTH_NETLIST=$(BASE_FLOW_DIR)/1_synth.v finish

# The change is made only on the layout that was released: the rebuilt final DEF must give that
# release's digest. GDS files carry a time stamp and are compared by XOR.
CHECK_DIGEST = $(PYTHON) scripts/eco/check_digest.py $(BASE_DIGEST)

$(FLOW_DIR)/base_digest.txt: $(BASE_FLOW_DIR)/7_final.def $(BASE_DIGEST) scripts/eco/check_digest.py FORCE | $(FLOW_DIR)/logs
	@$(CHECK_DIGEST) $< > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -ne 0 ]; then rm -f $@.new $@; exit 1; fi; \
	  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

base-digest: $(FLOW_DIR)/base_digest.txt

# a base DEF with one cell moved by a site must be refused
base-digest-case: $(BASE_FLOW_DIR)/7_final.def | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(PYTHON) tests/cases/def_cell_moved.py $< $(FLOW_DIR)/cases/base_moved.def
	@$(call expect_refusal,$(FLOW_DIR)/cases/base_digest_moved.log,FAIL base digest: $(FLOW_DIR)/cases/base_moved.def gives,$(CHECK_DIGEST) $(FLOW_DIR)/cases/base_moved.def)

# the spares connected on the routed database, then the changed nets routed in a scratch session
# with every other net held, and their wiring spliced into the connected DEF
CONNECT_IN = $(BASE_FLOW_DIR)/7_final.odb $(FLOW_DIR)/base_digest.txt $(ECO_CHANGE_LIST) flow/spare_connect.tcl $(COMMON)
SPLICE_IN = $(FLOW_DIR)/6_1_connect.odb flow/spare_route.tcl scripts/eco/splice_def.py $(COMMON)
SPARE_FINISH_IN = $(FLOW_DIR)/6_2_splice.def flow/spare_finish.tcl flow/spare_timing.tcl \
  scripts/eco/spare_timing_compare.py $(ECO_CHANGE_LIST) $(BASE_FLOW_DIR)/7_final.def $(COMMON)

$(FLOW_DIR)/6_1_connect.md5: $(CONNECT_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(CONNECT_IN))

$(FLOW_DIR)/6_1_connect.odb: $(FLOW_DIR)/6_1_connect.md5
	ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) $(call pnr_stage,flow/spare_connect.tcl,$(FLOW_DIR)/logs/6_1_connect.log)
	@grep -E '^(spare_connect|FAIL)' $(FLOW_DIR)/logs/6_1_connect.log

$(FLOW_DIR)/6_1_connect.def $(FLOW_DIR)/6_1_changed_nets.txt: $(FLOW_DIR)/6_1_connect.odb ;

$(FLOW_DIR)/6_2_splice.md5: $(SPLICE_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(SPLICE_IN))

$(FLOW_DIR)/6_2_splice.def: $(FLOW_DIR)/6_2_splice.md5
	ECO_CONNECTED_DEF=$(FLOW_DIR)/6_1_connect.def ECO_CHANGED_NETS=$(FLOW_DIR)/6_1_changed_nets.txt \
	  ECO_SCRATCH_DEF=$(FLOW_DIR)/6_2_scratch.def $(call pnr_stage,flow/spare_route.tcl,$(FLOW_DIR)/logs/6_2_route.log)
	$(PYTHON) scripts/eco/splice_def.py $(FLOW_DIR)/6_1_connect.def $(FLOW_DIR)/6_2_scratch.def \
	  $(FLOW_DIR)/6_1_changed_nets.txt $@ > $(FLOW_DIR)/logs/6_2_splice.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_2_splice.log; exit 1; }
	@tail -3 $(FLOW_DIR)/logs/6_2_splice.log

# the spliced layout checked and written as the final one, then its timing against the base
SPARE_TIMING = $(FLOW_DIR)/reports/spare_timing
$(FLOW_DIR)/7_final.md5: $(SPARE_FINISH_IN) FORCE | $(FLOW_DIR)/logs
	@$(call content_stamp,$(SPARE_FINISH_IN))

$(FLOW_DIR)/7_final.odb: $(FLOW_DIR)/7_final.md5
	$(call pnr_stage,flow/spare_finish.tcl,$(FLOW_DIR)/logs/7_final.log)
	@grep -E '^(final|FAIL)' $(FLOW_DIR)/logs/7_final.log
	@mkdir -p $(FLOW_DIR)/reports
	TIMING_DB=$(BASE_FLOW_DIR)/7_final.def TIMING_REPORT=$(SPARE_TIMING)_base.txt ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) \
	  $(call pnr_stage,flow/spare_timing.tcl,$(FLOW_DIR)/logs/spare_timing_base.log)
	TIMING_DB=$@ TIMING_REPORT=$(SPARE_TIMING)_140.txt ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) ECO_CHANGED_NETS=$(FLOW_DIR)/6_1_changed_nets.txt \
	  $(call pnr_stage,flow/spare_timing.tcl,$(FLOW_DIR)/logs/spare_timing_140.log)
	TIMING_DB=$@ TIMING_REPORT=$(SPARE_TIMING)_115.txt ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) TIMING_HOLD=0 \
	  CLOCK_PERIOD_NS=$$($(PYTHON) scripts/handoff/grade_clocks.py $(GRADE_LIMITS_115) func clk) \
	  $(call pnr_stage,flow/spare_timing.tcl,$(FLOW_DIR)/logs/spare_timing_115.log)
	$(PYTHON) scripts/eco/spare_timing_compare.py $(SPARE_TIMING)_base.txt $(SPARE_TIMING)_140.txt \
	  $(SPARE_TIMING)_115.txt > $(FLOW_DIR)/logs/spare_timing.log 2>&1; status=$$?; cat $(FLOW_DIR)/logs/spare_timing.log; \
	  test $$status -eq 0

# own checks of the changed layout
ECO_SIGNOFF_SCRIPTS = audit equiv-synth equiv-flow reset-sim reset-sim-final script-cases unit-breakdown-cases \
  scan-sim-final scan-sim-case scan-order hand-mutants check-floorplan check-floorplan-spare-cases \
  sram-clock-offset sram-clock-offset-lead-case path-classes-grades path-classes-hold-case check-floorplan-change-list-case \
  structure-breakdown \
  structure-breakdown-cases handoff-check handoff-case hold-modes hold-modes-case check-decap-final base-digest-case \
  change-list-check change-list-cases spare-timing-case splice-case gds-xor gds-xor-case bench-four-state \
  bench-four-state-case base-cases

bench-four-state bench-four-state-case hand-mutants reset-sim: $(DESIGN_JSON)

.PHONY: reset-sim-final scan-order path-classes-grades spare-timing-case base-cases

reset-sim-final: $(FLOW_DIR)/7_final.v | $(FLOW_DIR)/logs
	$(RESET_SIM) $< > $(FLOW_DIR)/logs/reset_sim_final.log 2>&1; \
	  status=$$?; tail -3 $(FLOW_DIR)/logs/reset_sim_final.log; \
	  test $$status -eq 0 && grep -q '^RESET_SIM PASS' $(FLOW_DIR)/logs/reset_sim_final.log

# the chains of the changed layout, traced from its netlist, in the base layout's order
BASE_CHAIN_DIR = $(SCAN_SIM_ROOT)/base
scan-order: scan-sim-final $(BASE_FLOW_DIR)/7_final.v
	@mkdir -p $(BASE_CHAIN_DIR)
	@$(PYTHON) scripts/scan_sim/scan_chains.py $(addprefix --models ,$(SCAN_SIM_MODELS)) \
	  --chain-report $(SCAN_CHAIN_REPORT) --plusargs $(BASE_CHAIN_DIR)/chains.f --order $(BASE_CHAIN_DIR)/chains.txt \
	  $(BASE_FLOW_DIR)/7_final.v > $(BASE_CHAIN_DIR)/scan_chains.log 2>&1 || { tail -5 $(BASE_CHAIN_DIR)/scan_chains.log; exit 1; }
	@if cmp -s $(BASE_CHAIN_DIR)/chains.txt $(SCAN_SIM_ROOT)/7_final/chains.txt; then \
	  echo "scan order: $$(wc -l < $(BASE_CHAIN_DIR)/chains.txt) lines, the changed layout's chains are the base layout's"; \
	else echo "FAIL scan order: the chains differ from the base layout's"; \
	  diff $(BASE_CHAIN_DIR)/chains.txt $(SCAN_SIM_ROOT)/7_final/chains.txt | head -10; exit 1; fi

# a report whose new path holds 0.05 ns must be refused
spare-timing-case: $(FLOW_DIR)/7_final.odb
	@mkdir -p $(FLOW_DIR)/cases
	@awk 'BEGIN {done = 0} /^new hold func fast / && !done {$$5 = "0.0500"; done = 1} {print}' \
	  $(SPARE_TIMING)_140.txt > $(FLOW_DIR)/cases/spare_timing_short.txt
	@$(call expect_refusal,$(FLOW_DIR)/cases/spare_timing_short.log,FAIL new path hold +0.0500 ns under 0.08 ns in func at fast,$(PYTHON) scripts/eco/spare_timing_compare.py $(SPARE_TIMING)_base.txt $(FLOW_DIR)/cases/spare_timing_short.txt)

# bad inputs of the base checks, on the base layout
base-cases:
	$(MAKE) ECO= FLOW_DIR=$(BASE_FLOW_DIR) SYNTH_NETLIST=$(BASE_FLOW_DIR)/1_synth.v -k check-floorplan-case \
	  sram-clock-offset-case path-classes-case check-decap-cases

# the path classes at each grade, the change's own paths a class of their own
path_classes_grade = PATH_STAGE=7_final PATH_REPORT=$(FLOW_DIR)/reports/path_classes_$(1).txt \
  CLOCK_PERIOD_NS=$$($(PYTHON) scripts/handoff/grade_clocks.py $(GRADE_LIMITS_$(1)) func clk) \
  $(PNR) scripts/path_classes.tcl > $(FLOW_DIR)/logs/path_classes_$(1).log 2>&1 || status=1; \
  echo "grade $(1):"; grep -E '^(path classes|FAIL|[a-zA-Z].* ns  )' $(FLOW_DIR)/logs/path_classes_$(1).log;

path-classes-grades: $(FLOW_DIR)/7_final.odb
	@mkdir -p $(FLOW_DIR)/reports
	@status=0; $(call path_classes_grade,140) $(call path_classes_grade,115) exit $$status

# the splice must refuse a changed net routed on Metal5
.PHONY: splice-case
splice-case: | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(call expect_refusal,$(FLOW_DIR)/cases/splice_metal5.log,changed nets routed on Metal5 or above: eco_test,$(PYTHON) scripts/eco/splice_def.py tests/cases/splice_metal5_connected.def tests/cases/splice_metal5_scratch.def tests/cases/splice_metal5_changed.txt $(FLOW_DIR)/cases/splice_metal5.def)

# the masks that the change touches: the base GDS and the changed one, layer by layer
GDS_XOR = $(KLAYOUT) -r scripts/gds_xor.py -rd top=$(DESIGN)
.PHONY: gds-xor gds-xor-case

gds-xor: $(FLOW_DIR)/7_final.gds $(BASE_FLOW_DIR)/7_final.gds | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/reports
	@$(GDS_XOR) -rd base_gds=$(BASE_FLOW_DIR)/7_final.gds -rd new_gds=$(FLOW_DIR)/7_final.gds \
	  -rd report=$(FLOW_DIR)/reports/gds_xor.txt > $(FLOW_DIR)/logs/gds_xor.log 2>&1; status=$$?; \
	  cat $(FLOW_DIR)/reports/gds_xor.txt 2>/dev/null || tail -5 $(FLOW_DIR)/logs/gds_xor.log; exit $$status

# a copy of the base GDS with one cell moved must fail on the base layers
gds-xor-case: $(BASE_FLOW_DIR)/7_final.gds | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(KLAYOUT) -r tests/cases/gds_moved_cell.py -rd source=$< -rd target=$(FLOW_DIR)/cases/gds_moved_cell.gds \
	  > $(FLOW_DIR)/cases/gds_moved_cell_make.log 2>&1 || { tail -5 $(FLOW_DIR)/cases/gds_moved_cell_make.log; exit 1; }
	@$(call expect_refusal,$(FLOW_DIR)/cases/gds_xor_moved.log,FAIL: base layers differ: Activ.drawing,$(GDS_XOR) -rd base_gds=$< -rd new_gds=$(FLOW_DIR)/cases/gds_moved_cell.gds -rd report=$(FLOW_DIR)/cases/gds_xor_moved.txt)
