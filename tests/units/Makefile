ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/units
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SRC ?= $(ROOT)
OUT ?= $(BUILD)

CONTROLLERS := rtl/dcr_sync2.sv rtl/dcr_clock_gate.sv rtl/dcr_clock_mux.sv rtl/dcr_occ.sv \
               rtl/dcr_test_seq.sv rtl/dcr_pclk_mux.sv rtl/dcr_reset_sync.sv
RAM := rtl/dcr_ram_2p.sv models/fakeregfile_128x64.v

# case name and the collisions that the macro model must report
RAM_CASES := clean:0 same_edge:1 read_after_write:1 write_after_read:1
OCC_PATTERNS := 150

IVERILOG := iverilog -g2012
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs 2

passed = if grep -qx 'BENCH PASS' $(1) && ! grep -q 'ERROR at\|BENCH FAIL' $(1); then \
           echo "PASS $(notdir $(1))"; else echo "FAIL $(1)"; false; fi

collisions = seen=$$(grep -c 'fakeregfile_128x64 collision' $(1)); \
             if grep -qx 'BENCH PASS' $(1) && ! grep -q 'ERROR at\|BENCH FAIL' $(1) && [ $$seen -eq $(2) ]; then \
               echo "PASS $$(basename $(1)), $$seen collisions"; else echo "FAIL $(1), $$seen collisions, expected $(2)"; false; fi

.PHONY: all occ ram occ-icarus occ-verilator ram-icarus ram-verilator intake fw time apb mutants clean

all: occ ram intake fw time apb

occ: occ-icarus occ-verilator

ram: ram-icarus ram-verilator

# KIT CELLS
# The kit has Verilog models for RVT cells only, so the LVT names are made by
# renaming. Verilator reads no UDP, so it takes cell_models.v instead.
$(BUILD)/kit_cells_lvt.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v > $@.part
	mv $@.part $@

# CONTROLLERS
# The second run puts clk_ts near the longest PLL period that the sequence
# allows, where the PLL leg of a switch can still be on at the next clk_shift edge.
occ-icarus: $(BUILD)/kit_cells_lvt.v
	mkdir -p $(OUT)
	$(IVERILOG) -s occ_tb -o $(OUT)/occ.vvp occ_tb.sv $(addprefix $(SRC)/,$(CONTROLLERS)) $< 2> $(OUT)/occ_icarus_build.log
	vvp -n $(OUT)/occ.vvp +patterns=$(OCC_PATTERNS) > $(OUT)/occ_icarus.log
	@$(call passed,$(OUT)/occ_icarus.log)
	vvp -n $(OUT)/occ.vvp +patterns=$(OCC_PATTERNS) +ts_period_ps=2296 > $(OUT)/occ_icarus_slow_ts.log
	@$(call passed,$(OUT)/occ_icarus_slow_ts.log)

occ-verilator:
	mkdir -p $(OUT)
	$(VERILATOR) --top-module occ_tb --Mdir $(OUT)/occ_obj -o occ_tb occ_tb.sv cell_models.v \
	    $(addprefix $(SRC)/,$(CONTROLLERS)) > $(OUT)/occ_verilator_build.log 2>&1
	$(OUT)/occ_obj/occ_tb +patterns=$(OCC_PATTERNS) > $(OUT)/occ_verilator.log
	@$(call passed,$(OUT)/occ_verilator.log)

