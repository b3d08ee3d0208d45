# Build, test and sign-off of the TQR slice

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := tqr
# Take the machine's flow and kit folders where the environment does not give them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
# Synthesis and the layout close the core clock at the 1.2 GHz grade's 833 ps; sign-off times the one layout at 833 ps
# (signoff/tqr_1200.toml) and at the mission's 943 ps (signoff/tqr.toml), each mode setting the period itself
TQR_CORE_PERIOD ?= 833
export TQR_CORE_PERIOD
JOBS := 4
$(shell mkdir -p build)

# sources, as design.json lists them
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CELL_MODELS = $(wildcard tb/models/*.sv)

include tools/tools.mk

# flat timing of four slices in a row, from each part's hand-off netlist and parasitics
include signoff/checks/row.mk

# Global placement for CI and the full layout go to variants of their own, so that neither disturbs the other
FLOW_WORK := $(CURDIR)/build/flow
PLACED := $(FLOW_WORK)/results/asap7/$(TOP)/place/3_place
FINAL := $(FLOW_WORK)/results/asap7/$(TOP)/base/6_final
variant_results = $(FLOW_WORK)/results/asap7/$(TOP)/$(1)

# The compact part: the same RTL synthesized at the mission's 943 ps, laid out in its own outline by the same scripts
# with the compact part's settings (flow/part_compact.mk), in variants of its own
COMPACT_SYNTH := build/synth_compact/$(TOP).v
COMPACT_PLACED := $(FLOW_WORK)/results/asap7/$(TOP)/compact_place/3_place
COMPACT_FINAL := $(FLOW_WORK)/results/asap7/$(TOP)/compact/6_final

# The flow's last stage writes the final DEF, netlist and parasitics beside the GDS
$(FINAL).def $(FINAL).v $(FINAL).spef: $(FINAL).gds ;
$(COMPACT_FINAL).def $(COMPACT_FINAL).v $(COMPACT_FINAL).spef: $(COMPACT_FINAL).gds ;

# own sign-off checks
include signoff/checks/checks.mk

# a row's questions answered from the committed views: the Liberty's latency and hold, and the pins' tracks
include signoff/checks/row_views.mk

# memory accesses of the power workload
include tests/power/memory_access.mk

# scale-table faults that the bench's QP sweep must catch
include tests/cases/qp_scale.mk

# layout scripts and settings, the hand-off, report and timing-table scripts aside
LAYOUT_SCRIPTS := $(filter-out flow/views.tcl flow/picture.tcl flow/power.tcl flow/stage_timing.tcl flow/port_timing.tcl \
                  flow/part_%.mk,$(wildcard flow/*.tcl flow/*.mk))
LAYOUT_COMMON := constraints/tqr_func.sdc constraints/tqr_common.tcl flow/config.mk $(LAYOUT_SCRIPTS)
LAYOUT_INPUTS := build/synth/$(TOP).v flow/part_mission.mk $(LAYOUT_COMMON)
COMPACT_INPUTS := $(COMPACT_SYNTH) flow/part_compact.mk $(LAYOUT_COMMON)

# Start a variant afresh from a synthesized netlist, since the flow sees neither a new copy nor changed hooks:
# variant, then the netlist (the mission's part's by default)
define start-flow
rm -rf $(FLOW_WORK)/{results,logs,objects,reports}/asap7/$(TOP)/$(1)
mkdir -p $(call variant_results,$(1))
cp $(or $(2),build/synth/$(TOP).v) $(call variant_results,$(1))/1_2_yosys.v
cp constraints/tqr_func.sdc $(call variant_results,$(1))/1_2_yosys.sdc
endef

# Run the flow on that netlist, which it must not synthesize again. Variants named compact* lay out the compact part.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) TQR_PART=$(if $(filter compact%,$(1)),compact,mission) $(FLOW_TOOLS) \
       -o $(call variant_results,$(1))/1_2_yosys.v -o $(call variant_results,$(1))/1_2_yosys.sdc

.PHONY: ci model cases engine-cases lint bench bench-engine synth floorplan place equivalence early check-floorplan \
        gds power-stages stage-timing port-timing memory-access memory-access-bad signoff power-sources views release-views release-1.0 release-1.1 release-1.2 views-match \
        release-2.0 release-2.1 release-2.2 synth-compact place-compact early-compact check-floorplan-compact gds-compact views-compact \
        power-sources-compact own-checks-compact compact-trial picture-compact \
        views-match-bad picture \
        clean clean-flow

# Run what CI runs, in this order, timing each step and stopping at the first that fails
CI_STEPS := model lint bench bench-engine synth xcheck-rtl xcheck-synth own-checks-bad row-views-checks place equivalence \
            early check-floorplan \
            synth-compact place-compact early-compact check-floorplan-compact

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if ! $(MAKE) --no-print-directory $$step; then \
	        echo "make ci: $$step failed after $$(( $$(date +%s) - start )) s"; \
	        echo "ci: $$passed passed, 1 failed"; \
	        exit 1; \
	    fi; \
	    passed=$$(( passed + 1 )); \
	    echo "make ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, 0 failed"

# model tests
model:
	@echo "== model tests"
	python3 -m pytest -q model/tests

# bench vectors, made again from the model
cases:
	@echo "== bench vectors"
	python3 -m model.gen_cases

# engine bench vectors, made again from the model
engine-cases:
	@echo "== engine bench vectors"
	python3 -m model.gen_engine_cases

# lint
lint:
	@echo "== lint"
	verilator --lint-only -Wall --top-module $(TOP) rtl/tqr_lint.vlt $(RTL_FILES) $(CELL_MODELS)
	$(run-lint-rules)

# Run the bench on the RTL, its coverage and its mutants
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	@echo "== bench"
	signoff run signoff/$(TOP).toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/signoff/bench

# Run the engine bench at every lane count in both directions, and fail if any run fails
ENGINE_BENCH ?= build/engine_bench
ENGINE_LANES := 6 7 8 9 10
ENGINE_RUNS := $(foreach lanes,$(ENGINE_LANES),forward_$(lanes) inverse_$(lanes))
ENGINE_SOURCES ?= rtl/tqr_pkg.sv -y rtl -y tb/models
ENGINE_SEED ?= 1

bench-engine:
	@echo "== engine bench"
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(JOBS) $(ENGINE_RUNS:%=$(ENGINE_BENCH)/%.run) || status=1; \
	for run in $(ENGINE_RUNS); do \
	    echo "engine bench $$run: $$(tail -n 1 $(ENGINE_BENCH)/$$run.log 2>/dev/null || echo 'no log')"; \
	done; \
	exit $$status

# The verdict must be the last line, so the simulator's own line after it is dropped.
$(ENGINE_BENCH)/%.run:
	@mkdir -p $(ENGINE_BENCH)/$*
	@rm -f $(ENGINE_BENCH)/$*.log
	@echo "engine bench $*: building"
	@verilator --binary --timing -Wno-fatal -Wno-lint --timescale 1ns/1ps --top-module tqr_engine_tb \
	    -GINVERSE=$(if $(filter inverse_%,$*),1,0) -GLANE_COUNT=$(lastword $(subst _, ,$*)) \
	    -Mdir $(ENGINE_BENCH)/$* $(ENGINE_SOURCES) tb/engine/tqr_engine_tb.sv \
	    > $(ENGINE_BENCH)/$*/build.log 2>&1 || { tail -20 $(ENGINE_BENCH)/$*/build.log; exit 1; }
	@$(ENGINE_BENCH)/$*/Vtqr_engine_tb +seed=$(ENGINE_SEED) +verilator+quiet $(ENGINE_PLUSARGS) \
	    | grep -v '^- .*: Verilog \$$finish$$' | tee $(ENGINE_BENCH)/$*.log
	@tail -n 1 $(ENGINE_BENCH)/$*.log | grep -qx 'ENGINE BENCH PASS'

# synthesis
synth: build/synth/$(TOP).v

build/synth/$(TOP).v: design.json $(RTL_FILES) tools/synth.tcl constraints/tqr_func.sdc constraints/tqr_common.tcl
	@echo "== synthesis"
	$(run-synthesis)

# floorplan and global placement
floorplan: $(LAYOUT_INPUTS)
	@echo "== floorplan"
	$(call start-flow,place)
	$(call flow,place) $(call variant_results,place)/2_floorplan.odb

place: $(PLACED).def

$(PLACED).def: $(LAYOUT_INPUTS)
	@echo "== floorplan and global placement"
	$(call start-flow,place)
	$(call flow,place) $(PLACED).odb
	$(call export-layout,$(PLACED).odb,$(PLACED).def,$(PLACED).v)

# equivalence of the placed netlist with the RTL
equivalence: $(PLACED).def
	@echo "== equivalence"
	$(call run-equivalence,$(PLACED).v)

# Judge the constraints and taps on the placed layout, and whether its macros are legal and its supplies connected
early: $(PLACED).def
	@echo "== early sign-off"
	signoff run signoff/$(TOP).toml -j $(JOBS) --early $(PLACED).def
	signoff run signoff/$(TOP)_1200.toml -j $(JOBS) --early $(PLACED).def --out build/signoff/$(TOP)_1200_early
	signoff run signoff/$(TOP).toml -j $(JOBS) --only macros,grid -D layout=$(PLACED) --out build/signoff/placed

# floorplan and scan targets on the placed layout
check-floorplan: $(PLACED).def
	@echo "== floorplan targets"
	python3 flow/check_floorplan.py $(PLACED).def
	python3 tests/cases/floorplan_faults.py $(PLACED).def

# everything to GDS, then the whole sign-off
gds: $(FINAL).gds

# The compact part's synthesis, placement, layout and views are timed at the mission's 943 ps throughout
COMPACT_PERIOD := 943
synth-compact place-compact early-compact check-floorplan-compact gds-compact views-compact: TQR_CORE_PERIOD := $(COMPACT_PERIOD)
$(COMPACT_SYNTH) $(COMPACT_PLACED).def $(COMPACT_FINAL).gds: TQR_CORE_PERIOD := $(COMPACT_PERIOD)

synth-compact: $(COMPACT_SYNTH)

$(COMPACT_SYNTH): design.json $(RTL_FILES) tools/synth.tcl constraints/tqr_func.sdc constraints/tqr_common.tcl
	@echo "== synthesis of the compact part at $(TQR_CORE_PERIOD) ps"
	$(call run-synthesis-of,$(dir $(COMPACT_SYNTH)),$(RTL_FILES))

# floorplan and global placement of the compact part
place-compact: $(COMPACT_PLACED).def

$(COMPACT_PLACED).def: $(COMPACT_INPUTS)
	@echo "== floorplan and global placement of the compact part"
	$(call start-flow,compact_place,$(COMPACT_SYNTH))
	$(call flow,compact_place) $(COMPACT_PLACED).odb
	$(call export-layout,$(COMPACT_PLACED).odb,$(COMPACT_PLACED).def,$(COMPACT_PLACED).v)

# The compact part's constraints and taps on its placed layout, its macros and grid, then its floorplan targets
early-compact: $(COMPACT_PLACED).def
	@echo "== early sign-off of the compact part"
	signoff run signoff/$(TOP)_compact.toml -j $(JOBS) --early $(COMPACT_PLACED).def --out build/signoff/$(TOP)_compact_early
	signoff run signoff/$(TOP)_compact.toml -j $(JOBS) --only macros,grid -D layout=$(COMPACT_PLACED) \
	    --out build/signoff/compact_placed

check-floorplan-compact: $(COMPACT_PLACED).def
	@echo "== floorplan targets of the compact part"
	python3 flow/check_floorplan.py --part compact $(COMPACT_PLACED).def
	python3 tests/cases/floorplan_faults.py --part compact $(COMPACT_PLACED).def

gds-compact: $(COMPACT_FINAL).gds

# Lay out the compact part's netlist in another square die through the timing ECO, as the flow variant
# compact_<side>[_<name>], to judge an outline or a setting:
# make compact-trial TRIAL_SIDE=136.08 [TRIAL_NAME=density TRIAL_VARS="PLACE_DENSITY_LB_ADDON=0.10"]
TRIAL_SIDE ?= 138.24
TRIAL_VARIANT = compact_$(subst .,_,$(TRIAL_SIDE))$(if $(TRIAL_NAME),_$(TRIAL_NAME))
TRIAL_CORE = $(shell python3 -c "print(f'{$(TRIAL_SIDE) - 2.16:.2f}')")
trial-flow = $(call flow,$(TRIAL_VARIANT)) DIE_AREA="0 0 $(TRIAL_SIDE) $(TRIAL_SIDE)" \
             CORE_AREA="2.16 2.16 $(TRIAL_CORE) $(TRIAL_CORE)" $(TRIAL_VARS)

compact-trial: TQR_CORE_PERIOD := $(COMPACT_PERIOD)
compact-trial: $(COMPACT_SYNTH)
	$(call start-flow,$(TRIAL_VARIANT),$(COMPACT_SYNTH))
	$(trial-flow) route
	$(trial-flow) run RUN_SCRIPT=$(CURDIR)/flow/recover.tcl RUN_LOG_NAME_STEM=5_4_recover
	$(trial-flow) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	@grep -h "^eco: after setup" $(FLOW_WORK)/logs/asap7/$(TOP)/$(TRIAL_VARIANT)/5_5_eco.log

$(COMPACT_FINAL).gds: $(COMPACT_INPUTS)
	$(call build-layout,compact,$(COMPACT_SYNTH))

# Build the layout and its hand-off views once, sign them off at the mission's clock and at the 1.2 GHz grade, then
# run the project's own checks of what sign-off leaves out. Every step runs, and make fails at the end if any failed.
# The two runs go one after the other, since one run with the machine's other work leaves too little memory for a
# second, and each writes build/signoff/ under its own name. The checks' make takes the views as built here (-o views).
# Keep the sub-make on a line of its own: make -n runs every line that names it.
SIGNOFF_CONFIGS := $(TOP) $(TOP)_1200 $(TOP)_compact
SIGNOFF_FAILED := build/signoff/failed.txt

# The compact part follows the mission's: its layout and views, its run, then the own checks of both layouts and of a
# row of each part's slices
signoff: views views-compact
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	@for config in $(SIGNOFF_CONFIGS); do \
	    echo "== sign-off of signoff/$$config.toml"; \
	    signoff run signoff/$$config.toml -j $(JOBS) || echo "signoff/$$config.toml" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) --no-print-directory -k -o views -o views-compact own-checks own-checks-compact views-match views-match-bad \
	    row-views-checks row-timing row-timing-bad || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(paste -sd ' ' $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff: the three sign-off runs and the own checks passed"

# Rebuild and sign off an earlier release in a worktree of its commit under build/releases. The release's make is
# named through a variable, so that make -n prints its line and does not start that release's sign-off.
RELEASE_COMMIT_1.0 := d47e13d
RELEASE_COMMIT_1.1 := 99c4f0f
RELEASE_COMMIT_1.2 := af82304
RELEASE_COMMIT_2.0 := 347a9c3
RELEASE_COMMIT_2.1 := ed8da4c
RELEASE_COMMIT_2.2 := 849e79d
RELEASE_MAKE = $(MAKE)

release-1.0 release-1.1 release-1.2 release-2.0 release-2.1 release-2.2: release-%:
	@echo "== release $* from commit $(RELEASE_COMMIT_$*)"
	git worktree remove --force build/releases/$* 2>/dev/null || rm -rf build/releases/$*
	git worktree prune
	git worktree add --detach build/releases/$* $(RELEASE_COMMIT_$*)
	$(RELEASE_MAKE) -C build/releases/$* signoff

# Route, then swap SLVT cells to LVT where slack allows (5_4_recover), then repair setup and hold on the routed
# database and route the touched nets again (5_5_eco). The fill step reads 5_route, so the ECO's database takes that
# name, while the router's own stays as 5_3_fillcell. The last stages write the final DEF and netlist beside the GDS.
define build-layout
@echo "== flow to routing of variant $(1)"
$(call start-flow,$(1),$(2))
$(call flow,$(1)) route
@echo "== Vt recovery on the routed database"
$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/recover.tcl RUN_LOG_NAME_STEM=5_4_recover
@echo "== timing ECO on the routed database"
$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
cp $(call variant_results,$(1))/5_5_eco.odb $(call variant_results,$(1))/5_route.odb
@echo "== fill, final report and GDS"
$(call flow,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed
endef

$(FINAL).gds: $(LAYOUT_INPUTS)
	$(call build-layout,base)

# Power at the typical corner of the routed database, after recovery and after the ECO, at the default activity
POWER_STAGES := 5_3_fillcell 5_4_recover 5_5_eco

power-stages: $(FINAL).gds
	@for stage in $(POWER_STAGES); do \
	    $(call flow,base) run RUN_SCRIPT=$(CURDIR)/flow/power.tcl RUN_LOG_NAME_STEM=power_$$stage \
	        TQR_POWER_STAGE=$$stage > /dev/null || exit 1; \
	    sed -n '/^power:/,/^ *[0-9.]*% /p' $(FLOW_WORK)/logs/asap7/$(TOP)/base/power_$$stage.log; \
	done

# hand-off views: GDS, abstract, timing models at SS and FF, netlist, parasitics, pin order and the constraints of
# each speed bin
VIEWS := build/views

# Write the views of one layout: folder, final database without its extension, and scan chain record. A session
# holds one set of constraints, so each bin's SDC is written in a session of its own, at the core period in ps that
# its line gives. The mission's session also writes the abstract, the pin order and the models' constraints.
# The mission's part writes the 1.2 GHz grade's SDC too, and the compact part only the mission's: fourth argument
# 1200 or nothing, fifth the view figures' options.
define write-all-views
rm -rf $(1) && mkdir -p $(1)
cp $(2).gds $(1)/$(TOP).gds
cp $(2).v $(1)/$(TOP).v
cp $(2).spef $(1)/$(TOP).spef
cp $(3) $(1)/$(TOP)_scan_chains.tsv
TQR_CORE_PERIOD=943 VIEW_SDC=$(TOP).sdc $(call write-views,constraints,,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(1),$(2))
$(if $(4),TQR_CORE_PERIOD=833 VIEW_SDC=$(TOP)_1200.sdc $(call write-views,sdc,,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(1),$(2)))
$(call write-views,model,ss,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(1),$(2))
$(call write-views,model,ff,$(FAST_CELL_LIBS) $(MEMORY_LIBS),$(1),$(2))
python3 flow/view_figures.py $(1) $(5) > $(1)/figures.txt || { cat $(1)/figures.txt; exit 1; }
ls $(1)
endef

views: $(FINAL).gds
	@echo "== hand-off views"
	$(call write-all-views,$(VIEWS),$(FINAL),$(call variant_results,base)/$(TOP)_scan_chains.tsv,1200)

# hand-off views of the compact part, with its constraints at the mission's period
VIEWS_COMPACT := build/views_compact

views-compact: $(COMPACT_FINAL).gds
	@echo "== hand-off views of the compact part"
	$(call write-all-views,$(VIEWS_COMPACT),$(COMPACT_FINAL),$(call variant_results,compact)/$(TOP)_scan_chains.tsv,,\
	    --bin $(TOP).sdc=signoff/$(TOP)_compact.limits.toml --limits signoff/$(TOP)_compact.limits.toml)

# Copy the views that the repository keeps into views/. GDS, netlist and parasitics stay build outputs.
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).sdc $(TOP)_1200.sdc $(TOP)_pin_order.csv

COMPACT_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).sdc $(TOP)_pin_order.csv

