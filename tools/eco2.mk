# RELEASE 1.4: THE FUNCTIONAL REPAIR OF BOTH PARTS
# Both parts are laid out again from the repaired sources that eco2-sources
# writes: the 117.5 MHz part with release 1.0's flow at 8.51 ns in
# build/eco2, the 130 MHz part with release 1.3's flow, spare clusters
# included, at 7.69 ns in build/g130s_eco1. Each reuses the grade's targets
# with its folders, sources, period and configuration moved; the earlier
# releases' folders are not touched.
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO2_CONFIG := signoff/usbl_chip_eco2.toml
ECO2_SIGNOFF_OUT := build/signoff/usbl_chip-eco2
G130S_ECO1_DIR := build/g130s_eco1
G130S_ECO1_CONFIG := signoff/usbl_chip_130_spares_eco1.toml
G130S_ECO1_SIGNOFF_OUT := build/signoff/usbl_chip_130-spares-eco1
ECO2_EARLY_OUT ?= $(ECO2_DIR)/signoff_early
G130S_ECO1_EARLY_OUT ?= $(G130S_ECO1_DIR)/signoff_early

# The 117.5 MHz part's runs get no period or SRAM clock settings at all,
# since an empty setting in the environment would replace the constraints'
# own period.
ECO2_OVERRIDES = G130_VARS='SCAN_END_KNOWN=1 SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_FILES="$(ECO2_RTL)" BUILD_DIR=$(ECO2_DIR)/layout \
  NETLIST=$(ECO2_DIR)/synth/chip/usbl_chip.v' ECO1_RTL="$(ECO2_RTL)" G130_DIR=$(ECO2_DIR) \
  G130_SYNTH_DIR=$(ECO2_DIR)/synth G130_SYNTH=$(ECO2_DIR)/synth/chip/usbl_chip.v G130_LAYOUT=$(ECO2_DIR)/layout \
  G130_CONFIG=$(ECO2_CONFIG) G130_SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) G130_BENCH_OUT=$(ECO2_DIR)/signoff_bench \
  G130_EARLY_OUT=$(ECO2_EARLY_OUT) G130_VIEWS_DIR=build/views_eco2 G130_FINAL=$(ECO2_DIR)/ring/9_ring
G130S_ECO1_OVERRIDES = ECO1_RTL="$(ECO2_RTL)" SPARE_CELLS=1 SRAM_CLOCK_TRIM_EXTRACTED=1 SCAN_END_KNOWN=1 G130_DIR=$(G130S_ECO1_DIR) \
  G130_SYNTH_DIR=$(G130S_ECO1_DIR)/synth G130_SYNTH=$(G130S_ECO1_DIR)/synth/chip/usbl_chip.v \
  G130_LAYOUT=$(G130S_ECO1_DIR)/layout G130_CONFIG=$(G130S_ECO1_CONFIG) G130_SIGNOFF_OUT=$(G130S_ECO1_SIGNOFF_OUT) \
  G130_BENCH_OUT=$(G130S_ECO1_DIR)/signoff_bench G130_EARLY_OUT=$(G130S_ECO1_EARLY_OUT) \
  G130_VIEWS_DIR=build/views_g130s_eco1 G130_FINAL=$(G130S_ECO1_DIR)/ring/9_ring

# STAGES
# eco2-place, g130s-eco1-gds and so on. The own checks are the part's own:
# the 130 MHz part keeps its SRAM clock report, the 117.5 MHz part has none.
ECO2_STAGES := synth place place-def cts route gds picture timing-report path-families signoff-run bench early \
  equivalence equivalence-placed simulations crosstalk
.PHONY: $(addprefix eco2-,$(ECO2_STAGES)) $(addprefix g130s-eco1-,$(ECO2_STAGES) own-checks sram-clock-report)
$(addprefix eco2-,$(ECO2_STAGES)): eco2-%: eco2-sources
	$(MAKE) --no-print-directory g130-$* $(ECO2_OVERRIDES)

$(addprefix g130s-eco1-,$(ECO2_STAGES) own-checks sram-clock-report): g130s-eco1-%: eco2-sources
	$(MAKE) --no-print-directory g130-$* $(G130S_ECO1_OVERRIDES)

.PHONY: eco2-own-checks eco2-part-checks
eco2-own-checks: eco2-simulations
	$(MAKE) --no-print-directory eco2-part-checks $(ECO2_OVERRIDES)
	python3 scripts/check_wire_layers.py $(ECO2_DIR)/ring/9_ring.def
	python3 scripts/clock_gating.py $(ECO2_DIR)/layout/8_final.v

