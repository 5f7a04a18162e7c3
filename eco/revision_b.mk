# Revision B: a patched copy of revision A's RTL and bench, and the bench run on it
#
#   make revision-b-sources | revision-b-bench | revision-b-unconverged
#
# The patches apply in order to a copy under $(BUILD)/revision_b/src, so the
# frozen sources stay as they are, and $(BUILD)/revision_b/design.json names
# the copy's files for sign-off. The bench is built with Verilator as
# sign-off builds it and runs once for each run that design.json lists.

REVB_DIR := $(abspath $(BUILD))/revision_b
REVB_SRC := $(REVB_DIR)/src
REVB_PATCHES := eco/idle_stop.patch eco/unconverged_count.patch $(wildcard eco/testbench.patch)
REVB_CPUS ?= $(FLOW_CPUS)
REVB_PERIOD_NS := 0.709

revb_design = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
REVB_RTL := $(call revb_design,d['files'])
REVB_BENCH := $(call revb_design,d['bench']['files'])
REVB_BENCH_TOP := $(call revb_design,[d['bench']['top']])
REVB_RUNS := $(call revb_design,[p.replace(' ', ',') for p in d['bench']['plusargs']])

# Own models of the SRAMs and the clock-gate cell stand in for the kit's
REVB_MODELS := $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv

VERILATOR_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

.PHONY: revision-b-sources revision-b-bench revision-b-unconverged

revision-b-sources: $(REVB_DIR)/sources.stamp