release-views: views views-compact
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	for view in $(COMPACT_VIEWS); do cp $(VIEWS_COMPACT)/$$view views/$${view/$(TOP)/$(TOP)_compact}; done
	@echo "release-views: copied $(COMMITTED_VIEWS) into views/, and the compact part's under the names $(TOP)_compact*"

# Release 2.0 drops into release 1.2's place in the chip, so its outline, pins and pin order must equal the views
# committed with release 1.2
REFERENCE_VIEWS := build/checks/views_1.2

$(REFERENCE_VIEWS)/$(TOP).lef $(REFERENCE_VIEWS)/$(TOP)_pin_order.csv:
	mkdir -p $(REFERENCE_VIEWS)
	git show $(RELEASE_COMMIT_1.2):views/$(notdir $@) > $@

views-match: views $(REFERENCE_VIEWS)/$(TOP).lef $(REFERENCE_VIEWS)/$(TOP)_pin_order.csv
	@echo "== outline, pins and pin order against release 1.2"
	python3 flow/compare_views.py $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pin_order.csv \
	    $(REFERENCE_VIEWS)/$(TOP).lef $(REFERENCE_VIEWS)/$(TOP)_pin_order.csv

# Move one pin of release 1.2's abstract by 0.1 um, which the comparison must find
MATCH_REFERENCE = $(REFERENCE_VIEWS)/$(TOP)_pin_order.csv $(REFERENCE_VIEWS)/$(TOP).lef $(REFERENCE_VIEWS)/$(TOP)_pin_order.csv

