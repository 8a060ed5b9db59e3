# Each patch in tests/mutants with the test whose bench run must catch it. The run is the single
# line of design.json's plusargs that holds the test.
HAND_MUTANT_DIR = $(FLOW_DIR)/hand_mutants
HAND_MUTANT_TESTS = \
  splat_restart_load:blanking \
  splat_restart_queue_used:restart_short_frame \
  splat_restart_flush_bin:restart_short_frame \
  blur_restart_draining:restart_short_frame \
  blur_restart_step_valid:restart_short_frame \
  blur_restart_final_pending:restart_short_frame \
  blur_restart_fifo_used:restart_short_frame \
  blur_frame_done_queue:stray_lines \
  splat_in_frame_height:stray_lines \
  slice_frame_end:last_line_gap

# mutants that no test has caught, each with its reason in its patch; they stay listed misses, and
# the target fails on an unlisted survivor or on a listed one that a test now catches
HAND_MUTANT_SURVIVORS = splat_restart_load splat_restart_queue_used blur_restart_draining \
  blur_restart_step_valid blur_restart_final_pending blur_restart_fifo_used blur_frame_done_queue \
  splat_in_frame_height slice_frame_end

HAND_MUTANT_SIM = $(POPPY) sim -nospecify --top etretat_hdr_tb --seed 1 $(SIM_DEFINES) $(RESET_SIM_MODELS)

.PHONY: hand-mutants
hand-mutants: | $(FLOW_DIR)/logs
	@rm -rf $(HAND_MUTANT_DIR); mkdir -p $(HAND_MUTANT_DIR)/reference
	@$(BENCH_RUNS) > $(HAND_MUTANT_DIR)/runs.txt
	@status=0; \
	for patch in tests/mutants/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  case " $(HAND_MUTANT_TESTS) " in *" $$name:"*) ;; *) echo "FAIL: $$name has no test in HAND_MUTANT_TESTS"; status=1 ;; esac; \
	done; \
	for entry in $(HAND_MUTANT_TESTS); do \
	  name=$${entry%%:*}; test=$${entry#*:}; \
	  if [ ! -f tests/mutants/$$name.patch ]; then echo "FAIL: no tests/mutants/$$name.patch"; status=1; continue; fi; \
	  grep -E "^[+]test=([a-z_]+,)*$$test(,| |\$$)" $(HAND_MUTANT_DIR)/runs.txt > $(HAND_MUTANT_DIR)/$$name.run; \
	  if [ "$$(wc -l < $(HAND_MUTANT_DIR)/$$name.run)" -ne 1 ]; then \
	    echo "FAIL: design.json holds no single bench run of $$test for $$name"; status=1; rm $(HAND_MUTANT_DIR)/$$name.run; fi; \
	done; \
	sort -u $(HAND_MUTANT_DIR)/*.run > $(HAND_MUTANT_DIR)/reference/runs.txt; \
	run=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(HAND_MUTANT_DIR)/reference/run_$$run.log; \
	  $(HAND_MUTANT_SIM) $(BENCH_SOURCES) $$plusargs > $$log 2>&1; exit_code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$exit_code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "RTL passes $${plusargs#+}"; \
	  else echo "FAIL: RTL fails $${plusargs#+}: exit $$exit_code, $${verdict:-no verdict}, see $$log"; status=1; fi; \
	done < $(HAND_MUTANT_DIR)/reference/runs.txt; \
	for entry in $(HAND_MUTANT_TESTS); do \
	  name=$${entry%%:*}; dir=$(HAND_MUTANT_DIR)/$$name; log=$$dir/run.log; \
	  test -f $(HAND_MUTANT_DIR)/$$name.run || continue; \
	  plusargs=$$(cat $(HAND_MUTANT_DIR)/$$name.run); \
	  mkdir -p $$dir/rtl; cp $(RTL_SOURCES) $$dir/rtl/; \
	  if ! patch -s -d $$dir -p1 < tests/mutants/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL: tests/mutants/$$name.patch does not apply, see $$dir/patch.log"; status=1; continue; fi; \
	  sources=""; for source in $(notdir $(RTL_SOURCES)); do sources="$$sources $$dir/rtl/$$source"; done; \
	  $(HAND_MUTANT_SIM) $$sources $(TB_DIR)/hdr_model_pkg.sv $(TB_DIR)/etretat_hdr_tb.sv $$plusargs > $$log 2>&1; exit_code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if ! grep -q '^test .*, clk_axi_en phase' $$log; then \
	    echo "FAIL: $$name did not run: exit $$exit_code, see $$log"; status=1; \
	  elif [ $$exit_code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    case " $(HAND_MUTANT_SURVIVORS) " in \
	      *" $$name "*) echo "FAIL: $$name caught by $${plusargs#+}, but listed as a survivor"; status=1 ;; \
	      *) echo "caught $$name by $${plusargs#+}: exit $$exit_code, $${verdict:-no verdict}" ;; \
	    esac; \
	  else \
	    case " $(HAND_MUTANT_SURVIVORS) " in \
	      *" $$name "*) echo "listed miss: $$name survived $${plusargs#+}; reason in tests/mutants/$$name.patch" ;; \
	      *) echo "FAIL: $$name survived $${plusargs#+}"; status=1 ;; \
	    esac; \
	  fi; \
	done; \
	echo "hand-mutants: exit $$status"; exit $$status
