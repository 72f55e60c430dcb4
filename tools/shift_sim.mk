# SCAN SHIFT SIMULATION
# Flushes LFSR patterns through every chain of the scan-inserted netlist:
# one run with scan_en held high, one with a capture cycle between loads, and
# one that records the switching activity of a steady-state load. Poppy runs
# them in four states. The cells come from the kit's Liberty through Yosys,
# with the clock gate and lockup latch models of tests/shift_sim. The same
# testbench also builds in Verilator, which writes the activity as SAIF.
DFT_DIR ?= build/dft
SHIFT_DB ?= $(BUILD_DIR)/5_place.odb
SHIFT_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SHIFT_NETLIST := $(DFT_DIR)/usbl_chip_scan.v
SHIFT_CELLS := $(DFT_DIR)/cells_liberty.v
SHIFT_DATA := $(DFT_DIR)/shift_data
SHIFT_THREADS ?= 4

SHIFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SHIFT_LIBERTY := \
  $(SHIFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SHIFT_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SHIFT_SRAM_MODELS := \
  $(SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SHIFT_TB := tests/shift_sim/shift_tb.sv tests/shift_sim/sg13g2_slgcp_1.v tests/shift_sim/sg13g2_dllrq_1.v
SHIFT_RUNS := shift capture activity

# Physical cells have no function and are left out of the netlist.
SHIFT_PHYSICAL_CELLS := sg13g2_Filler* sg13g2_Corner bondpad_70x70 sg13g2_decap* sg13g2_fill*

POPPY_SHIFT := poppy sim --top shift_tb --seed 1 --threads $(SHIFT_THREADS) -DFUNCTIONAL +incdir+$(SHIFT_DATA)
VERILATOR_SHIFT := verilator --binary --timing -j $(SHIFT_THREADS) --build-jobs $(SHIFT_THREADS) \
  --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module shift_tb

.PHONY: shift-sim shift-sim-bad-input shift-sim-saif

shift-sim: $(DFT_DIR)/shift_sim.log

# NETLIST, CELLS AND PATTERNS
$(SHIFT_NETLIST): $(SHIFT_DB)
	@mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog -remove_cells {$(SHIFT_PHYSICAL_CELLS)} $(abspath $@)' \
	  > $(DFT_DIR)/write_netlist.tcl
	laypnr -threads $(SHIFT_THREADS) -no_splash -exit $(DFT_DIR)/write_netlist.tcl > $(DFT_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(DFT_DIR)/write_netlist.log; exit 1; }

# Liberty leaves the clock gate out, and its latch model has no delay.
$(SHIFT_CELLS): $(SHIFT_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(SHIFT_LIBERTY),read_liberty -ignore_miss_func $(lib);) delete sg13g2_dllrq_1; write_verilog -noattr $@'

$(SHIFT_DATA)/flops.svh: $(SHIFT_CHAINS) scripts/shift_patterns.py
	@mkdir -p $(@D)
	python3 scripts/shift_patterns.py $< $(SHIFT_DATA) > $(SHIFT_DATA).log
	@cat $(SHIFT_DATA).log

$(DFT_DIR)/shift.f: $(SHIFT_NETLIST) $(SHIFT_CELLS) $(SHIFT_TB)
	printf '%s\n' $(SHIFT_TB) $(SHIFT_NETLIST) $(SHIFT_CELLS) $(SHIFT_SRAM_MODELS) > $@

# RUNS
# Every run goes ahead even if one before it failed, and the target passes
# only on three pass lines.
$(DFT_DIR)/shift_sim.log: $(DFT_DIR)/shift.f $(SHIFT_DATA)/flops.svh
	rm -f $@
	for run in $(SHIFT_RUNS); do \
	  $(POPPY_SHIFT) -f $< +data=$(SHIFT_DATA)/$$run \
	    $$([ $$run = activity ] && echo +activity=$(DFT_DIR)/shift_activity.vcd) \
	    > $(DFT_DIR)/$${run}_run.log 2>&1; \
	  echo "$$run run, exit $$?"; \
	  grep -E "^(shift clock|scan_out|chain contents|captured bits|SHIFT)" $(DFT_DIR)/$${run}_run.log; \
	done > $@.new
	@cat $@.new
	test $$(grep -c "^SHIFT PASS" $@.new) -eq 3 || { rm -f $(DFT_DIR)/shift_activity.vcd; exit 1; }
	mv $@.new $@

# BAD INPUTS
# Two registers of chain 3 swap places in the definition, and one scan data
# input of chain 2 is tied low in the netlist. Then chain 0 loses its entry
# register ahead of group B: in the definition, where the pattern generator
# must find a register pair that shares every load bit and a captured bit
# that never leaves the chip, and in the netlist, where the capture run must
# see scan_out[0] differ from the captured bits. Each run passes only if the
# simulation or the generator exits 1 and names the fault.
SHIFT_BAD := $(DFT_DIR)/bad_input
SHIFT_CUT_CHAIN := 2
SHIFT_ENTRY := scan_entry_0

shift-sim-bad-input: $(DFT_DIR)/shift.f $(SHIFT_CHAINS) scripts/netlist_edit.py scripts/shift_patterns.py
	@mkdir -p $(SHIFT_BAD)
	python3 scripts/netlist_edit.py swap-registers $(SHIFT_CHAINS) $(SHIFT_BAD)/scan_chains.txt --chain 3 \
	  > $(SHIFT_BAD)/swapped.txt
	python3 scripts/shift_patterns.py $(SHIFT_BAD)/scan_chains.txt $(SHIFT_BAD)/swap_data > /dev/null
	if $(POPPY_SHIFT) -f $< +data=$(SHIFT_BAD)/swap_data/shift +report_limit=100000 \
	  > $(SHIFT_BAD)/swap_run.log 2>&1; then echo "shift simulation passed a swapped chain definition"; exit 1; fi
	while read -r name; do grep -q -F "register $$name =" $(SHIFT_BAD)/swap_run.log \
	  || { echo "no mismatch reported for $$name"; exit 1; }; done < $(SHIFT_BAD)/swapped.txt
	python3 scripts/netlist_edit.py cut-scan-input $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_BAD)/cut_netlist.v \
	  --chain $(SHIFT_CUT_CHAIN) --position 500
	sed 's#^$(SHIFT_NETLIST)$$#$(SHIFT_BAD)/cut_netlist.v#' $< > $(SHIFT_BAD)/cut.f
	grep -q -x "$(SHIFT_BAD)/cut_netlist.v" $(SHIFT_BAD)/cut.f
	if $(POPPY_SHIFT) -f $(SHIFT_BAD)/cut.f +data=$(SHIFT_DATA)/shift +report_limit=100000 \
	  > $(SHIFT_BAD)/cut_run.log 2>&1; then echo "shift simulation passed a cut chain"; exit 1; fi
	grep -q "^MISMATCH cycle .* scan_out\[$(SHIFT_CUT_CHAIN)\]" $(SHIFT_BAD)/cut_run.log
	python3 scripts/netlist_edit.py drop-entry $(SHIFT_CHAINS) $(SHIFT_BAD)/entry_dropped.txt --entry $(SHIFT_ENTRY)
	if python3 scripts/shift_patterns.py $(SHIFT_BAD)/entry_dropped.txt $(SHIFT_BAD)/entry_data \
	  > $(SHIFT_BAD)/entry_patterns.log 2>&1; then echo "pattern generator passed a chain without its entry register"; exit 1; fi
	grep -q "hold the same scan_in bit" $(SHIFT_BAD)/entry_patterns.log
	grep -q "never reaches a scan output" $(SHIFT_BAD)/entry_patterns.log
	python3 scripts/netlist_edit.py bypass-entry $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_BAD)/entry_netlist.v \
	  --entry $(SHIFT_ENTRY)
	sed 's#^$(SHIFT_NETLIST)$$#$(SHIFT_BAD)/entry_netlist.v#' $< > $(SHIFT_BAD)/entry.f
	grep -q -x "$(SHIFT_BAD)/entry_netlist.v" $(SHIFT_BAD)/entry.f
	if $(POPPY_SHIFT) -f $(SHIFT_BAD)/entry.f +data=$(SHIFT_DATA)/capture +report_limit=100000 \
	  > $(SHIFT_BAD)/entry_run.log 2>&1; then echo "shift simulation passed a bypassed entry register"; exit 1; fi
	grep -q "^MISMATCH cycle .* scan_out\[0\] = ., captured " $(SHIFT_BAD)/entry_run.log
	@grep -h -E "^(scan_out|chain contents|captured bits|FATAL)" $(SHIFT_BAD)/swap_run.log $(SHIFT_BAD)/cut_run.log \
	  $(SHIFT_BAD)/entry_run.log
	@grep -m 4 "CHAIN FAULT" $(SHIFT_BAD)/entry_patterns.log
	@echo "shift simulation and pattern generator failed on all four bad inputs, as they must"

