# Layout stages through placement; PNR and PNR_FLAGS come from tools.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/sdl_top.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad
CONVERT ?= convert
SIGNOFF ?= signoff

# A speed grade's settings file, read after flow/settings.tcl, and inputs
# that the floorplan takes besides the common ones (the pin table)
LAYOUT_SETTINGS ?=
LAYOUT_EXTRA_INPUTS ?= flow/pins_base.txt
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
LAYOUT_RUN = $(LAYOUT_ENV) $(PNR) $(subst -threads $(THREADS),-threads $(LAYOUT_THREADS),$(PNR_FLAGS))
LAYOUT_COMMON = flow/settings.tcl flow/libraries.tcl $(LAYOUT_SETTINGS)

.PHONY: floorplan place picture early-place check-floorplan check-floorplan-bad check-floorplan-spares-bad

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_6_place.odb
picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_replace.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(MACRO_VIEWS) \
    $(LAYOUT_EXTRA_INPUTS)
	mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/3_6_place.odb: flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/report_place.tcl $(LAYOUT_DIR)/2_pdn.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/3_place.log flow/place.tcl

$(LAYOUT_DIR)/place.png: flow/picture.tcl $(LAYOUT_DIR)/3_6_place.odb
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/picture.log; false)
	$(CONVERT) $(LAYOUT_DIR)/place_full.png -resize 1200x -colors 64 $@

# Constraints and taps on the placed design
early-place: $(LAYOUT_DIR)/3_6_place.odb
	$(SIGNOFF) run signoff/sdl.toml --early $(LAYOUT_DIR)/3_6_place.def --out $(LAYOUT_DIR)/early -D variant=$(VARIANT)

# The base's run also writes the spare list beside the check
SPARE_LIST ?= flow/spare_list.csv
check-floorplan: $(LAYOUT_DIR)/3_6_place.odb
	python3 flow/check_floorplan.py --gpl-def $(LAYOUT_DIR)/3_4_gpl.def --def $(LAYOUT_DIR)/3_6_place.def \
	  --scan-def $(LAYOUT_DIR)/3_2_scan.def --spare-list $(SPARE_LIST)

# The check must reject a copy of the placed base with one spare group more
# than the rule places, by its findings (exit 1)
check-floorplan-spares-bad: $(LAYOUT_DIR)/3_6_place.odb scripts/floorplan_bad_spares.py
	python3 scripts/floorplan_bad_spares.py $(LAYOUT_DIR)/3_4_gpl.def $(LAYOUT_DIR)/spares_bad_gpl.def \
	  $(LAYOUT_DIR)/3_6_place.def $(LAYOUT_DIR)/spares_bad_place.def
	python3 flow/check_floorplan.py --gpl-def $(LAYOUT_DIR)/spares_bad_gpl.def --def $(LAYOUT_DIR)/spares_bad_place.def \
	  --scan-def $(LAYOUT_DIR)/3_2_scan.def; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-floorplan-spares-bad: the check rejected one spare group too many"; \
	else \
	  echo "check-floorplan-spares-bad: the check ended with $$status, not 1"; false; \
	fi

# The check must reject a hand-made floorplan that breaks its rules, and
# must do so by its findings (exit 1), not by failing to run
check-floorplan-bad:
	python3 flow/check_floorplan.py --gpl-def tests/cases/floorplan_bad.def \
	  --def tests/cases/floorplan_bad.def; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-floorplan-bad: the check rejected the bad floorplan"; \
	else \
	  echo "check-floorplan-bad: the check ended with $$status, not 1"; false; \
	fi

# Clock tree, routing and finishing, from a copy of the placed design

ROUTE_DIR ?= build/route
ROUTE_THREADS ?= 4
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds

ROUTE_SETTINGS ?=
ROUTE_ENV = $(LAYOUT_ENV) ROUTE_DIR=$(ROUTE_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl ROUTE_SETTINGS=$(ROUTE_SETTINGS)
ROUTE_RUN = $(ROUTE_ENV) $(PNR) $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(PNR_FLAGS))
ROUTE_COMMON = $(LAYOUT_COMMON) flow/settings_route.tcl flow/report_stage.tcl $(ROUTE_SETTINGS)

.PHONY: cts global-route route final gds route-picture check-clocks check-clocks-bad clock-breakdown

