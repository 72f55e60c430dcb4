# USBL chip: synthesis, layout, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD_DIR ?= build/layout
THREADS ?= 8
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src

# CORE PERIOD
# Empty for the 117.5 MHz part, whose constraints hold its own period. The
# 130 MHz grade gives 7.69 for both, and every recipe of its runs then reads
# them from the environment, as the constraints do. Stage stamps record them.
CORE_PERIOD_NS ?=
CORE_BOUND_NS ?=
PERIOD_SETTINGS := $(if $(CORE_PERIOD_NS),CORE_PERIOD_NS=$(CORE_PERIOD_NS) CORE_BOUND_NS=$(CORE_BOUND_NS))
ifneq ($(CORE_PERIOD_NS),)
export CORE_PERIOD_NS CORE_BOUND_NS
endif

# EARLY SRAM CLOCK
# The offset by which the clock tree stage clocks each SRAM ahead of its
# capture registers, empty where the tree leaves the SRAMs as built.
SRAM_CLOCK_EARLY_NS ?=
ifneq ($(SRAM_CLOCK_EARLY_NS),)
export SRAM_CLOCK_EARLY_NS
endif
# 1 where the ECO stage's trim takes its skew bound from the extracted
# latencies (release 1.3), empty for release 1.2's rule
SRAM_CLOCK_TRIM_EXTRACTED ?=
ifneq ($(SRAM_CLOCK_TRIM_EXTRACTED),)
export SRAM_CLOCK_TRIM_EXTRACTED
endif

# SPARE CELLS
# 1 where the placement stage lays spare clusters on the grid (release 1.3)
SPARE_CELLS ?=
ifneq ($(SPARE_CELLS),)
export SPARE_CELLS
endif

# SCAN CHAIN ENDS
# 1 where no strip of a chain ends on a register loaded straight from an
# SRAM output (release 1.4)
SCAN_END_KNOWN ?=
ifneq ($(SCAN_END_KNOWN),)
export SCAN_END_KNOWN
endif

include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/checks.mk
include tools/sram_clock.mk
include tools/shift_sim.mk
include tools/reset_sim.mk
include tools/eco.mk
include tools/grade.mk
include tools/spares.mk
include tools/eco2.mk
include tools/ring.mk

SIGNOFF_CONFIG := signoff/usbl_chip.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: all model-test cases bench early signoff-run own-checks signoff views ci clean

all: gds picture

# MODEL
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# BENCH
# The sign-off command runs every bench run on the RTL; lock compares the
# locked limits.
# Partial runs keep their own folder, since a run empties its folder and
# the whole run's SPEF and activity feed the own checks.
BENCH_OUT ?= build/signoff_bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BENCH_OUT)

# BENCH BAD INPUTS
# The runs written for the second plan review's cases, each on an RTL copy
# with the fault of its case: a host write to history granted inside a job
# (hostwrite), no per-chip carrier step (doppler), and a host request that
# waits for a Kalman update while a new frame may replace it (hostwrite).
# The SPI hold check gets spi_miso straight from the shift register, without
# its output latch, so each bit changes at the host's sampling edge
# (registers). Each must end in BENCH FAIL with the given message.
BENCH_BAD := bench-bad-host-during-job bench-bad-no-chip-step bench-bad-replaced-request bench-bad-spi-hold
.PHONY: bench-bad-input $(BENCH_BAD)
bench-bad-input: $(BENCH_BAD)

bench-bad-host-during-job:
	scripts/bench_bad_input.sh host_during_job hostwrite "neither the write" \
	  rtl/history.v 's/assign bank_free = (state == STATE_IDLE) | (state == STATE_KALMAN);/assign bank_free = (state != STATE_LOOP);/'

bench-bad-no-chip-step:
	scripts/bench_bad_input.sh no_chip_step doppler "BENCH FAIL .*entry at 20(00|28) read" \
	  rtl/history.v 's/state_read_data\[31:0\] + state_read_data\[63:32\]}/state_read_data[31:0]}/'

bench-bad-replaced-request:
	scripts/bench_bad_input.sh replaced_request hostwrite "BENCH FAIL .*entry at 2068 read" \
	  rtl/control.v 's/ \& ~state_host_request \& ~history_host_request;/ \& ~history_host_request;/' \
	  rtl/state_store.v 's/assign host_grant = host_request \& ~host_pending \& ~held \& ~engine_request;/assign host_grant = host_request \& ~host_pending \& ~held \& ~engine_request \& (owner == OWNER_KALMAN);/'

