# LAYOUT CHECKS
# The project's own checks of the targets that sign-off does not measure.
# Each prints a table and ends with PASS or FAIL, and a check that cannot
# run fails too. CLOCK_DB is a database with its clock tree, HOLD_DB one after
# the last hold repair, FLOORPLAN_DB the placed database and IR_DB one with
# the grid and the placed cells. SPEF_SLOW and SPEF_FAST, or SPEF_TYPICAL
# for the IR check, replace the estimated parasitics.
CHECKS_DIR ?= build/checks
CLOCK_DB ?= $(BUILD_DIR)/8_final.odb
HOLD_DB ?= $(BUILD_DIR)/8_final.odb
FLOORPLAN_DB ?= $(BUILD_DIR)/5_place.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
IR_DB ?= $(BUILD_DIR)/8_final.odb
SPEF_SLOW ?=
SPEF_FAST ?=
SPEF_TYPICAL ?=

# IR WORKLOADS
# SHIFT_ACTIVITY and FUNC_ACTIVITY name the VCD or SAIF file of the shift
# simulation and of the functional bench, SHIFT_SCOPE and FUNC_SCOPE the
# design's place in each. Without a file, IR_DEFAULT_ACTIVITY must be given: every net then
# switches that often per clock period, which is no workload.
SHIFT_ACTIVITY ?= build/dft/shift_activity.vcd
SHIFT_SCOPE ?= shift_tb/dut
FUNC_ACTIVITY ?= $(CHECKS_DIR)/func_activity.saif
FUNC_SCOPE ?= usbl_chip
IR_DEFAULT_ACTIVITY ?=

CHECK_PNR := laypnr -threads $(THREADS) -no_splash -exit

# The table from the line that starts it, and any error, go to the screen,
# the whole log to CHECKS_DIR.
run_check = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; sed -n '/^$(3)/,$$p' $(2); \
  grep '^Error' $(2); exit $$status

.PHONY: checks check-clocks check-clocks-func check-clocks-shift check-hold-area check-floorplan \
  check-ir check-ir-shift check-ir-func checks-bad-input

checks: check-floorplan check-clocks check-hold-area check-ir

check-clocks: check-clocks-func check-clocks-shift

check-clocks-func check-clocks-shift: check-clocks-%:
	@$(call run_check,CHECK_DB=$(CLOCK_DB) MODE=$* SDC=constraints/$*.sdc SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	  SCAN_CHAINS=$(SCAN_CHAINS) $(CHECK_PNR) scripts/check_clocks.tcl,$(CHECKS_DIR)/clocks_$*.log,Clock skew)

check-hold-area:
	@$(call run_check,CHECK_DB=$(HOLD_DB) $(CHECK_PNR) scripts/check_hold_area.tcl,$(CHECKS_DIR)/hold_area.log,Hold buffers)

check-floorplan:
	@$(call run_check,CHECK_DB=$(FLOORPLAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) $(CHECK_PNR) scripts/check_floorplan.tcl,$(CHECKS_DIR)/floorplan.log,Floorplan of)

check-ir: check-ir-shift check-ir-func

# The functional workload's activity is the one the sign-off run took from
# the bench's workload run on the final netlist.
SIGNOFF_ACTIVITY ?= build/signoff/usbl_chip/activity/activity.tcl
$(CHECKS_DIR)/func_activity.saif: $(SIGNOFF_ACTIVITY) scripts/activity_to_saif.py
	mkdir -p $(@D)
	python3 scripts/activity_to_saif.py $< $@ usbl_chip

check-ir-func: $(FUNC_ACTIVITY)

check-ir-shift: IR_ACTIVITY = $(SHIFT_ACTIVITY)
check-ir-shift: IR_SCOPE = $(SHIFT_SCOPE)
check-ir-func: IR_ACTIVITY = $(FUNC_ACTIVITY)
check-ir-func: IR_SCOPE = $(FUNC_SCOPE)
check-ir-shift check-ir-func: check-ir-%:
	@test -n "$(IR_ACTIVITY)$(IR_DEFAULT_ACTIVITY)" \
	  || { echo "check-ir-$*: give the workload's activity file or IR_DEFAULT_ACTIVITY"; exit 1; }
	@$(call run_check,CHECK_DB=$(IR_DB) SDC=constraints/$*.sdc SPEF_TYPICAL=$(SPEF_TYPICAL) WORKLOAD=$* \
	  OUT_DIR=$(CHECKS_DIR)/ir ACTIVITY=$(IR_ACTIVITY) ACTIVITY_SCOPE=$(IR_SCOPE) \
	  DEFAULT_ACTIVITY=$(IR_DEFAULT_ACTIVITY) $(CHECK_PNR) scripts/check_ir.tcl,$(CHECKS_DIR)/ir_$*.log,Static IR drop)

