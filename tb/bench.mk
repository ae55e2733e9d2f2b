BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 3
BENCH_RUNS    ?= test=workload test=spacing test=spacing,seed=2 test=epoch test=holdover test=rated \
                 test=reset_core test=reset_ts test=reset_apb test=reset_all test=reset_all,seed=3 test=lock
CELL_DIR      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   := tb/dcr_model_pkg.sv tb/dcr_bank_tb.sv
CELLS         := $(shell cat rtl/*.sv | grep -o '[A-Za-z0-9]*_ASAP7_75t_L' | sort -u)

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/Vdcr_bank_tb

# The kit's cell models time their inputs through specify blocks, which
# Verilator drops, so the local build wires the inputs straight through and
# turns the clock-gate latch into a behavioral one.
$(BENCH_DIR)/cells.v: $(RTL_FILES)
	mkdir -p $(BENCH_DIR)
	rm -f $@
	for cell in $(CELLS); do \
	  base=$${cell%_L}_R; \
	  perl -0ne 'while (/(module '$$base' .*?endmodule)/sg) { print "$$1\n"; }' $(CELL_DIR)/*.v >> $@; \
	done
	perl -0pi -e 's/_ASAP7_75t_R/_ASAP7_75t_L/g; s/specify.*?endspecify//sg; s/\bdelayed_(\w+)/$$1/g; \
	  s/^\s*wire\s+(\w+\s*,\s*)*\w+\s*;\s*$$//mg; s/^\s*reg notifier;//mg; \
	  s/altos_latch \((\w+), \w+, (\w+), (\w+)\);/reg $$1_q;\n\talways \@* if ($$2) $$1_q = $$3;\n\tassign $$1 = $$1_q;/g' $@

$(BENCH_DIR)/obj/Vdcr_bank_tb: $(BENCH_FILES) $(RTL_FILES) models/fakeregfile_128x64.v $(BENCH_DIR)/cells.v
	verilator --binary --timing -j $(BENCH_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dcr_bank_tb -Mdir $(BENCH_DIR)/obj -o Vdcr_bank_tb \
	  $(BENCH_FILES) $(RTL_FILES) models/fakeregfile_128x64.v $(BENCH_DIR)/cells.v > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: bench-build
	@rm -f $(BENCH_DIR)/results.txt
	@for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vdcr_bank_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=1.17647 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-24s %-20s %6.2f s\n' $$run "$$(grep -a "BENCH" $(BENCH_DIR)/$$run.log | tail -1)" $$(echo "$$end - $$start" | bc) \
	    | tee -a $(BENCH_DIR)/results.txt; \
	done
	@awk '{ total += $$(NF-1) } END { printf "total %.2f s\n", total }' $(BENCH_DIR)/results.txt
