# fec3d implementation flow: synthesis, floorplan, power grid, placement
#
#   make synth | floorplan | pdn | place | report | picture | early | clock
#        route | detail | hold | eco_timing | final | gds | routed-picture | views
#
# Each stage keeps a database and a DEF under build/fec3d/STAGE/ and a stamp that
# holds the hash of its inputs. A stage runs again only when that hash changes,
# so an edit restarts the flow at the first stage that reads the edited file.

DESIGN := fec3d

FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(DESIGN)

include tools/tools.mk
include tools/finish.mk

# sources
RTL_FILES ?= rtl/fec3d_pkg.sv $(filter-out rtl/fec3d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/fec3d_func.sdc
SDC_SHIFT := constraints/fec3d_shift.sdc

# three corners, three thresholds
LIB := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACROS := fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB)/$(m).lib)
# The syndrome bank's view leaves its pin edge out of its M4 obstruction,
# and the router then runs wires between the pins and the supply stripes'
# ends. Its run-time copy is obstructed over the whole width, as the other
# SRAM views are.
REGFILE_LEF := $(BUILD)/lef/fakeregfile_128x64.lef
MACRO_LEFS := $(foreach m,$(filter-out fakeregfile_128x64,$(MACROS)),$(PLATFORM_DIR)/lef/$(m).lef) $(REGFILE_LEF)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach t,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

# Flops other than DFFHQN have no rising-edge scan twin; scan cells and clock
# gates enter only through the scan swap and the RTL's wrappers.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export DESIGN FLOW_THREADS PLATFORM_DIR RTL_FILES SDC_FUNC SDC_SHIFT SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS
export MACRO_LEFS TECH_LEF CELL_LEFS DONT_USE_CELLS SYNTH_EFFORT
export SYNTH_DIR := $(BUILD)/synth
export FLOW_BUILD := $(BUILD)
export RUNS_DIR := runs

FLOW_LIBRARY := flow/setup.tcl flow/lib.tcl $(LAYOUT_HOOKS)

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(FLOW_LIBRARY) flow/floorplan.tcl flow/scan.tcl $(SDC_FUNC) $(REGFILE_LEF)
PDN_INPUTS := $(FLOW_LIBRARY) flow/pdn.tcl
PLACE_INPUTS := $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FUNC)
REPORT_INPUTS := $(FLOW_LIBRARY) flow/report.tcl $(SDC_FUNC)
PICTURE_INPUTS := flow/picture.tcl tools/finish.mk scripts/png_without_date.py
CLOCK_INPUTS := $(FLOW_LIBRARY) flow/clock.tcl $(SDC_FUNC)
ROUTE_INPUTS := $(FLOW_LIBRARY) flow/route.tcl $(SDC_FUNC)
DETAIL_INPUTS := $(FLOW_LIBRARY) flow/detail.tcl $(SDC_FUNC)
HOLD_INPUTS := $(FLOW_LIBRARY) flow/hold.tcl $(SDC_FUNC)
ECO_TIMING_INPUTS := $(FLOW_LIBRARY) flow/eco_timing.tcl $(SDC_FUNC)
FINAL_INPUTS := $(FLOW_LIBRARY) flow/final.tcl $(SDC_FUNC)
GDS_INPUTS := tools/finish.mk
EXTRACT_INPUTS := flow/extract.tcl tools/finish.mk
VIEWS_INPUTS := $(FLOW_LIBRARY) flow/views.tcl flow/spare_list.tcl flow/scan.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/view_headers.py tools/check_hooks.tcl

.PHONY: all synth floorplan pdn place report picture early clock route detail hold eco_timing final extract gds routed-picture views
.PHONY: clean check-floorplan ci flow-gates FORCE
all: report picture extract gds routed-picture views

