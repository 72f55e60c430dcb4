include = "signoff/usbl_chip.limits.toml"
name = "usbl_chip-eco2"
design = "eco/release_1_4/design.json"
patience = 2

[vars]
synth_dir = "build/eco2/synth/chip"
ring_dir = "build/eco2/ring"

# The final layout is the part's routed database after the ring space ECO
# (eco/ring_space.tcl), which moves the outer core ring's TopMetal2 sides
# 2 um out, to 5 um from the inner ring's, and changes nothing else.
[files]
synth = "$synth_dir/usbl_chip.v"
def = "$ring_dir/9_ring.def"
gds = "$ring_dir/usbl_chip.gds"

# FROZEN
# Release 1.4 of the 117.5 MHz part is release 1.0's flow run anew on the
# repaired RTL, in release 1.1's pad ring, outline and macro placement.
[frozen]
start = "build/eco1/layout/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The repaired die replaces release 1.1's on the same board: its ports, bond pads, pin order and outline are release 1.1's. Placement and the clock tree are its own, since the carrier discriminator's repair changes a 32-bit datapath, more than an ECO on the routed database can place."

# DECKS
# The kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CORNERS
# The kit's corners, with the pads' Liberty at the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PAD RING CELLS
# The kit's views with the pad cells and bond pads added, since the chip
# carries its own pad ring.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# PADS
[[timing.macro_pin]]
name = ["u_pad_adc_cnv/pad", "u_pad_adc_gain_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tx_key_*/pad", "u_pad_scan_out_*/pad"]
reason = "The output pads' Liberty limits their pad pin to about 2 pF and 1.2 ns, below the 5 pF board load, while their delay tables reach 15 pF. The pads are held to the tables' range."

# CROSSINGS
# Test mode bypasses the reset synchronizers, so rst_n reaches the flops directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode rst_n drives every flop reset directly and is changed only while the scan clock is stopped."

[[crossing]]
scheme = "other"
from = ["adc_data", "spi_mosi"]
modes = ["shift", "capture"]
reason = "In test mode the functional inputs are changed only while the scan clock is stopped."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.edge_count*", "u_core.u_spi_slave.mosi_shift*", "u_core.u_spi_slave.reset_flag*", "u_core.u_spi_slave.miso_shift*", "u_core.u_spi_slave.u_miso_latch*"]
reason = "rst_n clears the SPI frame logic together with spi_cs_n. The host holds spi_cs_n high until rst_n has risen, so the frame logic is released by spi_cs_n with spi_sclk idle."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Chip reset, released in each domain through a two-flop reset synchronizer."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "SPI select clears the frame logic while high. The host lowers it with spi_sclk idle, before the first rising edge, and the release is bounded as recovery."

[[crossing]]
scheme = "synchroniser"
from = ["sync_in"]
reason = "Transmit sync from the board."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_cdc.frame_toggle*"]
reason = "ADC frame toggle into the core clock."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_cdc.hold*"]
reason = "ADC frame hold register, copied into the core when the synchronized frame toggle changes."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control.gain[*"]
reason = "ADC_GAIN register into the ADC clock, one synchronizer per bit. The host changes it only while the ADC is idle or takes one mixed frame."

[[crossing]]
scheme = "reset"
from = ["u_core.u_control.adc_reset*"]
reason = "CTRL.adc_reset, released into the ADC clock through the ADC reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle*"]
reason = "SPI request toggle into the core clock."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_read*", "u_core.u_spi_slave.request_address*", "u_core.u_spi_slave.request_write_data*"]
reason = "SPI request fields, taken by the clock gate that the synchronized request toggle opens."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.soft_reset_active*"]
reason = "Core soft reset flag into the SPI clock, for the refused-read flag."

[[crossing]]
scheme = "other"
from = ["u_core.u_control.spi_read_data*"]
reason = "SPI read data. The core loads it before the end of the 800 ns turnaround and holds it until the next read request, and the SPI side takes it at the 24th rising edge."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are added in the layout. The comparison holds the chip in functional mode: scan_en and test_mode low, and every scan flop's scan enable low, since group B's comes from a register that samples scan_en and holds 0 from the first clock edge."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1) at the end of chains that end in group B and where a chain changes clock tree inside a group."

[[allow]]
what = "latch"
names = ["u_core.u_spi_slave.u_miso_latch*"]
reason = "The spi_miso output latch, open while spi_sclk is low, so that each bit changes after the falling edge and the host has half a period of hold."

