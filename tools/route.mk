# Clock tree and routing rules

ROUTE_THREADS := 8
CLOCK_MODES := func_a func_b
CLOCK_BAD_CASE := tests/cases/clock/skew_1ps.env

# Name the tree builder's skew option
# The bound itself is set in flow/cts.tcl.
TREE_SKEW := TREE_SKEW_OPTION=-max_skew

# Clock tree with setup and hold repaired
$(LAYOUT_DIR)/7_cts.odb: PNR_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/6_placed.odb $(call content_stamp,cts,flow/cts.tcl $(LAYOUT_COMMON))
	$(call PNR_STAGE,7_cts,flow/cts.tcl,$(TREE_SKEW))

# Global and detailed routing with repair
$(LAYOUT_DIR)/9_routed.odb: PNR_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/9_routed.odb: $(LAYOUT_DIR)/7_cts.odb $(call content_stamp,route,flow/route.tcl tools/routed_repair.tcl)
	$(call PNR_STAGE,9_route,flow/route.tcl,ROUTED_REPAIR=tools/routed_repair.tcl)

# Timing ECO on the routed design in mode A
$(LAYOUT_DIR)/10_eco.odb: PNR_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/10_eco.odb: $(LAYOUT_DIR)/9_routed.odb $(call content_stamp,eco,flow/eco.tcl tools/eco_repair.tcl)
	$(call PNR_STAGE,10_eco,flow/eco.tcl,ECO_MODE=func_a ECO_INPUT=9_routed ECO_OUTPUT=10_eco ECO_REPAIR=tools/eco_repair.tcl)

# Remove the repair buffers that no scene needs
$(LAYOUT_DIR)/10_trim.odb: PNR_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/10_trim.odb: $(LAYOUT_DIR)/10_eco.odb $(call content_stamp,trim,flow/trim.tcl tools/trim_trial.tcl $(LAYOUT_COMMON) constraints/func_a.sdc constraints/func_b.sdc constraints/scan_shift.sdc)
	$(call PNR_STAGE,10_trim,flow/trim.tcl,TRIM_INPUT=10_eco TRIM_OUTPUT=10_trim TRIM_TRIALS=tools/trim_trial.tcl)

# Hold ECO in scan shift, then fill
$(LAYOUT_DIR)/final.odb: PNR_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/10_trim.odb $(call content_stamp,eco_shift,flow/eco.tcl tools/eco_shift_repair.tcl)
	$(call PNR_STAGE,11_eco_shift,flow/eco.tcl,ECO_MODE=scan_shift ECO_INPUT=10_trim ECO_OUTPUT=final ECO_REPAIR=tools/eco_shift_repair.tcl)

# Extract and time the routed design in OpenROAD, as sign-off does
# On the same parasitics laypnr's timer read hold in scan_shift up to 3.4 ps
# kinder than OpenSTA, because it gives pins held by case analysis no slew,
# and its extractor reads short nets 10 to 20% heavier than OpenRCX.
ROUTED_TIMER := $(LAYOUT_VIEWER)
TIMING_CORNERS := ss tt ff

# Parasitics of the routed design
$(LAYOUT_DIR)/final.spef: private PNR = $(ROUTED_TIMER)
$(LAYOUT_DIR)/final.spef: private PNR_THREADS = 4
$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb $(call content_stamp,extract,flow/extract.tcl)
	$(call PNR_STAGE,extract,flow/extract.tcl)

# Routed timing in each mode, one corner to a session
define corner_timing
$$(LAYOUT_DIR)/reports/final_%_$(1).rpt: private PNR = $$(ROUTED_TIMER)
$$(LAYOUT_DIR)/reports/final_%_$(1).rpt: private PNR_THREADS = 4
$$(LAYOUT_DIR)/reports/final_%_$(1).rpt: $$(LAYOUT_DIR)/final.spef $$(call content_stamp,final_timing,flow/final_timing.tcl constraints/func_a.sdc constraints/func_b.sdc constraints/scan_shift.sdc constraints/common.sdc)
	$$(call PNR_STAGE,final_$$*_$(1),flow/final_timing.tcl,MODE=$$* CORNER=$(1))
endef
$(foreach corner,$(TIMING_CORNERS),$(eval $(call corner_timing,$(corner))))

# Join the corners of each mode, and keep each corner's report
$(LAYOUT_DIR)/reports/final_%.rpt: $(foreach corner,$(TIMING_CORNERS),$(LAYOUT_DIR)/reports/final_%_$(corner).rpt)
	@cat $^ > $@
.SECONDARY: $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(TIMING_CORNERS),$(LAYOUT_DIR)/reports/final_$(mode)_$(corner).rpt))

