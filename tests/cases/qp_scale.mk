# Scale-table faults against the QP sweep of the bench cases, included by the Makefile

QP_SCALE_WORK := $(CURDIR)/build/checks/qp_scale
QP_SCALE_RUN := +test=splits
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
# The bench reads tests/cases below the folder that it runs in, so another folder can hold other cases
QP_SCALE_CASES_ROOT ?= $(CURDIR)

.PHONY: qp-scale-bad qp-scale-fault qp-scale-sweep

# Copy the RTL, change one line of one file with an awk program, and run the splits case on the copy: variant, RTL file,
# the variable that holds the program, and awk's options. The run is judged afterwards from its log, since the bench
# reports a failure in words only.
define qp-scale-bench
rm -rf $(QP_SCALE_WORK)/$(1) && mkdir -p $(QP_SCALE_WORK)/$(1)/rtl
awk $(4) '$($(3))' $(2) > $(QP_SCALE_WORK)/$(1)/rtl/$(notdir $(2))
@changed=$$(diff $(2) $(QP_SCALE_WORK)/$(1)/rtl/$(notdir $(2)) | grep -c '^>'); \
if [ "$$changed" != 1 ]; then echo "qp-scale-bad: $(1) changed $$changed lines of $(2), not one"; exit 1; fi
@diff $(2) $(QP_SCALE_WORK)/$(1)/rtl/$(notdir $(2)) || true
@for file in $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES); do \
    if [ "$$file" = "$(2)" ]; then echo $(QP_SCALE_WORK)/$(1)/rtl/$(notdir $(2)); else echo $(CURDIR)/$$file; fi; \
done > $(QP_SCALE_WORK)/$(1)/files.f
@echo "qp-scale-bad: $(1): running $(QP_SCALE_RUN) in $(QP_SCALE_CASES_ROOT)"
cd $(QP_SCALE_CASES_ROOT) && $(CURDIR)/$(CHECK_SIMULATOR) tqr_tb $(QP_SCALE_WORK)/$(1)/files.f $(QP_SCALE_RUN) \
    > $(QP_SCALE_WORK)/$(1)/bench.log 2>&1 || true
endef

# Exit 1 on a bench failure, 0 on a pass, and 2 on a run that ended without a verdict
qp-scale-verdict = bash -c 'grep -m 3 "^BENCH FAIL" $(1) && exit 1; tail -n 1 $(1) | grep -x "BENCH PASS" && exit 0; \
    tail -n 5 $(1); exit 2'

# Give QP 66 the scale of QP 67 in each table. No case reached QP 66 before the sweep. In the dequantizer the row of
# QP 64 to 71 repeats that of QP 0 to 7, so its second copy is changed.
QP_SCALE_QUANT_FAULT := /^ +64, +59, +54, +49,/ { sub(/54,/, "49,") } 1
QP_SCALE_DEQUANT_FAULT := /^ +32768, 36061, 38968,/ && ++seen == 2 { sub(/38968,/, "42495,") } 1

# Change the entry of one QP by one. The table's rows hold 8 QPs each, below the line that declares it. The program
# exits with 3 when the entry's bits can't hold the new value, since no RTL fault of that kind exists.
QP_SCALE_ENTRY_FAULT := \
    BEGIN { row = -1 } \
    $$0 ~ " " name " \\[128\\] = " { match($$0, /\[[0-9]+:0\]/); bits = substr($$0, RSTART + 1, RLENGTH - 4) + 1; \
                                     row = 0; print; next } \
    row >= 0 && row++ == int(qp / 8) { \
        rest = $$0; line = ""; \
        for (field = 0; match(rest, /[0-9]+/); field++) { \
            value = substr(rest, RSTART, RLENGTH); \
            if (field == qp % 8) { \
                print value, value + step > "/dev/stderr"; \
                if (value + step < 0 || value + step >= 2 ^ bits) unstorable = 1; \
                value = sprintf("%" RLENGTH "d", value + step) \
            } \
            line = line substr(rest, 1, RSTART - 1) value; rest = substr(rest, RSTART + RLENGTH) \
        } \
        $$0 = line rest \
    } \
    { print } \
    END { if (unstorable) exit 3 }

