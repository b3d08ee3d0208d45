# Flat timing of four slices abutted in a row

ROW_TIMING_WORK := build/row
ROW_TIMING_JOBS := 6
ROW_TIMING_SCRIPTS := signoff/checks/row_timing.tcl signoff/checks/row_func.sdc signoff/checks/row_shift.sdc \
                      signoff/checks/row_common.tcl

# cell libraries of the typical corner, beside tools.mk's slow and fast lists
TYPICAL_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*)))
ROW_TIMING_LIBS_SS := $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
ROW_TIMING_LIBS_FF := $(FAST_CELL_LIBS) $(MEMORY_LIBS)
ROW_TIMING_LIBS_TT := $(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)

# each part's hand-off views, read by path so that no view is built again here
ROW_TIMING_VIEWS_mission := build/views
ROW_TIMING_VIEWS_compact := build/views_compact

# Skew budget between neighbouring slices, each way, in ps: the largest skew at which setup and hold between slices
# pass in every session of the part (run row_02), less a margin of 20 ps, rounded down to 5 ps. The east slice's
# clock may lag the west one's by the lag budget, or lead it by the lead budget.
ROW_LAG_BUDGET_mission := 45
ROW_LEAD_BUDGET_mission := 400
ROW_LAG_BUDGET_compact := 50
ROW_LEAD_BUDGET_compact := 520

# sessions, named part_period_corner_mode; shift runs at its own 10 ns
ROW_TIMING_CORNERS := SS FF TT
ROW_TIMING_SESSIONS := $(foreach corner,$(ROW_TIMING_CORNERS),mission_943_$(corner)_func mission_833_$(corner)_func \
                       compact_943_$(corner)_func mission_10000_$(corner)_shift compact_10000_$(corner)_shift)

row_field = $(word $(1),$(subst _, ,$(2)))

.PHONY: row-timing row-timing-bad row-timing-bad-skew row-timing-bad-swap row-timing-bad-parasitics row-sweep

# One timing session: session name, skews in ps, output folder, then any extra settings
define row-session
ROW_NAME=$(1) ROW_PART_NETLIST=$(ROW_TIMING_VIEWS_$(call row_field,1,$(1)))/$(TOP).v \
ROW_NETLIST=$(ROW_TIMING_WORK)/$(call row_field,1,$(1))/tqr_row.v \
ROW_LIBS="$(ROW_TIMING_LIBS_$(call row_field,3,$(1)))" ROW_CORNER=$(call row_field,3,$(1)) \
ROW_MODE=$(call row_field,4,$(1)) TQR_CORE_PERIOD=$(call row_field,2,$(1)) ROW_SKEWS="$(2)" ROW_OUT=$(3) $(4) \
    sta -no_init -no_splash -threads 1 -exit signoff/checks/row_timing.tcl
endef

# Row netlist, joined nets and merged parasitics of each part, then its sessions: at zero skew and at the part's
# budget each way for row-timing, and at zero skew with the search each way for row-sweep. A negative skew makes the
# east slice lead.
define row-part-rules
$(ROW_TIMING_WORK)/$(1)/tqr_row.v: $(ROW_TIMING_VIEWS_$(1))/$(TOP).v $(ROW_TIMING_VIEWS_$(1))/$(TOP).lef \
                                   $(ROW_TIMING_VIEWS_$(1))/$(TOP).spef signoff/checks/row_netlist.py
	@echo "== row of four $(1) slices"
	python3 signoff/checks/row_netlist.py $(ROW_TIMING_VIEWS_$(1))/$(TOP).v $(ROW_TIMING_VIEWS_$(1))/$(TOP).lef \
	    --spef $(ROW_TIMING_VIEWS_$(1))/$(TOP).spef --out $$@

$(ROW_TIMING_WORK)/$(1)/tqr_row.spef $(ROW_TIMING_WORK)/$(1)/tqr_row.joined: $(ROW_TIMING_WORK)/$(1)/tqr_row.v ;

$(patsubst %,$(ROW_TIMING_WORK)/timing/%.pass,$(filter $(1)_%,$(ROW_TIMING_SESSIONS))): \
$(ROW_TIMING_WORK)/timing/%.pass: $(ROW_TIMING_WORK)/$(1)/tqr_row.v $(ROW_TIMING_SCRIPTS)
	@mkdir -p $$(@D) && rm -f $$@
	@echo "row timing $$*: started"
	@$$(call row-session,$$*,0 -$(ROW_LEAD_BUDGET_$(1)) $(ROW_LAG_BUDGET_$(1)),$$(@D)) > $$(@D)/$$*.log 2>&1; \
	status=$$$$?; grep -E "^row_timing: (skew|[0-9]+ s,|PASS|FAIL|ERROR)" $$(@D)/$$*.log | sed "s/^/$$*: /"; \
	if [ $$$$status -ne 0 ]; then echo "row timing $$*: failed, see $$(@D)/$$*.log"; exit 1; fi
	@touch $$@