# Insertion delay, skew and distortion in each mode
$(LAYOUT_DIR)/reports/clock_%.rpt: $(LAYOUT_DIR)/final.spef $(call content_stamp,clock_report,flow/clock_report.tcl constraints/func_a.sdc constraints/func_b.sdc constraints/common.sdc)
	$(call PNR_STAGE,clock_$*,flow/clock_report.tcl,MODE=$*)
	@grep -E '^clock: ' $(LAYOUT_DIR)/logs/clock_$*.log > $@

# See the clock report fail on a limit of 1 ps
clock-report-bad: $(LAYOUT_DIR)/final.spef
	@log=$(LAYOUT_DIR)/logs/clock_bad.log; \
	if env MODE=func_a $$(grep -v '^#' $(CLOCK_BAD_CASE)) $(PNR) -threads $(ROUTE_THREADS) -no_splash -exit \
	    -log $$log flow/clock_report.tcl > /dev/null 2>&1; then \
	  echo "clock: passed $(CLOCK_BAD_CASE)"; exit 1; \
	elif grep -q '^clock: .* skew .*MISSED' $$log; then \
	  grep -E '^clock: .* skew ' $$log; echo "clock: refused $(CLOCK_BAD_CASE) as it should"; \
	else tail -n 20 $$log; echo "clock: failed on $(CLOCK_BAD_CASE) for another reason"; exit 1; fi

# Picture of the routed layout
$(LAYOUT_DIR)/routed/layout.png: $(LAYOUT_DIR)/final.odb $(call content_stamp,picture,flow/picture.tcl)
	@mkdir -p $(LAYOUT_DIR)/routed
	@echo "layout: routed picture, log in $(LAYOUT_DIR)/logs/routed_picture.log"
	@LAYOUT_DIR=$(LAYOUT_DIR)/routed PICTURE_DEF=$(LAYOUT_DIR)/final.def QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -gui -threads $(ROUTE_THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/logs/routed_picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/routed_picture.log; exit 1; }
	@grep -E '^picture: ' $(LAYOUT_DIR)/logs/routed_picture.log

# Merged GDS of the routed design
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	@echo "layout: merging $@"
	@$(PYTHON) flow/gds.py --def $(LAYOUT_DIR)/final.def --gds $@ --platform $(FLOW_HOME)/platforms/asap7

# See the merge refuse a cell without layout and a lost via
gds-bad: $(LAYOUT_DIR)/final.odb
	@bash tests/cases/gds/run.sh $(LAYOUT_DIR)/final.def $(BUILD)/units/gds

# Fail on violations and negative slack not listed as pending
check-route: $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_DIR)/reports/final_$(mode).rpt)
	@$(PYTHON) flow/check_route.py --drc $(LAYOUT_DIR)/reports/eco_drc.rpt \
	  --timing $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_DIR)/reports/final_$(mode).rpt) --pending signoff/pending

# See the gate refuse negative slack that is not listed
check-route-bad:
	@if $(PYTHON) flow/check_route.py --drc tests/cases/route/no_violations.rpt \
	    --timing tests/cases/route/final_func_a.rpt --pending tests/cases/route/empty_pending; then \
	  echo "check_route: passed unlisted negative slack"; exit 1; \
	else echo "check_route: refused unlisted negative slack as it should"; fi

# Share of SLVT cells in the routed design
check-cells: $(LAYOUT_DIR)/final.odb
	@$(PYTHON) flow/check_cells.py --def $(LAYOUT_DIR)/final.def

# See the share check fail on a design of SLVT cells only
check-cells-bad: $(LAYOUT_DIR)/final.odb
	@$(PYTHON) tests/cases/cells/all_slvt.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/all_slvt.def
	@if $(PYTHON) flow/check_cells.py --def $(LAYOUT_DIR)/all_slvt.def; then \
	  echo "check_cells: passed an SLVT-only design"; exit 1; \
	else echo "check_cells: refused the SLVT-only design as it should"; fi
	@rm -f $(LAYOUT_DIR)/all_slvt.def

.PHONY: gds gds-bad cts route trim eco extract final-timing check-route check-route-bad check-cells check-cells-bad clock-report clock-report-bad routed-picture
cts: $(LAYOUT_DIR)/7_cts.odb
route: $(LAYOUT_DIR)/9_routed.odb
trim: $(LAYOUT_DIR)/10_trim.odb
eco: $(LAYOUT_DIR)/final.odb
extract: $(LAYOUT_DIR)/final.spef
final-timing: $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_DIR)/reports/final_$(mode).rpt)
gds: $(LAYOUT_DIR)/final.gds
clock-report: $(foreach mode,$(CLOCK_MODES),$(LAYOUT_DIR)/reports/clock_$(mode).rpt)
routed-picture: $(LAYOUT_DIR)/routed/layout.png
