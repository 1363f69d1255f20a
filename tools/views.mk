# Hand-off views of the routed block; PNR and PNR_FLAGS come from tools.mk

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(ROUTE_DIR)/6_final.odb
VIEWS_GDS ?= $(ROUTE_DIR)/6_final.gds
VIEWS_DEF ?= $(ROUTE_DIR)/6_final.def

# A grade's constraints: its views file, and the suffix of its mode files
VIEWS_SDC ?= constraints/views.sdc
VIEWS_MODE_SUFFIX ?=
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEW_SDC=$(VIEWS_SDC) $(PNR) $(PNR_FLAGS)
VIEWS_LIBS = $(VIEWS_DIR)/sdl_top_ff_n40C_1v95.lib $(VIEWS_DIR)/sdl_top_tt_025C_1v80.lib \
  $(VIEWS_DIR)/sdl_top_ss_100C_1v60.lib
VIEWS_SPEF = $(VIEWS_DIR)/sdl_top_slow.spef $(VIEWS_DIR)/sdl_top_fast.spef
VIEWS_FILES = $(VIEWS_DIR)/sdl_top.gds $(VIEWS_DIR)/sdl_top.lef $(VIEWS_DIR)/sdl_top.v \
  $(VIEWS_LIBS) $(VIEWS_SPEF) $(VIEWS_DIR)/sdl_top_func.sdc $(VIEWS_DIR)/sdl_top_shift.sdc
VIEWS_TIMER = $(VIEWS_DIR)/reports/timer_slow.txt
VIEWS_TIMING_SDC = $(VIEWS_SDC) constraints/views_mode.sdc constraints/func$(VIEWS_MODE_SUFFIX).sdc \
  constraints/func_mode.sdc constraints/common.sdc

# scan_out is gated by scan_en, which the functional constraints hold low,
# so the timing views give it no arc
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py --constant 'scan_out*'
# An abstract whose outline and pins the views' LEF must equal (a grade
# that drops into another's place)
VIEWS_SAME_PINS ?=
VIEWS_SAME_PINS_FLAG = $(if $(VIEWS_SAME_PINS),--same-pins $(VIEWS_SAME_PINS))

.PHONY: views views-check views-check-bad views-eco views-g100 views-g100-bad
.SECONDARY: $(VIEWS_DIR)/sdl_top_typical.spef

views: views-check

$(VIEWS_DIR)/logs:
	mkdir -p $@

$(VIEWS_DIR)/sdl_top.gds: $(VIEWS_GDS) | $(VIEWS_DIR)/logs
	cp $< $@

$(VIEWS_DIR)/sdl_top.lef: flow/views.tcl $(VIEWS_DB) | $(VIEWS_DIR)/logs
	VIEW=lef $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/lef.log flow/views.tcl

$(VIEWS_DIR)/sdl_top.v: flow/views.tcl $(VIEWS_DB) | $(VIEWS_DIR)/logs
	VIEW=netlist $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/netlist.log flow/views.tcl

# Parasitics: slow with maximum RC, fast with minimum, typical for its
# Liberty view only
$(VIEWS_DIR)/sdl_top_%.spef: flow/views.tcl $(VIEWS_DB) | $(VIEWS_DIR)/logs
	VIEW=spef VIEW_CORNER=$* $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/spef_$*.log flow/views.tcl

# Timing views, each corner in a session of its own
$(VIEWS_DIR)/sdl_top_ss_100C_1v60.lib: VIEW_CORNER = slow
$(VIEWS_DIR)/sdl_top_ss_100C_1v60.lib: $(VIEWS_DIR)/sdl_top_slow.spef
$(VIEWS_DIR)/sdl_top_tt_025C_1v80.lib: VIEW_CORNER = typical
$(VIEWS_DIR)/sdl_top_tt_025C_1v80.lib: $(VIEWS_DIR)/sdl_top_typical.spef
$(VIEWS_DIR)/sdl_top_ff_n40C_1v95.lib: VIEW_CORNER = fast
$(VIEWS_DIR)/sdl_top_ff_n40C_1v95.lib: $(VIEWS_DIR)/sdl_top_fast.spef
$(VIEWS_LIBS): flow/views.tcl $(VIEWS_TIMING_SDC) $(MACRO_VIEWS)
	VIEW=lib VIEW_CORNER=$(VIEW_CORNER) $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/lib_$(VIEW_CORNER).log flow/views.tcl

