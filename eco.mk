# ECO revision: patched copy of the committed sources, its synthesis,
# equivalence and testbench runs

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

.PHONY: eco-src eco-synth eco-equiv eco-sim eco-sim-all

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
