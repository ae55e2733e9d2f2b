include flow/settings.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
SDC       := sdc/dcr_bank_flow.sdc
SDC_FILES := $(wildcard sdc/*.sdc)
TMPDIR    := /tmp
export

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
  || (tail -n 20 $(BUILD)/logs/$(2).log; exit 1)
STAGE_INPUTS := flow/common.tcl flow/settings.mk $(SDC_FILES)

# STAGES
.PHONY: synth floorplan pdn scan global_place place
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb $(BUILD)/place.png

$(BUILD)/synth.v: flow/synth.tcl flow/settings.mk $(RTL_FILES)
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	yosys -c flow/synth.tcl -l $(BUILD)/logs/synth.log >/dev/null

$(BUILD)/floorplan.odb: flow/floorplan.tcl $(STAGE_INPUTS) $(BUILD)/synth.v
	$(call OPENROAD,flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.odb: flow/pdn.tcl $(STAGE_INPUTS) $(BUILD)/floorplan.odb
	$(call OPENROAD,flow/pdn.tcl,pdn)

$(BUILD)/scan.odb: flow/scan.tcl $(STAGE_INPUTS) $(BUILD)/pdn.odb
	$(call OPENROAD,flow/scan.tcl,scan)

$(BUILD)/global_place.odb: flow/global_place.tcl $(STAGE_INPUTS) $(BUILD)/scan.odb
	$(call OPENROAD,flow/global_place.tcl,global_place)

$(BUILD)/place.odb: flow/place.tcl $(STAGE_INPUTS) $(BUILD)/global_place.odb
	$(call OPENROAD,flow/place.tcl,place)

# BACK END
-include flow/backend.mk
-include flow/views.mk
-include scripts/sdc_views.mk
-include scripts/pins.mk
-include flow/picture.mk
-include scripts/checks.mk
-include scripts/hold.mk

# RELEASE EQUIVALENCE AND UNIT SIZES
-include scripts/equiv.mk
-include scripts/units.mk

# PICTURE AND POWER ESTIMATE
$(BUILD)/place.png: flow/image.py $(BUILD)/place.odb
	echo 'read_db $(BUILD)/place.odb; write_def $(BUILD)/place.def' > $(BUILD)/write_def.tcl
	$(call OPENROAD,$(BUILD)/write_def.tcl,write_def)
	IMAGE_DEF=$(BUILD)/place.def IMAGE_FILE=$@ klayout -zz -r flow/image.py

.PHONY: power-estimate
power-estimate: $(BUILD)/global_place.odb
	POWER_STAGE=global_place $(call OPENROAD,flow/power.tcl,power)

# CHECKS
CHECK_DB ?= $(BUILD)/place.odb
CI_BUILD := $(BUILD)/ci

.PHONY: check-floorplan check-floorplan-fails early flow-ci

check-floorplan:
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check must reject a copy of the placed design with a turned RAM, a pin on the north edge and a broken chain.
check-floorplan-fails: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) SPOILED_DB=$(BUILD)/spoiled.odb openroad -no_init -no_splash -exit scripts/spoil_floorplan.tcl
	! CHECK_DB=$(BUILD)/spoiled.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

early: $(BUILD)/global_place.odb
	signoff run signoff/dcr_bank.toml --early $< --out $(BUILD)/signoff_early -j $(THREADS)

# CI places without timing-driven weighting, which would take most of its time, in a folder of its own.
flow-ci:
	$(MAKE) global_place BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0
	signoff run signoff/dcr_bank.toml --early $(CI_BUILD)/global_place.odb --out $(CI_BUILD)/signoff_early -j $(THREADS)
	$(MAKE) check-floorplan CHECK_DB=$(CI_BUILD)/global_place.odb

# Each of the flow's own checks must stop on a bad input: a name that matches nothing, outputs with no budget,
# a supply pin taken off its net, and a frequency-word RAM placed closer than a channel to the phase RAM.
.PHONY: flow-checks-fail
flow-checks-fail: $(BUILD)/global_place.odb
	for case in unmatched_name unconstrained_output unconnected_supply; do \
	  CASE=$$case CHECK_DB=$< openroad -no_init -no_splash -exit scripts/flow_checks_fail.tcl || exit 1; \
	done
	rm -rf $(BUILD)/narrow
	mkdir -p $(BUILD)/narrow/logs $(BUILD)/narrow/reports
	cp $(BUILD)/synth.v $(BUILD)/narrow/synth.v
	! $(MAKE) floorplan BUILD=$(BUILD)/narrow MACRO_WORD_X=0.9 -o $(BUILD)/narrow/synth.v

# BEFORE-AND-AFTER TABLE
# BEFORE and the current build are folders that hold flow/ and signoff/dcr_bank/.
BEFORE      ?=
BEFORE_NAME ?= before
AFTER_NAME  ?= after
.PHONY: before-after
before-after:
	python3 scripts/before_after.py $(BEFORE) $(patsubst %/flow,%,$(BUILD)) --before-name $(BEFORE_NAME) \
	  --after-name $(AFTER_NAME)

# STAGE SUMS
# A build of unchanged inputs must repeat a recorded build's stages byte for byte.
STAGE_REFERENCE ?=
.PHONY: stage-md5 stage-md5-fails
stage-md5:
	scripts/stage_md5.sh $(BUILD) $(STAGE_REFERENCE)

stage-md5-fails:
	spoiled=$$(mktemp); sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' $(STAGE_REFERENCE) > $$spoiled; \
	  ! scripts/stage_md5.sh $(BUILD) $$spoiled; status=$$?; rm -f $$spoiled; exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci function-ci
function-ci:
	signoff run signoff/dcr_bank.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j $(THREADS)

ci: function-ci flow-ci

# SIGN-OFF
# Rebuilds every stage that is out of date, then runs the sign-off command and the own checks on the final layout.
.PHONY: signoff own-checks
# SIGNOFF_ARGS passes --record after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff: final gds views clock-layers $(BUILD)/final_units.png
	signoff run signoff/dcr_bank.toml -D build=$(BUILD) --out build/signoff/dcr_bank -j $(THREADS) $(SIGNOFF_ARGS); \
	status=$$?; $(MAKE) own-checks; exit $$(( status || $$? ))

# The own checks judge the files as built: the sub-makes take them as up to date, so that a stage that make was told
# to keep (-o) is not rebuilt behind the checks. Every output of the final stage's grouped rule is kept, since make
# builds the whole group again for one that it is not told to keep. Every check runs, whichever fails.
OWN_KEEP := -o $(BUILD)/final.odb -o $(BUILD)/final.def -o $(BUILD)/final.v -o $(BUILD)/final.spef -o $(BUILD)/synth.v \
  -o $(BUILD)/reports/scan_chains_tree.rpt
own-checks:
	status=0; \
	for check in check-scan check-capture; do \
	  $(MAKE) $(OWN_KEEP) $$check NETLIST_SOURCE=$(BUILD)/final.odb CHAIN_REPORT=$(BUILD)/reports/scan_chains_tree.rpt \
	    CHECKS=$(BUILD)/checks || status=1; \
	done; \
	$(MAKE) $(OWN_KEEP) check-reset NETLIST_SOURCE=$(BUILD)/final.odb SYNTH_NETLIST=$(BUILD)/synth.v CHECKS=$(BUILD)/checks \
	  || status=1; \
	$(MAKE) $(OWN_KEEP) -o $(BUILD)/final.spef check-clocks TREE_DB=$(BUILD)/final.odb TREE_SPEF=$(BUILD)/final.spef \
	  CHECKS=$(BUILD)/checks || status=1; \
	$(MAKE) $(OWN_KEEP) -o $(BUILD)/cts.odb check-clocks TREE_DB=$(BUILD)/cts.odb TREE_SPEF= CHECKS=$(BUILD)/checks/tree \
	  || status=1; \
	$(MAKE) $(OWN_KEEP) -o $(BUILD)/final.spef report-gates GATE_DB=$(BUILD)/final.odb GATE_SPEF=$(BUILD)/final.spef \
	  GATE_REPORTS=$(BUILD)/checks/gates || status=1; \
	$(MAKE) $(OWN_KEEP) -o $(BUILD)/cts.odb report-gates GATE_DB=$(BUILD)/cts.odb GATE_SPEF= \
	  GATE_REPORTS=$(BUILD)/checks/tree/gates || status=1; \
	$(MAKE) $(OWN_KEEP) check-liberty || status=1; \
	$(MAKE) $(OWN_KEEP) check-sdc-views || status=1; \
	$(MAKE) $(OWN_KEEP) check-pins || status=1; \
	exit $$status
