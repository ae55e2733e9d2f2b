# TRIAL SYNTHESIS BY UNIT
# The flow's libraries and mapping with the hierarchy kept, counted per
# instance of the top.
UNITS ?= build/units

.PHONY: synth-units

synth-units:
	mkdir -p $(UNITS)
	UNITS_DIR=$(UNITS) yosys -c scripts/synth_units.tcl -l $(UNITS)/synth.log > /dev/null
	python3 scripts/synth_units.py $(UNITS)/stat.json $(DESIGN) | tee $(UNITS)/units.txt
