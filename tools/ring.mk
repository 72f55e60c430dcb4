# RING SPACE ECO
# eco/ring_space.tcl on the final databases of release 1.1 and of both
# release 1.4 parts, each into a folder ring/ beside the part's layout/:
# 9_ring.odb and 9_ring.def from the layout tool, and the GDS streamed and
# filled from that DEF as every other layout's. The released databases in
# layout/ stay as they were built. The stage runs again when its input
# database, the script or the tool's version changes.
RING_SCRIPT := eco/ring_space.tcl
ECO1_RING := $(ECO1_DIR)/ring
ECO2_RING := $(ECO2_DIR)/ring
G130S_ECO1_RING := $(G130S_ECO1_DIR)/ring
RING_DIRS := $(ECO1_DIR) $(ECO2_DIR) $(G130S_ECO1_DIR)

define ring_stage
$(1)/ring/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ laypnr -version; sha256sum $(1)/layout/8_final.odb $(RING_SCRIPT); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/ring/9_ring.odb: $(1)/ring/inputs.sha256
	rm -f $(1)/ring/9_ring.def
	RING_IN=$(abspath $(1))/layout/8_final.odb RING_OUT=$(abspath $(1))/ring/9_ring.odb \
	  $(PNR) -log $(1)/ring/ring.log $(RING_SCRIPT) > /dev/null || { tail -20 $(1)/ring/ring.log; exit 1; }
	grep '^ring_space:' $(1)/ring/ring.log
	test -f $(1)/ring/9_ring.def

$(1)/ring/9_ring.def: $(1)/ring/9_ring.odb ;

$(1)/ring/usbl_chip.gds: $(1)/ring/9_ring.def flow/gds.py flow/fill.py
	$(KLAYOUT_ENV) $(PYTHON_EXE) flow/gds.py $(abspath $(1))/ring/9_ring.def $(abspath $(1))/ring/usbl_chip.gds \
	  > $(1)/ring/gds.log 2>&1 || { tail -30 $(1)/ring/gds.log; exit 1; }
endef
$(foreach dir,$(RING_DIRS),$(eval $(call ring_stage,$(dir))))

# Each part's released layout first, with its own settings, then the stage
.PHONY: eco1-ring eco2-ring g130s-eco1-ring
eco1-ring: eco1-gds
	$(MAKE) --no-print-directory $(ECO1_RING)/usbl_chip.gds

eco2-ring: eco2-gds
	$(MAKE) --no-print-directory $(ECO2_RING)/usbl_chip.gds

g130s-eco1-ring: g130s-eco1-gds
	$(MAKE) --no-print-directory $(G130S_ECO1_RING)/usbl_chip.gds

# RING CHECKS
# Two own checks of each part's stage:
# - scripts/ring_change.py holds the stage's DEF to the released one: every
#   section but SPECIALNETS the same, and in SPECIALNETS only VDD and VSS
#   shapes on the two top metals and their vias changed. Placement, the
#   netlist and all signal wiring are then the released layout's, which the
#   own checks that read only those (timing report, equivalence, crosstalk)
#   keep reading from layout/.
# - wide-space runs scripts/wide_space.drc on the GDS: the kit's rules for
#   the space beside wide lines, TM2.bR among them, which the sign-off's DRC
#   does not report. The report must name each rule and hold no marker.
WIDE_SPACE_GDS ?=
WIDE_SPACE_OUT ?=
WIDE_SPACE_RULES ?= M1.e M1.f M2.e M2.f M3.e M3.f M4.e M4.f M5.e M5.f TM2.bR
.PHONY: wide-space eco1-ring-checks eco2-ring-checks g130s-eco1-ring-checks ring-checks-bad-input
wide-space:
	@test -f "$(WIDE_SPACE_GDS)" || { echo "wide-space: no GDS '$(WIDE_SPACE_GDS)'"; exit 1; }
	@test -n "$(WIDE_SPACE_OUT)" || { echo "wide-space: give WIDE_SPACE_OUT"; exit 1; }
	rm -rf $(WIDE_SPACE_OUT) && mkdir -p $(WIDE_SPACE_OUT)
	klayout -b -r scripts/wide_space.drc -rd input=$(abspath $(WIDE_SPACE_GDS)) -rd topcell=usbl_chip \
	  -rd report=$(abspath $(WIDE_SPACE_OUT))/wide_space.lyrdb -rd rules="$(WIDE_SPACE_RULES)" \
	  > $(WIDE_SPACE_OUT)/klayout.log 2>&1 || { tail -20 $(WIDE_SPACE_OUT)/klayout.log; exit 1; }
	python3 scripts/count_markers.py $(addprefix --rule ,$(WIDE_SPACE_RULES)) $(WIDE_SPACE_OUT)/wide_space.lyrdb

eco1-ring-checks: eco1-ring
	python3 scripts/ring_change.py $(ECO1_LAYOUT)/8_final.def $(ECO1_RING)/9_ring.def
	$(MAKE) --no-print-directory wide-space WIDE_SPACE_GDS=$(ECO1_RING)/usbl_chip.gds WIDE_SPACE_OUT=$(ECO1_RING)/wide_space

eco2-ring-checks: eco2-ring
	python3 scripts/ring_change.py $(ECO2_DIR)/layout/8_final.def $(ECO2_RING)/9_ring.def
	$(MAKE) --no-print-directory wide-space WIDE_SPACE_GDS=$(ECO2_RING)/usbl_chip.gds WIDE_SPACE_OUT=$(ECO2_RING)/wide_space

