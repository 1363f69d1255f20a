# Compact derivative of the base revision: the base's netlist and
# constraints in an outline of 75% of the base's area, with its own
# floorplan, pins, grid, spares, clock tree and layout under build/compact.

COMPACT_DIR        := build/compact
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_ROUTE_DIR  := $(COMPACT_DIR)/route
COMPACT_DFT_DIR    := $(COMPACT_DIR)/dft
COMPACT_VIEWS_DIR  := $(COMPACT_DIR)/views
COMPACT_SETTINGS   := flow/settings_compact.tcl
COMPACT_PINS       := flow/pins_compact.txt
COMPACT_SPARES     := flow/spare_list_compact.csv
COMPACT_LIMITS     := signoff/sdl_compact.limits.toml

# The layout rules of the base, with the compact's folders and layout
# settings; the clock tree, routing and finishing take the base's settings
# and the compact's own after them
COMPACT_ROUTE_SETTINGS := flow/settings_route_compact.tcl
COMPACT_LAYOUT_VARS = LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
  LAYOUT_EXTRA_INPUTS=$(COMPACT_PINS) ROUTE_DIR=$(COMPACT_ROUTE_DIR) ROUTE_SETTINGS=$(COMPACT_ROUTE_SETTINGS)
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_LAYOUT_VARS)

.PHONY: compact-pins compact-pins-table compact-place compact-picture compact-early compact-early-place \
  compact-floorplan-check compact-floorplan-check-bad compact-equiv-place compact-archive-tracks compact-cts \
  compact-global-route compact-route compact-final compact-gds compact-route-picture compact-equiv-route \
  compact-check-clocks compact-clock-breakdown compact-pins-check compact-pins-check-bad compact-views \
  compact-views-bad

# Pin table, written from the base's by section of each edge
compact-pins: $(NETLIST)
	python3 scripts/pins_compact.py --netlist $(NETLIST) --output $(COMPACT_PINS)

# The committed table must be the generator's
compact-pins-table: $(NETLIST)
	python3 scripts/pins_compact.py --netlist $(NETLIST) --check $(COMPACT_PINS)

# Constraints before layout, and on the placed design
compact-early: $(NETLIST)
	signoff run signoff/sdl_compact.toml --early $(NETLIST) --out $(COMPACT_DIR)/early

compact-early-place: compact-place
	signoff run signoff/sdl_compact.toml --early $(COMPACT_LAYOUT_DIR)/3_6_place.def --out $(COMPACT_LAYOUT_DIR)/early

# Layout stages
compact-place: $(NETLIST)
	$(COMPACT_MAKE) place

compact-picture: compact-place
	$(COMPACT_MAKE) picture

# The compact's own rules: its outline and utilization, its pin table,
# and the base's keep-outs, macro rows, chains, layers and spare rule
COMPACT_CHECK = LAYOUT_SETTINGS=$(COMPACT_SETTINGS) python3 flow/check_floorplan.py --limits $(COMPACT_LIMITS)
compact-floorplan-check: compact-place
	$(COMPACT_CHECK) --gpl-def $(COMPACT_LAYOUT_DIR)/3_4_gpl.def --def $(COMPACT_LAYOUT_DIR)/3_6_place.def \
	  --scan-def $(COMPACT_LAYOUT_DIR)/3_2_scan.def --spare-list $(COMPACT_SPARES) --layout-name compact

