# Included before the first target, this file leaves the default goal alone
handoff_default_goal := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
# What the chip reads of each level, from its final routed database, in build/handoff/LEVEL/.
HANDOFF_DIR = build/handoff
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture
HANDOFF_DB_hlb_chan = build/hlb_chan/6_final.odb
HANDOFF_DB_hlb_top = build/hlb_top/7_eco.odb
HANDOFF_FORWARDED = $(foreach q,0 1 2 3,ctl$(q)_clk_div2 ctl$(q)_clk_div4)

HANDOFF_COMMON = flow/handoff.tcl tools/handoff.mk tools/layout_settings.tcl
STAGE_INPUTS_handoff/hlb_chan = $(HANDOFF_DB_hlb_chan) build/hlb_chan/final.gds build/hlb_chan/hlb_chan.lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/hlb_chan/hlb_chan_$(corner).lib) \
  constraints/hlb_chan_func.sdc constraints/hlb_chan_shift.sdc $(HANDOFF_COMMON)
STAGE_INPUTS_handoff/hlb_top = $(HANDOFF_DB_hlb_top) build/hlb_top/final.gds $(CHAN_VIEWS_hlb_top) \
  constraints/hlb_top_func.sdc constraints/hlb_top_shift.sdc scripts/view_clock_arcs.py $(HANDOFF_COMMON)
build/handoff/hlb_chan.inputs: $(HANDOFF_DB_hlb_chan) build/hlb_chan/final.gds build/hlb_chan/views.done
build/handoff/hlb_top.inputs: $(HANDOFF_DB_hlb_top) build/hlb_top/final.gds build/hlb_chan/views.done

# One session a corner, then one a mode on the slow corner's parasitics
# 1 level, 2 corner, 3 mode or empty, 4 log name
handoff_session = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) FROM_DB=$(HANDOFF_DB_$(1)) \
  $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_$(4).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(4).log; exit 1; }

define handoff_sessions
	rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),$(corner),,$(corner))
	)$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),slow,$(mode),$(mode))
	)cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
endef

$(HANDOFF_DIR)/hlb_chan/views.done: $(HANDOFF_DIR)/hlb_chan.inputs
	$(call handoff_sessions,hlb_chan)
	cp build/hlb_chan/hlb_chan.lef $(HANDOFF_DIR)/hlb_chan/hlb_chan.lef
	for corner in $(HANDOFF_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  cp build/hlb_chan/hlb_chan_$$corner.lib $(HANDOFF_DIR)/hlb_chan/hlb_chan_$$tag.lib || exit 1; \
	done
	touch $@

$(HANDOFF_DIR)/hlb_top/views.done: $(HANDOFF_DIR)/hlb_top.inputs
	$(call handoff_sessions,hlb_top)
	for corner in $(HANDOFF_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  models=$(HANDOFF_DIR)/hlb_top/models/hlb_top_$$corner; \
	  $(PYTHON) scripts/view_clock_arcs.py --pins $(HANDOFF_FORWARDED) --registers $${models}_registers.lib \
	    --divided $${models}_divided.lib --bypass $${models}_bypass.lib --out $(HANDOFF_DIR)/hlb_top/hlb_top_$$tag.lib \
	    || exit 1; \
	done
	touch $@

# READ-BACK
# Every view is read again as the chip will read it, each level in one session a corner, the top
# with the partition's hand-off views.
HANDOFF_ENV = LAYOUT=$(LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(GDS_PYTHON)

handoff: $(HANDOFF_DIR)/hlb_chan/views.done $(HANDOFF_DIR)/hlb_top/views.done
	@status=0; for level in hlb_chan hlb_top; do for corner in SS TT FF; do \
	  $(HANDOFF_ENV) bash tools/handoff_check.sh $$level $$corner $(HANDOFF_DIR)/$$level $(HANDOFF_DIR)/hlb_chan \
	    $(HANDOFF_DIR)/logs/check_$${level}_$$corner.log || status=1; \
	done; done; exit $$status
	$(MAKE) --no-print-directory handoff-bad

# BAD INPUTS
# Copies of the partition's views with one view missing or broken must each fail the read-back, and
# so must a top stream whose partitions are empty.
handoff-bad: $(HANDOFF_DIR)/hlb_chan/views.done $(HANDOFF_DIR)/hlb_top/views.done
	$(HANDOFF_ENV) bash tests/handoff/run.sh $(HANDOFF_DIR)/hlb_chan $(HANDOFF_DIR)/hlb_top

.PHONY: handoff handoff-bad

.DEFAULT_GOAL := $(handoff_default_goal)