# RAM
ram-icarus:
	mkdir -p $(OUT)
	$(IVERILOG) -s ram_tb -o $(OUT)/ram.vvp ram_tb.sv $(addprefix $(SRC)/,$(RAM))
	@for run in $(RAM_CASES); do \
	  name=$${run%:*}; \
	  log=$(OUT)/ram_icarus_$$name.log; \
	  vvp -n $(OUT)/ram.vvp +case=$$name > $$log; \
	  $(call collisions,$$log,$${run#*:}) || exit 1; \
	done

# The model's $error stops Verilator at once unless the error limit is raised.
ram-verilator:
	mkdir -p $(OUT)
	$(VERILATOR) --top-module ram_tb --Mdir $(OUT)/ram_obj -o ram_tb ram_tb.sv \
	    $(addprefix $(SRC)/,$(RAM)) > $(OUT)/ram_verilator_build.log 2>&1
	@for run in $(RAM_CASES); do \
	  name=$${run%:*}; \
	  log=$(OUT)/ram_verilator_$$name.log; \
	  $(OUT)/ram_obj/ram_tb +case=$$name +verilator+error+limit+100 > $$log; \
	  $(call collisions,$$log,$${run#*:}) || exit 1; \
	done

# CORE UNITS
# Verilator runs with the RTL's assertions, and the kit's clock gate comes
# from cell_models.v.
CORE_UNITS := rtl/dcr_sync2.sv rtl/dcr_clock_gate.sv rtl/dcr_reset_sync.sv rtl/dcr_ram_2p.sv \
              rtl/dcr_time_ts.sv rtl/dcr_time_core.sv rtl/dcr_queue.sv rtl/dcr_intake.sv rtl/dcr_fw_write.sv \
              rtl/dcr_regs.sv rtl/dcr_apb.sv models/fakeregfile_128x64.v

# case name and the assertion message that bad input must raise
FW_BAD_CASES := overflow:frequency-word.queue.overflow slot:outside.its.window

$(OUT)/%_obj/tb: %_tb.sv $(addprefix $(SRC)/,$(CORE_UNITS)) cell_models.v
	mkdir -p $(OUT)
	$(VERILATOR) --assert --top-module $*_tb --Mdir $(OUT)/$*_obj -o tb $*_tb.sv cell_models.v \
	    $(addprefix $(SRC)/,$(CORE_UNITS)) > $(OUT)/$*_verilator_build.log 2>&1 \
	    || (tail -30 $(OUT)/$*_verilator_build.log; exit 1)

intake time apb: %: $(OUT)/%_obj/tb
	$< > $(OUT)/$@.log
	@$(call passed,$(OUT)/$@.log)

fw: $(OUT)/fw_obj/tb
	$< +case=traffic > $(OUT)/fw_traffic.log
	@$(call passed,$(OUT)/fw_traffic.log)
	$< +case=traffic +skew_ps=1000 > $(OUT)/fw_skew.log
	@$(call passed,$(OUT)/fw_skew.log)
	@for run in $(FW_BAD_CASES); do \
	  name=$${run%:*}; \
	  log=$(OUT)/fw_$$name.log; \
	  $< +case=$$name > $$log 2>&1 || true; \
	  if grep -q "$${run#*:}" $$log; then echo "PASS $$(basename $$log), assertion raised"; \
	  else echo "FAIL $$log, no assertion"; exit 1; fi; \
	done

# MUTANTS
# Each edit breaks one behaviour, and the Icarus run of its bench must fail.
single_pulse.file := rtl/dcr_occ.sv
single_pulse.edit := s/occ_pulse_state\[0\] |/occ_pulse_state[1] |/
single_pulse.bench := occ-icarus

func_gated.file := rtl/dcr_occ.sv
func_gated.edit := s/assign pulse_enable = occ_pulse_state\[0\] | ~test_mode;/assign pulse_enable = occ_pulse_state[0];/
func_gated.bench := occ-icarus

early_grant.file := rtl/dcr_clock_mux.sv
early_grant.edit := s/\.d   (occ_grant)/.d   (select_pll)/
early_grant.bench := occ-icarus

no_handshake.file := rtl/dcr_clock_mux.sv
no_handshake.edit := s/occ_shift_on <= ~select_pll & ~occ_grant & ~pll_seen;/occ_shift_on <= ~select_pll;/
no_handshake.bench := occ-icarus

early_restart.file := rtl/dcr_test_seq.sv
early_restart.edit := s/(occ_count >= 3.d5)/(occ_count >= 2)/
early_restart.bench := occ-icarus

no_stagger.file := rtl/dcr_test_seq.sv
no_stagger.edit := s/assign ts_select = .*/assign ts_select = ~occ_phase;/
no_stagger.bench := occ-icarus

open_pclk.file := rtl/dcr_pclk_mux.sv
open_pclk.edit := s/assign gate_enable = .*/assign gate_enable = 1;/
open_pclk.bench := occ-icarus

late_stop.file := rtl/dcr_test_seq.sv
late_stop.edit := s/assign shift_enable = shift_phase/assign shift_enable = test_mode/
late_stop.bench := occ-icarus

reset_in_test.file := rtl/dcr_reset_sync.sv
reset_in_test.edit := s/assign clear_n = rst_n | test_mode;/assign clear_n = rst_n;/
reset_in_test.bench := occ-icarus

short_reset.file := rtl/dcr_reset_sync.sv
short_reset.edit := s/reset_stage2 <= reset_stage1;/reset_stage2 <= ~release_sync_stage2;/
short_reset.bench := occ-icarus

mask_ignored.file := models/fakeregfile_128x64.v
mask_ignored.edit := s/(mem\[waddr_in\] & ~wmask_in) | (wdata_in & wmask_in)/wdata_in/
mask_ignored.bench := ram-icarus

no_window.file := models/fakeregfile_128x64.v
no_window.edit := s/0\.9999 \* window/0.0/
no_window.bench := ram-icarus

no_drop.file := rtl/dcr_ram_2p.sv
no_drop.edit := s/assign macro_ren = ren & ~collision;/assign macro_ren = ren;/
no_drop.bench := ram-icarus

no_flag.file := rtl/dcr_ram_2p.sv
no_flag.edit := s/read_dropped_q <= collision;/read_dropped_q <= 0;/
no_flag.bench := ram-icarus

kept_entry.file := rtl/dcr_fw_write.sv
kept_entry.edit := s/assign freed         = word_wins ? match :/assign freed         = word_wins ? lowest_empty :/
kept_entry.bench := fw

ring_bit_stuck.file := rtl/dcr_queue.sv
ring_bit_stuck.edit := s/ring\[i\] <= (i % 2 == 0) ? even_data : odd_data;/ring[i] <= ((i % 2 == 0) ? even_data : odd_data) \& ~(WIDTH'"'"'(i == 8) << 49);/
ring_bit_stuck.bench := intake

word_clock_inverted.file := rtl/dcr_fw_write.sv
word_clock_inverted.edit := /u_word_gate (/,/);/s/(clk),/((PARITY \&\& k == 7) ? ~clk : clk),/
word_clock_inverted.bench := fw

MUTANTS := single_pulse func_gated early_grant no_handshake early_restart no_stagger open_pclk late_stop \
           reset_in_test short_reset mask_ignored no_window no_drop no_flag kept_entry ring_bit_stuck word_clock_inverted

mutants:
	@missed=0; \
	for name in $(MUTANTS); do $(MAKE) -s mutant-$$name || missed=$$((missed + 1)); done; \
	echo "$$missed of $(words $(MUTANTS)) mutants missed"; \
	[ $$missed -eq 0 ]

mutant-%: $(BUILD)/kit_cells_lvt.v
	@rm -rf $(BUILD)/mutants/$*
	@mkdir -p $(BUILD)/mutants/$*
	@cd $(ROOT) && cp --parents $(sort $(CONTROLLERS) $(RAM) $(CORE_UNITS)) $(BUILD)/mutants/$*
	@sed -i -e '$($*.edit)' $(BUILD)/mutants/$*/$($*.file)
	@if cmp -s $(ROOT)/$($*.file) $(BUILD)/mutants/$*/$($*.file); then echo "MUTANT $* did not apply"; false; fi
	@if $(MAKE) -s SRC=$(BUILD)/mutants/$* OUT=$(BUILD)/mutants/$* $($*.bench) > $(BUILD)/mutants/$*/run.log 2>&1; then \
	  echo "MUTANT $* missed"; false; \
	else \
	  echo "MUTANT $* caught: $$(cat $(BUILD)/mutants/$*/*.log | grep -m 1 'ERROR at\|^FAIL\|BENCH FAIL\|Assertion failed')"; \
	fi

clean:
	rm -rf $(BUILD)