# The compact's rules must reject the placed base (outline, utilization
# and pins) and the compact with one spare group more than the rule
# places, each by its findings (exit 1)
compact-floorplan-check-bad: compact-place
	$(COMPACT_CHECK) --gpl-def build/layout/3_4_gpl.def --def build/layout/3_6_place.def \
	  --scan-def build/layout/3_2_scan.def > $(COMPACT_LAYOUT_DIR)/check_base.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL utilization' $(COMPACT_LAYOUT_DIR)/check_base.log \
	  && grep -q '^FAIL pin table' $(COMPACT_LAYOUT_DIR)/check_base.log; then \
	  echo "compact-floorplan-check-bad: the compact's rules rejected the placed base"; \
	else \
	  cat $(COMPACT_LAYOUT_DIR)/check_base.log; \
	  echo "compact-floorplan-check-bad: the check ended with $$status or missed a fault"; false; \
	fi
	python3 scripts/floorplan_bad_spares.py $(COMPACT_LAYOUT_DIR)/3_4_gpl.def $(COMPACT_LAYOUT_DIR)/spares_bad_gpl.def \
	  $(COMPACT_LAYOUT_DIR)/3_6_place.def $(COMPACT_LAYOUT_DIR)/spares_bad_place.def
	$(COMPACT_CHECK) --gpl-def $(COMPACT_LAYOUT_DIR)/spares_bad_gpl.def --def $(COMPACT_LAYOUT_DIR)/spares_bad_place.def \
	  --scan-def $(COMPACT_LAYOUT_DIR)/3_2_scan.def; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "compact-floorplan-check-bad: the check rejected one spare group too many"; \
	else \
	  echo "compact-floorplan-check-bad: the check ended with $$status, not 1"; false; \
	fi

compact-equiv-place: compact-place
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(THREADS) \
	  tools/equiv.sh $(SYNTH_DIR) $(COMPACT_LAYOUT_DIR)/3_6_place.v $(COMPACT_LAYOUT_DIR)/equiv

# Global route of the placed compact before the clock tree, of the archive
# bus alone (compact-place-route-archive) or of every net
# (compact-place-route-all), with the congestion map of each
compact-place-route-%: compact-place
	mkdir -p $(COMPACT_DIR)/place_route_$*
	$(COMPACT_LAYOUT_VARS) PLACE_ROUTE_NETS=$* PLACE_ROUTE_DIR=$(COMPACT_DIR)/place_route_$* \
	  $(PNR) $(subst -threads $(THREADS),-threads $(LAYOUT_THREADS),$(PNR_FLAGS)) \
	  -log $(COMPACT_DIR)/place_route_$*/route.log flow/place_global_route.tcl
	python3 scripts/congestion_map.py $(COMPACT_DIR)/place_route_$*/route.guide $(COMPACT_DIR)/place_route_$*/route.def \
	  --output $(COMPACT_DIR)/place_route_$*/congestion.png --region-csv $(COMPACT_DIR)/place_route_$*/congestion.csv \
	  > $(COMPACT_DIR)/place_route_$*/congestion.txt
	head -30 $(COMPACT_DIR)/place_route_$*/congestion.txt

# The archive bus's routed wiring by layer and region, in the base and in
# the compact
compact-archive-tracks: compact-final
	python3 scripts/archive_tracks.py build/route/6_final.def --csv $(COMPACT_DIR)/archive_tracks_base.csv \
	  > $(COMPACT_DIR)/archive_tracks_base.txt
	python3 scripts/archive_tracks.py $(COMPACT_ROUTE_DIR)/6_final.def --csv $(COMPACT_DIR)/archive_tracks.csv \
	  > $(COMPACT_DIR)/archive_tracks.txt
	cat $(COMPACT_DIR)/archive_tracks.txt

compact-cts: compact-place
	$(COMPACT_MAKE) cts

compact-global-route: compact-place
	$(COMPACT_MAKE) global-route

compact-route: compact-place
	$(COMPACT_MAKE) route

compact-final: compact-place
	$(COMPACT_MAKE) final

compact-gds: compact-place
	$(COMPACT_MAKE) gds

compact-route-picture: compact-final
	$(COMPACT_MAKE) route-picture

compact-equiv-route: compact-final
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(THREADS) \
	  tools/equiv.sh $(SYNTH_DIR) $(COMPACT_ROUTE_DIR)/6_final.v $(COMPACT_ROUTE_DIR)/equiv

