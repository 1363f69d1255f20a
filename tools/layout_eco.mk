# ECO revision on the routed base database; PNR, EQUIV and SIM come from tools.mk

BASE_ROUTE ?= build/route
ECO_ROUTE_DIR ?= build/eco/route
ECO_DFT_DIR ?= build/eco/dft
ECO_CELL_LIMIT ?= 150
ECO_SYNTH_DIR ?= build/eco/synth

# A build's own route settings for its ECO
ECO_ROUTE_SETTINGS ?= flow/settings_route_eco.tcl

ECO_ROUTE_RUN = $(LAYOUT_ENV) ROUTE_DIR=$(ECO_ROUTE_DIR) BASE_ROUTE=$(BASE_ROUTE) LAYOUT_HOOKS=tools/layout_hooks.tcl \
  ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS) \
  $(PNR) $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(PNR_FLAGS))

.PHONY: eco-patch eco-layout eco-gds eco-picture eco-count eco-count-bad eco-equiv-route eco-scan-shift eco-masks eco-masks-bad

eco-patch: $(ECO_ROUTE_DIR)/patch.tcl
eco-layout: $(ECO_ROUTE_DIR)/6_final.odb
eco-gds: $(ECO_ROUTE_DIR)/6_final.gds
eco-picture: $(ECO_ROUTE_DIR)/route.png

# The base database is an input here and is never rebuilt by these rules:
# its own rules would redo the base's stages whenever a flow script changed
$(ECO_ROUTE_DIR)/patch.tcl: scripts/eco_patch.py scripts/netlist.py $(BASE_ROUTE)/6_final.v $(BASE_ROUTE)/6_final.def \
    $(ECO_SYNTH_DIR)/sdl_top.v
	mkdir -p $(ECO_ROUTE_DIR)/logs $(ECO_ROUTE_DIR)/reports
	python3 scripts/eco_patch.py --base $(BASE_ROUTE)/6_final.v --base-def $(BASE_ROUTE)/6_final.def \
	  --eco $(ECO_SYNTH_DIR)/sdl_top.v --output $@ --report $(ECO_ROUTE_DIR)/reports/patch.txt \
	  2> $(ECO_ROUTE_DIR)/logs/patch.log || { tail -20 $(ECO_ROUTE_DIR)/logs/patch.log; exit 1; }
	tail -3 $(ECO_ROUTE_DIR)/logs/patch.log

# The placement form adds the patch's cells beside the routed base;
# ECO_FORM=metal maps the patch onto the base's spare cells and changes
# wiring alone instead
ECO_FORM ?= placement

# A build's list of spares that its ECO leaves out, and the mapper's own
# options for it; far loads take spare buffers in every build
ECO_SPARES_EXCLUDE ?=
ECO_MAPPER_FLAGS ?= --far-buffers

$(ECO_ROUTE_DIR)/patch_metal.tcl: scripts/eco_spares.py $(ECO_ROUTE_DIR)/patch.tcl $(ECO_SYNTH_DIR)/sdl_top.v \
    $(ECO_SPARES_EXCLUDE)
	python3 scripts/eco_spares.py --patch $(ECO_ROUTE_DIR)/patch.tcl --base-def $(BASE_ROUTE)/6_final.def \
	  --netlist $(ECO_SYNTH_DIR)/sdl_top.v $(if $(ECO_SPARES_EXCLUDE),--exclude $(ECO_SPARES_EXCLUDE)) $(ECO_MAPPER_FLAGS) \
	  --output $@ --report $(ECO_ROUTE_DIR)/reports/spares.txt

ifeq ($(ECO_FORM),metal)
$(ECO_ROUTE_DIR)/6_final.odb: flow/eco_metal.tcl flow/eco_route.tcl flow/eco_final.tcl scripts/eco_splice.py \
    tools/layout_hooks.tcl $(ROUTE_COMMON) $(ECO_ROUTE_SETTINGS) $(LAYOUT_SDC) $(ECO_ROUTE_DIR)/patch_metal.tcl
	@test -f $(BASE_ROUTE)/6_final.odb -a -f $(BASE_ROUTE)/6_final.def \
	  || { echo "eco-layout: no routed base in $(BASE_ROUTE)"; exit 1; }
	cp $(BASE_ROUTE)/6_final.odb $(ECO_ROUTE_DIR)/6_0_base.odb
	$(ECO_ROUTE_RUN) -log $(ECO_ROUTE_DIR)/logs/eco_metal.log flow/eco_metal.tcl
	$(ECO_ROUTE_RUN) -log $(ECO_ROUTE_DIR)/logs/eco_route.log flow/eco_route.tcl
	$(ECO_ROUTE_RUN) -log $(ECO_ROUTE_DIR)/logs/eco_final.log flow/eco_final.tcl