# POWER
# Feed points where each finger of the six VDD and six VSS pads' straps
# enters the pad, as scripts/power_sources.tcl prints them from the grid stage
[power]
mode = "func"
sources.VDD = [["TopMetal2", 2459.25, 1194.05], ["TopMetal2", 2459.25, 1224.02], ["TopMetal2", 2459.25, 2184.36], ["TopMetal2", 2459.25, 2213.09], ["TopMetal2", 1280.66, 2459.25], ["TopMetal2", 1303.99, 2459.25], ["TopMetal2", 1327.33, 2459.25], ["TopMetal2", 1209.66, 300.75], ["TopMetal2", 1232.99, 300.75], ["TopMetal2", 1256.33, 300.75], ["TopMetal2", 1756.66, 300.75], ["TopMetal2", 1779.99, 300.75], ["TopMetal2", 1803.33, 300.75], ["TopMetal2", 300.75, 1270.33]]
sources.VSS = [["TopMetal2", 2450.00, 777.16], ["TopMetal2", 2450.00, 1570.96], ["TopMetal1", 1456.18, 2450.00], ["TopMetal1", 889.18, 310.00], ["TopMetal1", 1531.78, 310.00], ["TopMetal2", 310.00, 1533.16]]

# COVERAGE
# Three else arms stay uncovered without an exclusion, since an exclusion
# matches by line text and the same text marks covered branches. The history
# never waits for the state store in step 0, because the loop engine and the
# Kalman unit run only inside its sequence, and the loop engine's reads in
# steps 0 and 1 always return in steps 2 and 3.
[[coverage.exclude]]
module = "history"
text = ["assign count_limit = (int_count < 11'd2)"]
reason = "INT_COUNT reaches the history through control, which already turns 0 and 1 into 2, so int_count is never below 2 here."

[[coverage.exclude]]
module = "history"
text = ["if (state_read_valid) begin"]
reason = "The history holds the state store lock from its first grant, so the words read in steps 0 and 1 always return in steps 2 and 3."

[[coverage.exclude]]
module = "kalman"
text = ["if (state_read_valid) begin"]
reason = "The Kalman unit holds the state store lock from its first grant, so the words read in steps 0 to 2 always return in steps 2 to 4."

[[coverage.exclude]]
module = "sincos"
text = ["default: quarter_wave = 11'd0;"]
reason = "The table index is a[5:0] or 64 - a[5:0], so it never exceeds 64."


# RELEASE 1.1 AND 1.4 FAULTS
# Each plants a fault back into the build's copy of the repaired sources,
# where no mutant of the draw lands, and the release run must fail: release
# 1.1's three, the four faults that release 1.4 repairs, and the release 1.4
# review's held chip (C2).
[[fault]]
name = "sync_ctrl_alias"
build = "sed -i 's/(request_address == ADDRESS_SYNC_CTRL)/(request_address[4:0] == ADDRESS_SYNC_CTRL[4:0])/' build/eco2/src/rtl/control.v"
fails = "bench:run/test=release"

[[fault]]
name = "fixed_polarity"
build = "sed -i 's/^  assign sync_edge = sync_falling ? .*/  assign sync_edge = sync_level \\& ~sync_previous;/' build/eco2/src/rtl/control.v"
fails = "bench:run/test=release"

[[fault]]
name = "revision_value"
build = "sed -i \"s/REVISION_VALUE    = 32'h00010004/REVISION_VALUE    = 32'h00010001/\" build/eco2/src/rtl/control.v"
fails = "bench:run/test=release"

[[fault]]
name = "carrier_sign_of_i"
build = "sed -i \"s/phase_error <= prompt_lower;/phase_error <= 32'd0 - tap_q;/; s/phase_error <= prompt_upper;/phase_error <= 32'd0 - tap_q;/\" build/eco2/src/rtl/loop_engine.v"
fails = "bench:run/test=fullscale,also=carrier_lock"

[[fault]]
name = "candidate_kept"
build = "sed -i 's/ || !ready_indexed\\[candidate_channel\\]) begin/) begin/' build/eco2/src/rtl/correlator.v"
fails = "bench:run/test=overrun,also=candidate_drop"

[[fault]]
name = "sums_before_sweep"
build = "sed -i 's/ \\& sums_valid \\& sums_swept \\& / \\& sums_valid \\& /' build/eco2/src/rtl/history.v"
fails = "bench:run/test=resets,also=adjust_stop"

[[fault]]
name = "gain_on_adc_reset"
build = "sed -i 's/\\.rst_n(rst_por_n),/.rst_n(rst_n),/; s/negedge rst_por_n/negedge rst_n/; s/if (!rst_por_n)/if (!rst_n)/' build/eco2/src/rtl/adc_rx.v"
fails = "bench:run/test=adc,also=gain_reset"

[[fault]]
name = "open_chips_kept"
build = "sed -i \"s/sums_valid <= !(job_dropped || job_write);/sums_valid <= 1'b1;/; s/end else if (sums_taken || bank_write) begin/end else if (sums_taken) begin/\" build/eco2/src/rtl/correlator.v"
fails = "bench:run/test=windows,also=restart_stop"
