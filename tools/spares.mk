# RELEASE 1.3: THE 130 MHZ PART WITH SPARE CELLS
# usbl_chip_130-spares is the grade laid out again with spare clusters, in
# folders of its own under build/g130s: its own synthesis of the same
# sources, the grade's stages with SPARE_CELLS=1, and the grade's targets
# with their folders and configuration moved there.
G130S_DIR := build/g130s
G130S_CONFIG := signoff/usbl_chip_130_spares.toml
G130S_LAYOUT := $(G130S_DIR)/layout
G130S_SIGNOFF_OUT := build/signoff/usbl_chip_130-spares
G130S_EARLY_OUT ?= $(G130S_DIR)/signoff_early
G130S_OVERRIDES = SPARE_CELLS=1 SRAM_CLOCK_TRIM_EXTRACTED=1 G130_DIR=$(G130S_DIR) G130_SYNTH_DIR=$(G130S_DIR)/synth \
  G130_SYNTH=$(G130S_DIR)/synth/chip/usbl_chip.v G130_LAYOUT=$(G130S_LAYOUT) G130_CONFIG=$(G130S_CONFIG) \
  G130_SIGNOFF_OUT=$(G130S_SIGNOFF_OUT) G130_BENCH_OUT=$(G130S_DIR)/signoff_bench \
  G130_EARLY_OUT=$(G130S_EARLY_OUT) G130_VIEWS_DIR=build/views_130s

G130S_TARGETS := synth place cts route gds picture timing-report path-families signoff-run bench early \
  equivalence equivalence-placed own-checks simulations sram-clock-report checks-bad-input crosstalk
.PHONY: $(addprefix g130s-,$(G130S_TARGETS))
$(addprefix g130s-,$(G130S_TARGETS)): g130s-%:
	$(MAKE) --no-print-directory g130-$* $(G130S_OVERRIDES)

# SPARE REPORT
# Spare cells by type, cluster and clock, their ties and scan chains, and the
# largest distance from any standard-cell site to a complete cluster, on the
# placed and on the final database, each against the list that placement
# wrote. The final database's list goes with the hand-off views.
G130S_CHECKS_DIR := $(G130S_DIR)/checks
G130S_SPARE_LIST := $(G130S_LAYOUT)/spare_cells.txt
G130S_SPARE_CHECK = $(call run_check,CHECK_DB=$(1) SPARE_LIST=$(G130S_SPARE_LIST) SCAN_CHAINS=$(G130S_LAYOUT)/scan_chains.txt \
  SPARE_LIST_OUT=$(2) $(CHECK_PNR) scripts/spare_report.tcl,$(3),Spare cells)

.PHONY: g130s-spare-report g130s-spare-report-placed g130s-spare-report-final g130s-spare-report-bad-input
g130s-spare-report: g130s-spare-report-placed g130s-spare-report-final

g130s-spare-report-placed: g130s-place
	@$(call G130S_SPARE_CHECK,$(G130S_LAYOUT)/5_place.odb,,$(G130S_CHECKS_DIR)/spares_placed.log)

g130s-spare-report-final: g130s-gds
	@$(call G130S_SPARE_CHECK,$(G130S_LAYOUT)/8_final.odb,$(G130S_LAYOUT)/spare_cells_final.txt,$(G130S_CHECKS_DIR)/spares_final.log)

# The first south channel cluster removed from the final database must fail
# the report, by the list and by the distance of the channel's sites.
g130s-spare-report-bad-input: g130s-gds
	@mkdir -p $(G130S_CHECKS_DIR)/bad_input
	@CHECK_DB=$(G130S_LAYOUT)/8_final.odb SPARE_LIST=$(G130S_SPARE_LIST) BAD_DB=$(G130S_CHECKS_DIR)/bad_input/spares.odb \
	  $(CHECK_PNR) tests/cases/bad_layout/spare_cluster_removed.tcl > $(G130S_CHECKS_DIR)/bad_input/spares_edit.log 2>&1
	@$(MAKE) --no-print-directory spare-report-expect-fail CHECKS_DIR=$(G130S_CHECKS_DIR) \
	  SPARE_BAD_DB=$(G130S_CHECKS_DIR)/bad_input/spares.odb

.PHONY: spare-report-expect-fail
spare-report-expect-fail:
	@$(call expect_fail,CHECK_DB=$(SPARE_BAD_DB) SPARE_LIST=$(G130S_SPARE_LIST) $(CHECK_PNR) scripts/spare_report.tcl,spares,^  spare_[0-9]+_.* removed$$)
	@grep -E -q '^  the site at .* from the nearest complete cluster$$' $(BAD_DIR)/spares.log \
	  || { echo "spares: the distance row is missing"; exit 1; }

# TIMING AT 117.5 MHZ
# Release 1.3's layout timed with the 117.5 MHz part's limits and constraints,
# for the die that serves both parts.
G130S_117_CONFIG := signoff/usbl_chip_130_spares_117.toml
G130S_117_OUT := build/signoff/usbl_chip_130-spares-117
.PHONY: g130s-timing-117
g130s-timing-117: g130s-gds
	signoff run $(G130S_117_CONFIG) --only timing --out $(G130S_117_OUT)

# SIGN-OFF
# The grade's sign-off and own checks on release 1.3's layout, then the
# spare report, its bad input and the 117.5 MHz timing run
# The sign-off command ends open or failed on the top_layer item, so the
# release's own reports run whatever the grade's part returns.
.PHONY: g130s-signoff g130s-signoff-grade
g130s-signoff: g130s-gds
	$(MAKE) --no-print-directory -k g130s-signoff-grade g130s-spare-report g130s-spare-report-bad-input g130s-timing-117

g130s-signoff-grade: g130s-gds
	$(MAKE) --no-print-directory g130-signoff $(G130S_OVERRIDES)

# HAND-OFF VIEWS
# make views RELEASE=1.3: the grade's views of release 1.3's layout and the
# spare list of its final database
views-1.3: g130s-spare-report-final
	$(MAKE) --no-print-directory views-1.2 $(G130S_OVERRIDES)
	cp $(G130S_LAYOUT)/spare_cells_final.txt build/views_130s/spare_cells.txt

# SPARE MAP
# The core of the final layout with every spare cell marked
.PHONY: g130s-spare-map
g130s-spare-map: $(G130S_DIR)/spare_map.png
$(G130S_DIR)/spare_map.png: $(G130S_LAYOUT)/8_final.def scripts/placement_picture.py
	python3 scripts/placement_picture.py $< $@ --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --area 365 366 2396 2397 --highlight 'spare_*' --scale 0.4 --marker 3
