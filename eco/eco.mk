# Release 1.1: error-flag ECO on the routed database of release 1.0

ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_DESIGN := $(ECO_WORK)/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_WORK)/synth/$(TOP).v

.PHONY: eco-src eco-synth eco-bench eco-bench-ci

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