views-match-bad: $(REFERENCE_VIEWS)/$(TOP).lef $(REFERENCE_VIEWS)/$(TOP)_pin_order.csv
	@echo "== outline, pins and pin order against an abstract with one pin moved"
	sed '/PIN desc_valid/,/END desc_valid/s/RECT  22.128 145.642 22.152/RECT  22.228 145.642 22.252/' \
	    $(REFERENCE_VIEWS)/$(TOP).lef > $(REFERENCE_VIEWS)/moved_pin.lef
	@$(call expect-miss,python3 flow/compare_views.py $(REFERENCE_VIEWS)/moved_pin.lef $(MATCH_REFERENCE),views-match-bad,pin desc_valid differs)

# layout picture of the README, drawn by OpenROAD from the final DEF
picture: $(FINAL).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_FILE=doc/images/$(TOP)_layout.png \
	    openroad -exit -no_splash flow/picture.tcl

picture-compact: $(COMPACT_FINAL).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_FINAL).def PICTURE_FILE=doc/images/$(TOP)_compact_layout.png \
	    openroad -exit -no_splash flow/picture.tcl

# supply feed points of the drop analysis, from each part's final layout's M9 straps
power-sources: $(FINAL).gds
	python3 signoff/power_sources.py $(FINAL).def signoff/tqr_sources.toml

