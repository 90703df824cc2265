LEVELS = hlb_chan hlb_top
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include flow/hlb_chan/config.mk flow/hlb_top/config.mk
include tools/tools.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_FILES_hlb_chan := $(call design_files,hlb_chan)
RTL_FILES_hlb_top := $(call design_files,hlb_top)
$(foreach level,$(LEVELS),$(eval SYNTH_INPUTS_$(level) = $$(RTL_FILES_$(level)) $$(SYNTH_SDC_$(level)) \
  $(SYNTH_SCRIPT) tools/tools.mk flow/$(level)/config.mk designs/$(level).json))

.PHONY: all synth count check early FORCE $(addprefix synth-,$(LEVELS))
.PRECIOUS: build/%/synth.inputs build/%/synth.v

all: synth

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
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-check-$$level || status=1; \
	done; exit $$status

early: synth
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/synth.v --out build/signoff-early-$$level || status=1; \
	done; exit $$status
