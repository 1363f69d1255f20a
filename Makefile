# crookston-sdl

SHELL   := /bin/bash
PHASES  ?= 48
VARIANT ?= base

KIT     := $(PDK_ROOT)/sky130A/libs.ref
SRAMS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RTL     := $(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[a-z0-9_]*\.sv')

SYNTH_DIR   ?= build/synth
MACRO_DIR   := build/synth/macros
MACRO_VIEWS := $(foreach m,$(SRAMS),$(MACRO_DIR)/$(m)_TT_1p8V_25C.lib $(MACRO_DIR)/$(m).lef)
NETLIST     := $(SYNTH_DIR)/sdl_top.v

.PHONY: all synth equiv equiv-place equiv-route early macros ci signoff
all: synth

include tools/*.mk
include eco.mk
include g100.mk
include compact.mk
include compact_eco.mk

# Run-time macro views
# The SRAMs' Liberty limits address and mask slew to 0.04 ns, which no cell
# meets at ss, so the copy drops that limit and the SDC sets one of its own.
# Their LEF has no antenna figures, so each input gets a gate area for repair.
macros: $(MACRO_VIEWS)

$(MACRO_DIR)/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(MACRO_DIR)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis at ss with the functional constraints. The base and its ECO
# build at the highest effort, which gave back about 2,900 um2 of cells
# for the spare cells; the 100 MHz grade keeps release 1.3's netlist.
SYNTH_EFFORT ?= max
synth: $(NETLIST)

$(NETLIST): $(RTL) design.json constraints/func.sdc constraints/func_mode.sdc constraints/common.sdc tools/synth.tcl \
    $(MACRO_VIEWS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl out=$(SYNTH_DIR) sdc=constraints/func.sdc \
	  macros=$(MACRO_DIR) phases=$(PHASES) threads=$(THREADS) effort=$(SYNTH_EFFORT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.txt

# Equivalence of the netlist with the RTL
equiv: $(NETLIST)
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(THREADS) tools/equiv.sh $(SYNTH_DIR)

# Equivalence of the placed, scan-stitched netlist with the RTL (scan held off)
equiv-place: $(NETLIST) build/layout/3_6_place.odb
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(THREADS) \
	  tools/equiv.sh $(SYNTH_DIR) build/layout/3_6_place.v build/layout/equiv

# Constraints before layout
early: $(NETLIST)
	signoff run signoff/sdl.toml --early $(NETLIST) --out $(SYNTH_DIR)/early -D variant=$(VARIANT)

# Equivalence of the routed netlist with the RTL (scan held off)
equiv-route: $(NETLIST) build/route/6_final.odb
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" MACROS=$(MACRO_DIR) THREADS=$(THREADS) \
	  tools/equiv.sh $(SYNTH_DIR) build/route/6_final.v build/route/equiv

# The base, the ECO, the 100 MHz grade, the compact derivative and its ECO
# from the sources to GDS, the whole sign-off run of each, and the
# project's own checks on all five routed designs; SIGNOFF_FLAGS=--release
# applies the release bars
SIGNOFF_FLAGS ?=
signoff: gds eco-gds g100-gds g100-design compact-gds compact-eco-gds
	-signoff run signoff/sdl.toml -D variant=$(VARIANT) $(SIGNOFF_FLAGS)
	-signoff run signoff/sdl_eco.toml $(SIGNOFF_FLAGS)
	-signoff run signoff/sdl_100.toml $(SIGNOFF_FLAGS)
	-signoff run signoff/sdl_compact.toml $(SIGNOFF_FLAGS)
	-signoff run signoff/sdl_compact_eco.toml $(SIGNOFF_FLAGS)
	scripts/signoff_checks.sh

# Integration checks, as CI runs them
ci:
	scripts/ci.sh
