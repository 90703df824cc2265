EQ = eqcheck
EQ_THREADS = 4
EQ_WALL_S = 3600
EQ_VERSION := $(shell $(EQ) --version 2>/dev/null)

# The checker refuses a path through a symbolic link, so it works below the real build folder.
EQ_DIR := $(shell readlink -f build)/equivalence
EQ_NETLIST_hlb_chan ?= build/hlb_chan/final.v
EQ_NETLIST_hlb_top ?= build/hlb_top/final.v
EQ_JOB = tools/eqcheck/job.yaml.in

# LIBRARIES
# Every threshold voltage that layout may swap in, and the register file's Liberty at the top.
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
EQ_LIBS_hlb_chan = $(EQ_LIBS)
EQ_LIBS_hlb_top = $(EQ_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQ_COMMA := ,
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
eq_yaml_list = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach item,$(1),'$(item)')))

# Fill, tap and decap cells carry no logic and have no Liberty cell. The copy refuses any of them that is connected.
EQ_PHYSICAL_CELLS = FILLER* TAPCELL* DECAP*

# Exit code of the checker that passes. The bad-input run expects 1 (not equivalent).
EQ_EXPECT_EXIT = 0
EQ_SWAP_hlb_chan =
EQ_SWAP_hlb_top =

.PHONY: equivalence-bad $(addprefix equivalence-,$(LEVELS))

# The last netlist of each level: the partition's final stage, the top's ECO.
equivalence-hlb_chan: build/hlb_chan/6_final.odb
equivalence-hlb_top: build/hlb_top/7_eco.odb
$(addprefix equivalence-,$(LEVELS)): equivalence-%: FORCE
	@test -n "$(EQ_VERSION)" || { echo "equivalence tool $(EQ) not found"; exit 1; }
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis tool $(SYNTH) not found"; exit 1; }
	@test -s $(EQ_NETLIST_$*) || { echo "no netlist $(EQ_NETLIST_$*)"; exit 1; }
	rm -rf $(EQ_DIR)/$*
	mkdir -p $(EQ_DIR)/$*/in

# NETLIST COPY
# Layout may write a new netlist during the run, so the proof takes a copy.
	cp $(EQ_NETLIST_$*) $(EQ_DIR)/$*/layout.v
	sha256sum $(EQ_NETLIST_$*) $(EQ_DIR)/$*/layout.v
	$(PYTHON) scripts/eq/netlist_copy.py --in $(EQ_DIR)/$*/layout.v --out $(EQ_DIR)/$*/in/net.v --top $* \
	  $(addprefix --drop-cell ,$(EQ_PHYSICAL_CELLS)) --port-to-wire scan_out $(EQ_SWAP_$*)

# STAGES
# A synthesis run of its own writes the inner stages that guide the search. Its netlist is not compared.
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) $(SYNTH_SCRIPT) top $* out $(EQ_DIR)/$*/synth.v reports $(EQ_DIR)/$*/reports \
	  sdc $(SYNTH_SDC_$*) files "$(RTL_FILES_$*)" blackbox "$(SYNTH_BLACKBOX_$*)" threads $(EQ_THREADS) \
	  stages $(EQ_DIR)/$*/in/stages > $(EQ_DIR)/$*/synth.log 2>&1 || { tail -20 $(EQ_DIR)/$*/synth.log; exit 1; }
	@test -s $(EQ_DIR)/$*/in/stages/ladder.txt || { echo "synthesis wrote no stages into $(EQ_DIR)/$*/in/stages"; exit 1; }

# REFERENCE
# The RTL ties scan_out low, so the port leaves the reference, as it leaves the copy.
	$(SYNTH) ref --top $* $(addprefix --lib ,$(EQ_LIBS_$*)) $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$*)) \
	  --remove-port scan_out --findings $(EQ_DIR)/$*/findings.txt --threads $(EQ_THREADS) \
	  -o $(EQ_DIR)/$*/in/ref.v $(RTL_FILES_$*) > $(EQ_DIR)/$*/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$*/ref.log; exit 1; }
	@test -f $(EQ_DIR)/$*/findings.txt && ! grep '^stop' $(EQ_DIR)/$*/findings.txt

# PROOF
	sed -e "s|@TOP@|$*|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL_S@|$(EQ_WALL_S)|" \
	  -e "s|@LIBS@|$(call eq_yaml_list,$(EQ_LIBS_$*))|" $(EQ_JOB) > $(EQ_DIR)/$*/job.yaml
	@cd $(EQ_DIR)/$* && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict:' run.log || tail -5 run.log; \
	  test $$status -eq $(EQ_EXPECT_EXIT) || { echo "$*: checker exit $$status, expected $(EQ_EXPECT_EXIT)"; exit 1; }

# BAD INPUT
# The first XOR2 of the partition's copy becomes an XNOR2, and the proof has to find the difference.
equivalence-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-hlb_chan EQ_DIR=$(EQ_DIR)/bad EQ_EXPECT_EXIT=1 \
	  EQ_SWAP_hlb_chan="--swap-first XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R"
