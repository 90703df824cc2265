LEVELS = hlb_chan hlb_top
.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include flow/hlb_chan/config.mk flow/hlb_top/config.mk
include tools/tools.mk tools/handoff.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_FILES_hlb_chan := $(call design_files,hlb_chan)
RTL_FILES_hlb_top := $(call design_files,hlb_top)
$(foreach level,$(LEVELS),$(eval SYNTH_INPUTS_$(level) = $$(RTL_FILES_$(level)) $$(SYNTH_SDC_$(level)) \
  $(SYNTH_SCRIPT) tools/tools.mk flow/$(level)/config.mk designs/$(level).json))

.PHONY: floorplan-attempts unit-areas all synth place route equivalence gds images routed-checks signoff-runs signoff signoff-side targets top-benches coverage views count check early placed-checks model unit-benches ci FORCE $(addprefix synth-,$(LEVELS))
.PRECIOUS: build/%/synth.inputs build/%/synth.v build/%.inputs

all: place

# LAYOUT STAGES
# Each stage's inputs; a stage redoes only when one of them changes content.
FLOW_COMMON = flow/scan.tcl flow/tracks.tcl flow/place_repair.tcl flow/port_buffers.tcl
# The top's stages read the partition's abstract and timing views and the register file's view.
REGISTER_FILE_LIB = build/hlb_top/fakeregfile_128x64.lib
CHAN_VIEWS_hlb_top = build/hlb_chan/hlb_chan.lef $(foreach corner,slow typical fast,build/hlb_chan/hlb_chan_$(corner).lib) \
  $(REGISTER_FILE_LIB)
STAGE_INPUTS_hlb_chan/2_floorplan = build/hlb_chan/synth.v $(FLOW_COMMON) constraints/hlb_chan_func.sdc \
  $(addprefix flow/hlb_chan/,setup.tcl sizes.tcl floorplan.tcl pdn.tcl scan_settings.tcl)
STAGE_INPUTS_hlb_chan/3_place = build/hlb_chan/2_floorplan.odb $(FLOW_COMMON) constraints/hlb_chan_func.sdc \
  $(addprefix flow/hlb_chan/,setup.tcl place.tcl scan_settings.tcl)
STAGE_INPUTS_hlb_chan/views = build/hlb_chan/6_final.odb constraints/hlb_chan_func.sdc flow/hlb_chan/views.tcl \
  flow/extraction.tcl scripts/view_clock_arcs.py tools/layout_settings.tcl
STAGE_INPUTS_hlb_top/2_floorplan = build/hlb_top/synth.v $(CHAN_VIEWS_hlb_top) $(FLOW_COMMON) constraints/hlb_top_func.sdc \
  $(addprefix flow/hlb_top/,setup.tcl sizes.tcl floorplan.tcl pdn.tcl scan_settings.tcl)
STAGE_INPUTS_hlb_top/3_place = build/hlb_top/2_floorplan.odb $(CHAN_VIEWS_hlb_top) $(FLOW_COMMON) constraints/hlb_top_func.sdc \
  $(addprefix flow/hlb_top/,setup.tcl place.tcl scan_settings.tcl)

ROUTE_COMMON = flow/corners.tcl flow/extraction.tcl flow/port_buffers.tcl flow/tree_report.tcl flow/tree_repair.tcl tools/layout_settings.tcl
$(foreach level,$(LEVELS),$(eval STAGE_INPUTS_$(level)/4_cts = build/$(level)/3_place.odb $$(CHAN_VIEWS_$(level)) $$(ROUTE_COMMON) flow/$(level)/libraries.tcl \
  constraints/$(level)_func.sdc flow/$(level)/cts.tcl flow/scan.tcl))
$(foreach level,$(LEVELS),$(eval STAGE_INPUTS_$(level)/5_route = build/$(level)/4_cts.odb $$(CHAN_VIEWS_$(level)) $$(ROUTE_COMMON) flow/$(level)/libraries.tcl \
  constraints/$(level)_func.sdc flow/route_stage.tcl flow/$(level)/route.tcl flow/$(level)/layers.tcl))
$(foreach level,$(LEVELS),$(eval STAGE_INPUTS_$(level)/6_final = build/$(level)/5_route.odb $$(CHAN_VIEWS_$(level)) $$(ROUTE_COMMON) flow/$(level)/libraries.tcl \
  constraints/$(level)_func.sdc flow/final_stage.tcl flow/$(level)/final.tcl flow/$(level)/layers.tcl))
