# ECO revision of the compact derivative: the patch, found anew on the
# compact's routed database and laid beside it in the placement form under
# build/compact_eco. The rules of the base's ECO run with the compact's
# folders, layout settings and route settings. CE_FORM=metal maps the patch
# onto the compact's spare cells as a change of wiring alone instead, with
# the reads, the budget and the mapper checks below.

CE_DIR            := build/compact_eco
CE_ROUTE_DIR      := $(CE_DIR)/route
CE_DFT_DIR        := $(CE_DIR)/dft
CE_READS_DIR      := $(CE_DIR)/reads
CE_VIEWS_DIR      := $(CE_DIR)/views
CE_FORM           ?= placement
CE_ROUTE_SETTINGS := flow/settings_route_compact_eco.tcl
CE_EXCLUDE        := flow/eco_spares_excluded_compact.txt
# The compact's joined pins lie as far apart as the base's, and its first
# whole sign-off found two drive-1 nets over the slew limit: far clusters
# of loads and far branches of drive-1 base nets take spare buffers
CE_VARS = BASE_ROUTE=$(COMPACT_ROUTE_DIR) ECO_ROUTE_DIR=$(CE_ROUTE_DIR) ECO_DFT_DIR=$(CE_DFT_DIR) \
  LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) ECO_ROUTE_SETTINGS=$(CE_ROUTE_SETTINGS) \
  ECO_SPARES_EXCLUDE=$(CE_EXCLUDE) ECO_MAPPER_FLAGS=--far-buffers ECO_FORM=$(CE_FORM)
CE_MAKE = $(MAKE) --no-print-directory $(CE_VARS)

.PHONY: compact-eco-patch compact-eco-reads compact-eco-mapping compact-eco-mapping-bad compact-eco-mapper-clock-bad compact-eco-layout \
  compact-eco-gds compact-eco-wire compact-eco-picture compact-eco-count compact-eco-count-bad compact-eco-equiv-route \
  compact-eco-scan-shift compact-eco-masks compact-eco-masks-bad compact-eco-supply-grid compact-eco-supply-grid-bad \
  compact-eco-check-clocks compact-eco-pins-check compact-eco-views

# The placement form of the patch, found on the compact's routed database
compact-eco-patch: compact-final eco-synth
	$(CE_MAKE) eco-patch

# Timing reads before mapping: the grant-and-hold path at ss on the routed
# compact, and on the base and its routed metal-only ECO, whose loss on
# that path with its chain's wire sets the compact's wire budget
CE_READS_RUN = LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) ROUTE_DIR=$(CE_READS_DIR) \
  $(PNR) $(subst -threads $(THREADS),-threads $(LAYOUT_THREADS),$(PNR_FLAGS))
$(CE_READS_DIR)/start.rpt: flow/eco_reads.tcl flow/settings_route.tcl $(COMPACT_ROUTE_DIR)/6_final.odb
	mkdir -p $(CE_READS_DIR)
	BASE_ROUTE=$(COMPACT_ROUTE_DIR) ECO_READS_REPORT=$@ LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
	  $(CE_READS_RUN) -log $(CE_READS_DIR)/start.log flow/eco_reads.tcl > /dev/null
$(CE_READS_DIR)/base.rpt: flow/eco_reads.tcl flow/settings_route.tcl build/route/6_final.odb
	mkdir -p $(CE_READS_DIR)
	BASE_ROUTE=build/route ECO_READS_REPORT=$@ LAYOUT_SETTINGS= \
	  $(CE_READS_RUN) -log $(CE_READS_DIR)/base.log flow/eco_reads.tcl > /dev/null
$(CE_READS_DIR)/base_eco.rpt: flow/eco_reads.tcl flow/settings_route.tcl build/eco/route/6_final.odb
	mkdir -p $(CE_READS_DIR)
	BASE_ROUTE=build/eco/route ECO_READS_REPORT=$@ LAYOUT_SETTINGS= \
	  $(CE_READS_RUN) -log $(CE_READS_DIR)/base_eco.log flow/eco_reads.tcl > /dev/null

