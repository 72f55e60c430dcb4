# RELEASE 1.2: THE 130 MHZ SPEED GRADE
# usbl_chip_130 is release 1.1's function, from the patched sources that
# eco1-sources writes, implemented anew at a core period of 7.69 ns: the
# same synthesis, stages and checks as release 1.0, in folders of its own
# under build/g130, with the core period in the environment of every run.
G130_DIR := build/g130
G130_CONFIG := signoff/usbl_chip_130.toml
G130_PERIOD := 7.69
G130_SYNTH_DIR := $(G130_DIR)/synth
G130_SYNTH := $(G130_SYNTH_DIR)/chip/usbl_chip.v
G130_LAYOUT ?= $(G130_DIR)/layout
G130_SRAM_EARLY := 0.5
G130_VARS = CORE_PERIOD_NS=$(G130_PERIOD) CORE_BOUND_NS=$(G130_PERIOD) SRAM_CLOCK_EARLY_NS=$(G130_SRAM_EARLY) \
  SYNTH_DIR=$(G130_SYNTH_DIR) SYNTH_FILES="$(ECO1_RTL)" BUILD_DIR=$(G130_LAYOUT) NETLIST=$(G130_SYNTH)

.PHONY: g130-synth g130-place g130-cts g130-route g130-gds g130-picture g130-timing-report

g130-synth: eco1-sources
	$(MAKE) --no-print-directory synth $(G130_VARS)

g130-place: g130-synth
	$(MAKE) --no-print-directory place $(G130_VARS)

g130-cts: g130-synth
	$(MAKE) --no-print-directory cts $(G130_VARS)

g130-route: g130-synth
	$(MAKE) --no-print-directory route $(G130_VARS)

g130-gds: g130-synth
	$(MAKE) --no-print-directory gds $(G130_VARS)

g130-picture: g130-synth
	$(MAKE) --no-print-directory picture $(G130_VARS)

g130-timing-report: g130-synth
	$(MAKE) --no-print-directory timing-report $(G130_VARS)

# FINAL EXTRACTION AND TIMING
G130_SPEF = $(foreach corner,slow fast typ,$(G130_LAYOUT)/8_final_$(corner).spef)
$(G130_SPEF) &: $(G130_LAYOUT)/8_final.def flow/extract.tcl
	EXTRACT_DEF=$(abspath $<) EXTRACT_PREFIX=$(abspath $(G130_LAYOUT))/8_final \
	  openroad -no_init -exit -threads $(THREADS) flow/extract.tcl > $(G130_LAYOUT)/8_final_extract.log 2>&1 \
	  || { tail -20 $(G130_LAYOUT)/8_final_extract.log; exit 1; }

# PATH FAMILIES
# The worst setup paths of a stage by family, at the slow corner in
# functional mode: G130_FAMILY_STAGE names the database, placement, global
# routing or extracted parasitics follow from it.
G130_FAMILY_STAGE ?= 8_final
G130_FAMILY_PARASITICS = $(if $(filter 8_final 7_eco,$(G130_FAMILY_STAGE)),extracted,$(if $(filter 7_route 7_1_global_route,$(G130_FAMILY_STAGE)),global_routing,placement))
.PHONY: g130-path-families
g130-path-families: g130-synth $(if $(filter 8_final,$(G130_FAMILY_STAGE)),$(G130_SPEF))
	FAMILY_DB=$(G130_LAYOUT)/$(G130_FAMILY_STAGE).odb FAMILY_PARASITICS=$(G130_FAMILY_PARASITICS) \
	  FAMILY_SPEF_SLOW=$(G130_LAYOUT)/8_final_slow.spef SDC=constraints/func.sdc \
	  CORE_PERIOD_NS=$(G130_PERIOD) CORE_BOUND_NS=$(G130_PERIOD) \
	  $(PNR) -log $(G130_LAYOUT)/families_$(G130_FAMILY_STAGE).log scripts/path_families.tcl > /dev/null \
	  || { tail -20 $(G130_LAYOUT)/families_$(G130_FAMILY_STAGE).log; exit 1; }
	sed -n '/^path families/,$$p' $(G130_LAYOUT)/families_$(G130_FAMILY_STAGE).log

# SIGN-OFF
# The grade's whole sign-off, then its own checks, its equivalence with
# release 1.1's RTL and the final timing report.
G130_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
G130_SIGNOFF_OUT = build/signoff/usbl_chip_130
.PHONY: g130-signoff-run g130-signoff g130-bench g130-early
g130-signoff-run: g130-gds
	signoff run $(G130_CONFIG) $(G130_SIGNOFF_FLAGS)

g130-signoff: g130-gds
	$(MAKE) --no-print-directory g130-signoff-run g130-own-checks g130-timing-report g130-equivalence g130-crosstalk \
	  g130-checks-bad-input -k

G130_BENCH_OUT ?= build/g130/signoff_bench
g130-bench: eco1-sources
	signoff run $(G130_CONFIG) --only lock,design,bench --out $(G130_BENCH_OUT)

# The placed database's DEF
.PHONY: g130-place-def
g130-place-def: g130-place
	$(MAKE) --no-print-directory $(G130_LAYOUT)/5_place.def $(G130_VARS)

