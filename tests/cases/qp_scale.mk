# Scale-table faults against the QP sweep of the bench cases, included by the Makefile

QP_SCALE_WORK := $(CURDIR)/build/checks/qp_scale
QP_SCALE_RUN := +test=splits
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
# The bench reads tests/cases below the folder that it runs in, so another folder can hold other cases
QP_SCALE_CASES_ROOT ?= $(CURDIR)

.PHONY: qp-scale-bad

# Copy the RTL, change one line of one file with an awk program, and run the splits case on the copy: variant, RTL file
# and the variable that holds the program. The run is judged afterwards from its log, since the bench reports a
# failure in words only.
define qp-scale-bench
rm -rf $(QP_SCALE_WORK)/$(1) && mkdir -p $(QP_SCALE_WORK)/$(1)/rtl
awk '$($(3))' $(2) > $(QP_SCALE_WORK)/$(1)/rtl/$(notdir $(2))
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

qp-scale-bad:
	@echo "== bench on RTL with the quantizer's scale of QP 67 at QP 66"
	$(call qp-scale-bench,quant,rtl/tqr_quant.sv,QP_SCALE_QUANT_FAULT)
	@$(call expect-miss,$(call qp-scale-verdict,$(QP_SCALE_WORK)/quant/bench.log),qp-scale-bad-quant,BENCH FAIL run splits)
	@echo "== bench on RTL with the dequantizer's scale of QP 67 at QP 66"
	$(call qp-scale-bench,dequant,rtl/tqr_dequant_setting.sv,QP_SCALE_DEQUANT_FAULT)
	@$(call expect-miss,$(call qp-scale-verdict,$(QP_SCALE_WORK)/dequant/bench.log),qp-scale-bad-dequant,BENCH FAIL run splits)
