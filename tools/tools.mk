SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# SYNTHESIS
# The stamp holds a hash of every input and of the tool's version, and changes only with them.
build/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION)"; sha256sum $(SYNTH_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: build/%/synth.inputs
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis tool $(SYNTH) not found"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) $(SYNTH_SCRIPT) top $* out $@.new reports build/$*/reports \
	  sdc $(SYNTH_SDC_$*) files "$(RTL_FILES_$*)" blackbox "$(SYNTH_BLACKBOX_$*)" threads $(SYNTH_THREADS) \
	  > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }
	mv $@.new $@

# LAYOUT
LAYOUT = laypnr
LAYOUT_THREADS = 8
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null)
export LAYOUT_SETTINGS = tools/layout_settings.tcl

build/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(LAYOUT_VERSION)"; sha256sum $(STAGE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	@test -n "$(LAYOUT_VERSION)" || { echo "layout tool $(LAYOUT) not found"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/$* $(LAYOUT) -threads $(LAYOUT_THREADS) -exit \
	  flow/$*/floorplan.tcl > build/$*/floorplan.log 2>&1 || { tail -20 build/$*/floorplan.log; exit 1; }

build/%/3_place.odb: build/%/3_place.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/$* FROM_DB=build/$*/2_floorplan.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/$*/place.tcl > build/$*/place.log 2>&1 \
	  || { tail -20 build/$*/place.log; exit 1; }

build/%/4_cts.odb: build/%/4_cts.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/$* FROM_DB=build/$*/3_place.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/$*/cts.tcl > build/$*/cts.log 2>&1 \
	  || { tail -20 build/$*/cts.log; exit 1; }

build/%/5_route.odb: build/%/5_route.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/$* FROM_DB=build/$*/4_cts.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/$*/route.tcl > build/$*/route.log 2>&1 \
	  || { tail -20 build/$*/route.log; exit 1; }

build/%/6_final.odb: build/%/6_final.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/$* FROM_DB=build/$*/5_route.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/$*/final.tcl > build/$*/final.log 2>&1 \
	  || { tail -20 build/$*/final.log; exit 1; }

# The top's hold ECO at FF, one session a mode: functional, then scan shift, whose chain hops the
# functional constraints do not time; then a setup session at SS, since the hold delays can take a
# path past the period at SS.
build/hlb_top/7_eco.odb: build/hlb_top/7_eco.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/hlb_top FROM_DB=build/hlb_top/6_final.odb ECO_CORNER=fast \
	  ECO_MODE=func ECO_OUT=build/hlb_top/7_eco_func.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/hlb_top/eco.tcl > build/hlb_top/eco_fast.log 2>&1 \
	  || { tail -20 build/hlb_top/eco_fast.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/hlb_top FROM_DB=build/hlb_top/7_eco_func.odb ECO_CORNER=fast \
	  ECO_MODE=shift ECO_OUT=build/hlb_top/7_eco_shift.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/hlb_top/eco.tcl > build/hlb_top/eco_fast_shift.log 2>&1 \
	  || { tail -20 build/hlb_top/eco_fast_shift.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/hlb_top FROM_DB=build/hlb_top/7_eco_shift.odb ECO_CORNER=slow \
	  ECO_MODE=func ECO_OUT=$@ \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/hlb_top/eco.tcl > build/hlb_top/eco_slow.log 2>&1 \
	  || { tail -20 build/hlb_top/eco_slow.log; exit 1; }

# One corner a session, as the views need
build/hlb_chan/views.done: build/hlb_chan/views.inputs
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/hlb_chan FROM_DB=build/hlb_chan/6_final.odb VIEW_CORNER=$$corner \
	    $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/hlb_chan/views.tcl > build/hlb_chan/views_$$corner.log 2>&1 \
	    || { tail -20 build/hlb_chan/views_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/view_clock_arcs.py --registers build/hlb_chan/views/hlb_chan_$${corner}_registers.lib \
	    --divided build/hlb_chan/views/hlb_chan_$${corner}_divided.lib \
	    --bypass build/hlb_chan/views/hlb_chan_$${corner}_bypass.lib --out build/hlb_chan/hlb_chan_$$corner.lib || exit 1; \
	done
	touch $@

# The timing, equivalence and gate-level rules
include tools/flat.mk tools/eqcheck.mk tools/gatesim.mk
