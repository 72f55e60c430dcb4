# LAYOUT
# Each stage reads the database of the stage before it and writes its own.
# NETLIST and SDC name the netlist and constraints, BUILD_DIR the folder of
# the databases, THREADS the threads of every run. SCAN=0 skips the scan swap
# and stitch scripts, for a netlist without the scan enable register.
NETLIST ?= build/synth/chip/usbl_chip.v
SDC ?= constraints/func.sdc
BUILD_DIR ?= build/layout
THREADS ?= 4
SCAN ?= 1

PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_ENV := BUILD_DIR=$(abspath $(BUILD_DIR)) NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC)) \
  THREADS=$(THREADS) SCAN=$(SCAN)
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FLOW_COMMON := flow/libraries.tcl

LAYOUT_STAGES := 1_floorplan 2_macros 3_scan 4_pdn 5_place 6_cts 7_route 7_eco 8_final

.PHONY: floorplan macros scan pdn place cts route route-eco finish gds picture timing-report layout layout-clean FORCE
FORCE:

floorplan: $(BUILD_DIR)/1_floorplan.odb
macros: $(BUILD_DIR)/2_macros.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
route-eco: $(BUILD_DIR)/7_eco.odb
finish: $(BUILD_DIR)/8_final.odb
gds: $(BUILD_DIR)/usbl_chip.gds
picture: $(BUILD_DIR)/usbl_chip.png
timing-report: $(BUILD_DIR)/8_final_timing.rpt
layout: gds picture timing-report

# STAGE INPUTS
# A stage runs again only when the content of one of its inputs changes: the
# stamp beside its database is rewritten only when the hashes differ.
# The clock tree and routing stages also time the test modes, whose files
# stand beside SDC.
MODE_SDC = $(addprefix $(dir $(SDC)),common.sdc scan.sdc shift.sdc capture.sdc)

STAGE_INPUTS_1_floorplan = $(NETLIST) $(SDC) $(FLOW_COMMON) flow/floorplan.tcl
STAGE_INPUTS_2_macros = $(BUILD_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/macros.tcl
STAGE_INPUTS_3_scan = $(BUILD_DIR)/2_macros.odb $(SDC) $(FLOW_COMMON) flow/scan.tcl $(wildcard flow/scan_*.tcl)
STAGE_INPUTS_4_pdn = $(BUILD_DIR)/3_scan.odb $(FLOW_COMMON) flow/pdn.tcl
STAGE_INPUTS_5_place = $(BUILD_DIR)/4_pdn.odb $(SDC) $(FLOW_COMMON) flow/place.tcl $(wildcard flow/scan_*.tcl) \
  $(if $(SPARE_CELLS),flow/spares.tcl)
STAGE_INPUTS_6_cts = $(BUILD_DIR)/5_place.odb $(SDC) $(MODE_SDC) $(FLOW_COMMON) flow/cts.tcl flow/clock_balance.tcl flow/modes.tcl \
  $(if $(SRAM_CLOCK_EARLY_NS),flow/sram_clock.tcl flow/sram_latency.tcl)
STAGE_INPUTS_7_route = $(BUILD_DIR)/6_cts.odb $(SDC) $(MODE_SDC) $(FLOW_COMMON) flow/route.tcl flow/modes.tcl
STAGE_INPUTS_7_eco = $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.def $(BUILD_DIR)/7_route_slow.spef $(BUILD_DIR)/7_route_fast.spef \
  $(SDC) $(MODE_SDC) $(FLOW_COMMON) flow/eco.tcl flow/timing_report.tcl flow/modes.tcl \
  $(if $(SRAM_CLOCK_EARLY_NS),flow/sram_clock_trim.tcl flow/sram_latency.tcl)
STAGE_INPUTS_8_final = $(BUILD_DIR)/7_eco.odb $(SDC) $(FLOW_COMMON) flow/finish.tcl

$(foreach stage,$(LAYOUT_STAGES),$(eval $(BUILD_DIR)/$(stage).sha256: $(STAGE_INPUTS_$(stage))))

STAGE_SETTINGS_3_scan = SCAN=$(SCAN)
STAGE_ENV_7_eco = SPEF_SLOW=$(abspath $(BUILD_DIR))/7_route_slow.spef SPEF_FAST=$(abspath $(BUILD_DIR))/7_route_fast.spef
STAGE_SETTINGS_5_place = SCAN=$(SCAN)$(if $(SPARE_CELLS), SPARE_CELLS=$(SPARE_CELLS))$(if $(SCAN_END_KNOWN), SCAN_END_KNOWN=$(SCAN_END_KNOWN))
STAGE_SETTINGS_6_cts = $(if $(SRAM_CLOCK_EARLY_NS),SRAM_CLOCK_EARLY_NS=$(SRAM_CLOCK_EARLY_NS))
STAGE_SETTINGS_7_eco = $(STAGE_SETTINGS_6_cts)$(if $(SRAM_CLOCK_TRIM_EXTRACTED), SRAM_CLOCK_TRIM_EXTRACTED=$(SRAM_CLOCK_TRIM_EXTRACTED))

$(BUILD_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ laypnr -version; echo "$(STAGE_SETTINGS_$*)$(if $(PERIOD_SETTINGS), $(PERIOD_SETTINGS))"; \
	   sha256sum $(STAGE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# Each stage runs its own script and logs beside its database. A failed run
# prints the end of its log.
define layout_stage
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sha256
	$(PNR_ENV) $(STAGE_ENV_$(1)) $(PNR) -log $(BUILD_DIR)/$(1).log flow/$(2).tcl > /dev/null \
	  || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_macros,macros))
$(eval $(call layout_stage,3_scan,scan))
$(eval $(call layout_stage,4_pdn,pdn))
$(eval $(call layout_stage,5_place,place))
$(eval $(call layout_stage,6_cts,cts))
$(eval $(call layout_stage,7_route,route))
$(eval $(call layout_stage,7_eco,eco))
$(eval $(call layout_stage,8_final,finish))

# The final stage writes its DEF and netlist together with its database. The
# empty recipe makes make read their dates again after the stage, so that the
# GDS follows a new DEF.
$(BUILD_DIR)/8_final.def $(BUILD_DIR)/8_final.v: $(BUILD_DIR)/8_final.odb ;

# EXTRACTION
# OpenROAD extracts a routed stage's DEF the way the sign-off run does, for the
# ECO stage, the final timing report and the views. The router's own
# extraction counts the pad cells' pin shapes as wire, about 1.5 pF on every
# pad net, which the pads' Liberty capacitance already holds.
$(BUILD_DIR)/7_route.def: $(BUILD_DIR)/7_route.odb
	echo 'read_db $(abspath $<); write_def $(abspath $@)' > $(BUILD_DIR)/7_route_def.tcl
	$(PNR) $(BUILD_DIR)/7_route_def.tcl > $(BUILD_DIR)/7_route_def.log 2>&1

$(BUILD_DIR)/%_slow.spef $(BUILD_DIR)/%_fast.spef $(BUILD_DIR)/%_typ.spef: $(BUILD_DIR)/%.def flow/extract.tcl
	EXTRACT_DEF=$(abspath $<) EXTRACT_PREFIX=$(abspath $(BUILD_DIR))/$* \
	  openroad -no_init -exit -threads $(THREADS) flow/extract.tcl > $(BUILD_DIR)/$*_extract.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*_extract.log; exit 1; }

