# FLAT TIMING AND CLOCK TREES
# Both levels are timed as one netlist by the layout tool's timer. The inputs are the sign-off runs'
# netlists and parasitics, or with FLAT_SOURCE=own the routed DEFs extracted here. FLAT_STAGE=4_cts
# with FLAT_PARASITICS=placement estimates them from an earlier stage instead, and FLAT_IDEAL_CLOCKS=1
# keeps the clocks ideal before a tree exists.
FLAT = laypnr
FLAT_THREADS = 4
FLAT_DIR = build/flat
FLAT_SOURCE ?= signoff
FLAT_STAGE ?= final
FLAT_PARASITICS ?= extract
FLAT_IDEAL_CLOCKS ?= 0
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast

# INPUTS
# The platform has one set of extraction rules, so an own extraction serves both corners.
ifeq ($(FLAT_SOURCE),signoff)
FLAT_NETLIST_hlb_chan ?= build/signoff/hlb_chan/layout/final.v
FLAT_NETLIST_hlb_top ?= build/signoff/hlb_top/layout/final.v
FLAT_SPEF_hlb_chan_slow ?= build/signoff/hlb_chan/parasitics/SS.spef
FLAT_SPEF_hlb_chan_fast ?= build/signoff/hlb_chan/parasitics/FF.spef
FLAT_SPEF_hlb_top_slow ?= build/signoff/hlb_top/parasitics/SS.spef
FLAT_SPEF_hlb_top_fast ?= build/signoff/hlb_top/parasitics/FF.spef
FLAT_SOURCE_TEXT ?= the sign-off runs' layout/final.v and parasitics/CORNER.spef of both levels
else
FLAT_NETLIST_hlb_chan ?= $(FLAT_DIR)/own/hlb_chan.v
FLAT_NETLIST_hlb_top ?= $(FLAT_DIR)/own/hlb_top.v
FLAT_SPEF_hlb_chan_slow ?= $(FLAT_DIR)/own/hlb_chan.spef
FLAT_SPEF_hlb_chan_fast ?= $(FLAT_DIR)/own/hlb_chan.spef
FLAT_SPEF_hlb_top_slow ?= $(FLAT_DIR)/own/hlb_top.spef
FLAT_SPEF_hlb_top_fast ?= $(FLAT_DIR)/own/hlb_top.spef
FLAT_SOURCE_TEXT ?= build/LEVEL/$(FLAT_STAGE).def of both levels with parasitics by $(FLAT_PARASITICS)
endif
FLAT_SCRIPTS = scripts/timing_setup.tcl scripts/unannotated.tcl scripts/flat_constraints.tcl constraints/hlb_top_func.sdc \
  constraints/hlb_top_shift.sdc constraints/hlb_chan_func.sdc constraints/hlb_chan_shift.sdc

$(FLAT_DIR)/own/%.v $(FLAT_DIR)/own/%.spef: build/%/$(FLAT_STAGE).def scripts/level_parasitics.tcl
	@mkdir -p $(FLAT_DIR)/own
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$* DEF=$< PARASITICS=$(FLAT_PARASITICS) \
	  OUT_NETLIST=$(FLAT_DIR)/own/$*.v OUT_SPEF=$(FLAT_DIR)/own/$*.spef \
	  CHAN_LEF=build/hlb_chan/hlb_chan.lef CHAN_VIEW=build/hlb_chan/hlb_chan_slow.lib \
	  $(FLAT) -threads $(FLAT_THREADS) -exit scripts/level_parasitics.tcl > $(FLAT_DIR)/own/$*.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/own/$*.log; exit 1; }
.PRECIOUS: $(FLAT_DIR)/own/%.v $(FLAT_DIR)/own/%.spef

# SESSIONS
# One session for each mode and corner, as the timer takes one corner at a time here.
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_OUT=$(FLAT_DIR)/sessions \
  TIMING_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) TOP_NETLIST=$(FLAT_NETLIST_hlb_top) CHAN_NETLIST=$(FLAT_NETLIST_hlb_chan) \
  TOP_SPEF=$(FLAT_SPEF_hlb_top_$(2)) CHAN_SPEF=$(FLAT_SPEF_hlb_chan_$(2)) CHAN_VIEW=build/hlb_chan/hlb_chan_$(2).lib \
  CLOCK_PENDING=signoff/pending
flat_inputs = $(FLAT_NETLIST_hlb_top) $(FLAT_NETLIST_hlb_chan) $(FLAT_SPEF_hlb_top_$(1)) $(FLAT_SPEF_hlb_chan_$(1)) \
  $(FLAT_SCRIPTS)

define flat_session
$(FLAT_DIR)/sessions/pairs_$(1)_$(2).csv: $(call flat_inputs,$(2)) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/sessions
	$(call flat_env,$(1),$(2)) TIMING_LEVEL=flat $(FLAT) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/sessions/flat_$(1)_$(2).log 2>&1 || { tail -5 $(FLAT_DIR)/sessions/flat_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/sessions/pairs_$(mode)_$(corner).csv))

# CLOCK-PAIR TABLE
flat-timing: $(FLAT_SESSIONS) scripts/clock_pairs.py
	$(PYTHON) scripts/clock_pairs.py --sessions $(FLAT_DIR)/sessions --table runs/clock_pairs.csv \
	  --source "$(FLAT_SOURCE_TEXT)" --pending signoff/pending

# CLOCK TREES
# Each level alone and both flat, in functional mode at both corners. Every report runs, and any miss fails.
clock-trees: $(foreach corner,$(FLAT_CORNERS),$(call flat_inputs,$(corner))) scripts/clock_tree_report.tcl
	@mkdir -p $(FLAT_DIR)/sessions
	@status=0; for level in hlb_chan hlb_top flat; do for corner in $(FLAT_CORNERS); do \
	  echo "$$level $$corner:"; \
	  spef_top=$$(test $$corner = slow && echo $(FLAT_SPEF_hlb_top_slow) || echo $(FLAT_SPEF_hlb_top_fast)); \
	  spef_chan=$$(test $$corner = slow && echo $(FLAT_SPEF_hlb_chan_slow) || echo $(FLAT_SPEF_hlb_chan_fast)); \
	  $(call flat_env,func,$$corner) TOP_SPEF=$$spef_top CHAN_SPEF=$$spef_chan TIMING_LEVEL=$$level \
	    $(FLAT) -threads $(FLAT_THREADS) -exit scripts/clock_tree_report.tcl \
	    > $(FLAT_DIR)/sessions/clock_tree_$${level}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN|INFO) ' $(FLAT_DIR)/sessions/clock_tree_$${level}_$$corner.log \
	    || tail -5 $(FLAT_DIR)/sessions/clock_tree_$${level}_$$corner.log; \
	done; done; exit $$status

# BAD INPUTS
# The flat timing, clock-tree, parasitics and clock-pair scripts on broken inputs.
flat-bad:
	FLAT=$(FLAT) PLATFORM_DIR=$(PLATFORM_DIR) bash tests/flat/run.sh

.PHONY: flat-timing clock-trees flat-bad