# The timer's own figures behind the slow view, with the same constraints
$(VIEWS_TIMER): flow/views.tcl $(VIEWS_TIMING_SDC) $(VIEWS_DIR)/sdl_top_slow.spef $(MACRO_VIEWS) | $(VIEWS_DIR)/logs
	VIEW=timer VIEW_CORNER=slow $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/timer_slow.log flow/views.tcl

# Constraints by mode, as signed off
$(VIEWS_DIR)/sdl_top_%.sdc: constraints/%$(VIEWS_MODE_SUFFIX).sdc constraints/%_mode.sdc constraints/common.sdc flow/views.tcl \
    $(VIEWS_DIR)/sdl_top_slow.spef $(MACRO_VIEWS)
	VIEW=sdc VIEW_MODE=$* VIEW_MODE_SDC=constraints/$*$(VIEWS_MODE_SUFFIX).sdc $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/sdc_$*.log \
	  flow/views.tcl

views-check: $(VIEWS_FILES) $(VIEWS_TIMER) $(VIEWS_SAME_PINS)
	$(VIEWS_CHECK) --netlist $(VIEWS_DIR)/sdl_top.v --def $(VIEWS_DEF) --lef $(VIEWS_DIR)/sdl_top.lef \
	  --sdc $(VIEWS_DIR)/sdl_top_func.sdc --lib $(VIEWS_LIBS) --spef $(VIEWS_SPEF) --timer $(VIEWS_TIMER) \
	  $(VIEWS_SAME_PINS_FLAG)