# FINAL TIMING REPORT
$(BUILD_DIR)/8_final_timing.rpt: $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final_slow.spef $(BUILD_DIR)/8_final_fast.spef \
  $(SDC) $(MODE_SDC) $(FLOW_COMMON) flow/timing.tcl flow/timing_report.tcl flow/modes.tcl
	$(PNR_ENV) TIMING_DB=$(abspath $<) SPEF_SLOW=$(abspath $(BUILD_DIR))/8_final_slow.spef \
	  SPEF_FAST=$(abspath $(BUILD_DIR))/8_final_fast.spef $(PNR) -log $@.log flow/timing.tcl > /dev/null \
	  || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^read ' $@.log > $@

# GDS
# KLayout streams the routed DEF with the cells' layouts, then adds the kit's
# seal ring and the project's own fill of Activ, GatPoly and every metal.
$(BUILD_DIR)/usbl_chip.gds: $(BUILD_DIR)/8_final.def flow/gds.py flow/fill.py
	$(KLAYOUT_ENV) $(PYTHON_EXE) flow/gds.py $(abspath $(BUILD_DIR))/8_final.def $(abspath $@) \
	  > $(BUILD_DIR)/gds.log 2>&1 || { tail -30 $(BUILD_DIR)/gds.log; exit 1; }

# PICTURE
# OpenROAD draws the picture from a DEF, which the router writes from any
# stage's database: PICTURE_STAGE picks the stage.
PICTURE_STAGE ?= 8_final
PICTURE_WIDTH ?= 1200
$(BUILD_DIR)/$(PICTURE_STAGE).picture.def: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	echo 'read_db $(abspath $<); write_def $(abspath $@)' > $(BUILD_DIR)/picture_def.tcl
	$(PNR) $(BUILD_DIR)/picture_def.tcl > $(BUILD_DIR)/picture_def.log 2>&1

$(BUILD_DIR)/usbl_chip.png: $(BUILD_DIR)/$(PICTURE_STAGE).picture.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

layout-clean:
	rm -rf $(BUILD_DIR)
