# HAND-OFF VIEWS
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift capture
VIEWS        := $(BUILD)/views
VIEW_INPUTS  := flow/views.tcl flow/views.mk flow/common.tcl flow/settings.mk $(SDC_FILES)
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_max.lib $(VIEWS)/$(DESIGN)_$(corner)_min.lib)

.PHONY: views
views: $(VIEWS)/$(DESIGN).odb $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
  $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN)_pins.csv

$(VIEWS)/$(DESIGN).odb: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).lef &: $(VIEW_INPUTS) $(BUILD)/final.odb
	VIEW_KIND=physical $(call OPENROAD,flow/views.tcl,views_physical)

# Each corner and each mode is written in a session of its own. A corner's session writes its max and min models, and
# the min model's input hold checks are then set against the block's own hold at that corner (scripts/check_liberty.tcl).
LIBERTY_CHECKS := $(VIEWS)/check
LIBERTY_CALIBRATION = $(LIBERTY_CHECKS)/calibrate_$(1).log
$(VIEWS)/$(DESIGN)_%_max.lib $(VIEWS)/$(DESIGN)_%_min.lib: $(VIEW_INPUTS) scripts/check_liberty.tcl $(BUILD)/final.odb \
  $(VIEWS)/$(DESIGN).spef $(LIBERTY_CHECKS)/block_%.txt
	VIEW_KIND=liberty VIEW_CORNER=$* $(call OPENROAD,flow/views.tcl,views_$*)
	LIBERTY_SIDE=calibrate LIBERTY_CORNER=$* LIBERTY_MAX_MODEL=$(VIEWS)/$(DESIGN)_$*_max.lib \
	  LIBERTY_MIN_MODEL=$(VIEWS)/$(DESIGN)_$*_min.lib LIBERTY_BLOCK_TABLE=$(LIBERTY_CHECKS)/block_$*.txt \
	  sta -no_splash -exit scripts/check_liberty.tcl > $(call LIBERTY_CALIBRATION,$*) 2>&1; \
	  grep '^liberty $*: hold checks' $(call LIBERTY_CALIBRATION,$*) \
	  || (tail -n 20 $(call LIBERTY_CALIBRATION,$*); rm -f $(VIEWS)/$(DESIGN)_$*_min.lib; exit 1)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) $(BUILD)/final.odb $(VIEWS)/$(DESIGN).spef
	VIEW_KIND=constraints VIEW_MODE=$* $(call OPENROAD,flow/views.tcl,views_$*)

$(VIEWS)/$(DESIGN)_pins.csv: flow/pin_order.tcl $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	PIN_ORDER_DB=$(BUILD)/final.odb PIN_ORDER_FILE=$@ openroad -no_init -no_splash -exit flow/pin_order.tcl

# LIBERTY CHECK
# Each corner's max and min models, read as an integrating STA reads them under the functional constraints, must time
# every budgeted port as the block does at that corner: setup from the max model, hold from the min model. The block's
# side is timed in a session of its own per corner and kept, so that a model can be checked again without it. The min
# model's input hold checks are set from that same table at the budget's driver, so there the check confirms that
# setting and does not test the model.
LIBERTY_OPTIMISM_PS  := 1
LIBERTY_TOLERANCE_PS := 5
export LIBERTY_OPTIMISM_PS LIBERTY_TOLERANCE_PS

# Corner, max model, min model and the log's name.
LIBERTY_MODEL_CHECK = LIBERTY_SIDE=model LIBERTY_CORNER=$(1) LIBERTY_MAX_MODEL=$(2) LIBERTY_MIN_MODEL=$(3) \
  LIBERTY_BLOCK_TABLE=$(LIBERTY_CHECKS)/block_$(1).txt sta -no_splash -exit scripts/check_liberty.tcl \
  > $(LIBERTY_CHECKS)/$(4).log 2>&1

.PHONY: check-liberty check-liberty-fails
$(LIBERTY_CHECKS)/block_%.txt: scripts/check_liberty.tcl flow/common.tcl $(SDC_FILES) $(BUILD)/final.odb \
  $(VIEWS)/$(DESIGN).spef
	mkdir -p $(LIBERTY_CHECKS)
	LIBERTY_SIDE=block LIBERTY_CORNER=$* LIBERTY_BLOCK_TABLE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_liberty.tcl \
	  > $(LIBERTY_CHECKS)/block_$*.log 2>&1 || (tail -n 20 $(LIBERTY_CHECKS)/block_$*.log; exit 1)

check-liberty: $(VIEW_MODELS) $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_CHECKS)/block_$(corner).txt)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  $(call LIBERTY_MODEL_CHECK,$$corner,$(VIEWS)/$(DESIGN)_$${corner}_max.lib,$(VIEWS)/$(DESIGN)_$${corner}_min.lib,$$corner); \
	  status=$$?; \
	  grep -v '^Warning' $(LIBERTY_CHECKS)/$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^liberty $$corner: pass" $(LIBERTY_CHECKS)/$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL liberty: the models of$$failed do not time the block's ports"; exit 1; fi; \
	echo "PASS liberty: the max and min models of $(VIEW_CORNERS) time every budgeted port as the block does"

# Two models that the check must reject: the SS max model read for hold too, whose late clock-to-output arcs pass the
# mapper and APB outputs early at hold, and the FF models against the block at SS.
check-liberty-fails: $(VIEW_MODELS) $(LIBERTY_CHECKS)/block_SS.txt
	! $(call LIBERTY_MODEL_CHECK,SS,$(VIEWS)/$(DESIGN)_SS_max.lib,$(VIEWS)/$(DESIGN)_SS_max.lib,SS_late_hold)
	grep -v '^Warning' $(LIBERTY_CHECKS)/SS_late_hold.log
	grep -q '^  map_.* hold: model optimistic' $(LIBERTY_CHECKS)/SS_late_hold.log
	grep -q '^  p[rs].* hold: model optimistic' $(LIBERTY_CHECKS)/SS_late_hold.log
	grep -q '^liberty SS: fail, .* port checks' $(LIBERTY_CHECKS)/SS_late_hold.log
	! $(call LIBERTY_MODEL_CHECK,SS,$(VIEWS)/$(DESIGN)_FF_max.lib,$(VIEWS)/$(DESIGN)_FF_min.lib,SS_fast_models)
	grep -q '^  map_.* setup: model optimistic' $(LIBERTY_CHECKS)/SS_fast_models.log
	grep '^liberty SS: fail, .* port checks' $(LIBERTY_CHECKS)/SS_fast_models.log
