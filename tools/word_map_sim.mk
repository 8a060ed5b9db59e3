# word-map simulation: the bench's runs with a monitor on every macro's A_MEN, A_WEN and A_ADDR, in the part
# that PART selects

WORD_MAP_DIR ?= $(or $(PART_DIR),build)/word_map_sim
WORD_MAP_JOBS = 4
WORD_MAP_SIM = $(POPPY) sim -nospecify --top word_map_top --seed 1 --threads 1 $(SIM_DEFINES) $(RESET_SIM_MODELS)
WORD_MAP_BENCH = $(TB_DIR)/hdr_model_pkg.sv $(TB_DIR)/etretat_hdr_tb.sv scripts/word_map_sim/word_map_monitor.sv \
  scripts/word_map_sim/word_map_top.sv

# tests to run alone instead of every run of the design description, e.g. WORD_MAP_TESTS="wide stray_lines"
WORD_MAP_TESTS ?=

# word_map_run_list TESTS,FILE: the runs of the design description, or each of TESTS alone with the other
# plusargs of its run
word_map_run_list = $(PYTHON) -c 'import json, sys; tests = sys.argv[2].split(); \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  split = [(run.split()[0][len("+test="):].split(","), run.split()[1:]) for run in runs]; \
  chosen = runs if not tests else [" ".join(["+test=" + name] + rest) for names, rest in split for name in names if name in tests]; \
  missing = [name for name in tests if not any(name in names for names, rest in split)]; \
  sys.exit("no bench run of " + " ".join(missing)) if missing else print("\n".join(chosen))' $(DESIGN_JSON) '$(1)' > $(2)

# word_map_runs SOURCES,DIR: each line of DIR/runs.txt as one run, WORD_MAP_JOBS side by side, with its log in
# DIR/run_N.log and its exit code and seconds in DIR/run_N.status
word_map_runs = nl -b a -w 1 -s ' ' $(2)/runs.txt | xargs -P $(WORD_MAP_JOBS) -L 1 sh -c \
  'run=$$1; shift; start=$$(date +%s); \
   $(WORD_MAP_SIM) $(1) $(WORD_MAP_BENCH) "$$@" > $(2)/run_$$run.log 2>&1; \
   echo "$$? $$(( $$(date +%s) - start ))" > $(2)/run_$$run.status' sh

# word_map_totals DIR: faults and accesses of each macro over the runs
word_map_totals = awk '/^WORD_MAP (PASS|FAIL) / { \
    for (i = 4; i < NF; i += 2) { split($$(i + 1), count, "/"); \
      if (!($$i in accesses)) order[++macros] = $$i; faults[$$i] += count[1]; accesses[$$i] += count[2] } } \
  END { for (m = 1; m <= macros; m++) printf "%s %d %d\n", order[m], faults[order[m]], accesses[order[m]] }' \
  $(1)/run_*.log

.PHONY: word-map-sim word-map-sim-case

# Every run must exit 0 with BENCH PASS and WORD_MAP PASS, and each of the nine macros must be reached.
word-map-sim:
	@rm -rf $(WORD_MAP_DIR); mkdir -p $(WORD_MAP_DIR)
	@$(call word_map_run_list,$(WORD_MAP_TESTS),$(WORD_MAP_DIR)/runs.txt)
	@start=$$(date +%s); status=0; \
	$(call word_map_runs,$(RTL_SOURCES),$(WORD_MAP_DIR)); \
	seconds=$$(( $$(date +%s) - start )); \
	run=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(WORD_MAP_DIR)/run_$$run.log; \
	  exit_code=$$(cut -d ' ' -f 1 $(WORD_MAP_DIR)/run_$$run.status 2>/dev/null); \
	  run_seconds=$$(cut -d ' ' -f 2 $(WORD_MAP_DIR)/run_$$run.status 2>/dev/null); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  verdict=$$(grep -E '^WORD_MAP (PASS|FAIL)' $$log | cut -d ' ' -f 1-2); \
	  echo "word-map-sim run $$run, $$plusargs: exit $${exit_code:-none}, $${run_seconds:-?} s, $${bench:-no bench verdict}, $${verdict:-no word map verdict}"; \
	  grep -E '^WORD_MAP (u_|(allowed|past the map): ([1-9]|[^(]*, [1-9]|[^(]* and [1-9]))' $$log | sed 's/^/  /'; \
	  if [ "$$exit_code" != 0 ] || [ "$$bench" != "BENCH PASS" ] || [ "$$verdict" != "WORD_MAP PASS" ]; then \
	    status=1; tail -3 $$log | sed 's/^/  /'; fi; \
	done < $(WORD_MAP_DIR)/runs.txt; \
	$(call word_map_totals,$(WORD_MAP_DIR)) > $(WORD_MAP_DIR)/totals.txt; \
	while read -r macro faults accesses; do \
	  echo "word-map-sim $$macro: $$faults faults in $$accesses accesses"; \
	  if [ "$$accesses" -eq 0 ]; then echo "FAIL: no run reached $$macro"; status=1; fi; \
	done < $(WORD_MAP_DIR)/totals.txt; \
	macros=$$(wc -l < $(WORD_MAP_DIR)/totals.txt); \
	if [ "$$macros" -ne 9 ]; then echo "FAIL: the verdicts name $$macros macros, not 9"; status=1; fi; \
	echo "word-map-sim: $(DESIGN), $$run runs of $(DESIGN_JSON) in $$seconds s, $(WORD_MAP_JOBS) side by side, exit $$status"; \
	test $$status -eq 0

