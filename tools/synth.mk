# SYNTHESIS
# Sources and constraints come from design.json unless SYNTH_FILES and
# SYNTH_SDC are given. TAPS binds the core's tap count for a trial only: the
# RTL default is what ships, and a trial writes into its own folder.
SYNTH_TOP := usbl_chip
SYNTH_DIR ?= build/synth
TAPS ?=
SYNTH_RUN := $(SYNTH_DIR)/$(if $(TAPS),taps$(TAPS),chip)
SYNTH_NETLIST := $(SYNTH_RUN)/$(SYNTH_TOP).v
SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_SDC ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])' 2>/dev/null)

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBERTY := \
  $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SYNTH_MACRO_LIBERTY := \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-check-inputs FORCE
FORCE:

synth: $(SYNTH_RUN)/cell_count.txt

synth-check-inputs:
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: no sources (design.json or SYNTH_FILES)"; exit 1; }
	@test -n "$(SYNTH_SDC)" || { echo "synthesis: no constraints (design.json or SYNTH_SDC)"; exit 1; }

# The stamp changes only when the content of an input changes, so a touched
# but unchanged file does not start a new synthesis.
$(SYNTH_RUN)/inputs.sha256: synth-check-inputs FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "TAPS=$(TAPS)$(if $(PERIOD_SETTINGS), $(PERIOD_SETTINGS))"; \
	   sha256sum tools/synth.tcl $(SYNTH_SDC) $(SYNTH_FILES) $(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_RUN)/inputs.sha256
	rm -rf $@ $(SYNTH_RUN)/hints
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_TAPS="$(TAPS)" \
	  gatesyn tools/synth.tcl $(SYNTH_RUN) $(SYNTH_SDC) > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_RUN)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_RUN)/synth.log

# A constraint that fails or names nothing is only a warning in synthesis, so
# these are listed after every run.
	@grep "SDC-002" $(SYNTH_RUN)/synth.log || true

$(SYNTH_RUN)/cell_count.txt: $(SYNTH_NETLIST) scripts/cell_count.py
	python3 scripts/cell_count.py --top $(SYNTH_TOP) \
	  $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --macro-lib ,$(SYNTH_MACRO_LIBERTY)) \
	  --json $(SYNTH_RUN)/cell_count.json $< > $@.new
	mv $@.new $@
	@sed -n '/^logic_cells/,/^buffer_area/p' $@
