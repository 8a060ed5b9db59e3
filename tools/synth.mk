# synthesis, approved-list audit, equivalence and reset simulation; included by tools/tools.mk

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
TCLSH ?= tclsh
PYTHON ?= python3

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the part's wide macro: 512x64 in the product, 256x64 in the derivative (PART=xga)
WIDE_MACRO = $(if $(filter xga,$(PART)),RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
OTHER_WRAPPER = $(if $(filter xga,$(PART)),rtl/hdr_sram_512x64.sv,rtl/hdr_sram_256x64.sv)
SLOW_MACRO_LIBS = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(WIDE_MACRO)_slow_1p08V_125C.lib
# the simulator's and the reference's defines
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES))
REF_DEFINES = $(addprefix -D ,$(RTL_DEFINES))
# the committed RTL, or an ECO's patched copy (RTL_DIR), file for file
RTL_DIR ?= rtl
TB_DIR ?= tb
DESIGN_JSON ?= design.json
RTL_SOURCES = $(patsubst rtl/%,$(RTL_DIR)/%,rtl/hdr_pkg.sv $(filter-out rtl/hdr_pkg.sv $(OTHER_WRAPPER),$(sort $(wildcard rtl/*.sv))))
# stand-ins for units that have not landed; for runs in a scratch FLOW_DIR only
SYNTH_EXTRA ?=

SYNTH_LOG = $(FLOW_DIR)/logs/1_synth.log
SYNTH_STAGES = $(FLOW_DIR)/1_synth_stages
SYNTH_INPUTS = $(RTL_SOURCES) $(SYNTH_EXTRA) $(FUNC_SDC) tools/synth.tcl scripts/dont_use.tcl \
  $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)

synth_stamp = $(MD5) $(1) > $@.new; $(GATESYN) --version >> $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# approved list
# The list is derived on every run and rewritten only when it changes.
$(DONT_USE_FILE): scripts/dont_use.tcl $(SLOW_CELL_LIB) FORCE
	@mkdir -p $(dir $@)
	$(TCLSH) scripts/dont_use.tcl $(SLOW_CELL_LIB) $@

audit_cells = $(PYTHON) scripts/audit_cells.py --dont-use $(DONT_USE_FILE) --report $(2) $(1)

.PHONY: audit equiv-synth equiv-flow equiv-case reset-sim script-cases

# every netlist and DEF of the flow folder
audit: $(DONT_USE_FILE) | $(FLOW_DIR)/logs
	$(call audit_cells,$(wildcard $(SYNTH_NETLIST) $(FLOW_DIR)/*.v $(FLOW_DIR)/*.def),$(FLOW_DIR)/logs/audit.txt)

# synthesis
$(FLOW_DIR)/1_synth.md5: $(SYNTH_INPUTS) FORCE | $(FLOW_DIR)/logs
	@$(call synth_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(FLOW_DIR)/1_synth.md5 $(DONT_USE_FILE)
	SYNTH_PART=$(PART) SYNTH_RTL_DIR=$(RTL_DIR) $(GATESYN) tools/synth.tcl $(FLOW_DIR) $(SYNTH_EXTRA) > $(SYNTH_LOG) 2>&1 || { tail -20 $(SYNTH_LOG); exit 1; }
	@grep -E 'FLOW-04[012]' $(SYNTH_LOG) || true
	@cat $(FLOW_DIR)/reports/synth_summary.txt
	$(call audit_cells,$@,$(FLOW_DIR)/logs/1_synth_audit.txt)

# equivalence
# eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the real folder
# of build/ with its inputs in in/.
EQ_DIR = $(FLOW_DIR)/eqcheck
EQ_REF = $(GATESYN) ref --top $(DESIGN) $(REF_DEFINES) --lib $(SLOW_CELL_LIB) $(addprefix --lib ,$(SLOW_MACRO_LIBS))

# eq_run JOB: write the job and run it; only exit 0 passes
# The reference's unknowns are never taken as don't-care: a finding of x, an undriven net or a case
# pragma fails the job before it runs.
eq_run = if grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' $(EQ_DIR)/$(1)/in/ref.findings; then \
    echo "eqcheck $(1): the reference holds unknowns, see $(EQ_DIR)/$(1)/in/ref.findings"; exit 1; fi; \
  sed -e 's|@KIT_REF@|$(KIT_REF)|g; s|@TOP@|$(DESIGN)|g; s|@WIDE_MACRO@|$(WIDE_MACRO)|g' tools/eqcheck/job.yaml > $(EQ_DIR)/$(1)/job.yaml && \
  ( cd $$(realpath $(EQ_DIR)/$(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep Verdict eqcheck.out || tail -20 eqcheck.out; echo "eqcheck $(1): exit $$status"; test $$status -eq 0 )

equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	$(EQ_REF) -o $(EQ_DIR)/synth/in/ref.v --findings $(EQ_DIR)/synth/in/ref.findings \
	  $(RTL_SOURCES) $(SYNTH_EXTRA) > $(EQ_DIR)/synth/ref.log 2>&1 || { tail -20 $(EQ_DIR)/synth/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/synth/in/stages
	$(call eq_run,synth)

# a copy of the synthesized netlist with one AND turned into an OR must be refused
equiv-case: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/case
	mkdir -p $(EQ_DIR)/case/in
	$(EQ_REF) -o $(EQ_DIR)/case/in/ref.v --findings $(EQ_DIR)/case/in/ref.findings \
	  $(RTL_SOURCES) $(SYNTH_EXTRA) > $(EQ_DIR)/case/ref.log 2>&1
	sed -e '0,/sg13g2_and2_2 /s//sg13g2_or2_2 /' $(SYNTH_NETLIST) > $(EQ_DIR)/case/in/net.v
	! cmp -s $(SYNTH_NETLIST) $(EQ_DIR)/case/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/case/in/stages
	if ( $(call eq_run,case) ) > $(EQ_DIR)/case/refusal.log 2>&1; then echo "FAIL: eqcheck accepted the altered netlist"; exit 1; \
	  elif grep -q '^eqcheck case: exit [1-9]' $(EQ_DIR)/case/refusal.log; then echo "refused as it should: $(EQ_DIR)/case"; \
	  else cat $(EQ_DIR)/case/refusal.log; echo "FAIL: the job stopped before eqcheck judged the netlist"; exit 1; fi

# the last netlist of the CI flow has its chains stitched, so the scan outputs leave both sides
FLOW_NETLIST ?= $(FLOW_DIR)/3_place.v

equiv-flow: $(FLOW_NETLIST)
	rm -rf $(EQ_DIR)/flow
	mkdir -p $(EQ_DIR)/flow/in
	$(EQ_REF) --remove-port scan_out -o $(EQ_DIR)/flow/in/ref.v --findings $(EQ_DIR)/flow/in/ref.findings \
	  $(RTL_SOURCES) $(SYNTH_EXTRA) > $(EQ_DIR)/flow/ref.log 2>&1 || { tail -20 $(EQ_DIR)/flow/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_output.py $(FLOW_NETLIST) $(EQ_DIR)/flow/in/net.v scan_out
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/flow/in/stages
	$(call eq_run,flow)

# reset simulation
RESET_SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(WIDE_MACRO).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_SIM = $(POPPY) sim -nospecify --top reset_tb --seed 1 $(SIM_DEFINES) scripts/reset_sim/reset_tb.sv $(RESET_SIM_MODELS)

reset-sim: $(SYNTH_NETLIST) | $(FLOW_DIR)/logs
	$(RESET_SIM) $(SYNTH_NETLIST) > $(FLOW_DIR)/logs/reset_sim.log 2>&1; \
	  status=$$?; tail -3 $(FLOW_DIR)/logs/reset_sim.log; \
	  test $$status -eq 0 && grep -q '^RESET_SIM PASS' $(FLOW_DIR)/logs/reset_sim.log

# bad inputs that each of these checks must refuse
# expect_fail LOG,COMMAND[,MESSAGE]: passes only when COMMAND fails, and with MESSAGE only when its output
# holds that text
expect_fail = if $(2) > $(1) 2>&1; then echo "FAIL: accepted, see $(1)"; exit 1; \
  $(if $(3),$(call refused_for,$(1),$(3)),else echo "refused as it should: $(1)";) fi
refused_for = elif grep -qF -- '$(2)' $(1); then echo "refused as it should: $$(grep -F -m 1 -- '$(2)' $(1))"; \
  else echo "FAIL: refused, but not for '$(2)', see $(1)"; exit 1;

script-cases: $(DONT_USE_FILE) | $(FLOW_DIR)/logs
	@mkdir -p $(FLOW_DIR)/cases
	@$(call expect_fail,$(FLOW_DIR)/cases/dont_use_no_cells.log,$(TCLSH) scripts/dont_use.tcl tests/cases/dont_use_no_cells.lib $(FLOW_DIR)/cases/no_cells.txt,dont_use: no cell found in)
	@$(call expect_fail,$(FLOW_DIR)/cases/dont_use_no_mux4.log,$(TCLSH) scripts/dont_use.tcl tests/cases/dont_use_no_mux4.lib $(FLOW_DIR)/cases/no_mux4.txt,dont_use: rule mux4 matches no cell)
	@$(call expect_fail,$(FLOW_DIR)/cases/audit_barred_cells.log,$(call audit_cells,tests/cases/audit_barred_cells.v,$(FLOW_DIR)/cases/audit_barred_cells.txt),2 instances off the approved list)
	@$(call expect_fail,$(FLOW_DIR)/cases/audit_not_understood.log,$(call audit_cells,tests/cases/audit_not_understood.v,$(FLOW_DIR)/cases/audit_not_understood.txt),statement not understood)
	@$(call expect_fail,$(FLOW_DIR)/cases/reset_sim_unreset_output.log,$(RESET_SIM) tests/cases/reset_sim_unreset_output.v,RESET_SIM FAIL: a control output was unknown)

# size survey: synthesis at each bin count, and the sign-off command's cell count of each netlist
BINS_SURVEY = 12 13 14 15 16
BINS_DIR = build/bins

.PHONY: synth-bins
synth-bins: $(DONT_USE_FILE)
	@for bins in $(BINS_SURVEY); do \
	  dir=$(BINS_DIR)/$$bins; mkdir -p $$dir/logs; \
	  SYNTH_BINS=$$bins $(GATESYN) tools/synth.tcl $$dir > $$dir/logs/1_synth.log 2>&1 || { tail -20 $$dir/logs/1_synth.log; exit 1; }; \
	  printf 'include = ["signoff/etretat_hdr.limits.toml"]\ndesign = "design.json"\n\n[files]\nsynth = "%s"\n\n[[macro]]\nname = "RM_IHPSG13_1P_256x32_c2_bm_bist"\n\n[[macro]]\nname = "RM_IHPSG13_1P_512x64_c2_bm_bist"\n' \
	    $$dir/1_synth.v > $$dir/etretat_hdr.toml; \
	  $(SIGNOFF) run $$dir/etretat_hdr.toml --only size --out $$dir/size > $$dir/logs/size.log 2>&1; \
	  grep -q '^PASS  size' $$dir/logs/size.log || { cat $$dir/logs/size.log; exit 1; }; \
	done
	$(PYTHON) scripts/bins_survey.py $(BINS_DIR) $(BINS_SURVEY)

# cell count by unit
# The units are kept as modules, so the count differs a little from the flat netlist. The run goes beside the
# flow, on half its threads.
UNITS_DIR = $(PART_DIR)/units
UNITS_THREADS = 4
UNITS_BREAKDOWN = $(PYTHON) scripts/unit_breakdown.py

.PHONY: synth-units unit-breakdown-cases
synth-units:
	@mkdir -p $(UNITS_DIR)/logs
	SYNTH_PART=$(PART) SYNTH_KEEP_UNITS=1 SYNTH_THREADS=$(UNITS_THREADS) $(GATESYN) tools/synth.tcl $(UNITS_DIR) $(SYNTH_EXTRA) \
	  > $(UNITS_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(UNITS_DIR)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(UNITS_DIR)/logs/1_synth.log || true
	@cat $(UNITS_DIR)/reports/synth_summary.txt
	$(UNITS_BREAKDOWN) --liberty $(SLOW_CELL_LIB) --rst $(UNITS_DIR)/reports/synth_cells.txt $(UNITS_DIR)/1_synth.v \
	  > $(UNITS_DIR)/unit_breakdown.rst
	$(UNITS_BREAKDOWN) --liberty $(SLOW_CELL_LIB) $(UNITS_DIR)/reports/synth_cells.txt $(UNITS_DIR)/1_synth.v

UNIT_TOTAL_REASON = tests/cases/unit_breakdown_total.txt: the parts do not add up to the design
UNIT_GARBLED_REASON = tests/cases/unit_breakdown_garbled.txt:7: line not understood

unit-breakdown-cases:
	@mkdir -p $(UNITS_DIR)/cases
	@$(call expect_fail,$(UNITS_DIR)/cases/unit_breakdown_total.log,$(UNITS_BREAKDOWN) \
	  tests/cases/unit_breakdown_total.txt tests/cases/unit_breakdown_top.v,$(UNIT_TOTAL_REASON))
	@$(call expect_fail,$(UNITS_DIR)/cases/unit_breakdown_garbled.log,$(UNITS_BREAKDOWN) \
	  tests/cases/unit_breakdown_garbled.txt tests/cases/unit_breakdown_top.v,$(UNIT_GARBLED_REASON))
	@$(call expect_fail,$(UNITS_DIR)/cases/unit_breakdown_no_twin.log,$(UNITS_BREAKDOWN) --liberty \
	  tests/cases/dont_use_no_cells.lib tests/cases/unit_breakdown_total.txt tests/cases/unit_breakdown_top.v,no area for sg13g2_dfrbp_1)

# a short bench run at another bin count, so that the parameter stays buildable: make bench-bins BENCH_BINS=16
BENCH_BINS ?= 16
BENCH_BINS_TESTS = extremes bin_edges
BENCH_SOURCES = $(RTL_SOURCES) $(TB_DIR)/hdr_model_pkg.sv $(TB_DIR)/etretat_hdr_tb.sv

.PHONY: bench-bins
bench-bins: | $(FLOW_DIR)/logs
	@status=0; for test in $(BENCH_BINS_TESTS); do \
	  log=$(FLOW_DIR)/logs/bench_bins$(BENCH_BINS)_$$test.log; \
	  $(POPPY) sim -nospecify --top etretat_hdr_tb --seed 1 +define+HDR_BINS=$(BENCH_BINS) $(SIM_DEFINES) $(RESET_SIM_MODELS) \
	    $(BENCH_SOURCES) +test=$$test > $$log 2>&1 || status=1; \
	  echo "bins $(BENCH_BINS), test $$test: $$(grep -E 'BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  grep -q 'BENCH PASS' $$log || status=1; \
	done; exit $$status

# Every run of the bench in the four-state simulator, where an unknown output pixel fails the run. Verilator,
# which the sign-off command uses, holds no unknowns.
FOUR_STATE_DIR = $(FLOW_DIR)/four_state
BENCH_RUNS = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)

.PHONY: bench-four-state
bench-four-state: | $(FLOW_DIR)/logs
	@rm -rf $(FOUR_STATE_DIR); mkdir -p $(FOUR_STATE_DIR)
	@$(BENCH_RUNS) > $(FOUR_STATE_DIR)/runs.txt
	@status=0; run=0; while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(FOUR_STATE_DIR)/run_$$run.log; \
	  $(POPPY) sim -nospecify --top etretat_hdr_tb --seed 1 $(SIM_DEFINES) $(RESET_SIM_MODELS) $(BENCH_SOURCES) $$plusargs > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ]; then result="FAIL ($${verdict:-no verdict})"; status=1; else result=pass; fi; \
	  echo "four-state $$plusargs: $$result, $$(grep -c 'unknown' $$log) lines naming unknowns"; \
	done < $(FOUR_STATE_DIR)/runs.txt; \
	echo "bench-four-state: exit $$status"; exit $$status

# A copy of the RTL without the zero tags of release 1.1 must fail the bad geometry run, on pixels that
# should have left as 0, and on nothing else.
FOUR_STATE_CASE_DIR = $(FLOW_DIR)/four_state_case
FOUR_STATE_CASE_PATCH = tests/cases/bench_four_state_no_zero_tag.patch
FOUR_STATE_CASE_TEST = bad_geometry
FOUR_STATE_CASE_SOURCES = $(addprefix $(FOUR_STATE_CASE_DIR)/rtl/,$(notdir $(RTL_SOURCES))) $(TB_DIR)/hdr_model_pkg.sv $(TB_DIR)/etretat_hdr_tb.sv
ZEROED_MISMATCH = out_pixel [0-9]+, expected 0 \(zeroed\)
UNKNOWN_PIXEL = out_pixel [01xz]+ unknown at|out_pixel unknown at

.PHONY: bench-four-state-case
bench-four-state-case: | $(FLOW_DIR)/logs
	@rm -rf $(FOUR_STATE_CASE_DIR); mkdir -p $(FOUR_STATE_CASE_DIR)/rtl
	@cp $(RTL_SOURCES) $(FOUR_STATE_CASE_DIR)/rtl/
	@patch -s -d $(FOUR_STATE_CASE_DIR) -p1 < $(FOUR_STATE_CASE_PATCH)
	@$(BENCH_RUNS) | grep -E '^\+test=([a-z_]+,)*$(FOUR_STATE_CASE_TEST)(,| |$$)' > $(FOUR_STATE_CASE_DIR)/run.txt; \
	  test "$$(wc -l < $(FOUR_STATE_CASE_DIR)/run.txt)" -eq 1 || \
	  { echo "FAIL: design.json holds no single bench run of $(FOUR_STATE_CASE_TEST)"; exit 1; }
	@plusargs=$$(cat $(FOUR_STATE_CASE_DIR)/run.txt); log=$(FOUR_STATE_CASE_DIR)/run.log; \
	  $(POPPY) sim -nospecify --top etretat_hdr_tb --seed 1 $(SIM_DEFINES) $(RESET_SIM_MODELS) $(FOUR_STATE_CASE_SOURCES) $$plusargs > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  zeroed=$$(grep -cE '$(ZEROED_MISMATCH)' $$log); \
	  unknown=$$(grep -cE '$(UNKNOWN_PIXEL)' $$log); \
	  other=$$(grep -E '^ERROR' $$log | grep -cvE '$(ZEROED_MISMATCH)|$(UNKNOWN_PIXEL)'); \
	  if [ "$$verdict" = "BENCH PASS" ]; then echo "FAIL: four-state $$plusargs passed without the zero tags, see $$log"; exit 1; \
	  elif [ -z "$$verdict" ]; then tail -5 $$log; echo "FAIL: four-state $$plusargs gave no verdict, see $$log"; exit 1; \
	  elif [ "$$zeroed" -eq 0 ] || [ "$$other" -ne 0 ]; then \
	    echo "FAIL: four-state $$plusargs failed, but not on the zeroed pixels alone ($$zeroed zeroed, $$other other errors), see $$log"; exit 1; \
	  else echo "refused as it should: four-state $$plusargs, $$verdict, printed: $$zeroed zeroed pixels that differ, $$unknown lines naming unknown pixels"; fi

# Clock gates that close too early must fail the locked bench in the four-state simulator: the blur's
# datapath gate without its hold for the steps in flight, the table port's and the AXI slave's gates on
# their access enables alone, and the slice's grid fetch held on the frame's grid-valid decision. Each
# case is a patch of the RTL, the bench run that holds the named test, and a message it must print.
GATING_CASE_DIR = $(FLOW_DIR)/gating_cases
gating_case = rm -rf $(GATING_CASE_DIR)/$(1); mkdir -p $(GATING_CASE_DIR)/$(1)/rtl; \
  cp $(RTL_SOURCES) $(GATING_CASE_DIR)/$(1)/rtl/; \
  patch -s -d $(GATING_CASE_DIR)/$(1) -p1 < tests/cases/$(1).patch || { echo "FAIL $(1): the patch does not apply"; exit 1; }; \
  plusargs=$$($(BENCH_RUNS) | grep -E '^\+test=([a-z_]+,)*$(2)(,| |$$)' | head -1); \
  test -n "$$plusargs" || { echo "FAIL $(1): design.json holds no bench run of $(2)"; exit 1; }; \
  log=$(GATING_CASE_DIR)/$(1)/run.log; \
  $(POPPY) sim -nospecify --top etretat_hdr_tb --seed 1 $(SIM_DEFINES) $(RESET_SIM_MODELS) \
    $(addprefix $(GATING_CASE_DIR)/$(1)/rtl/,$(notdir $(RTL_SOURCES))) $(TB_DIR)/hdr_model_pkg.sv $(TB_DIR)/etretat_hdr_tb.sv \
    $$plusargs > $$log 2>&1; \
  if grep -q '^BENCH PASS' $$log; then echo "FAIL $(1): the bench passed $$plusargs"; exit 1; \
  elif ! grep -q '^BENCH FAIL' $$log; then tail -3 $$log; echo "FAIL $(1): no verdict, see $$log"; exit 1; \
  elif grep -qE '$(3)' $$log; then echo "refused as it should: $(1), $$plusargs: $$(grep -m1 -E '$(3)' $$log)"; \
  else grep -m3 ERROR $$log; echo "FAIL $(1): the bench failed, but without '$(3)', see $$log"; exit 1; fi

.PHONY: gating-cases
gating-cases: | $(FLOW_DIR)/logs
	@status=0; \
	( $(call gating_case,gate_blur_no_hold,workload,frame 1) ) || status=1; \
	( $(call gating_case,gate_table_port_request_only,axi,table 0 word 1 reads) ) || status=1; \
	( $(call gating_case,gate_slave_no_bvalid,axi,write response without a write) ) || status=1; \
	( $(call gating_case,gate_grid_fetch_on_grid_valid,workload,frame 1 .0. 0.. pixel 0 of its line: out_pixel) ) || status=1; \
	exit $$status
