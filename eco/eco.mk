# Release 1.1: error-flag ECO on the routed database of release 1.0

ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_DESIGN := $(ECO_WORK)/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_WORK)/synth/$(TOP).v

.PHONY: eco-src eco-synth eco-bench eco-bench-ci eco-layout eco-views eco-own-checks

# Copy the RTL and bench of release 1.0 and apply the patches to the copy, which a source list of its own names
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES)
	@echo "== patched sources of release 1.1"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    design["files"] = ["$(ECO_SRC)/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["$(ECO_SRC)/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, sys.stdout, indent=2)' > $@

# Synthesize the patched RTL with the script of release 1.0
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DESIGN) tools/synth.tcl constraints/tqr_func.sdc constraints/tqr_common.tcl
	@echo "== synthesis of the patched RTL"
	$(call run-synthesis-of,$(ECO_WORK)/synth,$(ECO_RTL_FILES))

# Run the patched bench on the patched RTL, with its coverage and mutants, and in CI the bench alone
eco-bench: $(ECO_DESIGN)
	@echo "== bench of release 1.1"
	signoff run signoff/$(TOP)_eco1.toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/signoff/eco1_bench

eco-bench-ci: $(ECO_DESIGN)
	@echo "== bench of release 1.1"
	signoff run signoff/$(TOP)_eco1.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco1_bench

# Plan the change from the two synthesized netlists and the routed one. Only the register file's two modules
# changed, so a difference that random patterns find anywhere else stops the plan.
ECO_VARIANT := eco1
ECO_RESULTS = $(call variant_results,$(ECO_VARIANT))
ECO_FINAL = $(ECO_RESULTS)/6_final
ECO_PLAN := $(ECO_WORK)/plan.tcl

$(ECO_PLAN): build/synth/$(TOP).v $(ECO_SYNTH) $(FINAL).gds eco/cones.py
	@echo "== ECO plan"
	python3 eco/cones.py build/synth/$(TOP).v $(ECO_SYNTH) $(FINAL).v $@ --scope u_regs. --scope u_regs_core. \
	    > $(ECO_WORK)/plan.log || { cat $(ECO_WORK)/plan.log; exit 1; }
	grep -v "changed endpoint" $(ECO_WORK)/plan.log

# Apply the plan to a copy of the routed database of release 1.0, then write the final views as the flow does
eco-layout: $(ECO_FINAL).gds

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).gds ;

$(ECO_FINAL).gds: $(ECO_PLAN) $(FINAL).gds eco/apply.tcl
	@echo "== functional ECO on the routed database"
	rm -rf $(FLOW_WORK)/{results,logs,objects,reports}/asap7/$(TOP)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(FINAL).odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(FINAL).sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(call variant_results,base)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_CHAINS=$(call variant_results,base)/$(TOP)_scan_chains.tsv \
	    ECO_START_SPEF=$(FINAL).spef $(call flow,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl \
	    RUN_LOG_NAME_STEM=6_eco > /dev/null
	grep "^eco: \(before\|summary\|chain 0 \|[0-9]* \)" $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)/6_eco.log
	$(call flow,$(ECO_VARIANT)) do-6_final.sdc do-6_report do-gds

# Views of release 1.1, from the ECO's final database and chain record
ECO_VIEWS := $(ECO_WORK)/views

eco-views: $(ECO_FINAL).gds
	@echo "== hand-off views of release 1.1"
	$(call write-all-views,$(ECO_VIEWS),$(ECO_FINAL),$(ECO_RESULTS)/$(TOP)_scan_chains.tsv)

# Own checks of release 1.1: its RTL, its synthesized netlist and the ECO's layout, with a work folder of its own
eco-own-checks: $(ECO_FINAL).gds $(ECO_SYNTH)
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(ECO_FINAL) CHECK_DESIGN=$(ECO_DESIGN) \
	    CHECK_SYNTH=$(ECO_SYNTH) CHECK_WORK=$(ECO_WORK)/checks
