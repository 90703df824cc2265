LEVELS = hlb_chan hlb_top
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include flow/hlb_chan/config.mk flow/hlb_top/config.mk
include tools/tools.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_FILES_hlb_chan := $(call design_files,hlb_chan)
RTL_FILES_hlb_top := $(call design_files,hlb_top)
$(foreach level,$(LEVELS),$(eval SYNTH_INPUTS_$(level) = $$(RTL_FILES_$(level)) $$(SYNTH_SDC_$(level)) \
  $(SYNTH_SCRIPT) tools/tools.mk flow/$(level)/config.mk designs/$(level).json))

.PHONY: all synth place views count check early placed-checks model unit-benches ci FORCE $(addprefix synth-,$(LEVELS))
.PRECIOUS: build/%/synth.inputs build/%/synth.v build/%.inputs

all: place

# LAYOUT STAGES
# Each stage's inputs; a stage redoes only when one of them changes content.
FLOW_COMMON = flow/scan.tcl flow/tracks.tcl flow/place_repair.tcl
STAGE_INPUTS_hlb_chan/2_floorplan = build/hlb_chan/synth.v $(FLOW_COMMON) constraints/hlb_chan_func.sdc \
  $(addprefix flow/hlb_chan/,setup.tcl sizes.tcl floorplan.tcl pdn.tcl scan_settings.tcl)
STAGE_INPUTS_hlb_chan/3_place = build/hlb_chan/2_floorplan.odb $(FLOW_COMMON) constraints/hlb_chan_func.sdc \
  $(addprefix flow/hlb_chan/,setup.tcl place.tcl scan_settings.tcl)
STAGE_INPUTS_hlb_chan/views = build/hlb_chan/3_place.odb constraints/hlb_chan_func.sdc flow/hlb_chan/views.tcl
STAGE_INPUTS_hlb_top/2_floorplan = build/hlb_top/synth.v build/hlb_chan/views.done $(FLOW_COMMON) constraints/hlb_top_func.sdc \
  $(addprefix flow/hlb_top/,setup.tcl sizes.tcl floorplan.tcl pdn.tcl scan_settings.tcl)
STAGE_INPUTS_hlb_top/3_place = build/hlb_top/2_floorplan.odb $(FLOW_COMMON) constraints/hlb_top_func.sdc \
  $(addprefix flow/hlb_top/,setup.tcl place.tcl scan_settings.tcl)

build/hlb_chan/2_floorplan.inputs: build/hlb_chan/synth.v
build/hlb_chan/3_place.inputs: build/hlb_chan/2_floorplan.odb
build/hlb_chan/views.inputs: build/hlb_chan/3_place.odb
build/hlb_top/2_floorplan.inputs: build/hlb_top/synth.v build/hlb_chan/views.done
build/hlb_top/3_place.inputs: build/hlb_top/2_floorplan.odb

place: build/hlb_chan/3_place.odb build/hlb_top/3_place.odb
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
# Sources only, while the layout stages are not in place. Every level runs, and any failure fails.
check: synth
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff-check-$$level || status=1; \
	done; exit $$status

# CONTINUOUS INTEGRATION
ci: unit-benches check placed-checks

# PLACED LEVELS
# Constraints and taps of each placed level, the floorplan and scan targets, and the top's cuts.
PLATFORM_LEF = $(PLATFORM_DIR)/lef
CHECK_LEFS = --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --lef build/hlb_chan/hlb_chan.lef
placed-checks: place
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/3_place.def --out build/signoff-early-placed-$$level || status=1; \
	  $(PYTHON) scripts/floorplan_check.py --level $$level --floorplan-def build/$$level/2_floorplan.def \
	    --placed-def build/$$level/3_place.def $(CHECK_LEFS) --pending signoff/pending || status=1; \
	done; \
	$(PYTHON) scripts/cut_count.py --def build/hlb_top/3_place.def --sizes flow/hlb_top/sizes.tcl \
	  --lef build/hlb_chan/hlb_chan.lef --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --pending signoff/pending || status=1; \
	exit $$status

# UNIT TESTBENCHES AND PROTOCOL MODELS
unit-benches:
	tests/steer/run.sh +seed=1
	tests/bgq/run.sh
	bash tests/floorplan_check_bad.sh

model:
	bash model/murphi/run.sh

early: synth
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/synth.v --out build/signoff-early-$$level || status=1; \
	done; exit $$status