power-sources-compact: $(COMPACT_FINAL).gds
	python3 signoff/power_sources.py $(COMPACT_FINAL).def signoff/tqr_compact_sources.toml --target power-sources-compact

# Static drop of each slice of a row of four on the chip's 50 um bump grid. Slice i of a row at the part's pitch sees
# the grid moved by i pitches, so each phase gets feed points of its own and the sign-off's drop analysis runs at each,
# the committed feed points unchanged. Outside make signoff: each run repeats the workload on the final netlist.
# make ir-phases [IR_PHASE_CONFIGS=tqr_1200 IR_PITCH_MISSION=146.88 IR_PHASE_WORK=build/ir_phases_146]
IR_PHASE_WORK ?= build/ir_phases
IR_PHASES := 0 1 2 3
IR_PHASE_CONFIGS ?= $(TOP) $(TOP)_1200 $(TOP)_compact
IR_PITCH_MISSION ?=
IR_PITCH_COMPACT ?=
IR_PHASE_RUNS := $(foreach config,$(IR_PHASE_CONFIGS),$(foreach phase,$(IR_PHASES),$(config)_$(phase)))

.PHONY: ir-phases

# One phase: configuration, phase, final layout and row pitch. The sign-off run gets its own folder, since a run
# empties its folder first.
define ir-phase
$(IR_PHASE_WORK)/$(1)_$(2)/report.json: $(3).gds signoff/power_sources.py signoff/$(1).toml
	@mkdir -p $(IR_PHASE_WORK)
	python3 signoff/power_sources.py $(3).def $(IR_PHASE_WORK)/$(1)_$(2)_sources.toml --target ir-phases \
	    --slice $(2) $(if $(4),--pitch $(4))
	signoff run signoff/$(1).toml -j 2 --only ir -D sources=$(IR_PHASE_WORK)/$(1)_$(2)_sources.toml \
	    --out $(IR_PHASE_WORK)/$(1)_$(2) > $(IR_PHASE_WORK)/$(1)_$(2).log 2>&1 || { tail -20 $(IR_PHASE_WORK)/$(1)_$(2).log; exit 1; }
	@echo "ir-phases: $(1) slice $(2): $$$$(tail -n 1 $(IR_PHASE_WORK)/$(1)_$(2).log)"
