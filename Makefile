# Jena-TSC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
OPENROAD := openroad -threads $(THREADS) -no_init -exit
MODES := func_a func_b shift

# The flow repairs and places in the main mode.
export SIGNOFF_MODE := func_a

.PHONY: synth floorplan place route views closure-report ci-flow ci-early ci-floorplan ci-eco check-floorplan check-clock-tree timing early clean-flow FORCE
FORCE:

# A stage that fails leaves no output behind that a later make would take as built.
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_placed.odb timing check-floorplan

# A stage runs again when the content of its inputs changes. Its stamp is
# rewritten only then, and the stage depends on the stamp, not on dates.
FLOW_COMMON := flow/load.tcl flow/settings.tcl flow/scan_rules.tcl
SDC := constraints/tsc.sdc
stamp = flow/stamp.sh $@ $(filter-out FORCE,$^)

# synthesis with ORFS, in an ORFS work folder of each build folder
RTL_FILES := $(shell python3 flow/rtl_files.py)
orfs_results = $(1)/orfs/results/asap7/tsc/base

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, which leaves the flops on DFFHQN.
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(1)/orfs NUM_CORES=$(THREADS) 'SYNTH_SLANG_ARGS=--threads $(THREADS)' \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# $(call synthesis,BUILD,RTL_FILES,MORE_ORFS_SETTINGS)
define synthesis
$(1)/stamps/synth: $(2) flow/config.mk flow/rtl_files.py FORCE
	@$$(stamp)

$(1)/1_synth.v: $(1)/stamps/synth
	@mkdir -p $(1)/logs
	rm -rf $(1)/orfs
	$$(call orfs,$(1)) $(3) $(CURDIR)/$(call orfs_results,$(1))/1_2_yosys.v > $(1)/logs/1_synth.log 2>&1 \
	  || (tail -30 $(1)/logs/1_synth.log; exit 1)
	cp $(call orfs_results,$(1))/1_2_yosys.v $$@
	@awk '/design hierarchy/ {found = 1} found && $$$$NF == "tsc" {print "synth: " $$$$1 " cells, " $$$$2 " um2 with SRAMs"; exit}' \
	  $(1)/orfs/reports/asap7/tsc/base/synth_stat.txt | tee $(1)/logs/1_synth_cells.txt
endef

$(eval $(call synthesis,$(BUILD),$(RTL_FILES)))

# floorplan to placement, one openroad session a stage
$(STAMPS)/floorplan: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v FORCE
	@$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$(BUILD)/1_synth.v OUTPUT=$@ $(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
	  || (tail -20 $(LOGS)/floorplan.log; exit 1)
	@grep '^floorplan:' $(LOGS)/floorplan.log

# $(call stage,SCRIPT,INPUT,OUTPUT,MORE_INPUTS)
define stage
$(STAMPS)/$(1): flow/$(1).tcl $(FLOW_COMMON) $(2) $(4) FORCE
	@$$(stamp)

$(3): $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	@mkdir -p $(REPORTS)
	INPUT=$(2) OUTPUT=$$@ CHAIN_REPORT=$(BUILD)/scan_chains.txt REPORT_DIR=$(REPORTS) \
	  $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,tapcell,$(BUILD)/2_floorplan.odb,$(BUILD)/2_tapcell.odb))
$(eval $(call stage,pdn,$(BUILD)/2_tapcell.odb,$(BUILD)/2_pdn.odb))
$(eval $(call stage,scan_swap,$(BUILD)/2_pdn.odb,$(BUILD)/2_scan.odb))
$(eval $(call stage,global_place,$(BUILD)/2_scan.odb,$(BUILD)/3_global_place.odb,$(SDC)))
$(eval $(call stage,scan_stitch,$(BUILD)/3_global_place.odb,$(BUILD)/3_scan.odb))
$(eval $(call stage,place,$(BUILD)/3_scan.odb,$(BUILD)/3_placed.odb,$(SDC)))

