# scan shift simulation; NETLIST may be any netlist of the flow from placement on

NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_CHAIN_REPORT ?= $(FLOW_DIR)/logs/3_place.log
SCAN_SIM_ROOT ?= $(PART_DIR)/scan_sim
SCAN_SIM_DIR = $(SCAN_SIM_ROOT)/$(basename $(notdir $(NETLIST)))
SCAN_SIM_THREADS = 4
SCAN_SIM_MODELS = $(RESET_SIM_MODELS)
SCAN_SIM = $(POPPY) sim -nospecify --top scan_tb --seed 1 --threads $(SCAN_SIM_THREADS) $(SIM_DEFINES) \
  scripts/scan_sim/scan_tb.sv $(SCAN_SIM_MODELS)

# scan_sim_run NETLIST,DIR: trace the chains, then shift through them whatever the trace found; both must pass
scan_sim_run = mkdir -p $(2) && status=0; \
  $(PYTHON) scripts/scan_sim/scan_chains.py $(addprefix --models ,$(SCAN_SIM_MODELS)) \
    --chain-report $(SCAN_CHAIN_REPORT) --plusargs $(2)/chains.f --order $(2)/chains.txt $(1) \
    > $(2)/scan_chains.log 2>&1 || status=1; \
  grep -E '^scan_chains: (chain|FAIL|PASS|error|[0-9])' $(2)/scan_chains.log || tail -5 $(2)/scan_chains.log; \
  start=$$(date +%s); \
  $(SCAN_SIM) -f $(2)/chains.f $(1) > $(2)/scan_sim.log 2>&1 || status=1; \
  grep -E '^(SCAN_SIM|ERROR)' $(2)/scan_sim.log || tail -5 $(2)/scan_sim.log; \
  grep -q '^SCAN_SIM PASS' $(2)/scan_sim.log || status=1; \
  echo "scan-sim: $(1) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
  test $$status -eq 0

.PHONY: scan-sim scan-sim-case

scan-sim:
	@$(call scan_sim_run,$(NETLIST),$(SCAN_SIM_DIR))

# a chain with two scan inputs swapped must be refused by the trace and by the simulation, on that chain alone
SCAN_CASE_DIR = $(SCAN_SIM_ROOT)/case

scan-sim-case:
	@mkdir -p $(SCAN_CASE_DIR)
	$(PYTHON) tests/cases/scan_chain_swapped.py $(NETLIST) $(SCAN_CASE_DIR)/swapped.v > $(SCAN_CASE_DIR)/cut_off.txt
	@cut_off=$$(cat $(SCAN_CASE_DIR)/cut_off.txt); \
	if ( $(call scan_sim_run,$(SCAN_CASE_DIR)/swapped.v,$(SCAN_CASE_DIR)) ) > $(SCAN_CASE_DIR)/refusal.log 2>&1; then \
	  cat $(SCAN_CASE_DIR)/refusal.log; echo "FAIL: the scan simulation accepted a chain with swapped scan inputs"; exit 1; \
	fi; \
	grep -E 'FAIL' $(SCAN_CASE_DIR)/refusal.log | sed 's/^/scan-sim-case, expected refusal: /'; \
	if grep -qF "scan_chains: FAIL scan flop $$cut_off is on no chain" $(SCAN_CASE_DIR)/refusal.log && \
	   test "$$(grep -c '^SCAN_SIM chain [0-9]*: FAIL' $(SCAN_CASE_DIR)/refusal.log)" -eq 1; then \
	  echo "refused as it should: $$cut_off cut off its chain, see $(SCAN_CASE_DIR)/refusal.log"; \
	else \
	  echo "FAIL: refused, but not for the broken chain alone, see $(SCAN_CASE_DIR)/refusal.log"; exit 1; \
	fi