endef

$(foreach phase,$(IR_PHASES),\
    $(eval $(call ir-phase,$(TOP),$(phase),$(FINAL),$(IR_PITCH_MISSION))) \
    $(eval $(call ir-phase,$(TOP)_1200,$(phase),$(FINAL),$(IR_PITCH_MISSION))) \
    $(eval $(call ir-phase,$(TOP)_compact,$(phase),$(COMPACT_FINAL),$(IR_PITCH_COMPACT))))

ir-phases: $(IR_PHASE_RUNS:%=$(IR_PHASE_WORK)/%/report.json)
	@echo "== static drop at the four row phases"
	python3 signoff/ir_phase_table.py $(foreach run,$(IR_PHASE_RUNS),$(run)=$(IR_PHASE_WORK)/$(run)) \
	    | tee $(IR_PHASE_WORK)/phases.tsv

# Setup slack of every endpoint by stage group at one core period, on the final layout with the sign-off run's slow
# parasitics: make stage-timing STAGE_PERIOD=833 STAGE_PARASITICS=build/signoff/tqr_1200/parasitics/SS.spef
STAGE_PERIOD ?= 833
STAGE_PARASITICS ?= build/signoff/tqr_1200/parasitics/SS.spef
STAGE_SLACK_MAX ?= 0
KIT_LEFS := $(addprefix $(ASAP7)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef)

