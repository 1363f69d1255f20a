# 100 MHz speed grade of the base revision: the base RTL at core_clk 10.0 ns
# and det_clk 12.5 ns, in the 90 MHz base's outline, macro places, grid and
# pins. Its files sit under build/g100; the 90 MHz revisions' are untouched.

G100_DIR        := build/g100
G100_SYNTH_DIR  := $(G100_DIR)/synth
G100_NETLIST    := $(G100_SYNTH_DIR)/sdl_top.v
G100_LAYOUT_DIR := $(G100_DIR)/layout
G100_ROUTE_DIR  := $(G100_DIR)/route
G100_DFT_DIR    := $(G100_DIR)/dft
G100_VIEWS_DIR  := $(G100_DIR)/views
G100_SDC        := constraints/func_100.sdc
G100_SDC_ALL    := $(G100_SDC) constraints/shift_100.sdc constraints/func_mode.sdc constraints/shift_mode.sdc \
  constraints/common.sdc
G100_PINS       := flow/pins_base.txt
G100_THREADS    ?= 4

# The layout rules of the base, with the grade's folders, netlist,
# constraints and settings
G100_LAYOUT_VARS = LAYOUT_DIR=$(G100_LAYOUT_DIR) LAYOUT_NETLIST=$(G100_NETLIST) LAYOUT_SDC=$(G100_SDC) \
  LAYOUT_SETTINGS=flow/settings_100.tcl LAYOUT_EXTRA_INPUTS=$(G100_PINS) \
  ROUTE_DIR=$(G100_ROUTE_DIR) ROUTE_SETTINGS=flow/settings_route_100.tcl
G100_MAKE = $(MAKE) --no-print-directory $(G100_LAYOUT_VARS)

.PHONY: g100-design g100-synth g100-equiv g100-place g100-early g100-early-place g100-equiv-place \
  g100-floorplan-check g100-pins g100-pins-check g100-pins-check-bad g100-cts g100-global-route \
  g100-route g100-final g100-gds g100-picture g100-route-picture g100-equiv-route g100-check-clocks \
  g100-clock-breakdown

# The grade's design file: the base's, with the timing targets of the grade.
# The bench periods stay at 11.111 and 13.888 ns, since the bench drives
# det_clk at 13.888 ns and takes the core period from here: the ratio of
# 1.25 is the grade's, and so is the rate that the bench measures.
g100-design: $(G100_DIR)/design.json

$(G100_DIR)/design.json: design.json g100.mk
	mkdir -p $(@D)
	@python3 -c 'import json; \
	  d = json.load(open("design.json")); \
	  targets = {"core_clk": 10.0, "det_clk": 12.5}; \
	  [c.update(target_ns=targets[c["port"]]) for c in d["clocks"]]; \
	  assert [c["period_ns"] for c in d["clocks"]] == [11.111, 13.888], "bench periods moved"; \
	  d["flow"] = {"config": "flow/settings_100.tcl", "sdc": ["$(G100_SDC)"]}; \
	  json.dump(d, open("$@", "w"), indent=2); print("$@: targets", targets)'

# Synthesis at 10.0 ns with the base script and RTL
g100-synth: $(G100_NETLIST)

$(G100_NETLIST): $(RTL) design.json $(G100_SDC_ALL) tools/synth.tcl $(MACRO_VIEWS)
	mkdir -p $(G100_SYNTH_DIR)
	$(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl out=$(G100_SYNTH_DIR) sdc=$(G100_SDC) \
	  macros=$(MACRO_DIR) phases=$(PHASES) threads=$(G100_THREADS) > $(G100_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(G100_SYNTH_DIR)/synth.log; exit 1; }
	cat $(G100_SYNTH_DIR)/results.txt

g100-equiv: $(G100_NETLIST)
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(G100_THREADS) tools/equiv.sh $(G100_SYNTH_DIR)

# Constraints and taps before layout, and on the placed design
g100-early: $(G100_NETLIST) $(G100_DIR)/design.json
	signoff run signoff/sdl_100.toml --early $(G100_NETLIST) --out $(G100_SYNTH_DIR)/early

g100-early-place: g100-place $(G100_DIR)/design.json
	signoff run signoff/sdl_100.toml --early $(G100_LAYOUT_DIR)/3_6_place.def --out $(G100_LAYOUT_DIR)/early

# Pins: the committed table must equal the routed base's pins
g100-pins:
	python3 scripts/pins_from_def.py --def build/route/6_final.def --output $(G100_PINS)

g100-pins-check:
	python3 scripts/pins_from_def.py --def build/route/6_final.def --check $(G100_PINS)

# One pin moved by one micron in a copy of the table must be found (exit 1)
g100-pins-check-bad:
	mkdir -p $(G100_DFT_DIR)
	sed 's/^\(det_tdata\[3\] met3\) 0 /\1 1000 /' $(G100_PINS) > $(G100_DFT_DIR)/pins_moved.txt
	@python3 scripts/pins_from_def.py --def build/route/6_final.def --check $(G100_DFT_DIR)/pins_moved.txt; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "g100-pins-check-bad: the check found the moved pin"; \
	else \
	  echo "g100-pins-check-bad: the check ended with $$status, not 1"; false; \
	fi

# Layout stages
g100-place: $(G100_NETLIST)
	$(G100_MAKE) place

g100-picture: g100-place
	$(G100_MAKE) picture

g100-floorplan-check: g100-place
	LAYOUT_SETTINGS=flow/settings_100.tcl python3 flow/check_floorplan.py --gpl-def $(G100_LAYOUT_DIR)/3_4_gpl.def \
	  --def $(G100_LAYOUT_DIR)/3_6_place.def

g100-equiv-place: g100-place
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(G100_THREADS) \
	  tools/equiv.sh $(G100_SYNTH_DIR) $(G100_LAYOUT_DIR)/3_6_place.v $(G100_LAYOUT_DIR)/equiv

g100-cts: g100-place
	$(G100_MAKE) cts

g100-global-route: g100-place
	$(G100_MAKE) global-route

g100-route: g100-place
	$(G100_MAKE) route

g100-final: g100-place
	$(G100_MAKE) final

g100-gds: g100-place
	$(G100_MAKE) gds

g100-route-picture: g100-final
	$(G100_MAKE) route-picture

g100-equiv-route: g100-final
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(G100_THREADS) \
	  tools/equiv.sh $(G100_SYNTH_DIR) $(G100_ROUTE_DIR)/6_final.v $(G100_ROUTE_DIR)/equiv

# Clock targets on the grade's final design
g100-check-clocks: g100-final
	$(G100_MAKE) check-clocks CLOCK_CHECK_REPORT=$(G100_ROUTE_DIR)/reports/clocks.rpt

g100-clock-breakdown: g100-final
	$(G100_MAKE) clock-breakdown