STAGE_INPUTS_hlb_top/7_eco = build/hlb_top/6_final.odb $(CHAN_VIEWS_hlb_top) $(ROUTE_COMMON) flow/hlb_top/libraries.tcl \
  constraints/hlb_top_func.sdc constraints/hlb_top_shift.sdc flow/eco_stage.tcl flow/net_edits.tcl flow/detours.tcl tools/eco_settings.tcl flow/hlb_top/eco.tcl flow/hlb_top/layers.tcl
build/hlb_top/7_eco.inputs: build/hlb_top/6_final.odb
$(foreach level,$(LEVELS),$(eval build/$(level)/4_cts.inputs: build/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval build/$(level)/5_route.inputs: build/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval build/$(level)/6_final.inputs: build/$(level)/5_route.odb))

build/hlb_chan/2_floorplan.inputs: build/hlb_chan/synth.v
build/hlb_chan/3_place.inputs: build/hlb_chan/2_floorplan.odb
build/hlb_chan/views.inputs: build/hlb_chan/6_final.odb
build/hlb_top/2_floorplan.inputs: build/hlb_top/synth.v build/hlb_chan/views.done $(REGISTER_FILE_LIB)

# REGISTER FILE VIEW
# The kit's view does not mark the register file as a macro, so the constraints' clock-arrival
# helper took its clock pins for register sinks in layout, unlike sign-off, and set the top's port
# delays from them. The layout reads a copy that carries the flag.
$(REGISTER_FILE_LIB): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	sed '/^cell(fakeregfile_128x64) {/a\    is_macro_cell : true;' $< > $@.new
	@test $$(grep -c 'is_macro_cell : true' $@.new) -eq 1 || { echo "no single cell group in $<"; exit 1; }
	mv $@.new $@
build/hlb_top/3_place.inputs: build/hlb_top/2_floorplan.odb

place: build/hlb_chan/3_place.odb build/hlb_top/3_place.odb
route: build/hlb_chan/6_final.odb build/hlb_top/7_eco.odb
views: build/hlb_chan/views.done

# FLOORPLAN SIZES
# Derived from the committed synthesis counts; rerun by hand after a count that moves them.
sizes:
	$(PYTHON) scripts/floorplan_sizes.py --counts runs/synthesis_counts.csv \
	  --chan flow/hlb_chan/sizes.tcl --top flow/hlb_top/sizes.tcl

# SYNTHESIS
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# CELL COUNTS
count: build/hlb_chan/synth.v build/hlb_top/synth.v
	$(PYTHON) scripts/cell_counts.py --platform $(PLATFORM_DIR) --csv runs/synthesis_counts.csv \
	  hlb_chan=build/hlb_chan/synth.v hlb_top=build/hlb_top/synth.v

# SIGN-OFF
# Sources only, while the layout stages are not in place. One target a level, so that the levels run
# side by side and beside the layout.
CHECK_CORES_hlb_chan = 3
CHECK_CORES_hlb_top = 4
check: $(addprefix check-,$(LEVELS))
$(addprefix check-,$(LEVELS)): check-%: synth
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CHECK_CORES_$*) --out build/signoff-check-$*

# CONTINUOUS INTEGRATION
# Three chains of jobs run side by side, with every job's threads pinned so that together they take
# the 15 cores and no more:
#   layout (8)  both levels' syntheses and layout stages, then the top's routed checks (7)
#   first (4)   unit benches, coverage, the top's source checks, the gate-level runs, the proofs, the
#               partition's early check, the model's self-test and the patched top bench's runs
#   second (3)  the partition's source checks and routed checks, the top's early check
# Make gives a free job to whichever ready target asks first, so the chains are kept apart by order
# and not by the job count, and -j5 leaves a job free for every layout stage.
ci: build/hlb_top/7_eco.odb gds routed-checks check placed-checks unit-benches coverage equivalence ci-gate-sim top-benches

# The gate-level runs pick their netlists when make reads its files, so they run in a make of
# their own once the routed netlists exist, one run at a time.
ci-gate-sim: build/hlb_chan/6_final.odb build/hlb_top/7_eco.odb
	$(MAKE) --no-print-directory -j1 gate-sim

# The chains' order, in CI only. With -k a failed step stops the rest of its own chain, and the
# other chains run to the end.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
build/hlb_chan/synth.inputs: | build/hlb_top/synth.v
build/hlb_chan/views.inputs: | build/hlb_chan/final.gds
coverage: | unit-benches
check-hlb_top: | coverage
ci-gate-sim: | check-hlb_top
equivalence-hlb_chan: | ci-gate-sim
equivalence-hlb_top: | equivalence-hlb_chan
early-placed-hlb_chan: | equivalence-hlb_top
top-benches: | early-placed-hlb_chan
routed-check-hlb_chan: | check-hlb_chan
early-placed-hlb_top: | routed-check-hlb_chan
endif