cts: $(ROUTE_DIR)/4_2_repair.odb
global-route: $(ROUTE_DIR)/5_2_grt_repair.odb
route: $(ROUTE_DIR)/5_3_route.odb
final: $(ROUTE_DIR)/6_final.odb
gds: $(ROUTE_DIR)/6_final.gds
route-picture: $(ROUTE_DIR)/route.png

$(ROUTE_DIR)/3_6_place.odb: $(LAYOUT_DIR)/3_6_place.odb
	mkdir -p $(ROUTE_DIR)/logs $(ROUTE_DIR)/reports
	cp $< $@

$(ROUTE_DIR)/4_2_repair.odb: flow/cts.tcl flow/trunk_repeaters.tcl tools/layout_hooks.tcl $(ROUTE_COMMON) $(LAYOUT_SDC) $(ROUTE_DIR)/3_6_place.odb
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/4_cts.log flow/cts.tcl

$(ROUTE_DIR)/5_2_grt_repair.odb: flow/global_route.tcl tools/layout_hooks.tcl $(ROUTE_DIR)/4_2_repair.odb
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_global_route.log flow/global_route.tcl

$(ROUTE_DIR)/5_3_route.odb: flow/route.tcl $(ROUTE_DIR)/5_2_grt_repair.odb
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_route.log flow/route.tcl

$(ROUTE_DIR)/6_final.odb: flow/finish.tcl flow/clock_balance.tcl tools/layout_hooks.tcl $(ROUTE_DIR)/5_3_route.odb
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/6_finish.log flow/finish.tcl

$(ROUTE_DIR)/6_final.gds: flow/gds.py $(ROUTE_DIR)/6_final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ROUTE_DIR)/6_final.def --top sdl_top --out $@ \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach m,$(SRAMS),$(MACRO_DIR)/$(m).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(SRAM_GDS_DIR)/$(m).gds)

$(ROUTE_DIR)/route.png: flow/picture.tcl scripts/picture_boxes.py $(ROUTE_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE_DEF=$(ROUTE_DIR)/6_final.def LAYOUT_PICTURE=$(ROUTE_DIR)/route_full.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(ROUTE_DIR)/logs/picture.log 2>&1 \
	  || (tail -20 $(ROUTE_DIR)/logs/picture.log; false)
	boxes=$$(python3 scripts/picture_boxes.py --def $(ROUTE_DIR)/6_final.def \
	  --width $$($(CONVERT) $(ROUTE_DIR)/route_full.png -format %w info:) --height $$($(CONVERT) $(ROUTE_DIR)/route_full.png -format %h info:) \
	  2> /dev/null); \
	eval $(CONVERT) $(ROUTE_DIR)/route_full.png -fill none -stroke cyan -strokewidth 10 $$boxes -resize 1000x -colors 64 $@

# Clock targets on the final design; CLOCK_INSERTION_MAX, CLOCK_SKEW_MAX and
# CLOCK_SRAM_OFFSET_MAX tighten them, CLOCK_CHECK_DB names another stage
CLOCK_CHECK_DB ?= $(ROUTE_DIR)/6_final.odb
check-clocks: $(CLOCK_CHECK_DB)
	CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/check_clocks.log flow/check_clocks.tcl

# core_clk tree stage by stage, and its registers' arrivals by region and
# unit, on the same database
CLOCK_BREAKDOWN_REPORT ?= $(ROUTE_DIR)/reports/clock_breakdown.rpt
clock-breakdown: $(CLOCK_CHECK_DB)
	CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_BREAKDOWN_REPORT=$(CLOCK_BREAKDOWN_REPORT) \
	  $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/clock_breakdown.log flow/clock_breakdown.tcl > /dev/null
	cat $(CLOCK_BREAKDOWN_REPORT)

# The check must reject a skew limit that the tree can't meet, by its
# findings (exit 1)
check-clocks-bad: $(CLOCK_CHECK_DB)
	CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_SKEW_MAX=0.01 CLOCK_CHECK_REPORT=$(ROUTE_DIR)/reports/clocks_bad.rpt \
	  $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/check_clocks_bad.log flow/check_clocks.tcl; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-clocks-bad: the check rejected a skew limit of 0.01 ns"; \
	else \
	  echo "check-clocks-bad: the check ended with $$status, not 1"; false; \
	fi