CE_READS = python3 scripts/eco_reads.py --def $(COMPACT_ROUTE_DIR)/6_final.def --patch $(CE_ROUTE_DIR)/patch.tcl \
  --timing-start $(CE_READS_DIR)/start.rpt --timing-calibration $(CE_READS_DIR)/base.rpt $(CE_READS_DIR)/base_eco.rpt \
  build/eco/route/patch_metal.tcl build/route/6_final.def
CE_READS_INPUTS = scripts/eco_reads.py $(CE_READS_DIR)/start.rpt $(CE_READS_DIR)/base.rpt $(CE_READS_DIR)/base_eco.rpt

# Before mapping: joined pins and their spread, met2 use along the patch's
# span, the grant-and-hold slack and the chain's wire budget
compact-eco-reads: compact-eco-patch $(CE_READS_INPUTS)
	$(CE_READS) --report $(CE_READS_DIR)/before.txt > /dev/null
	cat $(CE_READS_DIR)/before.txt

# After mapping: each used spare's reach and its nets' lengths, and the
# grant-and-hold chain's wire against the budget (exit 1 above it)
compact-eco-mapping: compact-eco-reads
	$(CE_MAKE) $(CE_ROUTE_DIR)/patch_metal.tcl
	$(CE_READS) --mapping $(CE_ROUTE_DIR)/patch_metal.tcl --report $(CE_READS_DIR)/mapping.txt > /dev/null; status=$$?; \
	grep -E '^(joined|met2|grant|calibration|wire budget|mapping|groups|PASS|FAIL)' $(CE_READS_DIR)/mapping.txt; \
	exit $$status

# With a start slack of -0.2 ns (a bad input) the same mapping must exceed
# the chain's budget, by that finding (exit 1)
compact-eco-mapping-bad: $(CE_READS_INPUTS) tests/cases/eco_reads_low_slack.rpt
	@mkdir -p $(CE_DFT_DIR)
	@python3 scripts/eco_reads.py --def $(COMPACT_ROUTE_DIR)/6_final.def --patch $(CE_ROUTE_DIR)/patch.tcl \
	  --timing-start tests/cases/eco_reads_low_slack.rpt --timing-calibration $(CE_READS_DIR)/base.rpt \
	  $(CE_READS_DIR)/base_eco.rpt build/eco/route/patch_metal.tcl build/route/6_final.def \
	  --mapping $(CE_ROUTE_DIR)/patch_metal.tcl > $(CE_DFT_DIR)/mapping_bad.txt 2>&1; status=$$?; \
	grep -E '^(wire budget|PASS|FAIL)' $(CE_DFT_DIR)/mapping_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL grant-and-hold chain' $(CE_DFT_DIR)/mapping_bad.txt; then \
	  echo "compact-eco-mapping-bad: the reads rejected the chain against the smaller budget"; \
	else \
	  echo "compact-eco-mapping-bad: the reads ended with $$status or missed the budget finding"; false; \
	fi

# The mapper takes only spare flops of a register's own clock: with every
# spare flop of the compact moved onto the detector clock's tree it must
# refuse them all, by that finding (exit 1)
compact-eco-mapper-clock-bad: compact-eco-patch scripts/eco_spares_bad_clock.py
	mkdir -p $(CE_DFT_DIR)
	python3 scripts/eco_spares_bad_clock.py $(COMPACT_ROUTE_DIR)/6_final.def $(CE_DFT_DIR)/det_clock_spares.def
	@python3 scripts/eco_spares.py --patch $(CE_ROUTE_DIR)/patch.tcl --base-def $(CE_DFT_DIR)/det_clock_spares.def \
	  --netlist $(ECO_SYNTH_DIR)/sdl_top.v --output $(CE_DFT_DIR)/patch_bad.tcl --report $(CE_DFT_DIR)/spares_bad.txt \
	  > $(CE_DFT_DIR)/mapper_bad.log 2>&1; status=$$?; cat $(CE_DFT_DIR)/mapper_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'sdfrtp_1 on core_clk ran out' $(CE_DFT_DIR)/mapper_bad.log; then \
	  echo "compact-eco-mapper-clock-bad: the mapper refused every det_clk spare flop"; \
	else \
	  echo "compact-eco-mapper-clock-bad: the mapper ended with $$status or took a det_clk spare flop"; false; \
	fi

# The change on a copy of the routed compact
ifeq ($(CE_FORM),metal)
compact-eco-layout: compact-eco-mapping
	$(CE_MAKE) eco-layout
