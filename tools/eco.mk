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

.PHONY: eco1-synth eco1-layout eco1-gds eco1-equivalence

eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_FILES="$(ECO1_RTL)"

# The ECO stage reads release 1.0's final database and the ECO netlist's
# register names, and runs again only when one of them or the script changes.
$(ECO1_LAYOUT)/eco.sha256: FORCE
	@mkdir -p $(@D)
	@{ laypnr -version; sha256sum $(ECO1_START) $(BUILD_DIR)/scan_chains.txt eco/eco1_layout.tcl \
	   $(FLOW_COMMON) flow/modes.tcl $(SDC) $(MODE_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_LAYOUT)/8_final.odb: $(ECO1_LAYOUT)/eco.sha256
	BUILD_DIR=$(abspath $(BUILD_DIR)) ECO_DIR=$(abspath $(ECO1_LAYOUT)) SDC=$(abspath $(SDC)) THREADS=$(THREADS) \
	  $(PNR) -log $(ECO1_LAYOUT)/eco.log eco/eco1_layout.tcl > /dev/null \
	  || { tail -30 $(ECO1_LAYOUT)/eco.log; exit 1; }
	@test -f $@

$(ECO1_LAYOUT)/8_final.def $(ECO1_LAYOUT)/8_final.v $(ECO1_LAYOUT)/scan_chains.txt: $(ECO1_LAYOUT)/8_final.odb ;

eco1-layout: $(ECO1_LAYOUT)/8_final.odb

$(ECO1_LAYOUT)/usbl_chip.gds: $(ECO1_LAYOUT)/8_final.def flow/gds.py flow/fill.py
	$(KLAYOUT_ENV) $(PYTHON_EXE) flow/gds.py $(abspath $(ECO1_LAYOUT))/8_final.def $(abspath $@) \
	  > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/gds.log; exit 1; }

eco1-gds: eco1-synth $(ECO1_LAYOUT)/usbl_chip.gds

# The changed layout's netlist against the patched RTL, with scan held off
eco1-equivalence: eco1-synth $(ECO1_LAYOUT)/8_final.v
	$(MAKE) --no-print-directory eqcheck-netlist SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_FILES="$(ECO1_RTL)" \
	  EQ_NETLIST=$(ECO1_LAYOUT)/8_final.v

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