synth: $(BUILD)/synth.stamp
floorplan: $(BUILD)/floorplan.stamp
pdn: $(BUILD)/pdn.stamp
place: $(BUILD)/place.stamp
report: $(BUILD)/report.stamp
picture: $(BUILD)/picture.stamp
clock: $(BUILD)/clock.stamp
route: $(BUILD)/route.stamp
detail: $(BUILD)/detail.stamp
hold: $(BUILD)/hold.stamp
eco_timing: $(BUILD)/eco_timing.stamp
final: $(BUILD)/final.stamp
extract: $(BUILD)/extract.stamp
gds: $(BUILD)/gds.stamp
routed-picture: $(BUILD)/routed-picture.stamp
views: $(BUILD)/views.stamp

# The DEF for the early constraint check
early: place
	@echo $(BUILD)/place/placed.def

# stage NAME, INPUT FILES, OUTPUT FILE, COMMAND
# The hash covers the input files, the stage variables and the stamp of the
# stage before, which itself holds a hash.
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { printf '%s\n' "$(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT)"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1).stamp ] && [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  start=$$(date +%s); \
	  $(4) || { echo "$(1): failed, see $(BUILD)/$(1)/$(1).log"; tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/$(1).stamp; \
	fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD)/synth/$(DESIGN).v,$(call run_synth,$(BUILD)/synth/synth.log))

$(REGFILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(dir $@)
	sed '/^  OBS/,/^  END/ s/RECT 0.1 0 8.260 33.600/RECT 0 0 8.360 33.600/' $< > $@
	! grep -q 'RECT 0.1 0 8.260' $@

$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp $(REGFILE_LEF) FORCE
	$(call stage,floorplan,$(FLOORPLAN_INPUTS) $<,$(BUILD)/floorplan/floorplan.odb,$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log))

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.stamp FORCE
	$(call stage,pdn,$(PDN_INPUTS) $<,$(BUILD)/pdn/pdn.odb,$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn/pdn.log))

$(BUILD)/place.stamp: $(BUILD)/pdn.stamp FORCE
	$(call stage,place,$(PLACE_INPUTS) $<,$(BUILD)/place/placed.def,$(call run_layout,flow/place.tcl,$(BUILD)/place/place.log))

$(BUILD)/report.stamp: $(BUILD)/place.stamp FORCE
	$(call stage,report,$(REPORT_INPUTS) $<,$(BUILD)/report/timing.txt,$(call run_layout,flow/report.tcl,$(BUILD)/report/report.log))

$(BUILD)/picture.stamp: $(BUILD)/place.stamp FORCE
	$(call stage,picture,$(PICTURE_INPUTS) $<,$(RUNS_DIR)/$(DESIGN)_placed.png,PICTURE_FILE=$(BUILD)/picture/full.png $(call run_picture,flow/picture.tcl,$(BUILD)/picture/picture.log) && $(call scale_picture,$(BUILD)/picture/full.png,$(RUNS_DIR)/$(DESIGN)_placed.png,$(BUILD)/picture/picture.log) && python3 scripts/png_without_date.py $(RUNS_DIR)/$(DESIGN)_placed.png >> $(BUILD)/picture/picture.log)

$(BUILD)/clock.stamp: $(BUILD)/place.stamp FORCE
	$(call stage,clock,$(CLOCK_INPUTS) $<,$(BUILD)/clock/clock.odb,$(call run_layout,flow/clock.tcl,$(BUILD)/clock/clock.log))

# Global routing stops the flow where it overflows.
$(BUILD)/route.stamp: $(BUILD)/clock.stamp FORCE
	$(call stage,route,$(ROUTE_INPUTS) $<,$(BUILD)/route/routed.odb,$(call run_layout,flow/route.tcl,$(BUILD)/route/route.log))

$(BUILD)/detail.stamp: $(BUILD)/route.stamp FORCE
	$(call stage,detail,$(DETAIL_INPUTS) $<,$(BUILD)/detail/routed.odb,$(call run_layout,flow/detail.tcl,$(BUILD)/detail/detail.log))

# Hold is repaired at the fast corner, where it binds, on the routed tree.
$(BUILD)/hold.stamp: $(BUILD)/detail.stamp FORCE
	$(call stage,hold,$(HOLD_INPUTS) $<,$(BUILD)/hold/routed.odb,CORNER=FF $(call run_layout,flow/hold.tcl,$(BUILD)/hold/hold.log))