else
compact-eco-layout: compact-eco-patch
	$(CE_MAKE) eco-layout
endif

compact-eco-gds: compact-eco-layout
	$(CE_MAKE) eco-gds

# New wire by layer and region, the compact's two tight spots included
compact-eco-wire:
	$(CE_READS) --eco-def $(CE_ROUTE_DIR)/6_final.def --changed $(CE_ROUTE_DIR)/eco_nets.txt \
	  --report $(CE_READS_DIR)/wire.txt > /dev/null
	grep -A2 '^new wire' $(CE_READS_DIR)/wire.txt

# Routed picture: every spare group outlined in cyan, and in the metal-only
# form the groups that the change draws from in magenta
compact-eco-picture:
	$(CE_MAKE) eco-picture
ifeq ($(CE_FORM),metal)
	groups=$$(sed -n 's/^eco_use {\(spare_[0-9]*\)_.*/\1/p' $(CE_ROUTE_DIR)/patch_metal.tcl | sort -u | paste -sd'|'); \
	size="--width $$($(CONVERT) $(CE_ROUTE_DIR)/route_full.png -format %w info:) --height $$($(CONVERT) $(CE_ROUTE_DIR)/route_full.png -format %h info:)"; \
	all=$$(python3 scripts/picture_boxes.py --def $(CE_ROUTE_DIR)/6_final.def $$size); \
	used=$$(python3 scripts/picture_boxes.py --def $(CE_ROUTE_DIR)/6_final.def $$size --pattern "(?:$$groups)" --grow 20); \
	eval $(CONVERT) $(CE_ROUTE_DIR)/route_full.png -fill none -stroke cyan -strokewidth 10 $$all \
	  -stroke magenta -strokewidth 16 $$used -resize 1000x -colors 64 $(CE_ROUTE_DIR)/route_used.png
endif

compact-eco-count:
	$(CE_MAKE) eco-count

compact-eco-count-bad:
	$(CE_MAKE) eco-count-bad

compact-eco-equiv-route:
	$(CE_MAKE) eco-equiv-route

compact-eco-scan-shift:
	$(CE_MAKE) eco-scan-shift

compact-eco-masks:
	$(CE_MAKE) eco-masks

compact-eco-masks-bad:
	$(CE_MAKE) eco-masks-bad

compact-eco-supply-grid:
	$(CE_MAKE) eco-supply-grid

compact-eco-supply-grid-bad:
	$(CE_MAKE) eco-supply-grid-bad

# The compact's clock targets on the ECO copy
compact-eco-check-clocks:
	$(COMPACT_MAKE) check-clocks CLOCK_CHECK_DB=$(CE_ROUTE_DIR)/6_final.odb \
	  CLOCK_CHECK_REPORT=$(CE_ROUTE_DIR)/reports/clocks.rpt

# Pins of the routed ECO copy against the compact's committed table
compact-eco-pins-check:
	python3 scripts/pins_from_def.py --def $(CE_ROUTE_DIR)/6_final.def --check $(COMPACT_PINS)

# Hand-off views, whose abstract must equal the compact's outline and pins
# and carry its pin table, and the spare list (in the metal-only form with
# the used spares marked; the placement form uses none)
CE_VIEWS_VARS = VIEWS_DB=$(CE_ROUTE_DIR)/6_final.odb VIEWS_DEF=$(CE_ROUTE_DIR)/6_final.def \
  VIEWS_GDS=$(CE_ROUTE_DIR)/6_final.gds VIEWS_DIR=$(CE_VIEWS_DIR) VIEWS_SAME_PINS=$(COMPACT_VIEWS_DIR)/sdl_top.lef \
  VIEWS_CHECK="$(VIEWS_CHECK) --pin-table $(COMPACT_PINS)"
compact-eco-views: compact-views
	$(MAKE) --no-print-directory views-check $(CE_VIEWS_VARS)
ifeq ($(CE_FORM),metal)
	python3 scripts/spares_used.py --spare-list $(COMPACT_SPARES) --patch $(CE_ROUTE_DIR)/patch_metal.tcl \
	  --output $(CE_VIEWS_DIR)/sdl_top_spares.csv
else
	cp $(COMPACT_SPARES) $(CE_VIEWS_DIR)/sdl_top_spares.csv
endif
