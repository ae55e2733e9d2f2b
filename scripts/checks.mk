# OWN CHECKS
# Each check writes its verdict line, then its figures, to CHECKS/NAME.txt.
CHECKS          ?= build/checks
CHECK_THREADS   ?= 2
NETLIST_SOURCE  ?= build/flow/place.odb
CHAIN_REPORT    ?= build/flow/reports/scan_chains_tree.rpt
SYNTH_NETLIST   ?= build/flow/synth.v
TREE_DB         ?= build/backend/cts.odb
TREE_SPEF       ?=
RAM_MODEL       := models/fakeregfile_128x64.v
RUN_CHECK       := CHECKS=$(CHECKS) scripts/run_check.sh
VERILATE        := verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --output-split 20000 \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

# The RAMs see random enables while the chains shift and in capture, so their model's collision errors must not stop
# the netlist runs.
UNLIMITED_ERRORS := +verilator+error+limit+1000000000
export CHECKS

.PHONY: check-scan check-reset check-capture check-clocks check-faults

# NETLIST AND CELL MODELS
# Physical-only cells (taps, fill) have no pins and no model, so their instances are dropped.
$(CHECKS)/netlist.v: $(NETLIST_SOURCE) scripts/write_netlist.tcl
	mkdir -p $(CHECKS)
	case $< in \
	  *.odb) NETLIST_SOURCE=$< NETLIST_WRITTEN=$@.written openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
	           > $(CHECKS)/netlist.log 2>&1 || (tail -n 20 $(CHECKS)/netlist.log; exit 1) ;; \
	  *) cp $< $@.written ;; \
	esac
	sed '/^ *[A-Za-z0-9_]* [^ ]* ();$$/d' $@.written > $@
	rm $@.written

$(CHECKS)/cells.v: scripts/cell_models.sh tests/netlist/clock_gate.v
	mkdir -p $(CHECKS)
	scripts/cell_models.sh $@

# SCAN SHIFT
$(CHECKS)/scan/Vscan_tb: tests/netlist/scan_tb.sv $(CHECKS)/netlist.v $(CHECKS)/cells.v $(RAM_MODEL)
	$(VERILATE) --top-module scan_tb -Mdir $(CHECKS)/scan -o Vscan_tb $^ > $(CHECKS)/scan_build.log 2>&1 \
	  || (tail -n 30 $(CHECKS)/scan_build.log; exit 1)

check-scan: $(CHECKS)/scan/Vscan_tb $(CHAIN_REPORT)
	$(RUN_CHECK) scan 900 $< +chains=$(CHAIN_REPORT) +scan_flops=$$(grep -c '^ *SDFH' $(CHECKS)/netlist.v) $(UNLIMITED_ERRORS)

# CAPTURE SEQUENCE
$(CHECKS)/capture/Vcapture_tb: tests/netlist/capture_tb.sv $(CHECKS)/netlist.v $(CHECKS)/cells.v $(RAM_MODEL)
	$(VERILATE) --top-module capture_tb -Mdir $(CHECKS)/capture -o Vcapture_tb $^ > $(CHECKS)/capture_build.log 2>&1 \
	  || (tail -n 30 $(CHECKS)/capture_build.log; exit 1)

check-capture: $(CHECKS)/capture/Vcapture_tb
	$(RUN_CHECK) capture 900 $< $(UNLIMITED_ERRORS)

# FOUR-STATE RESET
# The bench runs on the netlist of NETLIST_SOURCE, with scan flops, clock trees, hold buffers and the RAM write-enable
# gating, and on the synthesized netlist, and both must pass. Icarus 13 aborts on the RTL itself, at a member select of
# an element of an unpacked array of packed structs (the filter's record[10].integrator).
RESET_LAYOUT := $(notdir $(NETLIST_SOURCE))
RESET_SYNTH  := $(notdir $(SYNTH_NETLIST))

$(CHECKS)/reset/layout.vvp: tests/netlist/reset_tb.sv $(CHECKS)/netlist.v $(CHECKS)/cells.v $(RAM_MODEL)
$(CHECKS)/reset/synth.vvp: tests/netlist/reset_tb.sv $(SYNTH_NETLIST) $(CHECKS)/cells.v $(RAM_MODEL)
$(CHECKS)/reset/layout.vvp $(CHECKS)/reset/synth.vvp:
	mkdir -p $(@D)
	iverilog -g2012 -s reset_tb -o $@ $^ > $(@:.vvp=_build.log) 2>&1 || (tail -n 30 $(@:.vvp=_build.log); exit 1)

# The two runs take one thread each and go side by side.
check-reset: $(CHECKS)/reset/layout.vvp $(CHECKS)/reset/synth.vvp
	rm -f $(CHECKS)/reset.txt $(CHECKS)/reset_layout.txt $(CHECKS)/reset_synth.txt
	$(RUN_CHECK) reset_layout 900 vvp -n $(CHECKS)/reset/layout.vvp > /dev/null & \
	$(RUN_CHECK) reset_synth 900 vvp -n $(CHECKS)/reset/synth.vvp > /dev/null; \
	wait
	layout=$$(head -n 1 $(CHECKS)/reset_layout.txt); \
	synth=$$(head -n 1 $(CHECKS)/reset_synth.txt); \
	case "$$layout" in PASS*) layout= ;; *) layout="$(RESET_LAYOUT) ($${layout#FAIL })" ;; esac; \
	case "$$synth" in PASS*) synth= ;; *) synth="$(RESET_SYNTH) ($${synth#FAIL })" ;; esac; \
	if [ -z "$$layout$$synth" ]; then \
	  echo "PASS no unknown output after reset on $(RESET_LAYOUT) and $(RESET_SYNTH)"; \
	else \
	  echo "FAIL on $$layout$${layout:+$${synth:+ and }}$$synth"; \
	fi > $(CHECKS)/reset.txt
	sed 's/^/$(RESET_LAYOUT): /' $(CHECKS)/reset_layout.txt >> $(CHECKS)/reset.txt
	sed 's/^/$(RESET_SYNTH): /' $(CHECKS)/reset_synth.txt >> $(CHECKS)/reset.txt
	cat $(CHECKS)/reset.txt
	head -n 1 $(CHECKS)/reset.txt | grep -q '^PASS'

