# SRAM CLOCK
# The 130 MHz grade clocks every SRAM early, so that the read access fits the
# period. The report gives each SRAM's A_CLK latency against those of the
# registers that capture its read data and of those that launch its inputs,
# at the slow corner, and fails an SRAM whose capture registers are not
# clocked SRAM_EARLY_MIN to SRAM_EARLY_MAX ns after it on the mean.
SRAM_CLOCK_DB ?= $(BUILD_DIR)/8_final.odb
SRAM_EARLY_MIN ?= 0.3
SRAM_EARLY_MAX ?= 0.5

.PHONY: sram-clock-report sram-clock-report-bad-input

sram-clock-report:
	@$(call run_check,CHECK_DB=$(SRAM_CLOCK_DB) SDC=constraints/func.sdc SPEF_SLOW=$(SPEF_SLOW) $(PERIOD_SETTINGS) \
	  SRAM_EARLY_MIN=$(SRAM_EARLY_MIN) SRAM_EARLY_MAX=$(SRAM_EARLY_MAX) \
	  $(CHECK_PNR) scripts/sram_clock_report.tcl,$(CHECKS_DIR)/sram_clock.log,SRAM clock)

# BAD INPUTS
# Two delay cells ahead of history bank 1's A_CLK must leave that SRAM later
# than every one of its capture registers. Release 1.0's final layout, built
# at 117.5 MHz without the early SRAM clock, must fail on the same bank.
SRAM_CLOCK_BAD_DB ?= build/layout/8_final.odb
SRAM_CLOCK_BAD_SPEF ?= $(SRAM_CLOCK_BAD_DB:.odb=_slow.spef)

sram-clock-report-bad-input:
	@mkdir -p $(BAD_DIR)
	@CHECK_DB=$(SRAM_CLOCK_DB) BAD_DB=$(BAD_DIR)/sram_clock.odb $(CHECK_PNR) tests/cases/bad_layout/sram_clock_late.tcl \
	  > $(BAD_DIR)/sram_clock_edit.log 2>&1
	@$(call expect_fail,CHECK_DB=$(BAD_DIR)/sram_clock.odb SDC=constraints/func.sdc SPEF_SLOW= $(PERIOD_SETTINGS) \
	  $(CHECK_PNR) scripts/sram_clock_report.tcl,sram_clock,^u_history\.u_bank_1 .* -[0-9.]+ +-[0-9.]+ +-[0-9.]+  FAIL$$)
	@test -f "$(SRAM_CLOCK_BAD_SPEF)" || { echo "sram-clock-report-bad-input: no $(SRAM_CLOCK_BAD_SPEF)"; exit 1; }
	@$(call expect_fail,CHECK_DB=$(SRAM_CLOCK_BAD_DB) SDC=constraints/func.sdc SPEF_SLOW=$(SRAM_CLOCK_BAD_SPEF) \
	  $(CHECK_PNR) scripts/sram_clock_report.tcl,sram_clock_release_1_0,^u_history\.u_bank_1 .*FAIL$$)