g130s-eco1-ring-checks: g130s-eco1-ring
	python3 scripts/ring_change.py $(G130S_ECO1_DIR)/layout/8_final.def $(G130S_ECO1_RING)/9_ring.def
	$(MAKE) --no-print-directory wide-space WIDE_SPACE_GDS=$(G130S_ECO1_RING)/usbl_chip.gds WIDE_SPACE_OUT=$(G130S_ECO1_RING)/wide_space

# BAD INPUTS
# ring-change-bad-input takes a released DEF (RING_RELEASED) and the stage's
# DEF of it (RING_CHANGED): the released DEF against itself (no supply shape
# changed), the stage's DEF with one cell moved, and with one Metal5 supply
# strap moved, must each stop ring_change.py. ring-checks-bad-input adds,
# on release 1.4's 117.5 MHz part, the released GDS, whose ring sides stand
# 3 um apart, which must fail wide-space on TM2.bR; and a report that names
# no TM2.bR, which count_markers.py must refuse.
RING_BAD ?= $(ECO2_RING)/bad_input
RING_RELEASED ?= $(ECO2_DIR)/layout/8_final.def
RING_CHANGED ?= $(ECO2_RING)/9_ring.def
.PHONY: ring-change-bad-input
ring-change-bad-input:
	@mkdir -p $(RING_BAD)
	@$(call ring_expect_fail,$(RING_RELEASED) $(RING_RELEASED),unchanged,no supply shape changed)
	@awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' \
	  $(RING_CHANGED) > $(RING_BAD)/moved_cell.def
	@! cmp -s $(RING_BAD)/moved_cell.def $(RING_CHANGED)
	@$(call ring_expect_fail,$(RING_RELEASED) $(RING_BAD)/moved_cell.def,moved_cell,section COMPONENTS differs)
	@awk '!done && /NEW Metal5 3000 \+ SHAPE STRIPE/ { sub(/\( [0-9]+ /, "( 1000 "); done = 1 } { print }' \
	  $(RING_CHANGED) > $(RING_BAD)/moved_strap.def
	@! cmp -s $(RING_BAD)/moved_strap.def $(RING_CHANGED)
	@$(call ring_expect_fail,$(RING_RELEASED) $(RING_BAD)/moved_strap.def,moved_strap,not allowed: Metal5)

ring-checks-bad-input: eco2-ring
	$(MAKE) --no-print-directory ring-change-bad-input
	@if python3 scripts/count_markers.py --rule TM2.bR tests/cases/bad_layout/antenna_marker.lyrdb \
	  > $(RING_BAD)/rule_left_out.log 2>&1; then echo "count_markers.py passed a report without TM2.bR"; exit 1; fi
	@grep -q 'names no rule TM2.bR' $(RING_BAD)/rule_left_out.log && echo "rule_left_out: FAIL as expected"
	@if $(MAKE) --no-print-directory wide-space WIDE_SPACE_GDS=$(ECO2_DIR)/layout/usbl_chip.gds WIDE_SPACE_RULES=TM2.bR \
	  WIDE_SPACE_OUT=$(RING_BAD)/wide_space > $(RING_BAD)/wide_space.log 2>&1; then \
	  echo "wide-space passed the released GDS"; exit 1; fi
	@grep -E '^TM2\.bR: [1-9]' $(RING_BAD)/wide_space.log && echo "released GDS: FAIL as expected"

ring_expect_fail = if python3 scripts/ring_change.py $(1) > $(RING_BAD)/$(2).log 2>&1; then \
  echo "ring_change.py passed $(2)"; exit 1; fi; grep -q '$(3)' $(RING_BAD)/$(2).log \
  || { echo "ring_change.py failed $(2) without '$(3)'"; tail -3 $(RING_BAD)/$(2).log; exit 1; }; \
  echo "$(2): FAIL as expected"

# CI
# CI builds no routed layout, so it runs the stage on release 1.4's placed
# 117.5 MHz database, which has the whole grid, and holds the result to the
# placed DEF with ring_change.py and its bad inputs.
CI_RING = $(CI_DIR)/ring
.PHONY: ci-eco2-ring
ci-eco2-ring: eco2-place-def
	@mkdir -p $(CI_RING)
	RING_IN=$(abspath $(ECO2_DIR))/layout/5_place.odb RING_OUT=$(abspath $(CI_RING))/5_place_ring.odb \
	  $(PNR) -log $(CI_RING)/ring.log $(RING_SCRIPT) > /dev/null || { tail -20 $(CI_RING)/ring.log; exit 1; }
	grep '^ring_space:' $(CI_RING)/ring.log
	python3 scripts/ring_change.py $(ECO2_DIR)/layout/5_place.def $(CI_RING)/5_place_ring.def
	$(MAKE) --no-print-directory ring-change-bad-input RING_BAD=$(CI_RING)/bad_input \
	  RING_RELEASED=$(ECO2_DIR)/layout/5_place.def RING_CHANGED=$(CI_RING)/5_place_ring.def

# PICTURES
# The ring's south-west corner on release 1.4's 117.5 MHz part, before and
# after the stage (doc/ring_space_released.png and doc/ring_space_eco.png
# are copies of these)
.PHONY: ring-pictures
ring-pictures: eco2-ring
	$(PYTHON_EXE) scripts/ring_picture.py $(ECO2_DIR)/layout/usbl_chip.gds $(ECO2_RING)/ring_released.png --width 700
	$(PYTHON_EXE) scripts/ring_picture.py $(ECO2_RING)/usbl_chip.gds $(ECO2_RING)/ring_eco.png --width 700
