# ECO revision: patched copy of the committed sources, its synthesis,
# equivalence and testbench runs, and its supply grid against the base's

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SIM_DIR   := $(ECO_DIR)/sim
ECO_THREADS   ?= 4
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_TREES     := rtl tb model tests constraints design.json
# Cases that the ECO's patch to the generator adds, made in the copy
ECO_CASES     := eco_defer eco_det_reset eco_peak eco_short_row eco_clear_wait
# Checks bound into the arbiter, writer, decoder, FIFO and coordinate
# generator; sign-off's bench takes no bound checks, so they run here and
# as an extra bench of the ECO's sign-off
ECO_BENCH_EXTRA := tb/eco_checks.sv

.PHONY: eco-src eco-synth eco-equiv eco-sim eco-sim-all eco-sim-short-rows-loose-rejects

# A fresh copy on every call
eco-src:
	rm -rf $(ECO_SRC) $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory $(ECO_DIR)/design.json

# Committed files only, then every patch in name order. A reject or a
# leftover .rej file stops the build.
$(ECO_DIR)/design.json: $(ECO_PATCHES) $(shell git ls-files $(ECO_TREES)) eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git archive HEAD $(ECO_TREES) | tar -x -C $(ECO_SRC)
	@for patch_file in $(ECO_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file \
	    || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' | grep . || { echo "eco-src: rejected hunks"; exit 1; }
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases $(ECO_CASES)
	@python3 -c 'import json, os, sys; \
	  d = json.load(open("$(ECO_SRC)/design.json")); \
	  move = lambda p: "$(ECO_SRC)/" + p if os.path.exists("$(ECO_SRC)/" + p) else p; \
	  walk = lambda v: [walk(x) for x in v] if isinstance(v, list) else move(v); \
	  d["files"] = walk(d["files"]); d["inc"] = walk(d["inc"]); \
	  d["spec"] = move(d["spec"]); d["model"] = move(d["model"]); \
	  d["bench"].update({k: walk(d["bench"][k]) for k in ("files", "inc", "data")}); \
	  d["flow"]["sdc"] = walk(d["flow"]["sdc"]); \
	  d["bench"]["plusargs"] = [p + " +case_dir=$(ECO_SRC)/tests/cases" for p in d["bench"]["plusargs"]]; \
	  json.dump(d, open("$@", "w"), indent=2); print("$@: paths under $(ECO_SRC)")'

# Synthesis of the patched RTL with the base script, run inside the copy
# because the script reads design.json from its working folder
eco-synth: $(ECO_SYNTH_DIR)/sdl_top.v

$(ECO_SYNTH_DIR)/sdl_top.v: $(ECO_DIR)/design.json tools/synth.tcl $(MACRO_VIEWS)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(SYNTH) $(SYNTH_FLAGS) $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$(ECO_SYNTH_DIR) \
	  sdc=constraints/func.sdc macros=$(CURDIR)/$(MACRO_DIR) phases=$(PHASES) threads=$(ECO_THREADS) effort=$(SYNTH_EFFORT) \
	  > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/results.txt

# Equivalence of the ECO netlist with the patched RTL
eco-equiv: $(ECO_SYNTH_DIR)/sdl_top.v
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(ECO_THREADS) tools/equiv.sh $(ECO_SYNTH_DIR)

# Testbench runs on the copy, whose design.json lists the cases with the
# copy's case folder
ECO_SIM = $(MAKE) --no-print-directory -f tools/tools.mk -f tools/sim.mk \
  SIM_DESIGN_FILE=$(ECO_DIR)/design.json SIM_CASE_DIR=$(ECO_SRC)/tests/cases \
  SIM_DIR=$(ECO_SIM_DIR) THREADS=$(ECO_THREADS) SIM_EXTRA=$(ECO_SRC)/$(ECO_BENCH_EXTRA)

eco-sim: $(ECO_DIR)/design.json
	@test -n "$(CASE)" || { echo "usage: make eco-sim CASE=name"; exit 1; }
	$(ECO_SIM) sim CASE=$(CASE)

eco-sim-all: $(ECO_DIR)/design.json
	$(ECO_SIM) sim-all

# The bad input of short_rows on the ECO revision, which must refuse beats too
eco-sim-short-rows-loose-rejects: $(ECO_DIR)/design.json
	@$(ECO_SIM) sim-short-rows-loose-rejects

# Supply grid: the special wiring of the supply nets on every layer (met1
# rails, via stacks, met4 and met5 straps) must equal the base's in either
# ECO form. The routed DEFs are read as they stand and never rebuilt here.
SUPPLY_GRID_CHECK = python3 scripts/check_supply_grid.py
SUPPLY_GRID_CASES = $(addprefix tests/cases/supply_grid_,base.def eco.def moved_strap.def no_via3.def)

# $(call supply_grid_reject,base,bad copy,layer,missing,extra): the check
# must end with status 1 and one finding, on that layer with those counts
supply_grid_reject = output=$$($(SUPPLY_GRID_CHECK) --base $(1) --eco $(2)); status=$$?; \
  echo "$$output" | grep -E '^(  only|  and|PASS|FAIL)'; \
  if [ $$status -eq 1 ] && echo "$$output" | grep -qx 'FAIL: supply grid differs on [^ ,]* $(3) ($(4) missing, $(5) extra)'; then \
    echo "$@: the check rejected $(2) on $(3) alone"; \
  else \
    echo "$@: the check ended with status $$status on $(2), where 1 with one finding on $(3) was wanted"; false; \
  fi

.PHONY: eco-supply-grid eco-supply-grid-bad check-supply-grid-cases

eco-supply-grid: scripts/check_supply_grid.py
	$(SUPPLY_GRID_CHECK) --base $(BASE_ROUTE)/6_final.def --eco $(ECO_ROUTE_DIR)/6_final.def

# Copies of the ECO's DEF, one with a supply strap on met4 moved by one
# track pitch and one without a via3 of a supply net, must each fail
eco-supply-grid-bad: scripts/check_supply_grid.py scripts/supply_grid_bad.py
	@mkdir -p $(ECO_DFT_DIR)
	python3 scripts/supply_grid_bad.py $(ECO_ROUTE_DIR)/6_final.def \
	  --moved-strap $(ECO_DFT_DIR)/supply_moved_strap.def --missing-via3 $(ECO_DFT_DIR)/supply_missing_via3.def
	@$(call supply_grid_reject,$(BASE_ROUTE)/6_final.def,$(ECO_DFT_DIR)/supply_moved_strap.def,met4,1,1)
	@$(call supply_grid_reject,$(BASE_ROUTE)/6_final.def,$(ECO_DFT_DIR)/supply_missing_via3.def,via3,1,0)

# The hand-written cases, for CI, which routes nothing: a new cell on the
# supplies and another order must pass, a moved strap and a missing via3 fail
check-supply-grid-cases: scripts/check_supply_grid.py $(SUPPLY_GRID_CASES)
	$(SUPPLY_GRID_CHECK) --base tests/cases/supply_grid_base.def --eco tests/cases/supply_grid_eco.def
	@$(call supply_grid_reject,tests/cases/supply_grid_base.def,tests/cases/supply_grid_moved_strap.def,met4,1,1)
	@$(call supply_grid_reject,tests/cases/supply_grid_base.def,tests/cases/supply_grid_no_via3.def,via3,1,0)
