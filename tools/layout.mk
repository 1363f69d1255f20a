# Layout stages through placement; PNR and PNR_FLAGS come from tools.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/sdl_top.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad
CONVERT ?= convert
SIGNOFF ?= signoff

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)
LAYOUT_RUN = $(LAYOUT_ENV) $(PNR) $(subst -threads $(THREADS),-threads $(LAYOUT_THREADS),$(PNR_FLAGS))
LAYOUT_COMMON = flow/settings.tcl flow/libraries.tcl

.PHONY: floorplan place picture early-place check-floorplan check-floorplan-bad

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_6_place.odb
picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_replace.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(MACRO_VIEWS)
	mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/3_6_place.odb: flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(LAYOUT_DIR)/2_pdn.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/3_place.log flow/place.tcl

$(LAYOUT_DIR)/place.png: flow/picture.tcl $(LAYOUT_DIR)/3_6_place.odb
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/picture.log; false)
	$(CONVERT) $(LAYOUT_DIR)/place_full.png -resize 1200x -colors 64 $@

# Constraints and taps on the placed design
early-place: $(LAYOUT_DIR)/3_6_place.odb
	$(SIGNOFF) run signoff/sdl.toml --early $(LAYOUT_DIR)/3_6_place.def --out $(LAYOUT_DIR)/early -D variant=$(VARIANT)

check-floorplan: $(LAYOUT_DIR)/3_6_place.odb
	python3 flow/check_floorplan.py --gpl-def $(LAYOUT_DIR)/3_4_gpl.def --def $(LAYOUT_DIR)/3_6_place.def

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