stage-timing: $(FINAL).def
	@echo "== setup slack by stage group at $(STAGE_PERIOD) ps"
	mkdir -p build/timing
	STAGE_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" STAGE_LEFS="$(KIT_LEFS)" STAGE_DEF=$(FINAL).def \
	    STAGE_SPEF=$(STAGE_PARASITICS) TQR_CORE_PERIOD=$(STAGE_PERIOD) STAGE_SLACK_MAX=$(STAGE_SLACK_MAX) \
	    STAGE_OUT=build/timing/endpoints_$(STAGE_PERIOD).tsv \
	    openroad -exit -no_splash flow/stage_timing.tcl > build/timing/stage_timing_$(STAGE_PERIOD).log 2>&1 \
	    || { tail -20 build/timing/stage_timing_$(STAGE_PERIOD).log; exit 1; }
	python3 flow/stage_groups.py build/timing/endpoints_$(STAGE_PERIOD).tsv | tee build/timing/groups_$(STAGE_PERIOD).txt

# Clock insertion delay and port timing of the final layout for the integration notes, one OpenROAD session a step,
# corner and core period, on the parasitics of a sign-off run: make -j 2 port-timing PORT_PARASITICS=build/signoff/tqr_1200/parasitics
PORT_PARASITICS ?= build/signoff/tqr_1200/parasitics
PORT_TIMING := build/timing/ports
PORT_PERIODS := 943 833
PORT_CORNERS := SS FF
PORT_INPUTS := $(FINAL).def flow/port_timing.tcl constraints/tqr_func.sdc constraints/tqr_shift.sdc constraints/tqr_common.tcl