# Clock targets on the compact's final design
compact-check-clocks: compact-final
	$(COMPACT_MAKE) check-clocks CLOCK_CHECK_REPORT=$(COMPACT_ROUTE_DIR)/reports/clocks.rpt

compact-clock-breakdown: compact-final
	$(COMPACT_MAKE) clock-breakdown

# Pins of the routed compact against its committed table
compact-pins-check: compact-final
	python3 scripts/pins_from_def.py --def $(COMPACT_ROUTE_DIR)/6_final.def --check $(COMPACT_PINS)

# One pin moved by one micron in a copy of the table must be found (exit 1)
compact-pins-check-bad: compact-final
	mkdir -p $(COMPACT_DFT_DIR)
	awk '$$1 == "det_tdata[3]" {$$4 += 1000; $$6 += 1000} {print}' $(COMPACT_PINS) > $(COMPACT_DFT_DIR)/pins_moved.txt
	@python3 scripts/pins_from_def.py --def $(COMPACT_ROUTE_DIR)/6_final.def --check $(COMPACT_DFT_DIR)/pins_moved.txt; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "compact-pins-check-bad: the check found the moved pin"; \
	else \
	  echo "compact-pins-check-bad: the check ended with $$status, not 1"; false; \
	fi

# Hand-off views from the compact's routed database, whose abstract must
# carry the pins of its own table
COMPACT_VIEWS_VARS = VIEWS_DB=$(COMPACT_ROUTE_DIR)/6_final.odb VIEWS_DEF=$(COMPACT_ROUTE_DIR)/6_final.def \
  VIEWS_GDS=$(COMPACT_ROUTE_DIR)/6_final.gds VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
  VIEWS_CHECK="$(VIEWS_CHECK) --pin-table $(COMPACT_PINS)"
compact-views: compact-final
	$(MAKE) --no-print-directory views-check $(COMPACT_VIEWS_VARS)
	cp $(COMPACT_SPARES) $(COMPACT_VIEWS_DIR)/sdl_top_spares.csv

# The check must reject the compact's abstract with one pin moved by a
# micron, by that finding (exit 1)
compact-views-bad: compact-views
	mkdir -p $(COMPACT_VIEWS_DIR)/bad
	awk '/^  PIN det_tdata\[3\]$$/ {pin = 1} pin && /^ *RECT / && !moved {$$3 = $$3 + 1; $$5 = $$5 + 1; moved = 1} {print} \
	  /^  END det_tdata\[3\]$$/ {pin = 0}' $(COMPACT_VIEWS_DIR)/sdl_top.lef > $(COMPACT_VIEWS_DIR)/bad/sdl_top.lef
	@$(VIEWS_CHECK) --netlist $(COMPACT_VIEWS_DIR)/sdl_top.v --def $(COMPACT_ROUTE_DIR)/6_final.def \
	  --lef $(COMPACT_VIEWS_DIR)/bad/sdl_top.lef --sdc $(COMPACT_VIEWS_DIR)/sdl_top_func.sdc \
	  --lib $(COMPACT_VIEWS_DIR)/sdl_top_ff_n40C_1v95.lib $(COMPACT_VIEWS_DIR)/sdl_top_tt_025C_1v80.lib \
	  $(COMPACT_VIEWS_DIR)/sdl_top_ss_100C_1v60.lib \
	  --spef $(COMPACT_VIEWS_DIR)/sdl_top_slow.spef $(COMPACT_VIEWS_DIR)/sdl_top_fast.spef \
	  --timer $(COMPACT_VIEWS_DIR)/reports/timer_slow.txt --pin-table $(COMPACT_PINS) \
	  > $(COMPACT_VIEWS_DIR)/bad/check.log; status=$$?; cat $(COMPACT_VIEWS_DIR)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q 'pin det_tdata\[3\] differs' $(COMPACT_VIEWS_DIR)/bad/check.log; then \
	  echo "compact-views-bad: the check found the moved pin"; \
	else \
	  echo "compact-views-bad: the check ended with $$status or missed the moved pin"; false; \
	fi
