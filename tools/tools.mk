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