# One session: step (ports, insertion or shift), corner and core period in ps. The insertion step drives the clock
# pins at the slew that the ports session of its corner measured behind the BUFx4.
define port-session
$(PORT_TIMING)/$(1).$(2).$(3).tsv: $(PORT_INPUTS) $(if $(filter insertion,$(1)),$(PORT_TIMING)/ports.$(2).$(3).tsv)
	@mkdir -p $(PORT_TIMING)
	PORT_STEP=$(1) PORT_CORNER=$(2) TQR_CORE_PERIOD=$(3) \
	    PORT_LIBS="$(if $(filter SS,$(2)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(MEMORY_LIBS)" PORT_LEFS="$(KIT_LEFS)" \
	    PORT_DEF=$(FINAL).def PORT_SPEF=$(PORT_PARASITICS)/$(2).spef \
	    PORT_SDC=constraints/tqr_$(if $(filter shift,$(1)),shift,func).sdc PORT_OUT=$$@ \
	    PORT_SLEWS=$(PORT_TIMING)/ports.$(2).$(3).tsv \
	    openroad -exit -no_splash -threads 1 flow/port_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	    || { tail -20 $$(@:.tsv=.log); exit 1; }
	@grep "^port_timing:" $$(@:.tsv=.log)
endef

$(foreach corner,$(PORT_CORNERS),$(foreach period,$(PORT_PERIODS),\
    $(eval $(call port-session,ports,$(corner),$(period)))))
$(foreach corner,$(PORT_CORNERS),$(eval $(call port-session,insertion,$(corner),$(firstword $(PORT_PERIODS)))))
$(foreach corner,$(PORT_CORNERS),$(eval $(call port-session,shift,$(corner),$(firstword $(PORT_PERIODS)))))

PORT_SESSIONS := $(foreach corner,$(PORT_CORNERS),$(foreach period,$(PORT_PERIODS),ports.$(corner).$(period)) \
                   insertion.$(corner).$(firstword $(PORT_PERIODS)) shift.$(corner).$(firstword $(PORT_PERIODS)))

port-timing: $(PORT_SESSIONS:%=$(PORT_TIMING)/%.tsv)
	@echo "== clock insertion delay and port timing"
	python3 flow/port_tables.py $(PORT_TIMING) --periods $(PORT_PERIODS) | tee $(PORT_TIMING)/tables.txt

clean-flow:
	rm -rf $(FLOW_WORK)

clean:
	rm -rf build/synth build/flow build/equivalence build/signoff build/views build/checks