# clock tree and routing, at the slow and fast corners
LATE := $(SDC) flow/corners.tcl

# The tree and its repair in the main mode, then hold in the other two, one
# session a mode, since a session holds the constraints of one mode only.
$(STAMPS)/cts: flow/cts.tcl flow/hold_mode.tcl $(FLOW_COMMON) $(BUILD)/3_placed.odb $(LATE) FORCE
	@$(stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	INPUT=$(BUILD)/3_placed.odb OUTPUT=$(BUILD)/4_1_tree.odb REPORT_DIR=$(REPORTS) \
	  $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	INPUT=$(BUILD)/4_1_tree.odb OUTPUT=$(BUILD)/4_2_hold_func_b.odb SIGNOFF_MODE=func_b \
	  $(OPENROAD) flow/hold_mode.tcl > $(LOGS)/hold_func_b.log 2>&1 || (tail -20 $(LOGS)/hold_func_b.log; exit 1)
	INPUT=$(BUILD)/4_2_hold_func_b.odb OUTPUT=$@ SIGNOFF_MODE=shift \
	  $(OPENROAD) flow/hold_mode.tcl > $(LOGS)/hold_shift.log 2>&1 || (tail -20 $(LOGS)/hold_shift.log; exit 1)

$(eval $(call stage,global_route,$(BUILD)/4_cts.odb,$(BUILD)/5_1_grt.odb,$(LATE)))
$(eval $(call stage,detail_route,$(BUILD)/5_1_grt.odb,$(BUILD)/5_2_route.odb,$(LATE)))

# last repair on extracted parasitics
$(STAMPS)/eco: flow/eco_round.sh flow/eco.tcl flow/eco_swaps.tcl flow/extract.tcl $(LATE) $(BUILD)/5_2_route.odb FORCE
	@$(stamp)

# One round a mode, the main mode last; each round reads the parasitics of
# the database that it starts from.
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	input=$(BUILD)/5_2_route.odb; \
	for mode in func_b shift func_a; do \
	  output=$(BUILD)/5_3_eco_$$mode.odb; \
	  OPENROAD='$(OPENROAD)' LOGS=$(LOGS) REPORT_DIR=$(REPORTS) flow/eco_round.sh $$input $$output $$mode; \
	  input=$$output; \
	done; \
	cp $$input $@

# final database, netlist and parasitics; the DEF goes where the ORFS
# GDS merge looks for it
# $(call finish,BUILD,INPUT)
define finish
$(1)/stamps/final: flow/final.tcl $$(LATE) $(2) FORCE
	@$$(stamp)

$(1)/6_final.odb: $(1)/stamps/final
	@mkdir -p $(call orfs_results,$(1))
	INPUT=$(2) OUTPUT=$$@ DEF=$(call orfs_results,$(1))/6_final.def \
	  $$(OPENROAD) flow/final.tcl > $(1)/logs/final.log 2>&1 || (tail -20 $(1)/logs/final.log; exit 1)

$(1)/6_final.gds: $(1)/6_final.odb
	@mkdir -p $(1)/orfs/logs/asap7/tsc/base
	$$(call orfs,$(1)) do-gds > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; exit 1)
	cp $(call orfs_results,$(1))/6_final.gds $$@
endef

$(eval $(call finish,$(BUILD),$(BUILD)/5_3_eco.odb))

route: $(BUILD)/6_final.gds

# hand-off views: abstract LEF, Liberty at each corner in a session of its
# own, netlist, SPEF, and the SDC of each mode
# $(call write_views,BUILD)
define write_views
@mkdir -p $(1)/views
for corner in slow typical fast; do \
  INPUT=$(1)/6_final.odb SPEF=$(1)/6_final.spef VIEW_DIR=$(1)/views VIEW_CORNER=$$corner \
    $(OPENROAD) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || (tail -20 $(1)/logs/views_$$corner.log; exit 1); \
