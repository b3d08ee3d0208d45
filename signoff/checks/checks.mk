# Own sign-off checks, included by the Makefile

CHECK_SIMULATOR := tools/check_sim.sh
CHECK_CASES := tests/cases/checks
# The layout, RTL and synthesized netlist under check, which release 1.1 sets to its own
CHECK_WORK ?= build/checks
CHECK_LAYOUT ?= $(FINAL)
CHECK_DESIGN ?= design.json
CHECK_SYNTH ?= build/synth/$(TOP).v
CHECK_PART ?= mission
FINAL_NETLIST := $(CHECK_LAYOUT).v
FINAL_DEF := $(CHECK_LAYOUT).def
FINAL_SPEF := $(CHECK_LAYOUT).spef

.PHONY: own-checks own-checks-bad xcheck-rtl xcheck-synth xcheck-final xcheck-bad scan-shift scan-shift-tiny \
        scan-shift-bad scan-shift-spare-bad vt-share vt-share-bad clock-tree clock-tree-bad floorplan-final \
        floorplan-final-bad

# Pass only when the check reports the expected miss (exit 1 and the given words) on its bad input, since any other
# exit means that it did not run, and a miss for another reason shows nothing about the planted fault
define expect-miss
mkdir -p $(CHECK_WORK); \
$(1) 2>&1 | tee $(CHECK_WORK)/$(2).log; status=$${PIPESTATUS[0]}; \
if [ $$status -ne 1 ] || ! grep -q "$(3)" $(CHECK_WORK)/$(2).log; then \
    echo "$(2): expected a miss with '$(3)', got exit $$status"; exit 1; \
fi; \
echo "$(2): the bad input gave the expected miss"
endef

# everything that the final layout needs
own-checks: xcheck-rtl xcheck-synth xcheck-final scan-shift vt-share clock-tree clock-tree-bad floorplan-final \
            floorplan-final-bad

# The compact part's layout and netlist, at the mission's period: the checks that read a layout or its netlist
own-checks-compact:
	$(MAKE) --no-print-directory -k TQR_CORE_PERIOD=943 CHECK_LAYOUT=$(COMPACT_FINAL) CHECK_SYNTH=$(COMPACT_SYNTH) \
	    CHECK_WORK=build/checks/compact CHECK_PART=compact \
	    xcheck-synth xcheck-final scan-shift vt-share clock-tree clock-tree-bad floorplan-final floorplan-final-bad

# the bad inputs that need no layout
own-checks-bad: xcheck-bad scan-shift-tiny scan-shift-bad scan-shift-spare-bad vt-share-bad qp-scale-bad

# four-state reset check
xcheck-rtl:
	@echo "== four-state reset check on the RTL"
	python3 tests/xcheck/run_xcheck.py --simulator $(CHECK_SIMULATOR) --design $(CHECK_DESIGN) \
	    --out $(CHECK_WORK)/xcheck_rtl

xcheck-synth: $(CHECK_SYNTH)
	@echo "== four-state reset check on the synthesized netlist"
	python3 tests/xcheck/run_xcheck.py --simulator $(CHECK_SIMULATOR) --netlist $< --out $(CHECK_WORK)/xcheck_synth

xcheck-final: $(FINAL_DEF)
	@echo "== four-state reset check on the final netlist"
	python3 tests/xcheck/run_xcheck.py --simulator $(CHECK_SIMULATOR) --netlist $(FINAL_NETLIST) \
	    --out $(CHECK_WORK)/xcheck_final

# Drop the reset of the unit counter, which then stays unknown and shows on cfg_rdata
xcheck-bad:
	@echo "== four-state reset check on RTL with a reset patched away"
	@$(call expect-miss,python3 tests/xcheck/run_xcheck.py --simulator $(CHECK_SIMULATOR) \
	    --patch tqr_regs_core.sv "^\s*unit_count(_gray)? <= '0;",xcheck-bad,unknown output samples)

# scan shift simulation
scan-shift: $(FINAL_DEF)
	@echo "== scan shift through every chain of the final netlist"
	python3 tests/scan/scan_shift.py $(FINAL_NETLIST) --simulator $(CHECK_SIMULATOR) --out $(CHECK_WORK)/scan

scan-shift-tiny:
	@echo "== scan shift through the small hand-made netlist"
	python3 tests/scan/scan_shift.py $(CHECK_CASES)/scan_tiny.v --chains 3 --simulator $(CHECK_SIMULATOR) \
	    --out $(CHECK_WORK)/scan_tiny

scan-shift-bad:
	@echo "== scan shift through a netlist whose clock gate stays shut"
	@$(call expect-miss,python3 tests/scan/scan_shift.py $(CHECK_CASES)/scan_tiny_gated.v --chains 3 \
	    --simulator $(CHECK_SIMULATOR) --out $(CHECK_WORK)/scan_bad,scan-shift-bad,chain 1 wrong)

# A flop named as a spare but on the core clock must still be on a chain
scan-shift-spare-bad:
	@echo "== scan shift through a netlist with a spare flop on the core clock"
	@$(call expect-miss,python3 tests/scan/scan_shift.py $(CHECK_CASES)/scan_tiny_spare_clocked.v --chains 3 \
	    --simulator $(CHECK_SIMULATOR) --out $(CHECK_WORK)/scan_spare_bad,scan-shift-spare-bad,flops are on no chain)

# threshold voltage share
# Hold the SLVT share to the specification's budget of 32%. Release 1.2's own bar of 13.40%, set against release 1.1,
# is not carried over, since release 2.0 swaps in SLVT where the 833 ps paths need it.
SLVT_SHARE_LIMIT := 32

vt-share: $(FINAL_DEF)
	@echo "== SLVT share of the final layout"
	python3 signoff/checks/vt_share.py $(FINAL_DEF) --limit $(SLVT_SHARE_LIMIT)

vt-share-bad:
	@echo "== SLVT share of a layout with too many SLVT cells"
	@$(call expect-miss,python3 signoff/checks/vt_share.py $(CHECK_CASES)/vt_share_over.def --limit $(SLVT_SHARE_LIMIT),vt-share-bad,SLVT share .* is over)

# clock tree at every corner and mode
# The functional constraints are read at the core period that make exports. No figure of the tree depends on the
# period, so one run serves both speed bins.
clock-tree: $(FINAL_DEF)
	@echo "== clock tree of the final layout"
	python3 signoff/checks/clock_tree.py $(FINAL_DEF) $(FINAL_SPEF) --out $(CHECK_WORK)/clock_tree

clock-tree-bad: $(FINAL_DEF)
	@echo "== clock tree of the final layout against a clock slew limit that it can't meet"
	@$(call expect-miss,python3 signoff/checks/clock_tree.py $(FINAL_DEF) $(FINAL_SPEF) \
	    --mode func=$(CHECK_CASES)/clock_slew_tight.sdc --out $(CHECK_WORK)/clock_tree_bad,clock-tree-bad,tree pins over the slew limit)

# floorplan, scan and routing layers of the final layout
floorplan-final: $(FINAL_DEF)
	@echo "== floorplan targets and routing layers of the final layout"
	python3 flow/check_floorplan.py --part $(CHECK_PART) --routed $(FINAL_DEF)

# Plant the placed layout's faults and the routing faults in copies of the final DEF, each of which the check must fail
floorplan-final-bad: $(FINAL_DEF)
	@echo "== floorplan check on copies of the final layout with planted faults"
	python3 tests/cases/floorplan_faults.py --part $(CHECK_PART) --routed $(FINAL_DEF)
