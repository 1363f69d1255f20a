# Scan shift, unknown-output and archive checks, each with its bad input

DFT_DIR         ?= build/dft
SCAN_NETLIST    ?= build/layout/3_6_place.v
ARCHIVE_NETLIST ?= $(SCAN_NETLIST)
XCHECK_CASES    ?= config reset_core reset_det
BROKEN_CHAIN    ?= 3

DFT_SIM = $(SIM) sim $(SIM_FLAGS) --cache $(DFT_DIR)/cache --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v \
  $(SIM_MODELS)
XCHECK_RTL = $(shell $(call SIM_DESIGN,print(" ".join(d["files"]))))
XCHECK_BAD_RTL = $(subst rtl/out_stage.sv,$(DFT_DIR)/xcheck_bad/out_stage.sv,$(XCHECK_RTL))

# One run that must end with status 0 and the given last line: name, log, sources, last line
define dft_run
	@echo "$(1): $(2)"
	@$(DFT_SIM) --top $(1) $(3) > $(2).log 2> $(2).err; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(2).log | grep -q '^$(4)'; then \
	    tail -n 1 $(2).log; \
	  else \
	    grep -h -v warning $(2).log $(2).err | grep -E -m 12 'FAIL|[Ee]rror|[Ff]atal|mismatch|unknown' \
	      || tail -n 5 $(2).log $(2).err; \
	    echo "$(1): FAIL (status $$status), see $(2).log"; \
	    exit 1; \
	  fi
endef

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad check-archive check-archive-bad

# Scan shift through every chain, lengths read from the netlist
scan-shift: $(SCAN_NETLIST) tb/scan_shift_tb.sv scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(DFT_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) > $(DFT_DIR)/scan_chains.args
	$(call dft_run,scan_shift_tb,$(DFT_DIR)/scan_shift,tb/scan_shift_tb.sv $(SCAN_NETLIST) $$(cat $(DFT_DIR)/scan_chains.args),SCAN PASS)

# The same bench on a copy with two scan inputs of one chain exchanged, and
# the lengths of the good netlist: only that chain may fail
scan-shift-bad: $(SCAN_NETLIST) tb/scan_shift_tb.sv scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(DFT_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) > $(DFT_DIR)/scan_chains.args
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --break-chain $(BROKEN_CHAIN) --output $(DFT_DIR)/broken_chain.v
	@$(DFT_SIM) --top scan_shift_tb tb/scan_shift_tb.sv $(DFT_DIR)/broken_chain.v $$(cat $(DFT_DIR)/scan_chains.args) \
	  > $(DFT_DIR)/scan_shift_bad.log 2> $(DFT_DIR)/scan_shift_bad.err; \
	status=$$?; \
	failing=$$(grep -h -o 'chain [0-9]* does not return' $(DFT_DIR)/scan_shift_bad.log $(DFT_DIR)/scan_shift_bad.err | sort -u); \
	if [ $$status -ne 0 ] && [ "$$failing" = "chain $(BROKEN_CHAIN) does not return" ]; then \
	  echo "scan-shift-bad: the shift check rejected the broken chain $(BROKEN_CHAIN) alone (status $$status)"; \
	else \
	  echo "scan-shift-bad: status $$status, failing: $${failing:-none}; chain $(BROKEN_CHAIN) alone was wanted"; \
	  exit 1; \
	fi

# Four-state run of the RTL on short cases: no unknown control output after reset
xcheck: tb/xcheck_tb.sv
	@mkdir -p $(DFT_DIR)
	@failed=""; \
	for name in $(XCHECK_CASES); do \
	  $(MAKE) --no-print-directory xcheck-case XCHECK_CASE=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck: failed:$$failed"; exit 1; fi

.PHONY: xcheck-case
xcheck-case:
	@test -f tests/cases/$(XCHECK_CASE).stim || { echo "no case tests/cases/$(XCHECK_CASE).stim"; exit 1; }
	$(call dft_run,xcheck_tb,$(DFT_DIR)/xcheck_$(XCHECK_CASE),$(XCHECK_RTL) tb/xcheck_tb.sv +stim=tests/cases/$(XCHECK_CASE).stim,XCHECK PASS)

# The output FIFO's read pointer loses its reset in a copy, so lin_tvalid
# must be reported unknown
xcheck-bad: tb/xcheck_tb.sv rtl/out_stage.sv
	@mkdir -p $(DFT_DIR)/xcheck_bad
	sed "/^ *read_ptr *<= '0;/d" rtl/out_stage.sv > $(DFT_DIR)/xcheck_bad/out_stage.sv
	@! cmp -s rtl/out_stage.sv $(DFT_DIR)/xcheck_bad/out_stage.sv || { echo "xcheck-bad: no reset line was removed"; exit 1; }
	@$(DFT_SIM) --top xcheck_tb $(XCHECK_BAD_RTL) tb/xcheck_tb.sv +stim=tests/cases/config.stim \
	  > $(DFT_DIR)/xcheck_bad.log 2> $(DFT_DIR)/xcheck_bad.err; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'lin_tvalid is unknown' $(DFT_DIR)/xcheck_bad.log; then \
	  echo "xcheck-bad: the check found lin_tvalid unknown without the read pointer reset (status $$status)"; \
	else \
	  echo "xcheck-bad: status $$status, lin_tvalid was not reported unknown"; \
	  exit 1; \
	fi

# Archive bus through exactly two core_clk registers
check-archive: $(ARCHIVE_NETLIST) scripts/check_archive.py scripts/netlist.py
	python3 scripts/check_archive.py $(ARCHIVE_NETLIST)

check-archive-bad: scripts/check_archive.py scripts/netlist.py tests/cases/archive_three_stages.v
	@mkdir -p $(DFT_DIR)
	@python3 scripts/check_archive.py tests/cases/archive_three_stages.v > $(DFT_DIR)/check_archive_bad.log; \
	status=$$?; \
	cat $(DFT_DIR)/check_archive_bad.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL arc_in' $(DFT_DIR)/check_archive_bad.log)" = 1 ] \
	    && grep -q '^FAIL arc_in\[2\]: 3 registers, 2 wanted' $(DFT_DIR)/check_archive_bad.log; then \
	  echo "check-archive-bad: the check rejected the third register on arc_in[2] alone"; \
	else \
	  echo "check-archive-bad: status $$status, not the single finding on arc_in[2]"; \
	  exit 1; \
	fi