$(REVB_DIR)/sources.stamp: $(REVB_PATCHES) design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv)
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb design.json $(REVB_SRC)/
	cd $(REVB_SRC) && for patch_file in $(REVB_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1] + '/design.json')); \
	  design['files'] = [sys.argv[1] + '/' + path for path in design['files']]; \
	  design['bench']['files'] = [sys.argv[1] + '/' + path for path in design['bench']['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(REVB_SRC) $(REVB_DIR)/design.json
	touch $@

# Bench, every run of design.json, with the white-box assertions bound in. Sign-off's
# bench may not reach inside the design, so design.json does not list them.
REVB_ASSERTIONS := $(wildcard tb/fec3d_assertions.sv)

$(REVB_DIR)/bench/bench: $(REVB_DIR)/sources.stamp
	rm -rf $(REVB_DIR)/bench
	mkdir -p $(REVB_DIR)/bench
	cd $(REVB_SRC) && taskset -c $(REVB_CPUS) verilator $(VERILATOR_OPTIONS) --cc --main --exe --prefix Vbench \
	  --top-module $(REVB_BENCH_TOP) -o bench --Mdir $(REVB_DIR)/bench -Itb -Irtl \
	  $(REVB_MODELS:%=$(CURDIR)/%) $(REVB_RTL) $(REVB_BENCH) $(REVB_ASSERTIONS) > $(REVB_DIR)/bench/verilate.log 2>&1
	taskset -c $(REVB_CPUS) $(MAKE) -s -C $(REVB_DIR)/bench -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(REVB_DIR)/bench/build.log 2>&1

revision-b-bench: $(REVB_DIR)/bench/bench
	@failed=0; \
	for run in $(REVB_RUNS); do \
	  log=$(REVB_DIR)/bench/run.$$(echo $$run | tr -d '+').log; \
	  ( cd $(REVB_SRC) && taskset -c $(REVB_CPUS) $(REVB_DIR)/bench/bench +verilator+seed+1 $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(REVB_PERIOD_NS) > $$log 2>&1 ); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    echo "revision B $$run: pass"; \
	    grep -h "^FIGURE idle_stopped_cubes" $$log || true; \
	  else \
	    echo "revision B $$run: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# directed test of the unconverged count on the APB registers
REVB_UNCONVERGED_RTL := reset_sync sync_bit config_handshake core_ready_crossing gray_count_crossing result_crossing apb_regs

revision-b-unconverged: $(REVB_DIR)/sources.stamp eco/unconverged_tb.sv
	rm -rf $(REVB_DIR)/unconverged
	mkdir -p $(REVB_DIR)/unconverged
	taskset -c $(REVB_CPUS) verilator $(VERILATOR_OPTIONS) --binary --top-module unconverged_tb -o unconverged \
	  --Mdir $(REVB_DIR)/unconverged $(REVB_UNCONVERGED_RTL:%=$(REVB_SRC)/rtl/%.sv) eco/unconverged_tb.sv \
	  > $(REVB_DIR)/unconverged/build.log 2>&1
	taskset -c $(REVB_CPUS) $(REVB_DIR)/unconverged/unconverged +verilator+seed+1 > $(REVB_DIR)/unconverged/run.log 2>&1; \
	  log=$(REVB_DIR)/unconverged/run.log; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then echo "revision B unconverged count: pass"; \
	  else grep -e "CHECK FAIL" -e "BENCH" $$log; exit 1; fi

# Revision A's bench with the white-box assertions bound in, every run of
# design.json. Sign-off's bench may not reach inside the design, so the
# assertions run here and in revision-b-bench only.
BENCH_ASSERTIONS_DIR := $(abspath $(BUILD))/bench_assertions

.PHONY: bench-assertions
bench-assertions:
	rm -rf $(BENCH_ASSERTIONS_DIR)
	mkdir -p $(BENCH_ASSERTIONS_DIR)
	taskset -c $(REVB_CPUS) verilator $(VERILATOR_OPTIONS) --cc --main --exe --prefix Vbench \
	  --top-module $(REVB_BENCH_TOP) -o bench --Mdir $(BENCH_ASSERTIONS_DIR) -Itb -Irtl \
	  $(REVB_MODELS) $(REVB_RTL) $(REVB_BENCH) $(REVB_ASSERTIONS) > $(BENCH_ASSERTIONS_DIR)/verilate.log 2>&1
	taskset -c $(REVB_CPUS) $(MAKE) -s -C $(BENCH_ASSERTIONS_DIR) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(BENCH_ASSERTIONS_DIR)/build.log 2>&1
	@test -n "$(REVB_ASSERTIONS)" || { echo "bench-assertions: no assertion file"; exit 1; }
	@failed=0; \
	for run in $(REVB_RUNS); do \
	  log=$(BENCH_ASSERTIONS_DIR)/run.$$(echo $$run | tr -d '+').log; \
	  taskset -c $(REVB_CPUS) $(BENCH_ASSERTIONS_DIR)/bench +verilator+seed+1 $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(REVB_PERIOD_NS) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    echo "assertions $$run: pass"; \
	  else \
	    echo "assertions $$run: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ECOs on the routed database
#
#   make eco-a   ECO a on revision A's routed database, in $(BUILD)_eco_a
#   make eco-b   ECO b on that, which gives revision B, in $(BUILD)_revb
#   make eco-equivalence-a | eco-equivalence-b | eco-macros-a | eco-macros-b
#
# Each round synthesises its patched RTL, finds the points that differ from
# the synthesis of the database's own RTL, cuts their cones at nets that the
# routed netlist already has, and maps that patch onto the spare cells'
# types. The routed netlist with the patch is then checked against the new
# synthesis; a difference joins the patterns of the cut, which is made again.
# (The other mappings of the patch are proved equal to it by synthesis
# itself.) The round's ECO script then changes the routed database, timing
# repair follows where a path needs it, and then come the final database,
# DEF, netlist and GDS.

# ECO a starts from revision A's build, whose synthesis is the old side of
# its difference
ECO_START ?= $(BUILD)
ECO_START_SYNTH ?= $(ECO_START)/synth/$(DESIGN).v
ECO_A_BUILD ?= $(BUILD)_eco_a
ECO_B_BUILD ?= $(BUILD)_revb
ECO_A_PATCHES := eco/idle_stop.patch
ECO_B_PATCHES := eco/idle_stop.patch eco/unconverged_count.patch $(wildcard eco/testbench.patch)

# the spare clusters' gate types, all LVT
SPARE_CELLS := INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 NAND3x1 NOR3x1
SPARE_CELLS := $(SPARE_CELLS:%=%_ASAP7_75t_L)
SPARE_LIBS := $(filter %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_211120.lib.gz,$(SLOW_LIBS))
export SPARE_CELLS SPARE_LIBS

# The patch is also mapped with these types left out (comma-separated, one
# mapping each), since a cluster holds few of each and an area-first mapping
# leans on AND and OR gates. The ECO script takes the mapping that needs the
# fewest new cells.
ECO_SYNTH_BARRED := AND2x2_ASAP7_75t_L,OR2x2_ASAP7_75t_L \
  AND2x2_ASAP7_75t_L,OR2x2_ASAP7_75t_L,AO22x1_ASAP7_75t_L,AOI22x1_ASAP7_75t_L,OAI22x1_ASAP7_75t_L

ECO_A_RTL = $(call eco_rtl_files,$(ECO_A_BUILD))
ECO_B_RTL = $(call eco_rtl_files,$(ECO_B_BUILD))
eco_rtl_files = $(1)/src/rtl/fec3d_pkg.sv $(patsubst rtl/%,$(1)/src/rtl/%,$(filter-out rtl/fec3d_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# eco_sources BUILD, PATCHES: the patched copy of the RTL and bench, and a
# design file whose paths lead into it, for sign-off
define eco_sources
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r rtl tb design.json $(1)/src/
	cd $(1)/src && for patch_file in $(2); do \
	  patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done
	python3 -c "import json, os, sys; \
	  root = os.path.relpath(sys.argv[1], '.'); \
	  design = json.load(open(os.path.join(sys.argv[1], 'design.json'))); \
	  move = lambda path: os.path.join(root, path) if path.startswith(('rtl/', 'tb/')) else path; \
	  design['files'] = [move(path) for path in design['files']]; \
	  design['bench']['files'] = [move(path) for path in design['bench']['files']]; \
	  json.dump(design, open(os.path.join(sys.argv[1], 'design.json'), 'w'), indent=2)" $(1)/src
	touch $(1)/src/sources.stamp
endef

# eco_round BUILD, START, OLD SYNTHESIS, SCRIPT: from the patched sources to
# the final database, DEF, netlist and GDS of the round
define eco_round
	$(MAKE) synth BUILD=$(1) RTL_FILES="$(call eco_rtl_files,$(1))"
	@echo "eco: points that differ from $(3)"
	@$(call eco_differences,$(3),$(1)/synth/$(DESIGN).v,$(1)/differences)
	@rm -rf $(1)/patch && mkdir -p $(1)/patch
	@patterns=$(1)/differences/patterns.json; \
	for round in 1 2 3 4; do \
	  echo "eco: patch, round $$round, logs in $(1)/patch"; \
	  python3 scripts/eco_cone.py cone --lib $(SLOW_LIBS) $(MACRO_LIBS) --routed $(2)/final/$(DESIGN).v \
	    --new $(1)/synth/$(DESIGN).v --def $(2)/final/$(DESIGN).def --patterns $$patterns \
	    --ignore-ports 'scan_out*' --out $(1)/patch > $(1)/patch/cone.log 2>&1 || { tail -20 $(1)/patch/cone.log; exit 1; }; \
	  grep -E '^(changed|substitute)' $(1)/patch/cone.log; \
	  $(call run_eco_synth,$(1)/patch,$(1)/patch/synth.log) || { tail -20 $(1)/patch/synth.log; exit 1; }; \
	  python3 scripts/eco_cone.py plan --patch $(1)/patch/patch_mapped.v --out $(1)/patch || exit 1; \
	  python3 scripts/eco_cone.py patched --lib $(SLOW_LIBS) $(MACRO_LIBS) --routed $(2)/final/$(DESIGN).v \
	    --top $(DESIGN) --out $(1)/patch || exit 1; \
	  $(call eco_differences,$(1)/patch/patched.v,$(1)/synth/$(DESIGN).v,$(1)/patch/check_$$round) || exit 1; \
	  verdict=$$(cat $(1)/patch/check_$$round/verdict.txt); \
	  echo "eco: the routed netlist with the patch against the new synthesis: $$verdict"; \
	  if [ "$$verdict" = EQUIVALENT ]; then break; fi; \
	  if [ $$round = 4 ]; then echo "eco: the patch still differs after 4 rounds"; exit 1; fi; \
	  patterns="$$patterns $(1)/patch/check_$$round/patterns.json"; \
	done
	@variant=0; for barred in $(ECO_SYNTH_BARRED); do \
	  variant=$$((variant + 1)); \
	  PATCH_NAME=patch_mapped_$$variant SPARE_BARRED="$$(echo $$barred | tr , ' ')" \
	    $(call run_eco_synth,$(1)/patch,$(1)/patch/synth_$$variant.log) || { tail -20 $(1)/patch/synth_$$variant.log; exit 1; }; \
	  python3 scripts/eco_cone.py plan --patch $(1)/patch/patch_mapped_$$variant.v --out $(1)/patch \
	    --plan $(1)/patch/patch_plan_$$variant.tcl || exit 1; \
	done
	@mkdir -p $(1)/eco
	@echo "eco: $(4) on $(2)/final/$(DESIGN).odb, log in $(1)/eco/eco.log"
	FLOW_BUILD=$(1) ECO_START=$(2)/final/$(DESIGN).odb ECO_PLAN="$$(ls $(1)/patch/patch_plan*.tcl)" \
	  $(call run_layout,$(4),$(1)/eco/eco.log) || { tail -20 $(1)/eco/eco.log; exit 1; }
	@cat $(1)/eco/summary.txt
	@mkdir -p $(1)/eco_timing
	@if awk '/^setup WNS/ { exit !($$3 < 0) }' $(1)/eco/summary.txt; then \
	  echo "eco: setup misses at the slow corner, timing ECO, log in $(1)/eco_timing/slow.log"; \
	  FLOW_BUILD=$(1) CORNER=SS ECO_INPUT=$(1)/eco/routed.odb ECO_OUTPUT=$(1)/eco_timing/slow.odb \
	    $(call run_layout,flow/eco_timing.tcl,$(1)/eco_timing/slow.log) || { tail -20 $(1)/eco_timing/slow.log; exit 1; }; \
	else \
	  cp $(1)/eco/routed.odb $(1)/eco_timing/slow.odb; \
	fi
	@echo "eco: hold at the fast corner, log in $(1)/eco_timing/eco_timing.log"
	FLOW_BUILD=$(1) CORNER=FF ECO_INPUT=$(1)/eco_timing/slow.odb ECO_OUTPUT=$(1)/eco_timing/routed.odb \
	  $(call run_layout,flow/eco_timing.tcl,$(1)/eco_timing/eco_timing.log) || { tail -20 $(1)/eco_timing/eco_timing.log; exit 1; }
	@mkdir -p $(1)/final $(1)/gds $(1)/place
	cp $(2)/place/chains.txt $(1)/place/chains.txt
	FLOW_BUILD=$(1) $(call run_layout,flow/final.tcl,$(1)/final/final.log) || { tail -20 $(1)/final/final.log; exit 1; }
	$(call run_gds,$(1)/final,$(1)/gds/gds.log) || { tail -20 $(1)/gds/gds.log; exit 1; }
	@cat $(1)/final/summary.txt
endef

.PHONY: eco-a eco-b eco-equivalence-a eco-equivalence-b eco-macros-a eco-macros-b

$(ECO_A_BUILD)/src/sources.stamp: $(ECO_A_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv)
	$(call eco_sources,$(ECO_A_BUILD),$(ECO_A_PATCHES))

$(ECO_B_BUILD)/src/sources.stamp: $(ECO_B_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv)
	$(call eco_sources,$(ECO_B_BUILD),$(ECO_B_PATCHES))

ECO_A_INPUTS := eco/idle_stop.tcl flow/eco.tcl flow/eco_timing.tcl flow/final.tcl scripts/eco_cone.py tools/eco_synth.tcl
ECO_B_INPUTS := eco/unconverged_count.tcl flow/eco.tcl flow/eco_timing.tcl flow/final.tcl scripts/eco_cone.py tools/eco_synth.tcl

$(ECO_A_BUILD)/final/$(DESIGN).gds: $(ECO_A_BUILD)/src/sources.stamp $(ECO_START)/final/$(DESIGN).odb $(ECO_A_INPUTS)
	$(call eco_round,$(ECO_A_BUILD),$(ECO_START),$(ECO_START_SYNTH),eco/idle_stop.tcl)

$(ECO_B_BUILD)/final/$(DESIGN).gds: $(ECO_B_BUILD)/src/sources.stamp $(ECO_A_BUILD)/final/$(DESIGN).gds $(ECO_B_INPUTS)
	$(call eco_round,$(ECO_B_BUILD),$(ECO_A_BUILD),$(ECO_A_BUILD)/synth/$(DESIGN).v,eco/unconverged_count.tcl)

# ECO a starts only from revision A's signed-off layout: a rebuild of A
# whose DEF or GDS differs from signoff/revision_a.digests stops it.
eco-a: $(if $(filter $(BUILD),$(ECO_START)),revision-a-check) $(ECO_A_BUILD)/final/$(DESIGN).gds
eco-b: $(ECO_B_BUILD)/final/$(DESIGN).gds

# each round's routed netlist against its patched RTL, scan held off
eco-equivalence-a:
	$(MAKE) equivalence BUILD=$(ECO_A_BUILD) RTL_FILES="$(ECO_A_RTL)"

eco-equivalence-b:
	$(MAKE) equivalence BUILD=$(ECO_B_BUILD) RTL_FILES="$(ECO_B_RTL)" EQUIV_FLOP_NAMES=$(ECO_B_BUILD)/eco/registers.txt

# every macro keeps its place and orientation through the round
eco-macros-a:
	python3 scripts/check_macros.py $(ECO_START)/final/$(DESIGN).def $(ECO_A_BUILD)/final/$(DESIGN).def --lef $(MACRO_LEFS)

eco-macros-b:
	python3 scripts/check_macros.py $(ECO_A_BUILD)/final/$(DESIGN).def $(ECO_B_BUILD)/final/$(DESIGN).def --lef $(MACRO_LEFS)

# The own checks of each round's layout (SLVT share, utilisation, clock
# trees and their slew), on its parasitics as sign-off extracts them
.PHONY: eco-own-checks-a eco-own-checks-b
define eco_own_checks
	EXTRACT_DEF=$(1)/final/$(DESIGN).def EXTRACT_SPEF=$(1)/final/$(DESIGN).spef \
	  $(call run_extract,flow/extract.tcl,$(1)/final/extract.log) || { tail -20 $(1)/final/extract.log; exit 1; }
	$(MAKE) own-checks CHECK_DB=$(1)/final/$(DESIGN).odb CHECK_SPEF=$(1)/final/$(DESIGN).spef CHECK_DIR=$(1)/checks
endef

eco-own-checks-a: $(ECO_A_BUILD)/final/$(DESIGN).gds
	$(call eco_own_checks,$(ECO_A_BUILD))

eco-own-checks-b: $(ECO_B_BUILD)/final/$(DESIGN).gds
	$(call eco_own_checks,$(ECO_B_BUILD))

# Pictures of each round: the area round the changed cells (spares taken
# and gates reclaimed), each in a red box, into runs/ (generated;
# flow/eco_picture.tcl, then mark_picture). The image tool's date chunks
# are left out, so a rebuild gives the same bytes.
.PHONY: eco-picture-a eco-picture-b
eco_cells = { awk '$$1 == "register" { print $$4; next } $$3 == "on" { print $$4 }' $(1)/eco/patch.txt; \
  awk '{ print $$1 }' $(1)/eco/reclaimed.txt; } > $(1)/eco/changed_cells.txt
define eco_picture
	$(call eco_cells,$(1))
	PICTURE_DEF=$(1)/final/$(DESIGN).def PICTURE_FILE=$(1)/eco/picture.png ECO_CELLS=$(1)/eco/changed_cells.txt \
	  $(call run_picture,flow/eco_picture.tcl,$(1)/eco/picture.log)
	$(call mark_picture,$(1)/eco/picture.png,$(1)/eco/picture.png.marks,$(2),$(1)/eco/picture.log)
	python3 scripts/png_without_date.py $(2)
endef

eco-picture-a: $(ECO_A_BUILD)/final/$(DESIGN).gds
	$(call eco_picture,$(ECO_A_BUILD),$(RUNS_DIR)/$(DESIGN)_eco_a.png)

eco-picture-b: $(ECO_B_BUILD)/final/$(DESIGN).gds
	$(call eco_picture,$(ECO_B_BUILD),$(RUNS_DIR)/$(DESIGN)_revb.png)

# Hand-off views of each round's layout, as make views writes them for
# revision A, into the round's views folder
.PHONY: eco-views-a eco-views-b
define eco_views
	@mkdir -p $(1)/views
	@for session in $(VIEW_SESSIONS); do \
	  set -- $$(echo $$session | tr _ ' '); \
	  echo "views of $(1): $$session"; \
	  FLOW_BUILD=$(1) VIEW=$$1 MODE=$$2 CORNER=$$3 $(call run_layout,flow/views.tcl,$(1)/views/$$session.log) || exit 1; \
	done
	$(call normalise_views,$(1)/views)
	cp $(1)/final/$(DESIGN).v $(1)/final/$(DESIGN).gds $(1)/views/
endef

eco-views-a: $(ECO_A_BUILD)/final/$(DESIGN).gds
	$(call eco_views,$(ECO_A_BUILD))

eco-views-b: $(ECO_B_BUILD)/final/$(DESIGN).gds
	$(call eco_views,$(ECO_B_BUILD))

# The small hand-off views, committed under handoff/: each revision's
# abstract, timing models, constraints, scan chains and spare list, and the
# spare list as ECO a leaves it. Sign-off's rebuilt check compares them with
# the views of each build. The GDS, netlist and parasitics stay in the build.
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
  $(DESIGN)_scan_chains.txt $(DESIGN)_spares.txt
.PHONY: handoff
handoff:
	@test -f $(BUILD)/views.stamp && test -f $(ECO_A_BUILD)/views/$(DESIGN)_spares.txt && test -f $(ECO_B_BUILD)/views/$(DESIGN).lef \
	  || { echo "handoff: build the views first (make views eco-views-a eco-views-b)"; exit 1; }
	@mkdir -p handoff/revision_a handoff/revision_b handoff/eco_a
	cp $(addprefix $(BUILD)/views/,$(HANDOFF_VIEWS)) handoff/revision_a/
	cp $(addprefix $(ECO_B_BUILD)/views/,$(HANDOFF_VIEWS)) handoff/revision_b/
	cp $(ECO_A_BUILD)/views/$(DESIGN)_spares.txt handoff/eco_a/

# Digests of each round's DEF and GDS, written at its sign-off and checked by
# make signoff, so a rebuild that differs from the signed-off layout fails
# (scripts/layout_digest.py; the GDS digest leaves out the merge's dates)
ECO_A_DIGESTS := signoff/eco_a.digests
REVISION_B_DIGESTS := signoff/revision_b.digests
.PHONY: eco-a-record eco-a-check revision-b-record revision-b-check
eco-a-record: $(ECO_A_BUILD)/final/$(DESIGN).gds
	python3 scripts/layout_digest.py write $(ECO_A_DIGESTS) $(ECO_A_BUILD)/final/$(DESIGN).def $<

eco-a-check: $(ECO_A_BUILD)/final/$(DESIGN).gds
	python3 scripts/layout_digest.py check $(ECO_A_DIGESTS) $(ECO_A_BUILD)/final/$(DESIGN).def $<

revision-b-record: $(ECO_B_BUILD)/final/$(DESIGN).gds
	python3 scripts/layout_digest.py write $(REVISION_B_DIGESTS) $(ECO_B_BUILD)/final/$(DESIGN).def $<

revision-b-check: $(ECO_B_BUILD)/final/$(DESIGN).gds
	python3 scripts/layout_digest.py check $(REVISION_B_DIGESTS) $(ECO_B_BUILD)/final/$(DESIGN).def $<

# Mask list of each round against revision A: every GDS layer, whether its
# shapes changed and how many, as written by scripts/mask_list.py into runs/
# (generated). A report for the chip team; sign-off's base_layers item is the
# check.
PYTHON_EXE ?= python3
MASK_LAYER_NAMES := $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt
mask_list = $(PIN) $(PYTHON_EXE) scripts/mask_list.py $(BUILD)/final/$(DESIGN).gds $(1)/final/$(DESIGN).gds $(2) \
  --names $(MASK_LAYER_NAMES) --top $(DESIGN)

.PHONY: mask-list
mask-list: $(ECO_A_BUILD)/final/$(DESIGN).gds $(ECO_B_BUILD)/final/$(DESIGN).gds
	$(call mask_list,$(ECO_A_BUILD),$(RUNS_DIR)/masks-eco-a.txt)
	$(call mask_list,$(ECO_B_BUILD),$(RUNS_DIR)/masks-revision-b.txt)