# Each bad input is a copy of the derivative's RTL that must fail the word map in the bench run of its test,
# with faults on its own macros and on no other. The copies run side by side, each as one run. The guard
# copies are reached only by the frames past the range in the geometry errors, whose output is zero, so
# the bench passes them.
WORD_MAP_CASE_DIR = $(or $(PART_DIR),build)/word_map_case

# word_map_case NAME,TESTS,MACROS,WHAT: tests/cases/NAME.patch on a copy of the RTL, run in each of TESTS, must
# give faults on the macros that the pattern MACROS matches (WHAT) and none elsewhere
word_map_case = ( \
  case_dir=$(WORD_MAP_CASE_DIR)/$(1); rm -rf $$case_dir; mkdir -p $$case_dir/rtl; \
  cp $(RTL_SOURCES) $$case_dir/rtl/; \
  patch -s -d $$case_dir -p1 < tests/cases/$(1).patch || { echo "FAIL: tests/cases/$(1).patch does not apply"; exit 1; }; \
  $(call word_map_run_list,$(2),$(WORD_MAP_CASE_DIR)/$(1)/runs.txt) || exit 1; \
  $(call word_map_runs,$(addprefix $(WORD_MAP_CASE_DIR)/$(1)/rtl/,$(notdir $(RTL_SOURCES))),$(WORD_MAP_CASE_DIR)/$(1)); \
  status=0; run=0; while read -r plusargs; do \
    run=$$((run + 1)); log=$$case_dir/run_$$run.log; \
    verdict=$$(grep -E '^WORD_MAP (PASS|FAIL)' $$log 2>/dev/null); \
    bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
    counts=$$(echo "$$verdict" | tr ' ' '\n' | grep -A 1 -E '^u_' | paste - -); \
    macros=$$(echo "$$counts" | grep -c '^u_'); \
    others=$$(echo "$$counts" | grep -vE '^($(3))[[:space:]]' | grep -cv '[[:space:]]0/'); \
    own=$$(echo "$$counts" | grep -E '^($(3))[[:space:]]' | cut -f 2 | cut -d / -f 1 | awk '{ sum += $$1 } END { print sum + 0 }'); \
    if [ -z "$$verdict" ]; then tail -3 $$log; echo "FAIL: $(1), $$plusargs gave no word map verdict, see $$log"; status=1; \
    elif [ "$$macros" -ne 9 ]; then echo "$$verdict"; echo "FAIL: $(1), $$plusargs: the verdict names $$macros macros, not 9"; status=1; \
    elif echo "$$verdict" | grep -q '^WORD_MAP PASS'; then echo "FAIL: $(1), $$plusargs passed the word map, see $$log"; status=1; \
    elif [ "$$others" -ne 0 ] || [ "$$own" -eq 0 ]; then \
      echo "$$verdict"; echo "FAIL: $(1), $$plusargs failed, but not on the $(4) alone, see $$log"; status=1; \
    else echo "refused as it should: $(1), $$plusargs, $$own faults on the $(4), $${bench:-no bench verdict}, first: $$(grep -m 1 -E '^WORD_MAP ($(3)) ' $$log)"; fi; \
  done < $$case_dir/runs.txt; \
  exit $$status )

# word_map_case_job NAME,TESTS,MACROS,WHAT: one case in the background, with its report in NAME.log and its
# exit code in NAME.status
word_map_case_job = { $(call word_map_case,$(1),$(2),$(3),$(4)) > $(WORD_MAP_CASE_DIR)/$(1).log 2>&1; \
  echo $$? > $(WORD_MAP_CASE_DIR)/$(1).status; } &
WORD_MAP_CASE_NAMES = linebuf_wrap slice_row_guard blur_grid_row_guard blur_grid_column_guard blur_slot_write_skip \
  slice_grid_write_skip slice_fetch_swap

ifeq ($(PART),xga)
word-map-sim-case:
	@rm -rf $(WORD_MAP_CASE_DIR); mkdir -p $(WORD_MAP_CASE_DIR)
	@$(call word_map_case_job,linebuf_wrap,long_lines,u_linebuf,line buffer) \
	$(call word_map_case_job,slice_row_guard,bad_geometry,u_grid[0-2],grid macros) \
	$(call word_map_case_job,blur_grid_row_guard,bad_geometry,u_grid[0-2],grid macros) \
	$(call word_map_case_job,blur_grid_column_guard,bad_geometry,u_grid[0-2],grid macros) \
	$(call word_map_case_job,blur_slot_write_skip,grid_timing,u_band,band memory) \
	$(call word_map_case_job,slice_grid_write_skip,grid_timing,u_grid[0-2],grid macros) \
	$(call word_map_case_job,slice_fetch_swap,bin_edges,u_grid[0-2],grid macros) \
	wait; status=0; \
	for name in $(WORD_MAP_CASE_NAMES); do \
	  cat $(WORD_MAP_CASE_DIR)/$$name.log; \
	  test "$$(cat $(WORD_MAP_CASE_DIR)/$$name.status 2>/dev/null)" = 0 || { echo "FAIL: case $$name, see above"; status=1; }; \
	done; \
	echo "word-map-sim-case: $(words $(WORD_MAP_CASE_NAMES)) bad copies, exit $$status"; \
	test $$status -eq 0
else
word-map-sim-case:
	@$(MAKE) --no-print-directory PART=xga word-map-sim-case
endif