.PHONY: ci-gate-sim $(addprefix check-,$(LEVELS)) $(addprefix early-placed-,$(LEVELS)) $(addprefix routed-check-,$(LEVELS))

# GDS
# Each level's GDS from its routed DEF and the kit's cell layouts. The top takes the partition's own GDS in
# place of its abstract. The register files have no layout and stay empty cells, which the sign-off decks
# take as black boxes.
GDS_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
KIT_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeregfile_128x64.lef
GDS_MERGE = $(GDS_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(wildcard $(PLATFORM_DIR)/gds/*.gds)) \
  --blackbox fakeregfile_128x64

gds: build/hlb_chan/final.gds build/hlb_top/final.gds

build/hlb_chan/final.gds: build/hlb_chan/6_final.odb scripts/gds_merge.py
	$(GDS_MERGE) --def build/hlb_chan/final.def --out $@

build/hlb_top/final.gds: build/hlb_top/7_eco.odb build/hlb_chan/final.gds build/hlb_chan/views.done \
  scripts/gds_merge.py
	$(GDS_MERGE) --lef build/hlb_chan/hlb_chan.lef --gds build/hlb_chan/final.gds --def build/hlb_top/final.def --out $@

# PICTURES
# final.png from the routed DEF, where the top shows the partitions as abstracts; final_gds.png from the GDS.
IMAGE_LEFS_hlb_chan = $(KIT_LEFS)
IMAGE_LEFS_hlb_top = $(KIT_LEFS) build/hlb_chan/hlb_chan.lef
IMAGE_RESOLUTION_hlb_chan = 0.25
IMAGE_RESOLUTION_hlb_top = 0.4
IMAGE_WIDTH_hlb_chan = 500
IMAGE_WIDTH_hlb_top = 1200
IMAGE_MAX_BYTES = 1000000

images: $(foreach level,$(LEVELS),build/$(level)/final.png build/$(level)/final_gds.png)

build/%/final.png: build/%/6_final.odb scripts/layout_image.tcl
	rm -f $@
	LAYOUT_LEFS="$(IMAGE_LEFS_$*)" LAYOUT_DEF=build/$*/final.def LAYOUT_PNG=$@ LAYOUT_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit scripts/layout_image.tcl > build/$*/image.log 2>&1 \
	  || { tail -5 build/$*/image.log; exit 1; }
	@test -s $@ || { echo "no picture, see build/$*/image.log"; exit 1; }
	@test $$(stat -c %s $@) -le $(IMAGE_MAX_BYTES) || { echo "$@ is over $(IMAGE_MAX_BYTES) bytes"; exit 1; }

build/%/final_gds.png: build/%/final.gds scripts/gds_image.py
	$(GDS_PYTHON) scripts/gds_image.py --gds $< --out $@ --width $(IMAGE_WIDTH_$*)
	@test $$(stat -c %s $@) -le $(IMAGE_MAX_BYTES) || { echo "$@ is over $(IMAGE_MAX_BYTES) bytes"; exit 1; }

# PLACED LEVELS
# Constraints and taps of each placed level, the floorplan and scan targets, and the top's cuts.
PLATFORM_LEF = $(PLATFORM_DIR)/lef
CHECK_LEFS = --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --lef build/hlb_chan/hlb_chan.lef
placed-checks: place $(addprefix early-placed-,$(LEVELS))
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/floorplan_check.py --level $$level --floorplan-def build/$$level/2_floorplan.def \
	    --placed-def build/$$level/3_place.def $(CHECK_LEFS) --pending signoff/pending || status=1; \
	done; \
	$(PYTHON) scripts/cut_count.py --def build/hlb_top/3_place.def --sizes flow/hlb_top/sizes.tcl \
	  --lef build/hlb_chan/hlb_chan.lef --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef || status=1; \
	$(PYTHON) scripts/slvt_share.py --chan-def build/hlb_chan/3_place.def --top-def build/hlb_top/3_place.def \
	  $(CHECK_LEFS) --pending signoff/pending || status=1; \
	exit $$status

# FLOORPLAN ATTEMPTS
# Each attempt at the 62% outline is a patch on the committed flow, built in a copy of the tree
# through the top's global route (runs/, floorplan attempts at 62%).
FLOORPLAN_ATTEMPTS = band_grid centre_column band_corridor
floorplan-attempts: $(addprefix floorplan-attempt-,$(FLOORPLAN_ATTEMPTS))
floorplan-attempt-%:
	PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) bash scripts/floorplan_attempt.sh $*

# UNIT AREAS
# The top's synthesized cell area by unit, for the floorplan's derivation
unit-areas: build/hlb_top/synth.v scripts/unit_areas.py
	$(PYTHON) scripts/unit_areas.py --netlist build/hlb_top/synth.v \
	  --lef-glob '$(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' \
	  --scan-area $$(sed -n 's/^set top_cell_area //p' flow/hlb_top/sizes.tcl)

EARLY_CORES = 3
$(addprefix early-placed-,$(LEVELS)): early-placed-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.def -j $(EARLY_CORES) --out build/signoff-early-placed-$*

# EQUIVALENCE
# Each level's routed netlist against its RTL, with the partitions and register files compared at
# their pins at the top.
equivalence: $(addprefix equivalence-,$(LEVELS))

# ROUTED LEVELS
# Router violations and slack of both routed levels, by the sign-off tool's own checks, in CI. The
# partition's run goes beside the top's layout. The top's run ends the longest chain and starts once
# the layout is done, so it takes 7 of the layout's 8 cores.
ROUTED_CORES_hlb_chan = 3
ROUTED_CORES_hlb_top = 7
routed-checks: $(addprefix routed-check-,$(LEVELS))
$(addprefix routed-check-,$(LEVELS)): routed-check-%: build/%/final.gds
	signoff run signoff/$*.toml --only routing,slack -j $(ROUTED_CORES_$*) --out build/signoff-routed-$*

# FULL SIGN-OFF
# Every check of each level, the partition first since the top reads its verdict, one run at a time;
# then flat timing, the clock trees and the targets. Every step runs, and any failure fails.
# SIGNOFF_FLAGS passes --record (renews runs/signoff.csv) or --release (the release bars, which
# compare with the record and so cannot renew it) to both runs.
SIGNOFF_FLAGS ?=
signoff-runs: gds
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; exit $$status

# The proofs, the gate-level runs and the hand-off views read only the routed databases, so they
# run beside the sign-off runs at their own pinned threads. Flat timing and the clock trees read the
# sign-off runs' parasitics, and the targets their reports.
signoff: gds
	@$(MAKE) --no-print-directory signoff-side > build/signoff_side.log 2>&1 & side=$$!; \
	status=0; for step in signoff-runs flat-timing clock-trees targets; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	wait $$side || status=1; \
	cat build/signoff_side.log; exit $$status

signoff-side:
	@status=0; for step in equivalence gate-sim handoff; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; exit $$status

# TARGETS
# What sign-off does not measure, on the routed levels and the reports of both levels' full sign-off runs.
targets:
	@status=0; for level in $(LEVELS); do \
	  echo "$$level:"; \
	  $(PYTHON) scripts/floorplan_check.py --level $$level --floorplan-def build/$$level/2_floorplan.def \
	    --layout-def build/$$level/final.def --routed $(CHECK_LEFS) --pending signoff/pending || status=1; \
	done; \
	$(PYTHON) scripts/slvt_share.py --chan-def build/hlb_chan/final.def --top-def build/hlb_top/final.def \
	  $(CHECK_LEFS) --pending signoff/pending || status=1; \
	$(PYTHON) scripts/ir_sum.py --chan-report build/signoff/hlb_chan/report.json \
	  --top-report build/signoff/hlb_top/report.json --pending signoff/pending || status=1; \
	exit $$status

# UNIT TESTBENCHES AND PROTOCOL MODELS
unit-benches:
	tests/steer/run.sh +seed=1
	tests/bgq/run.sh
	tests/chan/run.sh
	tests/tag_reset/run.sh
	tests/tag_reset/run.sh --bad
	bash tests/floorplan_check_bad.sh
	bash tests/targets/run.sh
	bash tests/gds/run.sh
	bash tests/formal/reset_bypass/run.sh
	tests/stamps/run.sh
	$(MAKE) --no-print-directory flat-bad
	$(MAKE) --no-print-directory stage-cells-bad

# TOP BENCH BEYOND THE SIGN-OFF LIST
# The model's self-test, then the top bench's runs that its patches in tests/top/patches add
top-benches:
	$(PYTHON) -m model.selftest
	tests/top/run.sh

model:
	bash model/murphi/run.sh

# RTL COVERAGE
# Line and branch coverage of the RTL over the top-level bench's runs, then the measurement's bad inputs.
coverage:
	tests/coverage/run.sh

early: synth
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/synth.v --out build/signoff-early-$$level || status=1; \
	done; exit $$status