$(patsubst %,$(ROW_TIMING_WORK)/sweep/%.summary.tsv,$(filter $(1)_%,$(ROW_TIMING_SESSIONS))): \
$(ROW_TIMING_WORK)/sweep/%.summary.tsv: $(ROW_TIMING_WORK)/$(1)/tqr_row.v $(ROW_TIMING_SCRIPTS)
	@mkdir -p $$(@D) && rm -f $$@
	@echo "row sweep $$*: started"
	@$$(call row-session,$$*,0,$$(@D),ROW_SWEEP=1) > $$(@D)/$$*.log 2>&1; \
	status=$$$$?; grep -E "^row_timing: (skew|largest|without|[0-9]+ s,|PASS|FAIL|ERROR)" $$(@D)/$$*.log \
	    | sed "s/^/$$*: /"; \
	if [ $$$$status -ne 0 ]; then echo "row sweep $$*: failed, see $$(@D)/$$*.log"; rm -f $$@; exit 1; fi
endef
$(foreach part,mission compact,$(eval $(call row-part-rules,$(part))))

row-timing:
	@echo "== flat timing of four abutted slices, skew budgets $(foreach part,mission compact,$(part) \
	-$(ROW_LEAD_BUDGET_$(part)) to +$(ROW_LAG_BUDGET_$(part)) ps)"
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(ROW_TIMING_JOBS) \
	    $(ROW_TIMING_SESSIONS:%=$(ROW_TIMING_WORK)/timing/%.pass) || status=1; \
	for session in $(ROW_TIMING_SESSIONS); do \
	    if [ -f $(ROW_TIMING_WORK)/timing/$$session.pass ]; then echo "row timing $$session: pass"; \
	    else echo "row timing $$session: FAIL"; status=1; fi; \
	done; \
	exit $$status

# Measure each session's margins between slices at zero skew, and the largest skew each way at which they still pass
ROW_SWEEP_TABLE := $(ROW_TIMING_WORK)/sweep/summary.tsv

row-sweep:
	@echo "== margins between slices and the largest skew each way"
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(ROW_TIMING_JOBS) \
	    $(ROW_TIMING_SESSIONS:%=$(ROW_TIMING_WORK)/sweep/%.summary.tsv) || status=1; \
	head -n 1 -q $(ROW_TIMING_SESSIONS:%=$(ROW_TIMING_WORK)/sweep/%.summary.tsv) 2>/dev/null | head -n 1 \
	    > $(ROW_SWEEP_TABLE); \
	for session in $(ROW_TIMING_SESSIONS); do \
	    tail -n 1 $(ROW_TIMING_WORK)/sweep/$$session.summary.tsv 2>/dev/null >> $(ROW_SWEEP_TABLE) \
	        || { echo "row sweep $$session: no figures"; status=1; }; \
	done; \
	column -t -s "$$(printf '\t')" $(ROW_SWEEP_TABLE); \
	echo "row-sweep: table in $(ROW_SWEEP_TABLE)"; \
	exit $$status

# planted faults, each of which must fail
row-timing-bad: row-timing-bad-skew row-timing-bad-swap row-timing-bad-parasitics

row-timing-bad-skew row-timing-bad-swap row-timing-bad-parasitics: CHECK_WORK := $(ROW_TIMING_WORK)/bad

# The east slice lagging 40 ps beyond the mission's budget breaks hold between slices at FF
ROW_BAD_SKEW := $(shell echo $$(( $(ROW_LAG_BUDGET_mission) + 40 )))

row-timing-bad-skew: $(ROW_TIMING_WORK)/mission/tqr_row.v $(ROW_TIMING_SCRIPTS)
	@echo "== row of mission slices at FF with the east slice lagging by $(ROW_BAD_SKEW) ps"
	@$(call expect-miss,$(call row-session,mission_943_FF_func,$(ROW_BAD_SKEW),$(ROW_TIMING_WORK)/bad),row-timing-bad-skew,negative slack at skew +$(ROW_BAD_SKEW) ps)

# Join bit 5 of slice 1 to pin 6 of slice 2 and bit 6 to pin 5, which stand at other heights
row-timing-bad-swap:
	@echo "== row of mission slices with two pass-through bits crossed between s1 and s2"
	@$(call expect-miss,python3 signoff/checks/row_netlist.py $(ROW_TIMING_VIEWS_mission)/$(TOP).v \
	    $(ROW_TIMING_VIEWS_mission)/$(TOP).lef --swap 1:5 --out $(ROW_TIMING_WORK)/bad/swap/tqr_row.v,row-timing-bad-swap,not at the same height on the same layer)

# Read each slice's own SPEF under its instance, which leaves every net between slices split at the abutment
row-timing-bad-parasitics: $(ROW_TIMING_WORK)/mission/tqr_row.v $(ROW_TIMING_SCRIPTS)
	@echo "== row of mission slices with each slice's parasitics read under its instance"
	@$(call expect-miss,$(call row-session,mission_943_SS_func,0,$(ROW_TIMING_WORK)/bad,ROW_PART_SPEF=$(ROW_TIMING_VIEWS_mission)/$(TOP).spef),row-timing-bad-parasitics,nets between slices not annotated)