# The grade's constraints on its placed database, every mode and corner
G130_EARLY_OUT ?= build/g130/signoff_early
g130-early: g130-place
	$(MAKE) --no-print-directory $(G130_LAYOUT)/5_place.def $(G130_VARS)
	signoff run $(G130_CONFIG) -j $(THREADS) --early $(G130_LAYOUT)/5_place.def --out $(G130_EARLY_OUT)

# EQUIVALENCE
# The grade's final netlist, and in CI its placed one, against release 1.1's
# RTL with scan held off
.PHONY: g130-equivalence g130-equivalence-placed
g130-equivalence: g130-gds
	$(MAKE) --no-print-directory eqcheck-netlist $(G130_VARS) EQ_NETLIST=$(G130_LAYOUT)/8_final.v EQ_FREE_REGISTERS=1

g130-equivalence-placed: g130-place
	$(MAKE) --no-print-directory equivalence-placed $(G130_VARS)

# OWN CHECKS
# Release 1.0's own checks on the grade's layout, in the grade's folders,
# with the SPEF and functional activity of the grade's sign-off run, which
# runs first. The SRAM clock report holds each SRAM's clock to the plan's
# window ahead of its capture registers.
G130_SIGNOFF_SPEF = $(G130_SIGNOFF_OUT)/parasitics
# G130_FINAL names the final database and DEF without their extension:
# release 1.4's parts give theirs after the ring space ECO (ring.mk).
G130_FINAL ?= $(G130_LAYOUT)/8_final
G130_CHECK_VARS = $(G130_VARS) DFT_DIR=$(G130_DIR)/dft CHECKS_DIR=$(G130_DIR)/checks \
  SHIFT_DB=$(G130_FINAL).odb SHIFT_CHAINS=$(G130_LAYOUT)/scan_chains.txt \
  SCAN_CHAINS=$(G130_LAYOUT)/scan_chains.txt CLOCK_DB=$(G130_FINAL).odb \
  HOLD_DB=$(G130_FINAL).odb FLOORPLAN_DB=$(G130_FINAL).odb IR_DB=$(G130_FINAL).odb \
  SRAM_CLOCK_DB=$(G130_FINAL).odb RESET_SYNTH_NETLIST=$(G130_SYNTH) \
  SHIFT_ACTIVITY=$(G130_DIR)/dft/shift_activity.vcd SIGNOFF_ACTIVITY=$(G130_SIGNOFF_OUT)/activity/activity.tcl \
  SPEF_SLOW=$(G130_SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(G130_SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
  SPEF_TYPICAL=$(G130_SIGNOFF_SPEF)/typ_1p20V_25C.spef

.PHONY: g130-own-checks g130-simulations g130-checks-bad-input g130-sram-clock-report g130-crosstalk
g130-simulations: g130-gds
	$(MAKE) --no-print-directory shift-sim reset-sim $(G130_CHECK_VARS)

g130-own-checks: g130-simulations
	$(MAKE) --no-print-directory -k checks spi-output-hold sram-clock-report $(G130_CHECK_VARS)
	python3 scripts/check_wire_layers.py $(G130_FINAL).def
	python3 scripts/clock_gating.py $(G130_LAYOUT)/8_final.v

g130-sram-clock-report: g130-gds
	$(MAKE) --no-print-directory sram-clock-report $(G130_CHECK_VARS)

# The checks' and the shift simulation's bad inputs, made from the grade's
# layout
g130-checks-bad-input: g130-simulations
	$(MAKE) --no-print-directory -k checks-bad-input sram-clock-report-bad-input shift-sim-bad-input $(G130_CHECK_VARS)

# CROSSTALK ESTIMATE
# The trial of slew repair that release 1.1 ran, on the grade's layout
g130-crosstalk: $(G130_LAYOUT)/8_final.odb $(G130_SPEF)
	$(PNR_ENV) $(G130_VARS) TIMING_DB=$(abspath $(G130_LAYOUT))/8_final.odb SPEF_SLOW=$(abspath $(G130_LAYOUT))/8_final_slow.spef \
	  SPEF_FAST=$(abspath $(G130_LAYOUT))/8_final_fast.spef $(PNR) -log $(G130_LAYOUT)/crosstalk.log tools/crosstalk_trial.tcl > /dev/null \
	  || { tail -20 $(G130_LAYOUT)/crosstalk.log; exit 1; }
	grep -E "^crosstalk|A_DIN\[42\] \(RM|^Corner|RSZ-99(70|72|73)|RSZ-00(34|38|39)" $(G130_LAYOUT)/crosstalk.log

# HAND-OFF VIEWS
# make views RELEASE=1.2. The constraints go out with the grade's period and
# bound as their defaults, so that they read right without the environment.
G130_VIEWS_DIR ?= build/views_130
views-1.2:
	$(MAKE) --no-print-directory views-1.0 $(G130_VARS) VIEWS_DIR=$(G130_VIEWS_DIR) VIEWS_LAYOUT=$(G130_FINAL)
	sed -i -e 's/^set core_period 8.51$$/set core_period $(G130_PERIOD)/' \
	  -e 's/^set core_bound 8.5$$/set core_bound $(G130_PERIOD)/' $(G130_VIEWS_DIR)/common.sdc
	grep -q '^set core_period $(G130_PERIOD)$$' $(G130_VIEWS_DIR)/common.sdc
	grep -q '^set core_bound $(G130_PERIOD)$$' $(G130_VIEWS_DIR)/common.sdc