# Setup and hold ECO on the routed database, one corner a session: the slow
# corner, then the fast one on its result.
$(BUILD)/eco_timing.stamp: $(BUILD)/hold.stamp FORCE
	$(call stage,eco_timing,$(ECO_TIMING_INPUTS) $<,$(BUILD)/eco_timing/routed.odb,CORNER=SS ECO_INPUT=$(BUILD)/hold/routed.odb ECO_OUTPUT=$(BUILD)/eco_timing/slow.odb $(call run_layout,flow/eco_timing.tcl,$(BUILD)/eco_timing/slow.log) && CORNER=FF ECO_INPUT=$(BUILD)/eco_timing/slow.odb ECO_OUTPUT=$(BUILD)/eco_timing/routed.odb $(call run_layout,flow/eco_timing.tcl,$(BUILD)/eco_timing/eco_timing.log))

$(BUILD)/final.stamp: $(BUILD)/eco_timing.stamp FORCE
	$(call stage,final,$(FINAL_INPUTS) $<,$(BUILD)/final/$(DESIGN).def,$(call run_layout,flow/final.tcl,$(BUILD)/final/final.log))

# Parasitics of the final DEF for the checks, extracted as sign-off does
$(BUILD)/extract.stamp: $(BUILD)/final.stamp FORCE
	$(call stage,extract,$(EXTRACT_INPUTS) $<,$(BUILD)/final/$(DESIGN).spef,EXTRACT_DEF=$(BUILD)/final/$(DESIGN).def EXTRACT_SPEF=$(BUILD)/final/$(DESIGN).spef $(call run_extract,flow/extract.tcl,$(BUILD)/extract/extract.log))

# layout merged with the cells' GDS; the SRAM views have none
$(BUILD)/gds.stamp: $(BUILD)/final.stamp FORCE
	$(call stage,gds,$(GDS_INPUTS) $<,$(BUILD)/final/$(DESIGN).gds,$(call run_gds,$(BUILD)/final,$(BUILD)/gds/gds.log))

$(BUILD)/routed-picture.stamp: $(BUILD)/final.stamp FORCE
	$(call stage,routed-picture,$(PICTURE_INPUTS) $<,$(RUNS_DIR)/$(DESIGN)_routed.png,PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_ROUTES=1 PICTURE_FILE=$(BUILD)/routed-picture/full.png $(call run_picture,flow/picture.tcl,$(BUILD)/routed-picture/picture.log) && $(call scale_picture,$(BUILD)/routed-picture/full.png,$(RUNS_DIR)/$(DESIGN)_routed.png,$(BUILD)/routed-picture/picture.log) && python3 scripts/png_without_date.py $(RUNS_DIR)/$(DESIGN)_routed.png >> $(BUILD)/routed-picture/picture.log)

