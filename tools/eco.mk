# RELEASE 1.1 ECO
# Synthesis of the patched RTL gives the netlist that the sign-off's equiv
# check compares the changed layout with. The layout change is a script on
# release 1.0's final database, run by the layout tool, and the GDS and the
# own checks then follow as for release 1.0, in folders of the ECO's own.
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH = $(ECO1_SYNTH_DIR)/chip/usbl_chip.v
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_START = $(BUILD_DIR)/8_final.odb

.PHONY: eco eco1-synth eco1-layout eco1-gds eco1-equivalence

# Release 1.1: the ECO's layout and GDS on release 1.0's final database
eco: eco1-gds

eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_FILES="$(ECO1_RTL)"

# SPLICED NETLIST
# Release 1.0's final netlist, bond pads included, with the changed
# registers' fan-in cones from the patched synthesis in place of its own.
ECO1_CHANGED_REGISTERS = --register 'u_control\.sync_falling' --register 'u_control\.spi_read_data\[(0|16)\]' \
  --register 'u_control\.status\[3\]' --register 'u_control\.key_count'
ECO1_NETLIST = $(ECO1_LAYOUT)/spliced.v
$(ECO1_LAYOUT)/release.v: $(ECO1_START)
	@mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner} $(abspath $@)' \
	  > $(ECO1_LAYOUT)/release_v.tcl
	$(PNR) $(ECO1_LAYOUT)/release_v.tcl > $(ECO1_LAYOUT)/release_v.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/release_v.log; exit 1; }

$(ECO1_NETLIST): $(ECO1_LAYOUT)/release.v $(ECO1_SYNTH) scripts/splice_cones.py
	python3 scripts/splice_cones.py $(ECO1_LAYOUT)/release.v $(ECO1_SYNTH) $@ $(ECO1_CHANGED_REGISTERS) \
	  --new-register 'u_core.u_control.sync_falling$$_DFFE_PN0P_' \
	  --clock-like 'u_core.u_control.sync_previous$$_DFF_PN0_' --reset-like 'u_core.u_control.irq$$_DFF_PN0_'

# The ECO stage reads release 1.0's final database and the spliced netlist,
# and runs again only when one of them or the script changes.
# Its repairs time the start on release 1.0's final extraction.
ECO1_START_SPEF = $(BUILD_DIR)/8_final_slow.spef $(BUILD_DIR)/8_final_fast.spef
$(ECO1_LAYOUT)/eco.sha256: FORCE $(ECO1_START_SPEF) $(ECO1_NETLIST)
	@mkdir -p $(@D)
	@{ laypnr -version; sha256sum $(ECO1_START) $(ECO1_START_SPEF) $(ECO1_NETLIST) $(BUILD_DIR)/scan_chains.txt \
	   eco/eco1_layout.tcl tools/eco_hold_repair.tcl tools/eco_netlist_update.tcl \
	   $(FLOW_COMMON) flow/modes.tcl flow/timing_report.tcl $(SDC) $(MODE_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_LAYOUT)/8_final.odb: $(ECO1_LAYOUT)/eco.sha256
	BUILD_DIR=$(abspath $(BUILD_DIR)) ECO_DIR=$(abspath $(ECO1_LAYOUT)) SDC=$(abspath $(SDC)) THREADS=$(THREADS) \
	  SPEF_SLOW=$(abspath $(BUILD_DIR))/8_final_slow.spef SPEF_FAST=$(abspath $(BUILD_DIR))/8_final_fast.spef \
	  ECO_HOLD_REPAIR=$(abspath tools/eco_hold_repair.tcl) ECO_NETLIST=$(abspath $(ECO1_NETLIST)) \
	  ECO_NETLIST_UPDATE=$(abspath tools/eco_netlist_update.tcl) $(PNR) -log $(ECO1_LAYOUT)/eco.log eco/eco1_layout.tcl > /dev/null \
	  || { tail -30 $(ECO1_LAYOUT)/eco.log; exit 1; }
	@test -f $@

$(ECO1_LAYOUT)/8_final.def $(ECO1_LAYOUT)/8_final.v $(ECO1_LAYOUT)/scan_chains.txt: $(ECO1_LAYOUT)/8_final.odb ;

eco1-layout: eco1-synth $(ECO1_LAYOUT)/8_final.odb

$(ECO1_LAYOUT)/usbl_chip.gds: $(ECO1_LAYOUT)/8_final.def flow/gds.py flow/fill.py
	$(KLAYOUT_ENV) $(PYTHON_EXE) flow/gds.py $(abspath $(ECO1_LAYOUT))/8_final.def $(abspath $@) \
	  > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/gds.log; exit 1; }

