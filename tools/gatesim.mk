# Included after the first target or before it, this file leaves the default goal alone
gate_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LAYOUT ?= laypnr

GATE_BUILD ?= build/gatesim
GATE_THREADS ?= 4
GATE_SEED ?= 1
GATE_STDCELL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_VERILATE ?= poppy verilate
GATE_SIM ?= poppy sim

# NETLISTS
# The routed netlist of a level once the flow has written it, the placed one before
gate_source = $(if $(wildcard build/$(1)/final.v),build/$(1)/final.v,build/$(1)/3_place.odb)
gate_netlist = $(if $(wildcard build/$(1)/final.v),build/$(1)/final.v,$(GATE_BUILD)/placed/$(1).v)
GATE_NETLIST_hlb_chan ?= $(call gate_netlist,hlb_chan)
GATE_NETLIST_hlb_top ?= $(call gate_netlist,hlb_top)
GATE_NETLISTS = $(GATE_NETLIST_hlb_chan) $(GATE_NETLIST_hlb_top)

.PHONY: gate-sim gate-chains gate-divider gate-scan gate-xcheck gate-bad gate-force
.PRECIOUS: $(GATE_BUILD)/placed/%.inputs $(GATE_BUILD)/placed/%.v

# The placed databases are read by hash, so these rules never start a layout stage
$(GATE_BUILD)/placed/%.inputs: gate-force
	@mkdir -p $(@D)
	@$(call update_stamp,$(LAYOUT) -version; sha256sum build/$*/3_place.odb,no placed database for $*)

$(GATE_BUILD)/placed/%.v: $(GATE_BUILD)/placed/%.inputs
	printf 'read_db %s\nwrite_verilog %s\n' build/$*/3_place.odb $@.new > $(@D)/write_$*.tcl
	$(LAYOUT) -threads 1 -exit $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1 || { tail -20 $(@D)/write_$*.log; exit 1; }
	mv $@.new $@

$(GATE_BUILD)/netlists.inputs: gate-force $(filter $(GATE_BUILD)/%,$(GATE_NETLISTS))
	@mkdir -p $(@D)
	@$(call update_stamp,sha256sum $(GATE_NETLISTS))

# CELL MODELS
GATE_CELLS = $(GATE_BUILD)/cells/kit.v $(GATE_BUILD)/cells/behavioural.v

$(GATE_CELLS) &: scripts/gate_sim/cell_models.py
	$(PYTHON) scripts/gate_sim/cell_models.py --stdcell $(GATE_STDCELL) --out $(GATE_BUILD)/cells

# SCAN CHAINS
GATE_TRACER = scripts/gate_sim/scan_chains.py scripts/gate_sim/netlist.py tb/gate/scan_chains.args

runs/scan_chains.csv $(GATE_BUILD)/gate_chains.svh &: $(GATE_BUILD)/netlists.inputs $(GATE_CELLS) $(GATE_TRACER)
	$(PYTHON) scripts/gate_sim/scan_chains.py @tb/gate/scan_chains.args \
	  --cells $(GATE_BUILD)/cells/kit.v --cells tb/models/fakeregfile_128x64.sv \
	  --netlist hlb_chan=$(GATE_NETLIST_hlb_chan) --netlist hlb_top=$(GATE_NETLIST_hlb_top) \
	  --source "$(call gate_source,hlb_chan) and $(call gate_source,hlb_top)" \
	  --csv runs/scan_chains.csv --svh $(GATE_BUILD)/gate_chains.svh > $(GATE_BUILD)/scan_chains.log 2>&1 \
	  || { cat $(GATE_BUILD)/scan_chains.log; exit 1; }
	@tail -n 1 $(GATE_BUILD)/scan_chains.log

gate-chains: runs/scan_chains.csv