# SAIF FROM VERILATOR
# Two-state, and about five minutes to build: the same runs, with the
# activity written as SAIF for tools that take it.
$(DFT_DIR)/verilator/shift_sim: $(SHIFT_NETLIST) $(SHIFT_CELLS) $(SHIFT_TB) $(SHIFT_DATA)/flops.svh
	rm -rf $(@D)
	$(VERILATOR_SHIFT) --Mdir $(@D) -o shift_sim +incdir+$(SHIFT_DATA) \
	  $(SHIFT_TB) $(SHIFT_NETLIST) $(SHIFT_CELLS) $(SHIFT_SRAM_MODELS) > $(DFT_DIR)/verilator_build.log 2>&1 \
	  || { tail -30 $(DFT_DIR)/verilator_build.log; exit 1; }

shift-sim-saif: $(DFT_DIR)/verilator/shift_sim
	for run in $(SHIFT_RUNS); do \
	  $< +verilator+rand+reset+2 +verilator+seed+1 +data=$(SHIFT_DATA)/$$run \
	    $$([ $$run = activity ] && echo +activity=$(DFT_DIR)/shift_activity.saif) \
	    > $(DFT_DIR)/verilator_$${run}_run.log 2>&1 || { tail -30 $(DFT_DIR)/verilator_$${run}_run.log; exit 1; }; \
	  grep -E "^(scan_out|chain contents|SHIFT)" $(DFT_DIR)/verilator_$${run}_run.log; done