# Hand-off views: the abstract, each corner's parasitics and timing model,
# each mode's constraints, and copies of the netlist and GDS. Every timing
# model is written in a session with its corner alone, since with several
# loaded the fast model takes the slow clock-to-output.
# The views name the flow step that wrote them in their first line.
normalise_views = python3 tools/view_headers.py $(1)/*.lef $(1)/*.lib $(1)/*.sdc > $(1)/headers.log

VIEW_SESSIONS := abstract_func_SS timing_func_SS timing_func_TT timing_func_FF constraints_func_SS constraints_shift_SS spares_func_SS scan_func_SS

$(BUILD)/views.stamp: $(BUILD)/gds.stamp FORCE
	$(call stage,views,$(VIEWS_INPUTS) $<,$(BUILD)/views/$(DESIGN).gds,( \
	  for session in $(VIEW_SESSIONS); do \
	    set -- $$(echo $$session | tr _ ' '); \
	    VIEW=$$1 MODE=$$2 CORNER=$$3 $(call run_layout,flow/views.tcl,$(BUILD)/views/views.log) \
	      && cp $(BUILD)/views/views.log $(BUILD)/views/$$session.log || exit 1; \
	  done ) && $(call normalise_views,$(BUILD)/views) \
	  && cp $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).gds $(BUILD)/views/)

# Checks of the final layout, one session for each mode and corner as
# sign-off times them, and one for the layout itself. Their reports go to
# CHECK_DIR; CHECK_DB names the database they read.
CHECK_DIR ?= $(BUILD)/checks
CHECK_DB ?= $(BUILD)/final/$(DESIGN).odb
CHECK_SPEF ?= $(BUILD)/final/$(DESIGN).spef
CHECK_SESSIONS ?= func_SS func_TT func_FF shift_SS shift_TT shift_FF
# The timer settings of the checks and the timing models. They stay out of
# the layout stages' hooks and of tools.mk, whose digests the layout stages
# carry, so that they rebuild no layout.
CHECK_HOOKS := tools/check_hooks.tcl
export CHECK_DIR CHECK_DB CHECK_SPEF CHECK_HOOKS

.PHONY: check-reports own-checks signoff
check-reports: final extract
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for session in $(CHECK_SESSIONS) layout; do \
	  rm -f $(CHECK_DIR)/$$session.*; \
	  echo "check-reports: $$session, log in $(CHECK_DIR)/$$session.log"; \
	  if [ $$session = layout ]; then \
	    $(call run_layout,flow/gates.tcl,$(CHECK_DIR)/layout.log) || failed="$$failed $$session"; \
	  else \
	    MODE=$${session%_*} CORNER=$${session#*_} $(call run_layout,flow/corner.tcl,$(CHECK_DIR)/$$session.log) \
	      || failed="$$failed $$session"; \
	  fi; \
	done; \
	for session in $$failed; do tail -5 $(CHECK_DIR)/$$session.log; done; \
	if [ -n "$$failed" ]; then echo "check-reports: failed:$$failed"; exit 1; fi

# Worst setup paths by group and the slack of the ECOs' cones, at SS on
# the final SPEF (or TIMING_SPEF, such as sign-off's)
.PHONY: timing-groups
TIMING_SPEF ?= $(CHECK_SPEF)
timing-groups: final extract
	@mkdir -p $(CHECK_DIR)
	TIMING_SPEF=$(TIMING_SPEF) CORNER=SS $(call run_layout,flow/timing_groups.tcl,$(CHECK_DIR)/timing_groups.log) \
	  && echo "timing-groups: $(CHECK_DIR)/timing_groups_func_SS.txt, timing_cones_func_SS.txt"

# The flow's readings of the final layout at each corner (every pulse width
# check, the block's timing model, the power of the clock gates) on its own
# copy of the sequential Liberty, which takes the clock gate's ENA/SE
# condition out of every group, and on a copy that keeps it in the power
# and pulse-width groups as sign-off's copy does. It prints which readings
# differ; runs/timing-02-clock-gate-condition.rst records a run.
.PHONY: clock-gate-condition
CONDITION_DIR ?= $(BUILD)_condition
clock-gate-condition: views
	@rm -rf $(CONDITION_DIR) && mkdir -p $(CONDITION_DIR)/flow/lib $(CONDITION_DIR)/kept/lib
	@for corner in SS TT FF; do \
	  for vt in $(VT_TAGS); do \
	    lib=asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	    python3 scripts/timing_only_condition.py $(LIB)/$$lib $(CONDITION_DIR)/kept/lib/$$lib || exit 1; \
	  done; \
	  for copy in flow kept; do \
	    FLOW_BUILD=$(CONDITION_DIR)/$$copy MODE=func CORNER=$$corner CHECK_SPEF=$(BUILD)/views/$(DESIGN)_$$corner.spef \
	      $(call run_layout,flow/clock_gate_condition.tcl,$(CONDITION_DIR)/$${copy}_$$corner.log) \
	      || { tail -5 $(CONDITION_DIR)/$${copy}_$$corner.log; exit 1; }; \
	  done; \
	  for reading in pulse_width.txt lib power.txt power_gates.txt; do \
	    if cmp -s $(CONDITION_DIR)/flow/condition/func_$$corner.$$reading $(CONDITION_DIR)/kept/condition/func_$$corner.$$reading; \
	    then echo "clock-gate-condition: $$corner $$reading: equal"; \
	    else echo "clock-gate-condition: $$corner $$reading: differs"; fi; \
	  done; \
	done

# Setup at SS and hold at FF of a final layout with the wire delays alone
# spread by WIRE_SPREAD percent over the SDC's net derate, one session a
# mode and corner. A measurement only, the constraints stay as they are.
# SPREAD_BUILD names the layout (e.g. build/fec3d_revb), whose final SPEF
# must be extracted from its final database. runs/timing-03-wire-spread.rst
# records a run.
.PHONY: wire-spread
SPREAD_BUILD ?= $(BUILD)
SPREAD_DIR ?= $(SPREAD_BUILD)_spread
SPREAD_SESSIONS ?= func_SS func_FF shift_SS shift_FF
WIRE_SPREAD ?= 10
wire-spread:
	@db=$(SPREAD_BUILD)/final/$(DESIGN).odb; spef=$(SPREAD_BUILD)/final/$(DESIGN).spef; \
	test -f $$db && test -f $$spef || { echo "wire-spread: no $$db or $$spef"; exit 1; }; \
	test $$spef -nt $$db || { echo "wire-spread: $$spef is older than $$db, extract it again"; exit 1; }; \
	mkdir -p $(SPREAD_DIR); \
	for session in $(SPREAD_SESSIONS); do \
	  echo "wire-spread: $$session, log in $(SPREAD_DIR)/$$session.log"; \
	  FLOW_BUILD=$(SPREAD_DIR) SPREAD_DIR=$(SPREAD_DIR) WIRE_SPREAD=$(WIRE_SPREAD) MODE=$${session%_*} CORNER=$${session#*_} \
	    CHECK_DB=$$db CHECK_SPEF=$$spef $(call run_layout,flow/wire_spread.tcl,$(SPREAD_DIR)/$$session.log) \
	    || { tail -5 $(SPREAD_DIR)/$$session.log; exit 1; }; \
	done; \
	for session in $(SPREAD_SESSIONS); do sed -n '/^group/,$$p' $(SPREAD_DIR)/$$session.summary.txt | sed "s/^/$$session /"; done

# Gates of every landing: constraints, slack, macros, supplies, routes and
# router markers. Slack misses pass only where signoff/pending lists them.
flow-gates: check-reports
	python3 scripts/flow_gates.py $(CHECK_DIR) --config signoff/$(DESIGN).toml --pending signoff/pending \
	  --sessions $(CHECK_SESSIONS)

# Targets that sign-off does not measure: SLVT share, utilisation, clock
# skew and insertion delay, and slew at every pin of the clock trees, held
# to the SDC's clock-path limit where it sets one
own-checks: check-reports
	python3 scripts/own_checks.py $(CHECK_DIR) --outline $(BUILD)/floorplan/outline.txt \
	  --sdc func=$(SDC_FUNC) shift=$(SDC_SHIFT) --sessions $(CHECK_SESSIONS)

# The hand-off timing models of each layout must fall in delay from SS to TT
# to FF in every clock-to-output and clock-tree arc, as models written one
# corner a session do (scripts/check_views.py)
.PHONY: views-check eco-views-check
views-check: views
	python3 scripts/check_views.py $(BUILD)/views

eco-views-check:
	python3 scripts/check_views.py $(ECO_A_BUILD)/views
	python3 scripts/check_views.py $(ECO_B_BUILD)/views

# floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py $(BUILD)/place/placed.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --outline $(BUILD)/floorplan/outline.txt --settings flow/setup.tcl

# four-state check: no control output unknown after both resets
XCHECK_FILES := $(RTL_FILES) $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv tests/xcheck/fec3d_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@$(call SIM_4STATE_CMD,fec3d_xcheck_tb,$(XCHECK_FILES),$(BUILD)/xcheck/xcheck.log) \
	  && tail -1 $(BUILD)/xcheck/xcheck.log | grep -qx 'XCHECK PASS' \
	  && echo "xcheck: passed, log in $(BUILD)/xcheck/xcheck.log" \
	  || { tail -24 $(BUILD)/xcheck/xcheck.log; echo "xcheck: failed, log in $(BUILD)/xcheck/xcheck.log"; exit 1; }

# The checks of every landing, the quick ones first
ci:
	python3 -m pytest -q model/tests scripts/tests
	$(MAKE) xcheck
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def
	$(MAKE) check-floorplan
	$(MAKE) all
	$(MAKE) flow-gates
	$(MAKE) views-check
	$(MAKE) equivalence

# The whole sign-off of both revisions: revision A's layout to GDS, ECO a
# and ECO b on it, every revision's views, the sign-off command on A, A+a
# and B one after another, and the project's own checks of each layout
# beside them. Every step runs; the target fails if any failed, and the
# command counts only with SIGNOFF PASS. The configurations read the layouts
# under build/$(DESIGN), build/$(DESIGN)_eco_a and build/$(DESIGN)_revb.
SIGNOFF_CONFIGS ?= $(DESIGN) $(DESIGN)_eco_a $(DESIGN)_b
SIGNOFF_STEPS := scan-sim xcheck equivalence own-checks eco-equivalence-a eco-macros-a eco-own-checks-a \
  eco-equivalence-b eco-macros-b eco-own-checks-b views-check eco-views-check eco-a-check revision-b-check
# e.g. --record, which writes the run's figures to runs/signoff.csv, or
# --release, which compares them with the recorded ones and so cannot go with
# --record; SIGNOFF_FLAGS_<configuration> sets one configuration's flags
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_$(DESIGN) ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_$(DESIGN)_eco_a ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_$(DESIGN)_b ?= $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) all
	$(MAKE) eco-a eco-b eco-views-a eco-views-b
	@failed=""; \
	( steps=""; for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) $$step > $(BUILD)_own_$$step.log 2>&1; then echo "$$step: passed"; \
	    else steps="$$steps $$step"; echo "$$step: failed, log in $(BUILD)_own_$$step.log"; fi; \
	  done; echo "$$steps" > $(BUILD)_own_failed.txt ) & own=$$!; \
	$(foreach config,$(SIGNOFF_CONFIGS),flags_$(config)='$(SIGNOFF_FLAGS_$(config))';) \
	for config in $(SIGNOFF_CONFIGS); do \
	  eval flags=\$$flags_$$config; \
	  echo "signoff run signoff/$$config.toml $$flags"; \
	  signoff run signoff/$$config.toml $$flags 2>&1 | tee $(BUILD)_signoff_$$config.log; \
	  tail -1 $(BUILD)_signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff/$$config"; \
	done; \
	wait $$own; failed="$$failed $$(cat $(BUILD)_own_failed.txt)"; \
	for config in $(SIGNOFF_CONFIGS); do echo "$$config: $$(tail -1 $(BUILD)_signoff_$$config.log)"; done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

# A layout script with the flow's settings, for reports and experiments:
#   make layout-script SCRIPT=FILE LOG=FILE [CHECK_DB=...] [CORNER=...]
.PHONY: layout-script
layout-script:
	@test -n "$(SCRIPT)" && test -n "$(LOG)" || { echo "layout-script: give SCRIPT and LOG"; exit 1; }
	$(call run_layout,$(SCRIPT),$(LOG))

# Revision B is built on revision A's signed-off layout. Its DEF and GDS
# digests are recorded at A's sign-off, and the ECO builds check them first,
# so a rebuild of A that differs stops them (the GDS digest leaves out the
# merge's dates).
REVISION_A_DIGESTS := signoff/revision_a.digests
.PHONY: revision-a-record revision-a-check
revision-a-record: gds
	python3 scripts/layout_digest.py write $(REVISION_A_DIGESTS) $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds

revision-a-check: gds
	python3 scripts/layout_digest.py check $(REVISION_A_DIGESTS) $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds

clean:
	rm -rf $(BUILD)
include tools/verify.mk

# Revision B's RTL patches, applied to a copy, and the bench run on it
include eco/revision_b.mk