# SPI OUTPUT HOLD
# The shortest delay from the spi_sclk pad to the spi_miso pad at the fast
# corner, which the host sees as output hold. It is a figure for the
# interface notes; sign-off's output_hold item checks the SDC's 10 ns.
.PHONY: spi-output-hold
spi-output-hold:
	@test -f "$(SPEF_FAST)" || { echo "spi-output-hold: give SPEF_FAST"; exit 1; }
	@$(call run_check,HOLD_DB=$(HOLD_DB) SPEF_FAST=$(SPEF_FAST) SDC=constraints/func.sdc $(CHECK_PNR) scripts/spi_output_hold.tcl,$(CHECKS_DIR)/spi_output_hold.log,Startpoint)

# BAD INPUTS
# Each check must fail on a spoiled copy of its input, with a FAIL row for
# the spoiled item: a skewed clock pin, hold cells over the limit, a turned
# macro with unbalanced chains, and a workload in which every net switches
# four times a clock period. A chain definition with a line cut short must
# stop the floorplan check, and a SPEF without one clock tree net the clock
# check.
BAD_DIR := $(CHECKS_DIR)/bad_input
CLOCK_BAD_NET ?= clknet_0__00574_
expect_fail = if $(1) > $(BAD_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
  grep -E -q '$(3)' $(BAD_DIR)/$(2).log || { echo "$(2): failed without the expected row"; tail -5 $(BAD_DIR)/$(2).log; exit 1; }; \
  echo "$(2): FAIL as expected"

checks-bad-input:
	@mkdir -p $(BAD_DIR)
	@CHECK_DB=$(CLOCK_DB) BAD_DB=$(BAD_DIR)/clock.odb $(CHECK_PNR) tests/cases/bad_layout/clock_delay.tcl > $(BAD_DIR)/clock_edit.log 2>&1
	@$(call expect_fail,CHECK_DB=$(BAD_DIR)/clock.odb MODE=func SDC=constraints/func.sdc SPEF_SLOW= SPEF_FAST= $(CHECK_PNR) scripts/check_clocks.tcl,clocks,^clk_core +all +slow .*FAIL)
	@CHECK_DB=$(HOLD_DB) BAD_DB=$(BAD_DIR)/hold.odb $(CHECK_PNR) tests/cases/bad_layout/hold_cells.tcl > $(BAD_DIR)/hold_edit.log 2>&1
	@$(call expect_fail,CHECK_DB=$(BAD_DIR)/hold.odb $(CHECK_PNR) scripts/check_hold_area.tcl,hold_area,^check_hold_area: FAIL)
	@CHECK_DB=$(FLOORPLAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_DB=$(BAD_DIR)/floorplan.odb BAD_CHAINS=$(BAD_DIR)/scan_chains.txt \
	  $(CHECK_PNR) tests/cases/bad_layout/floorplan.tcl > $(BAD_DIR)/floorplan_edit.log 2>&1
	@$(call expect_fail,CHECK_DB=$(BAD_DIR)/floorplan.odb SCAN_CHAINS=$(BAD_DIR)/scan_chains.txt $(CHECK_PNR) scripts/check_floorplan.tcl,floorplan,^orientation u_sample_buffer.u_ram_0 +R180 .*FAIL)
	@grep -E -q '^chain balance .*FAIL' $(BAD_DIR)/floorplan.log || { echo "floorplan: no FAIL row for the chain balance"; exit 1; }
	@{ cat $(SCAN_CHAINS); echo "chain 8 scan_in_8"; } > $(BAD_DIR)/scan_chains_cut.txt
	@$(call expect_fail,CHECK_DB=$(FLOORPLAN_DB) SCAN_CHAINS=$(BAD_DIR)/scan_chains_cut.txt $(CHECK_PNR) scripts/check_floorplan.tcl,floorplan_unparsed,unparsed line)
	@test -f "$(SPEF_SLOW)" -a -f "$(SPEF_FAST)" || { echo "checks-bad-input: give SPEF_SLOW and SPEF_FAST"; exit 1; }
	@python3 tests/cases/bad_layout/spef_drop_net.py $(SPEF_SLOW) $(CLOCK_BAD_NET) $(BAD_DIR)/clock_net_left_out.spef
	@$(call expect_fail,CHECK_DB=$(CLOCK_DB) MODE=func SDC=constraints/func.sdc SPEF_SLOW=$(BAD_DIR)/clock_net_left_out.spef SPEF_FAST=$(SPEF_FAST) \
	  $(CHECK_PNR) scripts/check_clocks.tcl,clocks_spef,clock net .* has no parasitics)
	@$(call expect_fail,CHECK_DB=$(IR_DB) SDC=constraints/shift.sdc WORKLOAD=bad OUT_DIR=$(BAD_DIR) DEFAULT_ACTIVITY=4.0 $(CHECK_PNR) scripts/check_ir.tcl,ir,^VDD .*FAIL)