else
$(ECO_ROUTE_DIR)/6_final.odb: flow/eco.tcl $(ROUTE_COMMON) $(LAYOUT_SDC) $(ECO_ROUTE_DIR)/patch.tcl
	@test -f $(BASE_ROUTE)/6_final.odb -a -f $(BASE_ROUTE)/6_final.spef \
	  || { echo "eco-layout: no routed base in $(BASE_ROUTE)"; exit 1; }
	cp $(BASE_ROUTE)/6_final.odb $(ECO_ROUTE_DIR)/6_0_base.odb
	$(ECO_ROUTE_RUN) -log $(ECO_ROUTE_DIR)/logs/eco.log flow/eco.tcl
endif

$(ECO_ROUTE_DIR)/6_final.gds: flow/gds.py $(ECO_ROUTE_DIR)/6_final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_ROUTE_DIR)/6_final.def --top sdl_top --out $@ \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach m,$(SRAMS),$(MACRO_DIR)/$(m).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(SRAM_GDS_DIR)/$(m).gds)

$(ECO_ROUTE_DIR)/route.png: flow/picture.tcl scripts/picture_boxes.py $(ECO_ROUTE_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE_DEF=$(ECO_ROUTE_DIR)/6_final.def LAYOUT_PICTURE=$(ECO_ROUTE_DIR)/route_full.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO_ROUTE_DIR)/logs/picture.log 2>&1 \
	  || (tail -20 $(ECO_ROUTE_DIR)/logs/picture.log; false)
	boxes=$$(python3 scripts/picture_boxes.py --def $(ECO_ROUTE_DIR)/6_final.def \
	  --width $$($(CONVERT) $(ECO_ROUTE_DIR)/route_full.png -format %w info:) --height $$($(CONVERT) $(ECO_ROUTE_DIR)/route_full.png -format %h info:) \
	  2> /dev/null); \
	eval $(CONVERT) $(ECO_ROUTE_DIR)/route_full.png -fill none -stroke cyan -strokewidth 10 $$boxes -resize 1000x -colors 64 $@

# Cells added, removed and moved against the base
eco-count: $(ECO_ROUTE_DIR)/6_final.odb scripts/eco_count.py
	python3 scripts/eco_count.py --base $(BASE_ROUTE)/6_final.def --eco $(ECO_ROUTE_DIR)/6_final.def \
	  --limit $(ECO_CELL_LIMIT) --report $(ECO_ROUTE_DIR)/reports/eco_count.txt

# A copy of the base with 200 cells shifted by one site must fail the count
# by its findings (exit 1)
eco-count-bad: scripts/eco_count.py
	@mkdir -p $(ECO_DFT_DIR)
	python3 scripts/eco_count.py --base $(BASE_ROUTE)/6_final.def --shift 200 --output $(ECO_DFT_DIR)/moved_200.def
	@python3 scripts/eco_count.py --base $(BASE_ROUTE)/6_final.def --eco $(ECO_DFT_DIR)/moved_200.def \
	  --limit $(ECO_CELL_LIMIT); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "eco-count-bad: the count rejected 200 moved cells"; \
	else \
	  echo "eco-count-bad: the count ended with $$status, not 1"; false; \
	fi

# Equivalence of the routed ECO netlist with the patched RTL (scan held off)
eco-equiv-route: $(ECO_SYNTH_DIR)/sdl_top.v $(ECO_ROUTE_DIR)/6_final.odb
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(ECO_THREADS) \
	  tools/equiv.sh $(ECO_SYNTH_DIR) $(ECO_ROUTE_DIR)/6_final.v $(ECO_ROUTE_DIR)/equiv

# Scan shift through every chain of the routed ECO netlist
eco-scan-shift: $(ECO_ROUTE_DIR)/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_ROUTE_DIR)/6_final.v DFT_DIR=$(ECO_DFT_DIR)

# Masks that the ECO revision changes, from both GDS files layer by layer.
# In the metal-only form only met1 to met3 and their cuts may change, and
# no cell; in the placement form cells and li1 to met4 may change, and met5
# and via4 may not.
ifeq ($(ECO_FORM),metal)
ECO_MASKS_ALLOWED ?= mcon met1 via met2 via2 met3
else
ECO_MASKS_ALLOWED ?= li1 mcon met1 via met2 via2 met3 via3 met4 --cells-may-change
endif
eco-masks: $(ECO_ROUTE_DIR)/6_final.gds scripts/gds_masks.py
	python3 scripts/gds_masks.py --base $(BASE_ROUTE)/6_final.gds --eco $(ECO_ROUTE_DIR)/6_final.gds \
	  --allowed $(ECO_MASKS_ALLOWED) --report $(ECO_ROUTE_DIR)/reports/masks.txt

# With met1 alone allowed, the same comparison must fail by its findings
eco-masks-bad: $(ECO_ROUTE_DIR)/6_final.gds scripts/gds_masks.py
	python3 scripts/gds_masks.py --base $(BASE_ROUTE)/6_final.gds --eco $(ECO_ROUTE_DIR)/6_final.gds \
	  --allowed met1 --report $(ECO_DFT_DIR)/masks_bad.txt > /dev/null; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "eco-masks-bad: the comparison rejected changes beyond met1"; \
	else \
	  echo "eco-masks-bad: the comparison ended with $$status, not 1"; false; \
	fi
