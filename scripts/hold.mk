# HOLD BUFFERS AND SLACK SHIFT
# Both read a finished build as it stands and never rebuild a stage: a missing database stops the script, not make.
HOLD_SPOILED := $(BUILD)/hold_spoiled
HOLD_CENSUS_LAST ?=

.PHONY: hold-census hold-census-fails hold-shift

hold-census:
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call OPENROAD,scripts/hold_census.tcl,hold_census)
	cat $(BUILD)/reports/hold_census.rpt

# The census must stop on a build whose shift-stage database was replaced by the global-route one, and on a build
# without its functional ECO database.
hold-census-fails:
	rm -rf $(HOLD_SPOILED)
	mkdir -p $(HOLD_SPOILED)/logs $(HOLD_SPOILED)/reports
	for file in $(abspath $(BUILD))/*.odb; do ln -s $$file $(HOLD_SPOILED)/; done
	for file in $(abspath $(BUILD))/logs/*.log; do ln -s $$file $(HOLD_SPOILED)/logs/; done
	ln -sf $(abspath $(BUILD))/global_route.odb $(HOLD_SPOILED)/test_hold.odb
	! $(MAKE) -s hold-census BUILD=$(HOLD_SPOILED) > $(HOLD_SPOILED)/swapped.out 2>&1
	grep 'hold census:.*first appear in test_hold.odb' $(HOLD_SPOILED)/logs/hold_census.log
	rm $(HOLD_SPOILED)/eco_func.odb
	! $(MAKE) -s hold-census BUILD=$(HOLD_SPOILED) > $(HOLD_SPOILED)/missing.out 2>&1
	grep 'hold census:.*eco_func.odb is missing' $(HOLD_SPOILED)/logs/hold_census.log
	@echo "hold-census fails on a swapped and on a missing stage database, as it must"

# SLACK SHIFT
# Hold slack per endpoint at FF, in each view, where each repair ran and on the final layout, and setup at SS on the
# final layout. One session per database and view, since one session holds one set of constraints.
HOLD_SLACK := $(foreach view,functional shift,$(foreach stage,tree global_route final, \
  $(BUILD)/reports/hold_slack_$(stage)_$(view).txt))

HOLD_CLOCK_WIRE ?=
export HOLD_CLOCK_WIRE
$(HOLD_SLACK): scripts/hold_slack.tcl scripts/hold_endpoints.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	HOLD_SLACK_FILE=$@ $(call OPENROAD,scripts/hold_slack.tcl,$(basename $(notdir $@)))

hold-shift: $(HOLD_SLACK) scripts/hold_shift.tcl
	tclsh scripts/hold_shift.tcl $(BUILD)/reports/hold_shift.rpt $(HOLD_SLACK)
	cat $(BUILD)/reports/hold_shift.rpt