# TOP BENCH
# The two-state build runs the behavioural flops, the four-state runs the kit's tables
GATE_BENCH = tb/gate/gate_top_harness.sv tb/gate/gate_scan_check.sv tb/gate/gate_top_tb.sv
GATE_SOURCES = tb/models/fakeregfile_128x64.sv $(GATE_NETLISTS) $(GATE_BENCH)
GATE_TWO_STATE = $(GATE_BUILD)/two_state/gate_top_tb

$(GATE_TWO_STATE): $(GATE_BUILD)/netlists.inputs $(GATE_BUILD)/gate_chains.svh $(GATE_CELLS) $(GATE_BENCH)
	@mkdir -p $(@D)
	$(GATE_VERILATE) --binary --timing -j $(GATE_THREADS) --build-jobs $(GATE_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	  --top-module gate_top_tb --Mdir $(@D) -o gate_top_tb -I$(GATE_BUILD) \
	  $(GATE_BUILD)/cells/behavioural.v $(GATE_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A run passes only with exit status 0 and its PASS line; its log goes to the build folder
# 1 name, 2 command, 3 PASS line
define gate_run
	@mkdir -p $(GATE_BUILD)/logs
	@start=$$(date +%s); status=0; $(2) > $(GATE_BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -qx '$(3)' $(GATE_BUILD)/logs/$(1).log; then \
	    grep -E '^FAIL|Error|error' $(GATE_BUILD)/logs/$(1).log | head -20; tail -3 $(GATE_BUILD)/logs/$(1).log; \
	    echo "$(1): FAIL (exit $$status, $$seconds s)"; exit 1; \
	  fi; echo "$(1): PASS ($$seconds s)"
endef

# A bad input must fail with the given line in its log
# 1 name, 2 command, 3 expected line (a regular expression)
define gate_bad
	@mkdir -p $(GATE_BUILD)/logs
	@status=0; $(2) > $(GATE_BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi; \
	  if ! grep -qE '$(3)' $(GATE_BUILD)/logs/$(1).log; then \
	    tail -5 $(GATE_BUILD)/logs/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; \
	  fi; echo "$(1): fails as it should ($$(grep -cE '^FAIL' $(GATE_BUILD)/logs/$(1).log) FAIL lines)"
endef

gate_two_state = $(GATE_TWO_STATE) +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED) +seed=$(GATE_SEED)
gate_four_state = $(GATE_SIM) -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) --seed $(GATE_SEED) \
  -I$(GATE_BUILD) $(GATE_BUILD)/cells/kit.v

# The four-state run dumps the bench's own signals, from which the committed picture is drawn
GATE_DIVIDER_DUMP = $(GATE_BUILD)/divider_four_state.vcd
GATE_DIVIDER_PICTURE = runs/divider_phases.png

gate-divider: $(GATE_TWO_STATE)
	$(call gate_run,divider_two_state,$(gate_two_state) +test=divider,GATE DIVIDER PASS)
	@rm -f $(GATE_DIVIDER_DUMP)
	$(call gate_run,divider_four_state,$(gate_four_state) --top gate_top_tb +test=divider +dump=$(GATE_DIVIDER_DUMP) \
	  $(GATE_SOURCES),GATE DIVIDER PASS)
	$(PYTHON) scripts/divider_waves.py --vcd $(GATE_DIVIDER_DUMP) --log $(GATE_BUILD)/logs/divider_four_state.log \
	  --source "make gate-divider, four-state run on $(call gate_source,hlb_chan) and $(call gate_source,hlb_top)" \
	  --out $(GATE_DIVIDER_PICTURE)

gate-scan: runs/scan_chains.csv $(GATE_TWO_STATE)
	$(call gate_run,scan_two_state,$(gate_two_state) +test=scan,GATE SCAN PASS)
	$(call gate_run,scan_four_state,$(gate_four_state) --top gate_top_tb +test=scan $(GATE_SOURCES),GATE SCAN PASS)

# FOUR-STATE RESET RUN
GATE_XCHECK = tb/models/fakeregfile_128x64.sv $(GATE_NETLISTS) tb/gate/gate_top_harness.sv tb/gate/gate_xcheck_tb.sv

gate-xcheck: $(GATE_BUILD)/netlists.inputs $(GATE_CELLS)
	$(call gate_run,xcheck_four_state,$(gate_four_state) --top gate_xcheck_tb $(GATE_XCHECK),GATE XCHECK PASS)

# BAD INPUTS
# Copies of the partition netlist with one scan input cut, with one scan enable held low and
# with the controllers' reset register off its reset, and the three faults that the top bench
# injects. The four-state runs take the copy, because forcing a pin inside a partition slowed
# the simulator from 20 seconds to 18 minutes.
GATE_BAD = $(GATE_BUILD)/bad
GATE_CUT_CHAIN = '_DFF_P_$$:SI=1'"'"'b0'
GATE_NO_RESET = '^controller_reset_release:RESETN=1'"'"'b1'

gate-bad: $(GATE_TWO_STATE) $(GATE_BUILD)/gate_chains.svh
	@mkdir -p $(GATE_BAD)
	$(PYTHON) scripts/gate_sim/netlist_fault.py $(GATE_NETLIST_hlb_chan) $(GATE_BAD)/cut_chain.v --tie $(GATE_CUT_CHAIN)
	$(PYTHON) scripts/gate_sim/netlist_fault.py $(GATE_NETLIST_hlb_chan) $(GATE_BAD)/no_reset.v --tie $(GATE_NO_RESET)
	name=$$(sed -n 's/^`define FAULT_SE_NAME_hlb_chan "\(.*\)"$$/\1/p' $(GATE_BUILD)/gate_chains.svh); \
	  $(PYTHON) scripts/gate_sim/netlist_fault.py --exact $(GATE_NETLIST_hlb_chan) $(GATE_BAD)/no_scan_enable.v \
	  --tie "$$name:SE=1'b0"
	$(call gate_bad,bad_chains_cut,$(PYTHON) scripts/gate_sim/scan_chains.py @tb/gate/scan_chains.args \
	  --cells $(GATE_BUILD)/cells/kit.v --cells tb/models/fakeregfile_128x64.sv \
	  --netlist hlb_chan=$(GATE_BAD)/cut_chain.v --netlist hlb_top=$(GATE_NETLIST_hlb_top),^FAIL hlb_chan chain)
	$(call gate_bad,bad_scan_cut_four_state,$(gate_four_state) --top gate_top_tb +test=scan \
	  $(subst $(GATE_NETLIST_hlb_chan),$(GATE_BAD)/cut_chain.v,$(GATE_SOURCES)),^GATE SCAN FAIL)
	$(call gate_bad,bad_scan_enable_two_state,$(gate_two_state) +test=scan +fault=scan_enable,^GATE SCAN FAIL)
	$(call gate_bad,bad_scan_enable_four_state,$(gate_four_state) --top gate_top_tb +test=scan \
	  $(subst $(GATE_NETLIST_hlb_chan),$(GATE_BAD)/no_scan_enable.v,$(GATE_SOURCES)),^GATE SCAN FAIL)
	$(call gate_bad,bad_divider_two_state,$(gate_two_state) +test=divider +fault=div_phase,^GATE DIVIDER FAIL)
	$(call gate_bad,bad_divider_four_state,$(gate_four_state) --top gate_top_tb +test=divider +fault=div_phase \
	  $(GATE_SOURCES),^GATE DIVIDER FAIL)
	$(call gate_bad,bad_divider_edge_two_state,$(gate_two_state) +test=divider +fault=div4_skew,^FAIL .* clk_div4 .* without its clk_div2 edge)
	$(call gate_bad,bad_xcheck_four_state,$(gate_four_state) --top gate_xcheck_tb \
	  $(subst $(GATE_NETLIST_hlb_chan),$(GATE_BAD)/no_reset.v,$(GATE_XCHECK)),^GATE XCHECK FAIL)

gate-sim: gate-scan gate-divider gate-xcheck gate-bad

.DEFAULT_GOAL := $(gate_default_goal)