qp-scale-file = $(if $(filter quant,$(1)),rtl/tqr_quant.sv,rtl/tqr_dequant_setting.sv)
qp-scale-table = $(if $(filter quant,$(1)),QUANT_SCALE,DEQUANT_SCALE)
qp-scale-step = $(if $(filter plus,$(1)),1,-1)

# Run the bench on one entry changed by one, and write the fault's row of the summary to its folder: table (quant or
# dequant), QP, sign (plus or minus). The row is written even when the bench passes, so that the sweep can report it.
define qp-scale-entry-bench
@echo "== bench on RTL with the $(1) scale of QP $(2) changed by $(call qp-scale-step,$(3))"
rm -rf $(QP_SCALE_WORK)/$(1)_$(2)_$(3) && mkdir -p $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/rtl
@awk -v name=$(call qp-scale-table,$(1)) -v qp=$(2) -v step=$(call qp-scale-step,$(3)) '$(QP_SCALE_ENTRY_FAULT)' \
    $(call qp-scale-file,$(1)) > $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/rtl/$(notdir $(call qp-scale-file,$(1))) \
    2> $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/entry; status=$$?; \
read entry changed < $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/entry || { echo "qp-scale: no entry for QP $(2)"; exit 1; }; \
row="$(1)\t$(2)\t$(3)\t$$entry\t$$changed"; \
if [ $$status = 3 ]; then \
    echo "qp-scale: $$changed does not fit the entry, so the fault is not run"; \
    printf "$$row\tnot storable\n" > $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/row; exit 0; \
fi; \
[ $$status = 0 ] || { echo "qp-scale: awk failed on $(call qp-scale-file,$(1))"; exit 1; }; \
lines=$$(diff $(call qp-scale-file,$(1)) $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/rtl/$(notdir $(call qp-scale-file,$(1))) \
         | grep -c '^>'); \
[ "$$lines" = 1 ] || { echo "qp-scale: $(1)_$(2)_$(3) changed $$lines lines, not one"; exit 1; }; \
for file in $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES); do \
    if [ "$$file" = "$(call qp-scale-file,$(1))" ]; then \
        echo $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/rtl/$(notdir $(call qp-scale-file,$(1))); \
    else \
        echo $(CURDIR)/$$file; \
    fi; \
done > $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/files.f; \
cd $(QP_SCALE_CASES_ROOT) && $(CURDIR)/$(CHECK_SIMULATOR) tqr_tb $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/files.f \
    $(QP_SCALE_RUN) > $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/bench.log 2>&1; \
$(call qp-scale-verdict,$(QP_SCALE_WORK)/$(1)_$(2)_$(3)/bench.log) > /dev/null; \
case $$? in 1) verdict=caught;; 0) verdict=passed;; *) verdict="no verdict";; esac; \
echo "qp-scale: $(1) QP $(2) $$entry to $$changed: $$verdict"; \
printf "$$row\t$$verdict\n" > $(QP_SCALE_WORK)/$(1)_$(2)_$(3)/row
endef

# One entry changed by one, for example make qp-scale-fault QP_SCALE_TABLE=dequant QP_SCALE_QP=41 QP_SCALE_SIGN=minus.
# Fails unless the bench fails.
QP_SCALE_TABLE ?= quant
QP_SCALE_QP ?= 0
QP_SCALE_SIGN ?= plus

qp-scale-fault:
	$(call qp-scale-entry-bench,$(QP_SCALE_TABLE),$(QP_SCALE_QP),$(QP_SCALE_SIGN))
	@verdict=$$(cut -f 6 $(QP_SCALE_WORK)/$(QP_SCALE_TABLE)_$(QP_SCALE_QP)_$(QP_SCALE_SIGN)/row); \
	[ "$$verdict" = caught ] || { echo "qp-scale-fault: $$verdict, not caught"; exit 1; }