eco1-gds: eco1-synth $(ECO1_LAYOUT)/usbl_chip.gds

# The changed layout's netlist against the patched RTL, with scan held off
eco1-equivalence: eco1-synth $(ECO1_LAYOUT)/8_final.v
	$(MAKE) --no-print-directory eqcheck-netlist SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_FILES="$(ECO1_RTL)" \
	  EQ_NETLIST=$(ECO1_LAYOUT)/8_final.v EQ_FREE_REGISTERS=1

# EXTRACTION AND TIMING
# The changed layout is extracted and timed the way release 1.0's final
# layout is (flow/extract.tcl, flow/timing.tcl).
ECO1_SPEF = $(foreach corner,slow fast typ,$(ECO1_LAYOUT)/8_final_$(corner).spef)
$(ECO1_SPEF) &: $(ECO1_LAYOUT)/8_final.def flow/extract.tcl
	EXTRACT_DEF=$(abspath $<) EXTRACT_PREFIX=$(abspath $(ECO1_LAYOUT))/8_final \
	  openroad -no_init -exit -threads $(THREADS) flow/extract.tcl > $(ECO1_LAYOUT)/extract.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/extract.log; exit 1; }

.PHONY: eco1-timing-report
eco1-timing-report: $(ECO1_LAYOUT)/8_final_timing.rpt

$(ECO1_LAYOUT)/8_final_timing.rpt: $(ECO1_LAYOUT)/8_final.odb $(ECO1_SPEF) $(SDC) $(MODE_SDC) $(FLOW_COMMON) \
  flow/timing.tcl flow/timing_report.tcl flow/modes.tcl
	$(PNR_ENV) TIMING_DB=$(abspath $<) SPEF_SLOW=$(abspath $(ECO1_LAYOUT))/8_final_slow.spef \
	  SPEF_FAST=$(abspath $(ECO1_LAYOUT))/8_final_fast.spef $(PNR) -log $@.log flow/timing.tcl > /dev/null \
	  || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^read ' $@.log > $@

# Setup and hold at the endpoints that the ECO changed
.PHONY: eco1-paths
eco1-paths: $(ECO1_LAYOUT)/8_final.odb $(ECO1_SPEF)
	$(PNR_ENV) TIMING_DB=$(abspath $<) SPEF_SLOW=$(abspath $(ECO1_LAYOUT))/8_final_slow.spef \
	  SPEF_FAST=$(abspath $(ECO1_LAYOUT))/8_final_fast.spef $(PNR) -log $(ECO1_LAYOUT)/paths.log eco/eco1_paths.tcl > /dev/null \
	  || { tail -20 $(ECO1_LAYOUT)/paths.log; exit 1; }
	sed -n '/^endpoint/,$$p' $(ECO1_LAYOUT)/paths.log | grep -v '^\['

# CROSSTALK ESTIMATE
# The driver and slew of the state store SRAM's A_DIN[42], and what a trial
# of slew repair finds, on release 1.0's final layout and on the ECO's, each
# with its own extraction.
.PHONY: eco1-crosstalk
eco1-crosstalk: $(BUILD_DIR)/8_final_slow.spef $(BUILD_DIR)/8_final_fast.spef $(ECO1_LAYOUT)/8_final.odb $(ECO1_SPEF)
	for layout in $(BUILD_DIR) $(ECO1_LAYOUT); do \
	  $(PNR_ENV) TIMING_DB=$(abspath .)/$$layout/8_final.odb SPEF_SLOW=$(abspath .)/$$layout/8_final_slow.spef \
	    SPEF_FAST=$(abspath .)/$$layout/8_final_fast.spef $(PNR) -log $$layout/crosstalk.log tools/crosstalk_trial.tcl > /dev/null \
	    || { tail -20 $$layout/crosstalk.log; exit 1; }; \
	  echo "== $$layout"; \
	  grep -E "^crosstalk|A_DIN\[42\] \(RM|^Corner|RSZ-99(70|72|73)|RSZ-00(34|38|39)" $$layout/crosstalk.log; \
	done