# The check must reject views with a pin dropped from the LEF, met5 closed
# over the whole outline, the slow Liberty standing in for the fast one, a
# slow Liberty written with the block's clock uncertainty and a net dropped
# from the SPEF, and must do so by its findings (exit 1)
VIEWS_BAD = $(VIEWS_DIR)/bad
views-check-bad: $(VIEWS_FILES) $(VIEWS_TIMER)
	mkdir -p $(VIEWS_BAD)
	awk '/^  SIZE / {width = $$2; height = $$4} \
	  /^  PIN lin_tvalid$$/ {skip = 1} !skip; /^  END lin_tvalid$$/ {skip = 0} \
	  /^  OBS$$/ {print "    LAYER met5 ;"; print "     RECT  0 0 " width " " height " ;"}' \
	  $(VIEWS_DIR)/sdl_top.lef > $(VIEWS_BAD)/sdl_top.lef
	cp $(VIEWS_DIR)/sdl_top_ss_100C_1v60.lib $(VIEWS_BAD)/sdl_top_ff_n40C_1v95.lib
	{ echo 'source $(VIEWS_SDC)'; grep '^set_clock_uncertainty' constraints/common.sdc; } \
	  > $(VIEWS_BAD)/views_uncertainty.sdc
	VIEW=lib VIEW_CORNER=slow VIEW_SDC=$(VIEWS_BAD)/views_uncertainty.sdc VIEW_SPEF=$(VIEWS_DIR)/sdl_top_slow.spef \
	  VIEWS_DIR=$(VIEWS_BAD) VIEWS_DB=$(VIEWS_DB) $(PNR) $(PNR_FLAGS) -log $(VIEWS_BAD)/lib_slow.log flow/views.tcl
	awk '/^\*[0-9]+ lin_tvalid$$/ {id = $$1} $$1 == "*D_NET" && $$2 == id {skip = 1} !skip; skip && /^\*END/ {skip = 0}' \
	  $(VIEWS_DIR)/sdl_top_slow.spef > $(VIEWS_BAD)/sdl_top_slow.spef
	$(VIEWS_CHECK) --netlist $(VIEWS_DIR)/sdl_top.v --def $(VIEWS_DEF) --lef $(VIEWS_BAD)/sdl_top.lef \
	  --sdc $(VIEWS_DIR)/sdl_top_func.sdc \
	  --lib $(VIEWS_BAD)/sdl_top_ff_n40C_1v95.lib $(VIEWS_DIR)/sdl_top_tt_025C_1v80.lib $(VIEWS_BAD)/sdl_top_ss_100C_1v60.lib \
	  --spef $(VIEWS_BAD)/sdl_top_slow.spef --timer $(VIEWS_TIMER) > $(VIEWS_BAD)/check.log; status=$$?; cat $(VIEWS_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q 'no pin lin_tvalid' $(VIEWS_BAD)/check.log \
	  && grep -q 'met5 obstruction covers the whole outline' $(VIEWS_BAD)/check.log \
	  && grep -q 'not rising from fast to slow' $(VIEWS_BAD)/check.log \
	  && grep -q 'min_period of core_clk carries the block.s .* clock uncertainty' $(VIEWS_BAD)/check.log \
	  && grep -q 'without parasitics' $(VIEWS_BAD)/check.log; then \
	  echo "views-check-bad: the check rejected all five faults"; \
	else \
	  echo "views-check-bad: the check ended with $$status or missed a fault"; false; \
	fi

# The ECO revision's views come from its own routed database, with the same
# constraints, and its abstract must equal the base's outline and pins
VIEWS_ECO_ROUTE ?= build/eco/route
VIEWS_ECO_DIR ?= build/eco/views
views-eco:
	$(MAKE) views-check VIEWS_DB=$(VIEWS_ECO_ROUTE)/6_final.odb VIEWS_DEF=$(VIEWS_ECO_ROUTE)/6_final.def \
	  VIEWS_GDS=$(VIEWS_ECO_ROUTE)/6_final.gds VIEWS_DIR=$(VIEWS_ECO_DIR) VIEWS_SAME_PINS=$(VIEWS_DIR)/sdl_top.lef

# The 100 MHz grade's views come from its own routed database and
# constraints, and its abstract must equal the 90 MHz base's outline and
# pins
VIEWS_G100_ROUTE ?= build/g100/route
VIEWS_G100_DIR ?= build/g100/views
VIEWS_G100_VARS = VIEWS_DB=$(VIEWS_G100_ROUTE)/6_final.odb VIEWS_DEF=$(VIEWS_G100_ROUTE)/6_final.def \
  VIEWS_GDS=$(VIEWS_G100_ROUTE)/6_final.gds VIEWS_DIR=$(VIEWS_G100_DIR) VIEWS_SDC=constraints/views_100.sdc \
  VIEWS_MODE_SUFFIX=_100 VIEWS_SAME_PINS=$(VIEWS_DIR)/sdl_top.lef
views-g100:
	$(MAKE) views-check $(VIEWS_G100_VARS)

# The grade's check must also reject an abstract with one pin moved by a
# micron, by that finding (exit 1)
views-g100-bad:
	$(MAKE) views-check $(VIEWS_G100_VARS)
	mkdir -p $(VIEWS_G100_DIR)/bad
	awk '/^  PIN det_tdata\[3\]$$/ {pin = 1} pin && /^ *RECT / && !moved {$$3 = $$3 + 1; $$5 = $$5 + 1; moved = 1} {print} \
	  /^  END det_tdata\[3\]$$/ {pin = 0}' $(VIEWS_G100_DIR)/sdl_top.lef > $(VIEWS_G100_DIR)/bad/sdl_top.lef
	@$(VIEWS_CHECK) --netlist $(VIEWS_G100_DIR)/sdl_top.v --def $(VIEWS_G100_ROUTE)/6_final.def \
	  --lef $(VIEWS_G100_DIR)/bad/sdl_top.lef --sdc $(VIEWS_G100_DIR)/sdl_top_func.sdc \
	  --lib $(VIEWS_G100_DIR)/sdl_top_ff_n40C_1v95.lib $(VIEWS_G100_DIR)/sdl_top_tt_025C_1v80.lib \
	  $(VIEWS_G100_DIR)/sdl_top_ss_100C_1v60.lib \
	  --spef $(VIEWS_G100_DIR)/sdl_top_slow.spef $(VIEWS_G100_DIR)/sdl_top_fast.spef \
	  --timer $(VIEWS_G100_DIR)/reports/timer_slow.txt --same-pins $(VIEWS_DIR)/sdl_top.lef \
	  > $(VIEWS_G100_DIR)/bad/check.log; status=$$?; cat $(VIEWS_G100_DIR)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q 'pin det_tdata\[3\] differs' $(VIEWS_G100_DIR)/bad/check.log; then \
	  echo "views-g100-bad: the check found the moved pin"; \
	else \
	  echo "views-g100-bad: the check ended with $$status or missed the moved pin"; false; \
	fi