qp-scale-bad:
	@echo "== bench on RTL with the quantizer's scale of QP 67 at QP 66"
	$(call qp-scale-bench,quant,rtl/tqr_quant.sv,QP_SCALE_QUANT_FAULT)
	@$(call expect-miss,$(call qp-scale-verdict,$(QP_SCALE_WORK)/quant/bench.log),qp-scale-bad-quant,BENCH FAIL run splits)
	@echo "== bench on RTL with the dequantizer's scale of QP 67 at QP 66"
	$(call qp-scale-bench,dequant,rtl/tqr_dequant_setting.sv,QP_SCALE_DEQUANT_FAULT)
	@$(call expect-miss,$(call qp-scale-verdict,$(QP_SCALE_WORK)/dequant/bench.log),qp-scale-bad-dequant,BENCH FAIL run splits)
	$(foreach fault,$(QP_SCALE_BAD_ENTRIES),$(call qp-scale-bad-entry,$(subst _, ,$(fault))))

# Entries changed by one that pass the bench with the release 2.1 cases, at three QPs, each table one way
QP_SCALE_BAD_ENTRIES := quant_15_plus dequant_15_minus quant_51_minus dequant_51_plus quant_74_plus dequant_74_minus

define qp-scale-bad-entry
$(call qp-scale-entry-bench,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
@$(call expect-miss,$(call qp-scale-verdict,$(QP_SCALE_WORK)/$(word 1,$(1))_$(word 2,$(1))_$(word 3,$(1))/bench.log),qp_scale/bad-$(word 1,$(1))-$(word 2,$(1))-$(word 3,$(1)),BENCH FAIL run splits)

endef

# Every entry of both tables changed by one each way, in parallel, with a summary in sweep.tsv. Fails if any fault
# passes the bench or gives no verdict. Set QP_SCALE_WORK and QP_SCALE_CASES_ROOT to sweep other cases.
QP_SCALE_JOBS := 8
QP_SCALE_SWEEP := $(foreach table,quant dequant,$(foreach qp,$(shell seq 0 79),$(foreach sign,plus minus,$(table)_$(qp)_$(sign))))

$(QP_SCALE_WORK)/%/row:
	$(call qp-scale-entry-bench,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)))

qp-scale-sweep:
	@echo "== bench on every scale entry changed by one, $(words $(QP_SCALE_SWEEP)) faults, $(QP_SCALE_JOBS) at a time"
	@start=$$(date +%s); \
	rm -f $(QP_SCALE_SWEEP:%=$(QP_SCALE_WORK)/%/row); \
	$(MAKE) --no-print-directory -j $(QP_SCALE_JOBS) $(QP_SCALE_SWEEP:%=$(QP_SCALE_WORK)/%/row); status=$$?; \
	{ printf "table\tqp\tsign\tentry\tchanged\tverdict\n"; cat $(QP_SCALE_SWEEP:%=$(QP_SCALE_WORK)/%/row); } \
	    > $(QP_SCALE_WORK)/sweep.tsv || status=1; \
	for verdict in caught passed "no verdict" "not storable"; do \
	    echo "qp-scale-sweep: $$(cut -f 6 $(QP_SCALE_WORK)/sweep.tsv | grep -cx "$$verdict") $$verdict"; \
	done; \
	echo "qp-scale-sweep: $(QP_SCALE_WORK)/sweep.tsv, $$(( $$(date +%s) - start )) s"; \
	if [ $$status != 0 ] || cut -f 6 $(QP_SCALE_WORK)/sweep.tsv | grep -qx -e passed -e "no verdict"; then \
	    grep -P '\t(passed|no verdict)$$' $(QP_SCALE_WORK)/sweep.tsv; \
	    echo "qp-scale-sweep: FAIL"; exit 1; \
	fi; \
	echo "qp-scale-sweep: PASS"
