# Equivalence rules

EQUIV ?= eqcheck
SYNTH ?= gatesyn
PNR ?= laypnr
TCLSH ?= tclsh
PYTHON ?= python3
BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/pnr
SYNTH_DIR ?= $(BUILD)/synth
SLICES ?= 4
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1800
export EQUIV_THREADS EQUIV_WALL_S

# Last layout of the flow
# Routing writes its netlist beside the .odb; a layout without one gets it
# written from the .odb. Set both for an earlier stage, such as placement.
EQUIV_ODB ?= $(LAYOUT_DIR)/final.odb
EQUIV_NETLIST ?= $(LAYOUT_DIR)/final.v

# Clocks, and outputs that only scan drives
EQUIV_CLOCKS := clk_a clk_b ctl_clk scan_clk
EQUIV_SCAN_OUTPUTS := scan_out

# Slow corner libraries, as synthesis reads them
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib
EQUIV_SOURCES := rtl/spa_pkg.sv $(sort $(filter-out rtl/spa_pkg.sv,$(wildcard rtl/*.sv)))

# Run the check in the folder with its inputs one below
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with relative paths.
EQUIV_RUN = cd $$(realpath $(EQUIV_DIR)) && \
  $(EQUIV) --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).rc; \
  grep -h -o 'Verdict: .*' $(1).out | head -n 1 | sed 's/^/equiv: /'

# Placed netlist from the layout where placement wrote none
$(EQUIV_NETLIST): $(EQUIV_ODB)
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "equiv: writing $@ from $<"
	@EQUIV_ODB=$(abspath $<) EQUIV_NETLIST=$(abspath $@) $(PNR) -threads 4 -no_splash -exit \
	  -log $(LAYOUT_DIR)/logs/equiv_netlist.log tools/equiv_netlist.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/equiv_netlist.log; exit 1; }

# Reference from the RTL, without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(EQUIV_SOURCES) tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference, log in $(EQUIV_DIR)/ref.log"
	@$(SYNTH) ref --top duvetyn_spa -G SLICES=$(SLICES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.found -o $@ $(EQUIV_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "equiv: reference findings: $$(cut -d' ' -f1 $(EQUIV_DIR)/in/ref.found | sort | uniq -c | xargs)"

# Stages of the synthesis run as hints
$(EQUIV_DIR)/in/stages/ladder.txt: $(SYNTH_DIR)/duvetyn_spa.v
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: taking the synthesis stages as hints"
	@rm -rf $(EQUIV_DIR)/in/stages
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

# Netlist without the scan outputs
$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST) tools/equiv_ports.tcl
	@mkdir -p $(EQUIV_DIR)/in
	@$(TCLSH) tools/equiv_ports.tcl $< $@ $(EQUIV_SCAN_OUTPUTS)

# Netlist with one gate changed
$(EQUIV_DIR)/in/bad.v: $(EQUIV_DIR)/in/net.v tests/cases/equiv/flip_gate.py
	@$(PYTHON) tests/cases/equiv/flip_gate.py $< $@

# Job files
$(EQUIV_DIR)/%.yaml: tools/equiv_job.tcl tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	@$(TCLSH) tools/equiv_job.tcl $@ in/ref.v in/$(if $(filter bad,$*),bad,net).v in/stages \
	  "$(EQUIV_CLOCKS)" $(EQUIV_LIBS)

EQUIV_INPUTS := $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/stages/ladder.txt

.PHONY: equiv equiv-bad

# Prove the last layout's netlist equal to the RTL
# Only exit 0 is a proof; 2 is no answer, and a real fault can end so.
equiv: $(EQUIV_INPUTS) $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/equiv.yaml
	@echo "equiv: checking $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/equiv.out"
	@$(call EQUIV_RUN,equiv)
	@rc=$$(cat $(EQUIV_DIR)/equiv.rc); if [ "$$rc" != 0 ]; then \
	  tail -n 20 $(EQUIV_DIR)/equiv.out; echo "equiv: not proved, exit $$rc"; exit 1; fi

# See the check refuse a netlist with one gate changed
equiv-bad: $(EQUIV_INPUTS) $(EQUIV_DIR)/in/bad.v $(EQUIV_DIR)/bad.yaml
	@echo "equiv: checking a netlist with one gate changed, log in $(EQUIV_DIR)/bad.out"
	@$(call EQUIV_RUN,bad)
	@rc=$$(cat $(EQUIV_DIR)/bad.rc); if [ "$$rc" != 1 ]; then \
	  tail -n 20 $(EQUIV_DIR)/bad.out; echo "equiv: the changed gate was not refused, exit $$rc"; exit 1; \
	else echo "equiv: refused the changed gate as it should"; fi
