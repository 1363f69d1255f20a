# Testbench runs in Poppy, four-state, one run per case in tests/cases

SIM_DIR    ?= build/sim
SIM_CELLS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_DESIGN_FILE ?= design.json
SIM_CASE_DIR    ?= tests/cases
# Bad inputs run only under their own targets, which pass when the bench fails
SIM_BAD_CASES := short_rows_loose
SIM_CASES   = $(filter-out $(SIM_BAD_CASES),$(sort $(basename $(notdir $(wildcard $(SIM_CASE_DIR)/*.stim)))))
SIM_MODELS  = $(wildcard tb/models/*.v)
# Bench files outside design.json's list, such as checks bound into the design
SIM_EXTRA  ?=
SIM_DESIGN  = python3 -c 'import json; d = json.load(open("$(SIM_DESIGN_FILE)")); $(1)'
SIM_TOP     = $(shell $(call SIM_DESIGN,print(d["bench"]["top"])))
SIM_SOURCES = $(shell $(call SIM_DESIGN,print(" ".join(d["files"] + d["bench"]["files"]))))
SIM_PERIOD  = $(shell $(call SIM_DESIGN,print(d["clocks"][0]["period_ns"])))

# A case's plusargs are its entry in design.json, else +case=NAME and the
# case folder
sim_plusargs = $(shell $(call SIM_DESIGN,print(next((p for p in d["bench"]["plusargs"] if "+case=$(1)" in p.split()), "+case=$(1) +case_dir=$(SIM_CASE_DIR)"))))

SIM_COMMAND = $(SIM) sim $(SIM_FLAGS) --cache $(SIM_DIR)/cache --top $(SIM_TOP) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v \
  $(SIM_MODELS) $(SIM_SOURCES) $(SIM_EXTRA)

# One run: it passes on exit status 0 with BENCH PASS as the last line of its log
define sim_case
	@mkdir -p $(SIM_DIR)
	@echo "sim $(1): $(call sim_plusargs,$(1))"
	@$(SIM_COMMAND) $(call sim_plusargs,$(1)) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(1).log 2> $(SIM_DIR)/$(1).err; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(SIM_DIR)/$(1).log | grep -qx 'BENCH PASS'; then \
	    grep '^FIGURE' $(SIM_DIR)/$(1).log || true; \
	  else \
	    grep -h -m 3 -E 'BENCH FAIL|[Ee]rror|[Ff]atal' $(SIM_DIR)/$(1).log $(SIM_DIR)/$(1).err \
	      || tail -n 3 $(SIM_DIR)/$(1).log; \
	    echo "sim $(1): FAIL, see $(SIM_DIR)/$(1).log"; \
	    exit 1; \
	  fi
endef

.PHONY: sim sim-all sim-short-rows-loose-rejects

sim:
	@test -n "$(CASE)" || { echo "usage: make sim CASE=name (one of: $(SIM_CASES))"; exit 1; }
	@test -f $(SIM_CASE_DIR)/$(CASE).stim || { echo "no case $(SIM_CASE_DIR)/$(CASE).stim"; exit 1; }
	$(call sim_case,$(CASE))

sim-all:
	@failed=""; \
	for name in $(SIM_CASES); do \
	  $(MAKE) --no-print-directory sim CASE=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-all: failed:$$failed"; exit 1; fi; \
	echo "sim-all: $(words $(SIM_CASES)) cases passed"

# A one-pixel row followed by the minimum gap alone, at the widest dy band
# with full hysteresis. The bench must stop the run on a refused beat, and
# on nothing else first.
SIM_REFUSAL := rate: det_tready low while a beat is offered

sim-short-rows-loose-rejects:
	@test -f $(SIM_CASE_DIR)/short_rows_loose.stim || { echo "no case $(SIM_CASE_DIR)/short_rows_loose.stim"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@$(SIM_COMMAND) $(call sim_plusargs,short_rows_loose) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/short_rows_loose.log 2> $(SIM_DIR)/short_rows_loose.err; \
	status=$$?; \
	verdict=$$(tail -n 1 $(SIM_DIR)/short_rows_loose.log); \
	if echo "$$verdict" | grep -q '^BENCH FAIL: [0-9]* errors, first: $(SIM_REFUSAL) '; then \
	  echo "$@: the bench refused beats of short_rows_loose (status $$status)"; \
	  grep -m 1 '^BENCH FAIL: $(SIM_REFUSAL)' $(SIM_DIR)/short_rows_loose.log; \
	else \
	  echo "$@: status $$status, last line: $${verdict:-none}; a refused beat was wanted"; \
	  exit 1; \
	fi