# CLOCK TREES
# Skew and insertion are the specification's limits, for every domain, mode and corner.
CLOCK_SKEW_LIMIT_PS      := 80
CLOCK_INSERTION_LIMIT_PS := 350
export TREE_DB TREE_SPEF CLOCK_SKEW_LIMIT_PS CLOCK_INSERTION_LIMIT_PS

check-clocks: scripts/check_clocks.tcl
	$(RUN_CHECK) clocks 5400 scripts/check_clocks.sh

# CLOCK-GATE TIMING
# A report, not a check: the enable paths into every register clock gate and the paths from the gated registers at
# SS, and the hold paths into the gated registers at FF, in func and in capture. Sign-off judges these paths.
GATE_DB      ?= $(TREE_DB)
GATE_SPEF    ?= $(TREE_SPEF)
GATE_REPORTS ?= $(CHECKS)/gates
.PHONY: report-gates
report-gates: scripts/report_gates.tcl
	mkdir -p $(GATE_REPORTS)
	echo func:SS capture:SS func:FF capture:FF | tr ' ' '\n' | xargs -P 4 -I {} sh -c ' \
	  mode=$${1%:*}; corner=$${1#*:}; \
	  GATE_MODE=$$mode GATE_CORNER=$$corner GATE_DB=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) \
	    GATE_REPORT=$(GATE_REPORTS)/$${mode}_$$corner.rpt \
	    openroad -no_init -no_splash -threads 1 -exit scripts/report_gates.tcl > $(GATE_REPORTS)/$${mode}_$$corner.log 2>&1 \
	  && grep -q "^written" $(GATE_REPORTS)/$${mode}_$$corner.log \
	  || { echo "report-gates: $$mode $$corner failed"; tail -n 5 $(GATE_REPORTS)/$${mode}_$$corner.log; exit 255; }' session {}
	grep -h '^FIGURE' $(GATE_REPORTS)/*_SS.rpt

# FAULTS
# Each check must fail, for the expected reason, on an input with a known fault: the last chain cut at its first flop,
# the core pulse gate held open, the APB reset synchronizer stuck released, a leaf clock buffer swapped for the
# smallest one, a database without clock trees, and none.
FAULTS     := $(CHECKS)/faults
UNTREED_DB ?= build/flow/place.odb

define expect_fail
	! $(MAKE) -s -f scripts/checks.mk $(1) CHECKS=$(FAULTS)/$(2) $(3) > $(FAULTS)/$(2).out 2>&1
	head -n 1 $(FAULTS)/$(2)/$(word 2,$(subst -, ,$(1))).txt | grep '^FAIL.*$(4)' | sed 's/^/$(2): /' | tee -a $(FAULTS).txt
endef

check-faults: $(CHECKS)/netlist.v $(CHAIN_REPORT) $(SYNTH_NETLIST)
	rm -rf $(FAULTS) $(FAULTS).txt
	mkdir -p $(FAULTS)
	scripts/spoil_netlist.sh "$$(awk 'END { print $$5 }' $(CHAIN_REPORT) | tr -d '\\')" SI "1'b0" $(CHECKS)/netlist.v \
	  $(FAULTS)/cut_chain.v
	scripts/spoil_netlist.sh u_occ_core.u_pulse_gate.u_icg ENA "1'b1" $(CHECKS)/netlist.v $(FAULTS)/open_gate.v
	scripts/spoil_netlist.sh u_rst_p.reset_stage1_reg D "1'b0" $(SYNTH_NETLIST) $(FAULTS)/no_reset_synth.v
	scripts/spoil_netlist.sh u_rst_p.reset_stage1_reg D "1'b0" $(CHECKS)/netlist.v $(FAULTS)/no_reset_layout.v
	$(call expect_fail,check-scan,scan,NETLIST_SOURCE=$(FAULTS)/cut_chain.v,chains wrong)
	$(call expect_fail,check-capture,capture,NETLIST_SOURCE=$(FAULTS)/open_gate.v,capture sequence errors)
	$(call expect_fail,check-reset,reset_synth,SYNTH_NETLIST=$(FAULTS)/no_reset_synth.v,on no_reset_synth.v .*unknown outputs)
	$(call expect_fail,check-reset,reset_layout,NETLIST_SOURCE=$(FAULTS)/no_reset_layout.v,on no_reset_layout.v .*unknown outputs)
	CHECK_DB=$(TREE_DB) SPOILED_DB=$(FAULTS)/weak_leaf.odb openroad -no_init -no_splash -exit scripts/spoil_clock.tcl \
	  > $(FAULTS)/weak_leaf.log 2>&1
	$(call expect_fail,check-clocks,clocks_weak_leaf,TREE_DB=$(FAULTS)/weak_leaf.odb,over the slew limit)
	$(call expect_fail,check-clocks,clocks_untreed,TREE_DB=$(UNTREED_DB) TREE_SPEF=,mode and corner sessions)
	$(call expect_fail,check-clocks,clocks_missing,TREE_DB=$(FAULTS)/none.odb,no clock tree database)
	echo "PASS every own check failed on its faulty input" | tee -a $(FAULTS).txt