done
for mode in $(MODES); do \
  INPUT=$(1)/6_final.odb VIEW_DIR=$(1)/views SIGNOFF_MODE=$$mode $(OPENROAD) flow/mode_sdc.tcl > $(1)/logs/sdc_$$mode.log 2>&1 \
    || (tail -20 $(1)/logs/sdc_$$mode.log; exit 1); \
done
cp $(1)/6_final.gds $(1)/6_final.v $(1)/6_final.spef $(1)/views/
ls $(1)/views
endef

views: $(BUILD)/6_final.gds
	$(call write_views,$(BUILD))

# Release 1.3: the clock mux ECO on the routed database of the flow above,
# in a folder of its own. The RTL patches apply to a copy, whose synthesis
# is what equivalence compares the ECO's netlist with. The ECO routes on
# threads of its own count, since nothing else runs beside it.
ECO_BUILD ?= build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_THREADS := 12
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst $(CURDIR)/rtl/%,$(abspath $(ECO_BUILD))/rtl/%,$(RTL_FILES))

.PHONY: eco eco-views
eco: eco-views

# patched RTL and bench, with the cell models of the bench
$(ECO_STAMPS)/rtl: $(wildcard rtl/* tb/*.sv tb/models/*) $(ECO_PATCHES) FORCE
	@$(stamp)

# The patches name their files rtl/... and tb/..., so they apply in the ECO
# folder. A patch that fails takes the copy with it, since make keeps a
# directory that its recipe left behind.
$(ECO_BUILD)/rtl: $(ECO_STAMPS)/rtl
	rm -rf $@ $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "patch: $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_BUILD) -i $$patch \
	    || { rm -rf $@ $(ECO_BUILD)/tb; exit 1; }; \
	done

$(ECO_RTL_FILES): $(ECO_BUILD)/rtl ;

$(ECO_BUILD)/design.json: design.json $(ECO_BUILD)/rtl
	sed -e 's|"rtl/|"$(ECO_BUILD)/rtl/|' -e 's|"tb/|"$(ECO_BUILD)/tb/|' design.json > $@

$(eval $(call synthesis,$(ECO_BUILD),$(ECO_RTL_FILES),'VERILOG_FILES=$(ECO_RTL_FILES)'))

# new cell sizes and pin orders on the released database, legalised and
# routed in place
$(ECO_STAMPS)/eco: eco/run_eco.sh eco/mux_eco.tcl eco/mux_cells.tcl $(LATE) $(BUILD)/6_final.odb FORCE
	@$(stamp)

$(ECO_BUILD)/5_eco.odb: $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	OPENROAD='openroad -threads $(ECO_THREADS) -no_init -exit' LOGS=$(ECO_LOGS) REPORT_DIR=$(ECO_BUILD)/reports \
	  eco/run_eco.sh $(BUILD)/6_final.odb $@

$(eval $(call finish,$(ECO_BUILD),$(ECO_BUILD)/5_eco.odb))

# The GDS merge runs in the ORFS folder of the ECO's synthesis, which that
# synthesis empties first.
$(ECO_BUILD)/6_final.odb: | $(ECO_BUILD)/1_synth.v

eco-views: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/design.json
	$(call write_views,$(ECO_BUILD))

# placed timing in every mode
timing: $(BUILD)/3_placed.odb
	@mkdir -p $(REPORTS)
	for mode in $(MODES); do \
	  INPUT=$< SIGNOFF_MODE=$$mode $(OPENROAD) flow/report_timing.tcl > $(REPORTS)/timing_$$mode.txt 2>&1; \
	  grep '^timing:' $(REPORTS)/timing_$$mode.txt; \
	done

# the project's floorplan and scan checks, on the placed database or DB=...,
# and with LEF=... on the abstract written from it
DB ?= $(BUILD)/3_placed.odb
LEF ?=
check-floorplan: $(DB)
	INPUT=$(DB) FLOORPLAN_DB=$(BUILD)/2_scan.odb LEF=$(LEF) $(OPENROAD) scripts/check_floorplan.tcl

# skew and insertion of the core tree in each rate mode and at each corner
# A trial on the tree's own database sets CTS_SPEF empty and uses placement estimates.
CTS_DB ?= $(BUILD)/6_final.odb
CTS_SPEF ?= $(BUILD)/6_final.spef
check-clock-tree: $(CTS_DB)
	for mode in func_a func_b; do \
	  for corner in slow fast; do \
	    INPUT=$(CTS_DB) SPEF=$(CTS_SPEF) SIGNOFF_MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl; \
	  done; \
	done

# CI: through global placement and scan stitching, then constraints, macros and supplies
ci-flow: $(addprefix ci-mode-,$(MODES))
ci-mode-%: $(BUILD)/3_scan.odb
	@mkdir -p $(REPORTS)
	INPUT=$< SIGNOFF_MODE=$* openroad -threads 2 -no_init -exit flow/ci_checks.tcl > $(REPORTS)/ci_$*.txt 2>&1 \
	  || status=1; cat $(REPORTS)/ci_$*.txt; exit $${status:-0}

# sign-off's early checks, on the placed database or EARLY_DB=...
EARLY_DB ?= $(BUILD)/3_placed.odb
early: $(EARLY_DB)
	signoff run signoff/tsc.toml --early $(EARLY_DB) --out build/signoff_early -j $(THREADS)

clean-flow:
	rm -rf $(BUILD)

# model, bench and the project's own simulations
PYTHON ?= python3

.PHONY: ci bench model cases switch-sim switch-netlist reset-sim scan-flush picture signoff

model:
	$(PYTHON) model/design_filter.py
	$(PYTHON) model/check_filter.py
	$(PYTHON) model/check_loop.py

cases:
	$(PYTHON) model/make_cases.py

# the bench, its coverage and its mutants, which CI runs at every landing
bench:
	signoff run signoff/tsc.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench -j $(THREADS)

switch-sim:
	$(PYTHON) scripts/run_switch_sim

# the same switches on the final netlist, with SDF delays on the clock mux at SS and FF
switch-netlist: $(BUILD)/6_final.odb
	SWITCH_BUILD=$(BUILD)/switch_netlist $(PYTHON) scripts/run_switch_netlist --db $(BUILD)/6_final.odb

reset-sim:
	$(PYTHON) scripts/run_reset_sim

scan-flush: $(BUILD)/6_final.odb
	$(PYTHON) scripts/run_scan_flush --db $(BUILD)/6_final.odb --chains $(BUILD)/scan_chains.txt

# the released layout, the ECO's
picture: $(ECO_BUILD)/6_final.odb
	openroad -python -exit scripts/layout_picture.py $< doc/images/tsc_routed.png

# where each mode of the released layout, the ECO's, closed: worst setup and
# hold slack by path class, each mode at the slow and the fast corner in a
# session of its own, side by side
closure-report: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/reports
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    INPUT=$(ECO_BUILD)/6_final.odb SPEF=$(ECO_BUILD)/6_final.spef SIGNOFF_MODE=$$mode CORNER=$$corner \
	      openroad -threads 1 -no_init -exit scripts/report_closure.tcl > $(ECO_BUILD)/reports/closure_$${mode}_$$corner.txt 2>&1 & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in $(MODES); do for corner in slow fast; do \
	  grep -q 'whole design' $(ECO_BUILD)/reports/closure_$${mode}_$$corner.txt || { echo "closure-report: $$mode $$corner did not finish"; status=1; }; \
	  grep '^closure:' $(ECO_BUILD)/reports/closure_$${mode}_$$corner.txt; \
	done; done; \
	exit $$status

# Sign-off of release 1.3: the flow to GDS, the clock mux ECO on its routed
# database and the ECO's hand-off views, the signoff command, and the
# project's own scripts on the ECO. Every part runs, and any failure fails
# the target. SIGNOFF_ARGS=--record adds the run to runs/signoff.csv.
# The own scripts are called through a variable, so that make -n lists them
# and does not run them.
# The netlist switch simulation exits with 3 when it missed only the phase
# limit, and signoff/pending lists that miss with no phase below the figure
# that the list gives. Such a miss leaves the status alone, as a pending row
# does for the sign-off command; any other failure fails the target.
submake = $(MAKE)
SIGNOFF_ARGS ?=
signoff: eco-views
	status=0; \
	signoff run signoff/tsc_eco.toml -D flow=$(BUILD) -D eco=$(ECO_BUILD) --out build/signoff -j $(THREADS) \
	  $(SIGNOFF_ARGS) || status=1; \
	for goal in eco-scan-flush eco-reset-sim eco-switch-sim; do $(submake) $$goal || status=1; done; \
	netlist=0; SWITCH_BUILD=$(ECO_BUILD)/switch_netlist $(PYTHON) scripts/run_switch_netlist \
	  --db $(ECO_BUILD)/6_final.odb --pending signoff/pending || netlist=$$?; \
	case $$netlist in \
	  0) ;; \
	  3) echo "switch_netlist: failed, listed in signoff/pending" ;; \
	  *) status=1 ;; \
	esac; \
	$(submake) check-clock-tree CTS_DB=$(ECO_BUILD)/6_final.odb CTS_SPEF=$(ECO_BUILD)/6_final.spef || status=1; \
	$(submake) check-floorplan DB=$(ECO_BUILD)/6_final.odb LEF=$(ECO_BUILD)/views/tsc.lef || status=1; \
	exit $$status

# the own simulations on the ECO, whose scan chains are those of the flow
.PHONY: eco-scan-flush eco-reset-sim eco-switch-sim
eco-scan-flush: $(ECO_BUILD)/6_final.odb
	$(PYTHON) scripts/run_scan_flush --db $(ECO_BUILD)/6_final.odb --chains $(BUILD)/scan_chains.txt

eco-reset-sim: $(ECO_BUILD)/design.json
	RESET_BUILD=$(ECO_BUILD)/reset $(PYTHON) scripts/run_reset_sim --design $(ECO_BUILD)/design.json

eco-switch-sim: $(ECO_BUILD)/design.json
	SWITCH_BUILD=$(ECO_BUILD)/switch $(PYTHON) scripts/run_switch_sim --design $(ECO_BUILD)/design.json

# CI: the bench runs beside synthesis, which takes one core, and the checks
# of the three modes, early sign-off and the floorplan check run side by side
# on the stitched placement, at thread counts that fit 15 cores. Its flow
# has a folder of its own and places without the timing-driven passes.
CI_LOGS := build/ci
CI_BUILD := build/ci_flow
ci:
	@mkdir -p $(CI_LOGS)
	$(MAKE) bench THREADS=6 > $(CI_LOGS)/bench.log 2>&1 & bench=$$!; \
	status=0; \
	PLACE_TIMING_DRIVEN=0 $(MAKE) BUILD=$(CI_BUILD) $(CI_BUILD)/3_scan.odb || status=1; \
	wait $$bench || status=1; \
	cat $(CI_LOGS)/bench.log; \
	exit $$status
	$(MAKE) -j 6 --output-sync=target BUILD=$(CI_BUILD) ci-flow ci-early ci-floorplan ci-eco

ci-early:
	$(MAKE) early EARLY_DB=$(BUILD)/3_scan.odb THREADS=6

ci-floorplan:
	$(MAKE) check-floorplan DB=$(BUILD)/3_scan.odb THREADS=1

# The ECO's patches must apply, and its design file must name what they give.
ci-eco:
	$(MAKE) ECO_BUILD=build/ci_eco build/ci_eco/design.json
	signoff run signoff/tsc_eco.toml -D eco=build/ci_eco --only lock,design --out build/signoff_ci_eco -j 2