# Run with the overrides, so that the grade's variables name build/eco2 and
# the stages' settings, and so their stamps, stay as the part was built.
.PHONY: eco2-part-views
eco2-part-checks:
	$(MAKE) --no-print-directory -k checks spi-output-hold $(G130_CHECK_VARS)

eco2-part-views:
	$(MAKE) --no-print-directory views-1.0 $(G130_VARS) VIEWS_DIR=build/views_eco2 VIEWS_LAYOUT=$(G130_FINAL)

# SPARE REPORT
# Release 1.3's spare report on the 130 MHz part's new placed and final
# databases, against the spare list that its placement wrote
G130S_ECO1_LAYOUT := $(G130S_ECO1_DIR)/layout
G130S_ECO1_SPARE_CHECK = $(call run_check,CHECK_DB=$(1) SPARE_LIST=$(G130S_ECO1_LAYOUT)/spare_cells.txt \
  SCAN_CHAINS=$(G130S_ECO1_LAYOUT)/scan_chains.txt SPARE_LIST_OUT=$(2) $(CHECK_PNR) scripts/spare_report.tcl,$(3),Spare cells)
.PHONY: g130s-eco1-spare-report g130s-eco1-spare-report-placed
g130s-eco1-spare-report: g130s-eco1-spare-report-placed g130s-eco1-ring
	@$(call G130S_ECO1_SPARE_CHECK,$(G130S_ECO1_DIR)/ring/9_ring.odb,$(abspath $(G130S_ECO1_LAYOUT))/spare_cells_final.txt,$(G130S_ECO1_DIR)/checks/spares_final.log)

g130s-eco1-spare-report-placed: g130s-eco1-place
	@mkdir -p $(G130S_ECO1_DIR)/checks
	@$(call G130S_ECO1_SPARE_CHECK,$(G130S_ECO1_LAYOUT)/5_place.odb,,$(G130S_ECO1_DIR)/checks/spares_placed.log)

# TIMING AT 117.5 MHZ
# The 130 MHz part's die also runs from a 117.5 MHz board clock.
G130S_ECO1_117_CONFIG := signoff/usbl_chip_130_spares_eco1_117.toml
.PHONY: g130s-eco1-timing-117
g130s-eco1-timing-117: g130s-eco1-ring
	signoff run $(G130S_ECO1_117_CONFIG) --only timing --out build/signoff/usbl_chip_130-spares-eco1-117

# SIGN-OFF
# Each part's whole sign-off, its own checks, the equivalence of its final
# netlist with the repaired RTL, and its final timing report. The own checks
# read the SPEF and activity of the sign-off run, which runs first.
.PHONY: eco2-signoff g130s-eco1-signoff
eco2-signoff: eco2-ring
	$(MAKE) --no-print-directory -k eco2-signoff-run eco2-own-checks eco2-timing-report eco2-equivalence eco2-ring-checks

g130s-eco1-signoff: g130s-eco1-ring
	$(MAKE) --no-print-directory -k g130s-eco1-signoff-run g130s-eco1-own-checks g130s-eco1-timing-report \
	  g130s-eco1-equivalence g130s-eco1-spare-report g130s-eco1-timing-117 g130s-eco1-ring-checks

# The sign-off and the own checks read the final database, after the ring
# space ECO.
eco2-signoff-run eco2-own-checks: eco2-ring
g130s-eco1-signoff-run g130s-eco1-own-checks: g130s-eco1-ring

# HAND-OFF VIEWS
# make views RELEASE=1.4: both parts' views, with the 130 MHz part's spare list
.PHONY: views-1.4
views-1.4: eco2-ring g130s-eco1-spare-report
	$(MAKE) --no-print-directory eco2-part-views $(ECO2_OVERRIDES)
	$(MAKE) --no-print-directory views-1.2 $(G130S_ECO1_OVERRIDES) G130_PERIOD=$(G130_PERIOD)
	cp $(G130S_ECO1_LAYOUT)/spare_cells_final.txt build/views_g130s_eco1/spare_cells.txt

# SPARE MAP
# The 130 MHz part's core with every spare cell marked
.PHONY: g130s-eco1-spare-map
g130s-eco1-spare-map: $(G130S_ECO1_DIR)/spare_map.png
$(G130S_ECO1_DIR)/spare_map.png: $(G130S_ECO1_LAYOUT)/8_final.def scripts/placement_picture.py
	python3 scripts/placement_picture.py $< $@ --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --area 365 366 2396 2397 --highlight 'spare_*' --scale 0.4 --marker 3
