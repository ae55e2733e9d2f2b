# PIN CHECK
# The LEF abstract, the GDS and the pin-order view must give the same pins, layers and shapes within one LEF
# database unit. The pin-order view rounds centres to 1 nm, and the 69 nm wide M6 pins are centred on a half
# nanometre, so the tolerance cannot go below 0.5 nm.
PINS_LEF          ?= $(VIEWS)/$(DESIGN).lef
PINS_GDS          ?= $(VIEWS)/$(DESIGN).gds
PINS_CSV          ?= $(VIEWS)/$(DESIGN)_pins.csv
PINS_CHECKS       := $(VIEWS)/check
PINS_SPOILED      := $(PINS_CHECKS)/spoiled
PINS_TOLERANCE_NM := 1
PYTHON_EXE        ?= python3
export PINS_TOLERANCE_NM

PINS_CHECK = PINS_LEF=$(1) PINS_GDS=$(2) PINS_CSV=$(3) $(PYTHON_EXE) scripts/check_pins.py \
  > $(PINS_CHECKS)/$(4).log 2>&1

.PHONY: check-pins check-pins-fails
check-pins: scripts/check_pins.py $(PINS_LEF) $(PINS_GDS) $(PINS_CSV)
	mkdir -p $(PINS_CHECKS)
	$(call PINS_CHECK,$(PINS_LEF),$(PINS_GDS),$(PINS_CSV),pins); status=$$?; \
	  cat $(PINS_CHECKS)/pins.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS pins' $(PINS_CHECKS)/pins.log

# The check must reject a LEF and a GDS in which clk_core has moved by 2 nm, a pin-order view without clk_core, and a
# GDS streamed without pin shapes and labels.
check-pins-fails: scripts/check_pins.py scripts/spoil_pins.py $(PINS_LEF) $(PINS_GDS) $(PINS_CSV)
	mkdir -p $(PINS_CHECKS)
	SPOIL_PIN=clk_core PINS_SPOILED=$(PINS_SPOILED) PINS_LEF=$(PINS_LEF) PINS_GDS=$(PINS_GDS) PINS_CSV=$(PINS_CSV) \
	  $(PYTHON_EXE) scripts/spoil_pins.py
	! $(call PINS_CHECK,$(PINS_SPOILED)/moved.lef,$(PINS_GDS),$(PINS_CSV),pins_moved_lef)
	grep '^  pin clk_core LEF shape M5 .* not in the GDS' $(PINS_CHECKS)/pins_moved_lef.log
	grep '^FAIL pins' $(PINS_CHECKS)/pins_moved_lef.log
	! $(call PINS_CHECK,$(PINS_LEF),$(PINS_SPOILED)/moved.gds,$(PINS_CSV),pins_moved_gds)
	grep '^  pin clk_core GDS shape M5 .* not in the LEF' $(PINS_CHECKS)/pins_moved_gds.log
	grep '^FAIL pins' $(PINS_CHECKS)/pins_moved_gds.log
	! $(call PINS_CHECK,$(PINS_LEF),$(PINS_GDS),$(PINS_SPOILED)/dropped.csv,pins_dropped_csv)
	grep '^  pin clk_core in the LEF, missing in the pin-order view' $(PINS_CHECKS)/pins_dropped_csv.log
	grep '^FAIL pins' $(PINS_CHECKS)/pins_dropped_csv.log
	! $(call PINS_CHECK,$(PINS_LEF),$(PINS_SPOILED)/stripped.gds,$(PINS_CSV),pins_stripped_gds)
	grep '^FAIL pins: .* has no named pin shapes' $(PINS_CHECKS)/pins_stripped_gds.log

# PIN MOVES
# Each port group's move against an earlier release's views (PIN_MOVES_BEFORE, a views folder), for the integration
# notes. A pin missing on one side, or one that changes edge or layer, stops the table.
PIN_MOVES_BEFORE ?=
.PHONY: pin-moves pin-moves-fails
pin-moves: scripts/pin_moves.py $(PINS_LEF) $(PINS_CSV)
	python3 scripts/pin_moves.py $(PIN_MOVES_BEFORE)/$(DESIGN)_pins.csv $(PIN_MOVES_BEFORE)/$(DESIGN).lef $(PINS_CSV) \
	  $(PINS_LEF)

pin-moves-fails: scripts/pin_moves.py $(PINS_LEF) $(PINS_CSV)
	spoiled=$$(mktemp); head -n -1 $(PINS_CSV) > $$spoiled; \
	  ! python3 scripts/pin_moves.py $(PIN_MOVES_BEFORE)/$(DESIGN)_pins.csv $(PIN_MOVES_BEFORE)/$(DESIGN).lef $$spoiled \
	    $(PINS_LEF); status=$$?; rm -f $$spoiled; exit $$status