bench-bad-spi-hold:
	scripts/bench_bad_input.sh spi_hold registers "BENCH FAIL .*spi_miso changes within 2 ns after edge" \
	  rtl/spi_slave.v 's/\.q(spi_miso)/.q()/; s/^  assign spi_miso_en = ~spi_cs_n;/  assign spi_miso = miso_shift[31];\n&/'

# The committed cases must be what the model writes.
.PHONY: cases-check
cases-check:
	rm -rf build/cases_check
	python3 model/make_cases.py --out build/cases_check > /dev/null
	diff -r build/cases_check tests/cases/ -x bad_layout -q

# EARLY SIGN-OFF
# Constraints and their limits on the placed design, every mode and corner.
early: $(BUILD_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.def --out build/signoff_early

$(BUILD_DIR)/5_place.def: $(BUILD_DIR)/5_place.odb
	echo 'read_db $(abspath $<); write_def $(abspath $@)' > $(BUILD_DIR)/5_place_def.tcl
	$(PNR) $(BUILD_DIR)/5_place_def.tcl > $(BUILD_DIR)/5_place_def.log 2>&1

# SIGN-OFF
# The whole chip from a clean checkout: synthesis, layout, GDS, then the
# sign-off command and the project's own checks of the targets it does not
# measure, for release 1.0 and then for the release 1.1 ECO.
SIGNOFF_FLAGS ?=
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# The clock and IR checks take the parasitics that the sign-off run
# extracted, so they run after it.
SIGNOFF_SPEF := $(SIGNOFF_OUT)/usbl_chip/parasitics
own-checks: gds
	$(MAKE) shift-sim reset-sim checks check-wire-layers spi-output-hold clock-gating \
	  SHIFT_DB=$(BUILD_DIR)/8_final.odb CLOCK_DB=$(BUILD_DIR)/8_final.odb \
	  HOLD_DB=$(BUILD_DIR)/8_final.odb IR_DB=$(BUILD_DIR)/8_final.odb \
	  SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  SPEF_TYPICAL=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef

# WHOLE SIGN-OFF
# Releases 1.0, 1.1 and 1.4's 117.5 MHz part, release 1.2, and release 1.3
# and 1.4's 130 MHz part run side by side in three lanes, each one step
# after the other. Each release 1.4 part follows the release whose database
# its frozen check starts from. The patched sources of releases 1.1 to 1.4
# are written first. Release 1.0's final database and its extraction are
# built first in their lane, since the SRAM clock report's bad input reads
# them.
SIGNOFF_LANES := signoff-lane-1.0 signoff-lane-1.2 signoff-lane-1.3
.PHONY: $(SIGNOFF_LANES)
signoff:
	$(MAKE) --no-print-directory eco1-sources eco2-sources
	$(MAKE) --no-print-directory -j3 -k $(SIGNOFF_LANES)

signoff-lane-1.0:
	$(MAKE) --no-print-directory -j1 gds $(BUILD_DIR)/8_final_slow.spef
	$(MAKE) --no-print-directory -j1 -k signoff-run own-checks timing-report eco1-signoff eco2-signoff

signoff-lane-1.2:
	$(MAKE) --no-print-directory -j1 g130-signoff

signoff-lane-1.3:
	$(MAKE) --no-print-directory -j1 -k g130s-signoff g130s-eco1-signoff

# WIRE LAYERS
# Sign-off's top_layer item also counts the pad cells' and bond pads' own
# shapes on the top metals, so the routed wires are held to Metal5 here.
.PHONY: check-wire-layers check-wire-layers-bad-input
check-wire-layers: $(BUILD_DIR)/8_final.def
	python3 scripts/check_wire_layers.py $<

check-wire-layers-bad-input:
	! python3 scripts/check_wire_layers.py tests/cases/bad_layout/top_metal_wire.def

# CLOCK GATING
# Share of registers behind a clock gate, per unit of the routed netlist.
.PHONY: clock-gating clock-gating-bad-input
clock-gating:
	python3 scripts/clock_gating.py $(BUILD_DIR)/8_final.v

clock-gating-bad-input:
	! python3 scripts/clock_gating.py tests/cases/bad_layout/clock_pin_missing.v

# FEED POINTS
# The supply feed points of the sign-off configuration, one at each core
# supply pad, printed from the grid stage.
.PHONY: power-sources
power-sources: $(BUILD_DIR)/4_pdn.odb
	CHECK_DB=$(abspath $<) $(PNR) scripts/power_sources.tcl | grep '^sources'

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the routed chip.
# RELEASE=1.1 gives release 1.1's, from the ECO's layout (eco1-views).
RELEASE ?= 1.0
VIEWS_DIR ?= build/views
# The final database's DEF without its extension, with the GDS beside it
VIEWS_LAYOUT ?= $(BUILD_DIR)/8_final
.PHONY: views-1.0 views-1.1 views-1.2 views-1.3
views: views-$(RELEASE)

views-1.1: eco1-views

views-1.0: gds $(foreach corner,slow typ fast,$(BUILD_DIR)/8_final_$(corner).spef)
	mkdir -p $(VIEWS_DIR)
	cp $(dir $(VIEWS_LAYOUT))usbl_chip.gds $(VIEWS_LAYOUT).def $(BUILD_DIR)/scan_chains.txt $(VIEWS_DIR)/
	cp $(BUILD_DIR)/8_final.v $(VIEWS_DIR)/usbl_chip.v
	cp constraints/*.sdc $(VIEWS_DIR)/
	for corner in slow typ fast; do \
	  $(PNR_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_CORNER=$$corner \
	    $(PNR) -log $(VIEWS_DIR)/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

# EXTRA RULES AND STRICT ANTENNA DECK
# Both run outside make signoff, on one core for 40 to 60 minutes each, on
# the GDS of RELEASE. The extra rules run from a copy of the release's
# configuration with extra_rules = true. The strict deck is the kit's
# antenna deck, changed at run time to count no diffusion that only a higher
# metal joins, and so also finds the output pads' inputs, whose LEF pins
# carry no antenna values. Releases 1.1 and 1.4 take the GDS after the ring
# space ECO.
DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
RELEASE_CONFIG_1.0 = $(SIGNOFF_CONFIG)
RELEASE_CONFIG_1.1 = $(ECO1_CONFIG)
RELEASE_CONFIG_1.2 = $(G130_CONFIG)
RELEASE_CONFIG_1.3 = $(G130S_CONFIG)
RELEASE_CONFIG_1.4-117 = $(ECO2_CONFIG)
RELEASE_CONFIG_1.4-130 = $(G130S_ECO1_CONFIG)
RELEASE_LAYOUT_1.0 = $(BUILD_DIR)
RELEASE_LAYOUT_1.1 = $(ECO1_DIR)/ring
RELEASE_LAYOUT_1.2 = $(G130_LAYOUT)
RELEASE_LAYOUT_1.3 = $(G130S_LAYOUT)
RELEASE_LAYOUT_1.4-117 = $(ECO2_DIR)/ring
RELEASE_LAYOUT_1.4-130 = $(G130S_ECO1_DIR)/ring
RELEASE_CONFIG = $(or $(RELEASE_CONFIG_$(RELEASE)),$(error no release $(RELEASE)))
RELEASE_GDS = $(or $(RELEASE_LAYOUT_$(RELEASE)),$(error no release $(RELEASE)))/usbl_chip.gds
EXTRA_OUT := build/extra_rules_$(RELEASE)
ANTENNA_OUT := build/strict_antenna_$(RELEASE)
.PHONY: extra-rules strict-antenna strict-antenna-bad-input
extra-rules:
	mkdir -p $(EXTRA_OUT)
	awk 'BEGIN { print "name = \"usbl_chip-extra-$(RELEASE)\"" } /^\[/ { table = 1 } \
	  !table && /^name = / { next } { sub(/^extra_rules = false/, "extra_rules = true"); print }' \
	  $(RELEASE_CONFIG) > $(EXTRA_OUT)/usbl_chip_extra.toml
	grep -q '^extra_rules = true' $(EXTRA_OUT)/usbl_chip_extra.toml
	signoff run $(EXTRA_OUT)/usbl_chip_extra.toml --only drc --out $(EXTRA_OUT)/run

strict-antenna: strict-antenna-bad-input
	$(MAKE) --no-print-directory $(RELEASE_GDS)
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(DECK_DIR)'|" $(DECK_DIR)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	test $$(grep -c 'area(d) > 0.16 ? 0 :' $(ANTENNA_OUT)/strict.drc) -gt 0
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(RELEASE_GDS)) -rd topcell=usbl_chip \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/klayout.log 2>&1
	python3 scripts/count_markers.py $(ANTENNA_OUT)/antenna.lyrdb

strict-antenna-bad-input:
	! python3 scripts/count_markers.py tests/cases/bad_layout/antenna_marker.lyrdb
	! python3 scripts/count_markers.py tests/cases/bad_layout/floorplan.tcl

# RELEASE 1.1
# The functional ECO's RTL and bench are release 1.0's files with the patches
# of eco/ applied, in a copy under build/eco1/src, so that the released
# sources stay as they are and every target above still builds release 1.0.
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_CONFIG := signoff/usbl_chip_eco1.toml

.PHONY: eco1-sources eco1-bench
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO1_PATCHES) rtl/*.v tb/* > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $@
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	touch $@

# RELEASE 1.4
# The functional repair of both parts: release 1.1's patched sources with
# the patches of eco/release_1_4/ applied on top, in a copy under
# build/eco2/src. Release 1.1's copy stays as it is.
ECO2_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO1_PATCHES) $(ECO2_PATCHES) rtl/*.v tb/* > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $@
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	touch $@

# The ECO's whole sign-off, on the changed layout of release 1.0's database,
# then the own checks and the equivalence with the patched RTL.
.PHONY: eco1-signoff-run eco1-signoff
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
eco1-signoff-run: eco1-ring
	signoff run $(ECO1_CONFIG) $(ECO1_SIGNOFF_FLAGS)

eco1-signoff: eco1-ring
	$(MAKE) eco1-signoff-run eco1-own-checks eco1-timing-report eco1-paths eco1-crosstalk eco1-cones eco1-equivalence \
	  eco1-shift-sim-bad-input eco1-ring-checks -k

# The cells around the ECO, the new ones in red, for the documents
# (doc/eco1_area.png is this picture of the run that the README names), and
# the whole layout.
.PHONY: eco1-picture
eco1-picture: $(ECO1_DIR)/usbl_chip.png $(ECO1_DIR)/layout/8_final.def scripts/placement_picture.py
	python3 scripts/placement_picture.py $(ECO1_DIR)/layout/8_final.def $(ECO1_DIR)/eco1_area.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --area 1120 1140 1640 1660 \
	  --highlight 'eco1_c*' --highlight 'eco168*' --highlight 'load_slew168*' --highlight 'u_core.u_control.sync_falling*' --scale 3

# ECO BOUNDS
# Cells in the fan-in cones of the registers that release 1.1 changes, in
# release 1.0's synthesis and in the patched RTL's. The configuration's
# bounds on cells added and nets rerouted are derived from these in the
# ECO's run record.
ECO1_CHANGED := 'u_control\.spi_read_data\[(0|16)\]' 'u_control\.status\[3\]' 'u_control\.key_count'
.PHONY: eco1-cones
eco1-cones: eco1-synth synth
	python3 scripts/register_cones.py $(SYNTH_NETLIST) $(ECO1_CHANGED)
	python3 scripts/register_cones.py $(ECO1_SYNTH) 'u_control\.sync_falling' $(ECO1_CHANGED)

# The whole release 1.1 layout, drawn as release 1.0's (doc/usbl_chip_eco1.png)
$(ECO1_DIR)/usbl_chip.png: $(ECO1_DIR)/layout/8_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -exit flow/picture.tcl > $(ECO1_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/picture.log; exit 1; }

ECO1_BENCH_OUT ?= build/signoff_eco1_bench
eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) --only design,bench --out $(ECO1_BENCH_OUT)

# CONTINUOUS INTEGRATION
# The model's self-checks, the bench with its coverage and mutants for
# release 1.0 and for release 1.1 on its patched RTL, the bench bad inputs,
# the flow through global placement with the early sign-off and the
# floorplan check, and the equivalence of that placed netlist with the RTL.
# The 130 MHz grade adds its bench, placed flow, early sign-off and
# equivalence.
# CI does not build release 1.1's layout, which starts from release 1.0's
# final database, nor any routed layout; it runs the ring space ECO's stage
# and its DEF check on release 1.4's placed 117.5 MHz database.
CI_DIR := build/ci
CI_STEPS := ci-model ci-bench ci-eco1-bench ci-bench-bad-input ci-place ci-early ci-floorplan ci-equivalence \
  ci-eco2-bench ci-eco2-place ci-eco2-early ci-eco2-equivalence ci-eco2-ring \
  ci-g130s-eco1-bench ci-g130s-eco1-place ci-g130s-eco1-early ci-g130s-eco1-equivalence
CI_RUNS := $(addprefix run-,$(CI_STEPS))
.PHONY: $(CI_STEPS) $(CI_RUNS)

# LANES
# Two lanes share the 15 cores: the release 1.0 bench on 7 and then the
# 130 MHz grade's steps, and every other step in turn on THREADS (8), the
# bad inputs as four builds of two threads.
# Each step prints its log when it ends, then its result and times. A step
# that did not pass counts as failed.
CI_BENCH_CORES := 7

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 --output-sync=recurse $(CI_RUNS); \
	passed=$$(ls $(CI_DIR)/*.passed 2>/dev/null | wc -l); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: done at $$(date +%T) after $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CI_RUNS): run-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $*; then result=passed; touch $(CI_DIR)/$*.passed; else result=FAILED; fi; \
	echo "ci: $* $$result, $$(date -d @$$start +%T) to $$(date +%T), $$(( $$(date +%s) - start )) s"

run-ci-eco1-bench: run-ci-model
run-ci-bench-bad-input: run-ci-eco1-bench
run-ci-place: run-ci-bench-bad-input
run-ci-early: run-ci-place
run-ci-floorplan: run-ci-early
run-ci-equivalence: run-ci-floorplan
run-ci-eco2-place: run-ci-equivalence
run-ci-eco2-early: run-ci-eco2-place
run-ci-eco2-equivalence: run-ci-eco2-early
run-ci-eco2-ring: run-ci-eco2-equivalence
run-ci-eco2-bench: run-ci-bench
run-ci-g130s-eco1-bench: run-ci-eco2-bench
run-ci-g130s-eco1-place: run-ci-g130s-eco1-bench
run-ci-g130s-eco1-early: run-ci-g130s-eco1-place
run-ci-g130s-eco1-equivalence: run-ci-g130s-eco1-early

# STEPS
ci-model: model-test cases-check

# Coverage joined the bench step at RTL freeze.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_BENCH_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_bench

ci-eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco1_bench

# The faulty copies are compiled without optimization: at -Os the largest
# file of each bench model took 18 minutes, at -O0 about a minute.
ci-bench-bad-input:
	$(MAKE) --no-print-directory -j4 bench-bad-input THREADS=2 OPT_FAST=-O0

ci-place: place

ci-early: $(BUILD_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(CI_DIR)/signoff_early

ci-floorplan: check-floorplan

ci-equivalence: equivalence-placed

# Release 1.4, both parts: the bench with its coverage and mutants at
# 8.51 ns and the bench at 7.69 ns, each part's flow through global
# placement (the 130 MHz part's with its spare stage and the spare report on
# that database) with its early sign-off, and the equivalence of that placed
# netlist with the repaired RTL. Releases 1.2 and 1.3 share these stages
# with the 130 MHz part and are left to make signoff.
ci-eco2-bench: eco2-sources
	signoff run $(ECO2_CONFIG) -j $(CI_BENCH_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco2_bench

ci-eco2-place: eco2-place

ci-eco2-early:
	$(MAKE) --no-print-directory eco2-early ECO2_EARLY_OUT=$(CI_DIR)/signoff_eco2_early

ci-eco2-equivalence: eco2-equivalence-placed

ci-g130s-eco1-bench: eco2-sources
	signoff run $(G130S_ECO1_CONFIG) -j $(CI_BENCH_CORES) --only design,bench --out $(CI_DIR)/signoff_g130s_eco1_bench

ci-g130s-eco1-place: g130s-eco1-spare-report-placed

ci-g130s-eco1-early:
	$(MAKE) --no-print-directory g130s-eco1-early G130S_ECO1_EARLY_OUT=$(CI_DIR)/signoff_g130s_eco1_early

ci-g130s-eco1-equivalence: g130s-eco1-equivalence-placed

$(BUILD_DIR)/5_place.v: $(BUILD_DIR)/5_place.odb
	echo 'read_db $(abspath $<); write_verilog -remove_cells {sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner bondpad_70x70} $(abspath $@)' > $(BUILD_DIR)/5_place_v.tcl
	$(PNR) $(BUILD_DIR)/5_place_v.tcl > $(BUILD_DIR)/5_place_v.log 2>&1

clean:
	rm -rf build/*
