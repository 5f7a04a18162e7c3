# Checks of the final netlist: scan shift simulation and equivalence with the
# RTL. Neither target rebuilds the flow; both fail when the final netlist is
# missing. The long sustained workload on the RTL is here too, since it names
# the simulator. Outputs go to $(BUILD)/verify.

VERIFY_DIR = $(BUILD)/verify
FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS = $(BUILD)/place/chains.txt
VERIFY_THREADS ?= $(FLOW_THREADS)

.PHONY: scan-sim equivalence

# Scan shift simulation in the four-state simulator, with the platform's
# Verilog cell models. Those describe the RVT cells only, so the LVT and SLVT
# models are run-time copies with the cell names changed.
STDCELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SIM_TOOL := poppy
SCAN_FILES = tests/scan/fec3d_scan_tb.sv $(FINAL_NETLIST) $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) \
  $(VERIFY_DIR)/cells/*.v $(wildcard rtl/models/*.sv)

scan-sim:
	@test -f $(FINAL_NETLIST) || { echo "scan-sim: no final netlist $(FINAL_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: no chains report $(SCAN_CHAINS)"; exit 1; }
	@rm -rf $(VERIFY_DIR)/cells && mkdir -p $(VERIFY_DIR)/cells
	@for model in $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(VERIFY_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	@echo "scan-sim: running, log in $(VERIFY_DIR)/scan_sim.log"
	@start=$$(date +%s); \
	$(PIN) $(SCAN_SIM_TOOL) sim -nospecify --threads 1 --build-threads $(VERIFY_THREADS) --timescale 1ns/1ps \
	  --top fec3d_scan_tb +chains=$(SCAN_CHAINS) $(SCAN_FILES) > $(VERIFY_DIR)/scan_sim.log 2>&1 \
	  && tail -1 $(VERIFY_DIR)/scan_sim.log | grep -qx 'SCAN PASS' \
	  && echo "scan-sim: passed in $$(( $$(date +%s) - start )) s" \
	  || { grep -E '^chain|ERROR|Error|error' $(VERIFY_DIR)/scan_sim.log | head -48; echo "scan-sim: failed, log in $(VERIFY_DIR)/scan_sim.log"; \
	       test $(SCAN_CHAINS) -nt $(FINAL_NETLIST) && echo "scan-sim: note that the chains report is newer than the final netlist"; exit 1; }

# Equivalence of the final netlist with the RTL, scan held off. The checker
# relates the registers of the two designs through the inner stages that
# synthesis writes; without them it found no relation in 21 minutes. Stages
# that do not fit the netlist only cost the answer, as the checker believes
# nothing in them. It refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real folder with its inputs in in/. The
# scan outputs leave the reference and a copy of the netlist. Only exit 0 with
# the verdict EQUIVALENT in the report passes; a missing input or tool, no
# answer within the budget, or a checker that hangs past EQUIV_TIMEOUT fails.
EQUIV_REF_TOOL := gatesyn
EQUIV_TOOL := eqcheck
EQUIV_JOB := tools/fec3d_eqcheck.yaml
EQUIV_STAGES = $(BUILD)/synth/stages
EQUIV_TIMEOUT := 720
# An ECO's new registers sit on spare flops: pairs of the synthesised flop
# and its spare, one a line, renamed in the copied ladder
EQUIV_FLOP_NAMES ?=

equivalence:
	@test -f $(FINAL_NETLIST) || { echo "equivalence: no final netlist $(FINAL_NETLIST)"; exit 1; }
	@test -f $(EQUIV_STAGES)/ladder.txt || { echo "equivalence: no synthesis stages in $(EQUIV_STAGES); run make synth"; exit 1; }
	@for tool in $(EQUIV_REF_TOOL) $(EQUIV_TOOL) taskset timeout; do \
	  command -v $$tool > /dev/null || { echo "equivalence: $$tool not found"; exit 1; }; \
	done
	@mkdir -p $(VERIFY_DIR)
	@work=$$(realpath $(VERIFY_DIR))/eqcheck; \
	rm -rf $$work && mkdir -p $$work/in && \
	$(PIN) $(EQUIV_REF_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $$work/in/findings.txt --threads $(VERIFY_THREADS) \
	  -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "equivalence: the reference was not written, see $$work/ref.log"; exit 1; }; \
	python3 tools/netlist_without_port.py $(DESIGN) scan_out $(FINAL_NETLIST) $$work/in/net.v || exit 1; \
	cp -r $(EQUIV_STAGES) $$work/in/stages || exit 1; \
	if [ -n "$(EQUIV_FLOP_NAMES)" ]; then python3 tools/ladder_names.py $$work/in/stages/ladder.txt $(EQUIV_FLOP_NAMES) || exit 1; fi; \
	{ cat $(EQUIV_JOB); \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_LIBS) | sed 's/, $$//')"; \
	  echo "threads: $(VERIFY_THREADS)"; } > $$work/job.yaml; \
	echo "equivalence: $(FINAL_NETLIST) against the RTL, log in $$work/eqcheck.out"; \
	start=$$(date +%s); \
	cd $$work && timeout -k 30 $(EQUIV_TIMEOUT) $(PIN) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	grep -E 'Verdict|Found difference for|diagnosis' eqcheck.out | cut -c1-600; \
	verdict=$$(python3 -c "import json; print(json.load(open('report.json'))['verdict'])" 2> /dev/null); \
	if [ $$status -eq 0 ] && [ "$$verdict" = EQUIVALENT ]; then \
	  echo "equivalence: equivalent in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "equivalence: failed with exit $$status, verdict '$$verdict', after $$(( $$(date +%s) - start )) s; see $$work/eqcheck.out and report.json"; \
	  exit 1; \
	fi

# A long sustained workload outside sign-off's runs: the bench's workload run
# with LONG_WORKLOAD_CUBES cubes, on the RTL in the project's simulator. It
# passes when the run ends with BENCH PASS and no failure, and prints the
# run's FIGURE lines.
LONG_WORKLOAD_TOOL := poppy
LONG_WORKLOAD_CUBES ?= 32
LONG_WORKLOAD_SEED ?= 1
LONG_WORKLOAD_LOG = $(VERIFY_DIR)/long_workload.log
design_list = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
LONG_WORKLOAD_FILES = $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv $(call design_list,d['files']) \
  $(call design_list,d['bench']['files'])
LONG_WORKLOAD_PERIOD_NS = $(call design_list,[str(d['clocks'][0]['period_ns'])])

.PHONY: long-workload
long-workload:
	@command -v $(LONG_WORKLOAD_TOOL) > /dev/null || { echo "long-workload: $(LONG_WORKLOAD_TOOL) not found"; exit 1; }
	@test "$(LONG_WORKLOAD_CUBES)" -ge 32 2> /dev/null || { echo "long-workload: LONG_WORKLOAD_CUBES must be 32 or more"; exit 1; }
	@mkdir -p $(VERIFY_DIR)
	@echo "long-workload: $(LONG_WORKLOAD_CUBES) cubes, seed $(LONG_WORKLOAD_SEED), log in $(LONG_WORKLOAD_LOG)"
	@start=$$(date +%s); \
	$(PIN) $(LONG_WORKLOAD_TOOL) sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top fec3d_tb $(LONG_WORKLOAD_FILES) \
	  +test=workload +cubes=$(LONG_WORKLOAD_CUBES) +seed=$(LONG_WORKLOAD_SEED) +period_ns=$(LONG_WORKLOAD_PERIOD_NS) \
	  > $(LONG_WORKLOAD_LOG) 2>&1; \
	status=$$?; \
	grep -E '^FIGURE ' $(LONG_WORKLOAD_LOG); \
	if [ $$status -eq 0 ] && grep -E '^BENCH' $(LONG_WORKLOAD_LOG) | tail -1 | grep -qx 'BENCH PASS' \
	    && ! grep -qE 'BENCH FAIL|Error|Assertion failed|assertion .*failed' $(LONG_WORKLOAD_LOG) \
	    && grep -qx "FIGURE cubes $(LONG_WORKLOAD_CUBES)" $(LONG_WORKLOAD_LOG); then \
	  echo "long-workload: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E 'BENCH|Error|rror:|ssertion' $(LONG_WORKLOAD_LOG) | head -20; \
	  echo "long-workload: failed (exit $$status), see $(LONG_WORKLOAD_LOG)"; exit 1; \
	fi

# Points where two netlists differ, with registers paired by name and the
# scan outputs taken off, and the input values that show each difference, as
# patterns for scripts/eco_cone.py: eco_differences OLD NEW DIR writes
# DIR/patterns.json and DIR/verdict.txt. Exit 1 (different) and 2 (new
# registers have no partner) are expected; any other exit, or no report,
# fails.
ECO_DIFF_WALL := 600
eco_differences = work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/in && \
  python3 tools/netlist_without_port.py $(DESIGN) scan_out $(1) $$work/in/old.v && \
  python3 tools/netlist_without_port.py $(DESIGN) scan_out $(2) $$work/in/new.v && \
  { echo "input_paths: ['in/old.v', 'in/new.v']"; echo "verilog_design1_top: '$(DESIGN)'"; \
    echo "verilog_design2_top: '$(DESIGN)'"; echo "registers: paired"; echo "clock: ['clk', 'pclk']"; \
    echo "control_rule: off"; echo "constants: {scan_en: 0, test_mode: 0}"; echo "max_reported_differences: 1000"; \
    echo "budget_wall_s: $(ECO_DIFF_WALL)"; echo "threads: $(VERIFY_THREADS)"; echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; \
    printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_LIBS) | sed 's/, $$//')"; } > $$work/job.yaml && \
  ( cd $$work && $(PIN) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; test $$? -le 2 -a -f report.json ) && \
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" $$work/report.json > $$work/verdict.txt && \
  python3 tools/witness_patterns.py $$work/patterns.json $$work/report.json

# Flip-queue crossings of the bench's +test=rmw_same_entry run, measured by a
# probe bound into each flip queue, outside sign-off's runs. The bench is
# built as bench-assertions builds it. The target prints the head-to-tail
# distances at which each queue met a crossing and its largest distance, and
# fails unless the run passes and every queue meets every distance in
# CHASE_DISTANCES.
CHASE_DIR = $(abspath $(BUILD))/bench_chase
CHASE_PROBE := tb/fec3d_chase_probe.sv
CHASE_DISTANCES ?= 16 32 48 64 80 96 112 128 144 160
CHASE_LOG = $(CHASE_DIR)/run.log

.PHONY: bench-chase
bench-chase:
	@test -f $(CHASE_PROBE) || { echo "bench-chase: no probe $(CHASE_PROBE)"; exit 1; }
	@rm -rf $(CHASE_DIR) && mkdir -p $(CHASE_DIR)
	@echo "bench-chase: building, logs in $(CHASE_DIR)"
	@$(PIN) verilator $(VERILATOR_OPTIONS) --cc --main --exe --prefix Vbench --top-module fec3d_tb -o bench \
	  --Mdir $(CHASE_DIR) -Itb -Irtl $(LONG_WORKLOAD_FILES) $(CHASE_PROBE) > $(CHASE_DIR)/verilate.log 2>&1 \
	  || { tail -20 $(CHASE_DIR)/verilate.log; echo "bench-chase: the bench was not built"; exit 1; }
	@$(PIN) $(MAKE) -s -j $(VERIFY_THREADS) -C $(CHASE_DIR) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(CHASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(CHASE_DIR)/build.log; echo "bench-chase: the bench was not built"; exit 1; }
	@$(PIN) $(CHASE_DIR)/bench +verilator+seed+1 +test=rmw_same_entry +period_ns=$(LONG_WORKLOAD_PERIOD_NS) > $(CHASE_LOG) 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -E '^BENCH' $(CHASE_LOG) | tail -1 | grep -qx 'BENCH PASS' \
	    || grep -qE 'BENCH FAIL|%Error|Assertion failed' $(CHASE_LOG); then \
	  grep -E 'BENCH|Error|ssertion' $(CHASE_LOG) | head -20; \
	  echo "bench-chase: the run failed (exit $$status), see $(CHASE_LOG)"; exit 1; \
	fi; \
	echo "bench-chase: distances met, against $(CHASE_DISTANCES)"; \
	awk -v need="$(CHASE_DISTANCES)" ' \
	  / crossings/ && match($$2, /g_queue\[[0-9]+\]/) { \
	    queue = substr($$2, RSTART + 8, RLENGTH - 9); seen[queue] = 1; met_list = ""; \
	    for (field = 4; field <= NF; field++) { met[queue, $$field] = 1; met_list = met_list " " $$field; } \
	    list[queue] = met_list; } \
	  / largest distance/ && match($$2, /g_queue\[[0-9]+\]/) { \
	    queue = substr($$2, RSTART + 8, RLENGTH - 9); largest[queue] = $$5 + 0; } \
	  END { count = split(need, distance, " "); failed = 0; \
	    for (queue = 0; queue < 4; queue++) { \
	      if (!(queue in seen)) { print "queue " queue ": no probe output"; failed = 1; continue; } \
	      missed = ""; \
	      for (step = 1; step <= count; step++) if (!((queue, distance[step]) in met)) missed = missed " " distance[step]; \
	      printf "queue %d:%s%s, largest distance %d\n", queue, list[queue], missed == "" ? "" : " (misses" missed ")", largest[queue]; \
	      if (missed != "") failed = 1; } \
	    exit failed; }' $(CHASE_LOG) \
	  && echo "bench-chase: passed" || { echo "bench-chase: failed, see $(CHASE_LOG)"; exit 1; }
