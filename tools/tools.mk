# Tool commands of the build

ASAP7 := $(FLOW_HOME)/platforms/asap7
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
FAST_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*)))
MEMORY_LIBS := $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeram7_128x64.lib

# synthesis, stopping at any constraint that matches nothing: output folder and RTL files
define run-synthesis-of
mkdir -p $(1)
gatesyn --no-guess tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E "^Note: \[FLOW-040\]|^cells|^registers|^area|^worst slack|^standard cells" $(1)/synth.log
endef

run-synthesis = $(call run-synthesis-of,build/synth,$(RTL_FILES))

# lint by the synthesis reader's rules for hand-written RTL, with the kit cells' models trusted
define run-lint-rules
gatesyn lint --rules chip --top $(TOP) $(foreach model,$(CELL_MODELS),--ours $(model)) $(RTL_FILES)
endef

# the router, which runs the flow's scripts
ROUTER := /usr/local/bin/laypnr
FLOW_TOOLS := OPENROAD_EXE=$(ROUTER)

# Export a database of the router as DEF and netlist, since OpenROAD and sign-off can't read its own format
define export-layout
DATABASE=$(1) DEF=$(2) NETLIST=$(3) $(ROUTER) -exit -no_init tools/export_layout.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Write hand-off views from a final database, one corner a session: step, corner, libraries, folder and the
# database's path without its extension
define write-views
VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" VIEW_DIR=$(4) VIEW_DATABASE=$(5).odb VIEW_SPEF=$(5).spef \
    $(ROUTER) -exit -no_init flow/views.tcl > $(4)/$(1)$(2).log 2>&1 || { tail -20 $(4)/$(1)$(2).log; exit 1; }
grep "^views:" $(4)/$(1)$(2).log
endef

# Prove the last flow netlist equal to the RTL. The checker refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below. Scan outputs leave both designs, and the
# scan enable is held low. Where the reference holds an x (a read past the end of a table, say), the netlist may give
# any value there, as the reference's findings ask.
EQ_DIR = $(realpath build)/equivalence
define run-equivalence
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
python3 tools/remove_port.py $(1) $(EQ_DIR)/in/net.v $(TOP) scan_out
cp -r build/synth/stages $(EQ_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files:"; \
  for lib in $(SLOW_CELL_LIBS) $(MEMORY_LIBS); do echo "  - '$$lib'"; done; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'cfg_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: 4"; } > $(EQ_DIR)/job.yaml
grep -E "golden_x" $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep "Verdict" $(EQ_DIR)/eqcheck.log || tail -5 $(EQ_DIR)/eqcheck.log; exit $$status
endef
