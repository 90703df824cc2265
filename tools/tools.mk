SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# STAMPS
# A stamp holds a hash of every input of a step and the tool's version, and changes only with them.
# Each make writes it under a name of its own and renames that over the stamp only where it differs,
# so makes that run side by side never read or move each other's half-written stamp.
# 1 the commands that print the stamp, 2 what to say when they fail
update_stamp = tmp=$$(mktemp $@.XXXXXX) || exit 1; { $(1); } > $$tmp || { rm -f $$tmp; $(if $(2),echo "$(2)";) exit 1; }; \
  if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

# SYNTHESIS
build/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@$(call update_stamp,echo "$(SYNTH_VERSION)"; sha256sum $(SYNTH_INPUTS_$*))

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
export ECO_SETTINGS = tools/eco_settings.tcl

build/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call update_stamp,echo "$(LAYOUT_VERSION)"; sha256sum $(STAGE_INPUTS_$*))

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

# CELLS BY STAGE
# Every saved stage of both levels is listed by the layout tool, one session a database, and
# scripts/stage_cells.py counts what each stage added, removed and resized, by purpose.
STAGE_CELLS_DIR = build/stage_cells
STAGES_hlb_chan = 2_floorplan 3_place 4_cts 5_groute 5_route 6_final
STAGES_hlb_top = 2_floorplan 3_place 4_cts 5_groute 5_route 6_final 7_eco_func 7_eco_shift 7_eco
STAGE_DUMPS = $(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(STAGE_CELLS_DIR)/$(level)/$(stage).tsv))
build/hlb_chan/5_groute.odb: build/hlb_chan/5_route.odb
build/hlb_top/5_groute.odb: build/hlb_top/5_route.odb
build/hlb_top/7_eco_func.odb build/hlb_top/7_eco_shift.odb: build/hlb_top/7_eco.odb

$(STAGE_CELLS_DIR)/%.tsv: build/%.odb scripts/stage_cells.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< STAGE_OUT=$@ $(LAYOUT) -threads 1 -exit scripts/stage_cells.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

stage-cells: $(STAGE_DUMPS) scripts/stage_cells.py
	$(PYTHON) scripts/stage_cells.py --csv runs/stage_cells.csv \
	  --source "make stage-cells: build/LEVEL/STAGE.odb of both levels, listed by scripts/stage_cells.tcl" \
	  $(foreach level,$(LEVELS),--level $(level)=build/$(level)/synth.v \
	    $(foreach stage,$(STAGES_$(level)),$(stage)=$(STAGE_CELLS_DIR)/$(level)/$(stage).tsv))

stage-cells-bad:
	LAYOUT=$(LAYOUT) bash tests/stage_cells/run.sh

# EXTRACTION AGAINST SIGN-OFF
# Each level's routed netlist from a sign-off run, timed on that run's parasitics and on the layout's
# own extraction in one session a mode and corner. EXTRACTION_SIGNOFF_LEVEL names the sign-off
# folder, by default that of the routed checks.
EXTRACTION_DIR = build/extraction
EXTRACTION_SIGNOFF_hlb_chan ?= build/signoff-routed-hlb_chan
EXTRACTION_SIGNOFF_hlb_top ?= build/signoff-routed-hlb_top
EXTRACTION_OWN_hlb_chan = build/hlb_chan/final.spef
EXTRACTION_OWN_hlb_top = build/hlb_top/eco.spef
EXTRACTION_SESSIONS = $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(level)-$(mode)-$(corner))))

define extraction_session
$(EXTRACTION_DIR)/$(1)-$(2)-$(3).csv: scripts/extraction_slacks.tcl scripts/timing_setup.tcl scripts/unannotated.tcl $(EXTRACTION_OWN_$(1)) \
  $(EXTRACTION_SIGNOFF_$(1))/layout/final.v $(EXTRACTION_SIGNOFF_$(1))/parasitics/$(if $(filter slow,$(3)),SS,FF).spef
	@mkdir -p $(EXTRACTION_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(EXTRACTION_DIR)/out \
	  $(if $(filter hlb_chan,$(1)),CHAN_NETLIST,TOP_NETLIST)=$(EXTRACTION_SIGNOFF_$(1))/layout/final.v \
	  $(if $(filter hlb_chan,$(1)),CHAN_SPEF,TOP_SPEF)=$(EXTRACTION_SIGNOFF_$(1))/parasitics/$(if $(filter slow,$(3)),SS,FF).spef \
	  CHAN_VIEW=build/hlb_chan/hlb_chan_$(3).lib OWN_SPEF=$(EXTRACTION_OWN_$(1)) SLACKS_OUT=$$@ \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit scripts/extraction_slacks.tcl > $$(@:.csv=.log) 2>&1 \
	  || { tail -5 $$(@:.csv=.log); exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call extraction_session,$(level),$(mode),$(corner))))))

extraction-compare: $(foreach session,$(EXTRACTION_SESSIONS),$(EXTRACTION_DIR)/$(session).csv) scripts/extraction_compare.py
	$(PYTHON) scripts/extraction_compare.py $(foreach session,$(EXTRACTION_SESSIONS),$(session)=$(EXTRACTION_DIR)/$(session).csv)

.PHONY: stage-cells stage-cells-bad extraction-compare

# GLOBAL ROUTE OF THE TOP'S PLACEMENT
# A floorplan is judged here, before the tree: overflow by layer, the congestion report and slack.
build/hlb_top/4_groute.odb: build/hlb_top/3_place.odb flow/hlb_top/groute.tcl flow/hlb_top/setup.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=build/hlb_top FROM_DB=build/hlb_top/3_place.odb \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -exit flow/hlb_top/groute.tcl > build/hlb_top/groute.log 2>&1 \
	  || { tail -20 build/hlb_top/groute.log; exit 1; }

# REPAIR BUFFERS AND TIE CELLS BY NET CLASS
runs/buffer_classes.tsv: build/hlb_top/6_final.odb scripts/buffer_classes.tcl
	CLASSES_DB=build/hlb_top/6_final.odb CLASSES_OUT=$@ $(LAYOUT) -threads 1 -exit scripts/buffer_classes.tcl \
	  > build/hlb_top/buffer_classes.log 2>&1 || { tail -5 build/hlb_top/buffer_classes.log; exit 1; }
