# EQUIVALENCE
# eqcheck-synth proves the synthesized netlist against the RTL, register by
# register. eqcheck-netlist proves a later netlist (EQ_NETLIST), with scan_en
# held low and the scan outputs taken off both designs.
EQ_DIR ?= $(SYNTH_RUN)/eqcheck
EQ_NETLIST ?=
EQ_FREE_REGISTERS ?=
EQ_CONFIG := $(if $(TAPS),--config $(SYNTH_RUN)/taps_config.sv)

.PHONY: eqcheck-synth eqcheck-netlist eqcheck-bad-input eqcheck-netlist-bad-input equivalence-placed

eqcheck-synth: $(SYNTH_NETLIST)
	tools/eqcheck.sh --run $(EQ_DIR)/synth --netlist $(SYNTH_NETLIST) --hints $(SYNTH_RUN)/hints \
	  $(EQ_CONFIG) -- $(SYNTH_FILES)

# EQ_FREE_REGISTERS=1 matches registers by behaviour, for a layout step that
# clones or merges them.
eqcheck-netlist: $(SYNTH_NETLIST)
	@test -n "$(EQ_NETLIST)" || { echo "eqcheck-netlist: give EQ_NETLIST"; exit 1; }
	tools/eqcheck.sh --run $(EQ_DIR)/netlist --netlist $(EQ_NETLIST) --hints $(SYNTH_RUN)/hints \
	  --scan $(if $(EQ_FREE_REGISTERS),--free-registers) $(EQ_CONFIG) -- $(SYNTH_FILES)

eqcheck-bad-input: $(SYNTH_NETLIST)
	tools/eqcheck_bad_input.sh $(SYNTH_NETLIST) $(SYNTH_RUN)/hints $(EQ_DIR)/bad_input -- $(SYNTH_FILES)

eqcheck-netlist-bad-input: $(SYNTH_NETLIST)
	@test -n "$(EQ_NETLIST)" || { echo "eqcheck-netlist-bad-input: give EQ_NETLIST"; exit 1; }
	tools/eqcheck_bad_input.sh $(EQ_NETLIST) $(SYNTH_RUN)/hints $(EQ_DIR)/netlist_bad_input \
	  --scan $(if $(EQ_FREE_REGISTERS),--free-registers) $(EQ_CONFIG) -- $(SYNTH_FILES)

# The placed netlist against the RTL, as CI runs it
equivalence-placed: $(BUILD_DIR)/5_place.v
	$(MAKE) eqcheck-netlist EQ_NETLIST=$(BUILD_DIR)/5_place.v EQ_FREE_REGISTERS=1