# OWN CHECKS
# Release 1.0's own checks on the changed layout, each in the ECO's folders:
# the shift, capture and reset simulations of its netlist and chain
# definition, and the clock, hold, floorplan, IR, output hold, wire layer
# and clock gating figures. The SPEF and the functional activity come from
# the ECO's sign-off run, which runs first.
ECO1_SIGNOFF_OUT = build/signoff/usbl_chip-eco1
ECO1_SIGNOFF_SPEF = $(ECO1_SIGNOFF_OUT)/parasitics
# The checks read the final database, after the ring space ECO (ring.mk).
ECO1_FINAL = $(ECO1_DIR)/ring/9_ring
ECO1_CHECK_VARS = DFT_DIR=$(ECO1_DIR)/dft CHECKS_DIR=$(ECO1_DIR)/checks \
  SHIFT_DB=$(ECO1_FINAL).odb SHIFT_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt \
  SCAN_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt CLOCK_DB=$(ECO1_FINAL).odb \
  HOLD_DB=$(ECO1_FINAL).odb FLOORPLAN_DB=$(ECO1_FINAL).odb IR_DB=$(ECO1_FINAL).odb \
  RESET_SYNTH_NETLIST=$(ECO1_SYNTH) SHIFT_ACTIVITY=$(ECO1_DIR)/dft/shift_activity.vcd \
  SIGNOFF_ACTIVITY=$(ECO1_SIGNOFF_OUT)/activity/activity.tcl \
  SPEF_SLOW=$(ECO1_SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(ECO1_SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
  SPEF_TYPICAL=$(ECO1_SIGNOFF_SPEF)/typ_1p20V_25C.spef

.PHONY: eco1-own-checks eco1-simulations eco1-views
eco1-simulations: eco1-synth eco1-ring
	$(MAKE) --no-print-directory shift-sim reset-sim $(ECO1_CHECK_VARS)

eco1-own-checks: eco1-simulations
	$(MAKE) --no-print-directory -k checks spi-output-hold $(ECO1_CHECK_VARS)
	python3 scripts/check_wire_layers.py $(ECO1_FINAL).def
	python3 scripts/clock_gating.py $(ECO1_LAYOUT)/8_final.v

# HAND-OFF VIEWS
# The views of release 1.1, from the changed layout, as `make views` writes
# release 1.0's. The GDS and DEF are those after the ring space ECO.
ECO1_VIEWS_DIR ?= build/views_eco1
eco1-views: eco1-ring $(ECO1_SPEF)
	mkdir -p $(ECO1_VIEWS_DIR)
	cp $(ECO1_DIR)/ring/usbl_chip.gds $(ECO1_FINAL).def $(ECO1_LAYOUT)/scan_chains.txt $(ECO1_VIEWS_DIR)/
	cp $(ECO1_LAYOUT)/8_final.v $(ECO1_VIEWS_DIR)/usbl_chip.v
	cp constraints/*.sdc $(ECO1_VIEWS_DIR)/
	for corner in slow typ fast; do \
	  BUILD_DIR=$(abspath $(ECO1_LAYOUT)) SDC=$(abspath $(SDC)) VIEWS_DIR=$(abspath $(ECO1_VIEWS_DIR)) VIEW_CORNER=$$corner \
	    $(PNR) -log $(ECO1_VIEWS_DIR)/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(ECO1_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

# SHIFT SIMULATION BAD INPUTS
# Release 1.0's bad inputs on the changed netlist, and two of the ECO's own.
# Patterns made from release 1.0's chain definition, without the new
# register, must stop the simulation, which counts the registers of the
# changed netlist. A netlist in which the new register's successor still
# takes its scan data from sync_previous, as before the ECO, must miss on
# scan_out[5].
ECO1_SHIFT_BAD = $(ECO1_DIR)/dft/bad_input
.PHONY: eco1-shift-sim-bad-input
eco1-shift-sim-bad-input: eco1-simulations
	$(MAKE) --no-print-directory shift-sim-bad-input $(ECO1_CHECK_VARS) THREADS=$(THREADS)
	@mkdir -p $(ECO1_SHIFT_BAD)
	python3 scripts/shift_patterns.py $(BUILD_DIR)/scan_chains.txt $(ECO1_SHIFT_BAD)/release_1_0_data > /dev/null
	if poppy sim --top shift_tb --seed 1 --threads $(SHIFT_THREADS) -DFUNCTIONAL +incdir+$(ECO1_DIR)/dft/shift_data \
	  -f $(ECO1_DIR)/dft/shift.f +data=$(ECO1_SHIFT_BAD)/release_1_0_data/shift +report_limit=100000 \
	  > $(ECO1_SHIFT_BAD)/release_1_0_run.log 2>&1; then echo "shift simulation passed release 1.0's chain definition"; exit 1; fi
	grep -q "^FATAL: .*lists fewer than 7773 registers" $(ECO1_SHIFT_BAD)/release_1_0_run.log
	@grep -m 1 "^FATAL" $(ECO1_SHIFT_BAD)/release_1_0_run.log
	python3 scripts/netlist_edit.py bypass-entry $(ECO1_DIR)/dft/usbl_chip_scan.v $(ECO1_LAYOUT)/scan_chains.txt \
	  $(ECO1_SHIFT_BAD)/unlinked_netlist.v --entry 'u_core.u_control.sync_falling$$_DFFE_PN0P_'
	sed 's#^$(ECO1_DIR)/dft/usbl_chip_scan.v$$#$(ECO1_SHIFT_BAD)/unlinked_netlist.v#' $(ECO1_DIR)/dft/shift.f > $(ECO1_SHIFT_BAD)/unlinked.f
	grep -q -x "$(ECO1_SHIFT_BAD)/unlinked_netlist.v" $(ECO1_SHIFT_BAD)/unlinked.f
	if poppy sim --top shift_tb --seed 1 --threads $(SHIFT_THREADS) -DFUNCTIONAL +incdir+$(ECO1_DIR)/dft/shift_data \
	  -f $(ECO1_SHIFT_BAD)/unlinked.f +data=$(ECO1_DIR)/dft/shift_data/shift +report_limit=100000 \
	  > $(ECO1_SHIFT_BAD)/unlinked_run.log 2>&1; then echo "shift simulation passed the new register left out of chain 5"; exit 1; fi
	grep -q "^MISMATCH cycle .* scan_out\[5\]" $(ECO1_SHIFT_BAD)/unlinked_run.log
	@grep -m 2 "^MISMATCH" $(ECO1_SHIFT_BAD)/unlinked_run.log
	@echo "shift simulation failed on both of the ECO's bad inputs, as it must"

# CROSSTALK PROBE
# Tries to name the net that the crosstalk trial counts ahead of set or
# reset pins or into blocks, by repeating the trial with halves of the
# candidate pins connected. It stops where the halves do not separate.
.PHONY: eco1-crosstalk-probe
eco1-crosstalk-probe: $(ECO1_LAYOUT)/8_final.odb $(ECO1_SPEF)
	set -o pipefail; $(PNR_ENV) TIMING_DB=$(abspath $<) SPEF_SLOW=$(abspath $(ECO1_LAYOUT))/8_final_slow.spef \
	  SPEF_FAST=$(abspath $(ECO1_LAYOUT))/8_final_fast.spef $(PNR) -log $(ECO1_LAYOUT)/crosstalk_probe.log \
	  tools/crosstalk_probe.tcl | grep '^probe'
