# SDC VIEW CHECK
# Each mode's view, read alone on the final database and the view parasitics at SS, must time the endpoints that the
# sign-off command's STA of that mode times at SS, and give each endpoint and each path group its setup and hold
# slack within the tolerance.
SDC_VIEW_REFERENCE    ?= build/signoff/$(DESIGN)
SDC_VIEW_PREFIX       ?= $(VIEWS)/$(DESIGN)_
SDC_VIEW_DB           ?= $(BUILD)/final.odb
SDC_VIEW_SPEF         ?= $(VIEWS)/$(DESIGN).spef
SDC_VIEW_CHECKS       ?= $(VIEWS)/check/sdc
SDC_VIEW_MODES        ?= $(VIEW_MODES)
SDC_VIEW_TOLERANCE_PS := 1
SDC_VIEW_SPOILED      := $(VIEWS)/check/sdc_spoiled

# A session that stops leaves no report, and the comparison then fails on the missing file.
SDC_VIEW_TIME = rm -f $(2)/setup.rpt $(2)/hold.rpt $(2)/endpoints.txt; mkdir -p $(2); \
  SDC_VIEW_STEP=time SDC_VIEW_FILE=$(1) SDC_VIEW_OUT=$(2) SDC_VIEW_DB=$(SDC_VIEW_DB) SDC_VIEW_SPEF=$(SDC_VIEW_SPEF) \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_sdc_views.tcl > $(2)/time.log 2>&1 \
  || tail -n 20 $(2)/time.log

SDC_VIEW_COMPARE = SDC_VIEW_STEP=compare SDC_VIEW_CHECKS=$(1) SDC_VIEW_MODES="$(2)" \
  SDC_VIEW_REFERENCE=$(SDC_VIEW_REFERENCE) SDC_VIEW_TOLERANCE_PS=$(SDC_VIEW_TOLERANCE_PS) \
  tclsh scripts/check_sdc_views.tcl

.PHONY: check-sdc-views check-sdc-views-fails
$(SDC_VIEW_CHECKS)/%/setup.rpt: $(SDC_VIEW_PREFIX)%.sdc scripts/check_sdc_views.tcl $(SDC_VIEW_DB) $(SDC_VIEW_SPEF)
	$(call SDC_VIEW_TIME,$<,$(@D))

check-sdc-views: $(foreach mode,$(SDC_VIEW_MODES),$(SDC_VIEW_CHECKS)/$(mode)/setup.rpt)
	$(call SDC_VIEW_COMPARE,$(SDC_VIEW_CHECKS),$(SDC_VIEW_MODES)) > $(SDC_VIEW_CHECKS)/compare.txt 2>&1; \
	  status=$$?; cat $(SDC_VIEW_CHECKS)/compare.txt; \
	  grep -q '^PASS sdc views' $(SDC_VIEW_CHECKS)/compare.txt || grep -q '^FAIL sdc views' $(SDC_VIEW_CHECKS)/compare.txt \
	  || echo "FAIL sdc views: the comparison stopped with status $$status"; \
	  exit $$status

# The check must reject a functional view without the setup uncertainty of clk_core, which is exactly one line.
SDC_VIEW_DROPPED := set_clock_uncertainty -setup 35.0000 clk_core
check-sdc-views-fails: $(VIEWS)/$(DESIGN)_func.sdc scripts/check_sdc_views.tcl $(SDC_VIEW_DB) $(SDC_VIEW_SPEF)
	[ "$$(grep -cx '$(SDC_VIEW_DROPPED)' $<)" -eq 1 ]
	mkdir -p $(SDC_VIEW_SPOILED)
	grep -vx '$(SDC_VIEW_DROPPED)' $< > $(SDC_VIEW_SPOILED)/$(DESIGN)_func.sdc
	$(call SDC_VIEW_TIME,$(SDC_VIEW_SPOILED)/$(DESIGN)_func.sdc,$(SDC_VIEW_SPOILED)/func)
	! $(call SDC_VIEW_COMPARE,$(SDC_VIEW_SPOILED),func) > $(SDC_VIEW_SPOILED)/compare.txt
	cat $(SDC_VIEW_SPOILED)/compare.txt
	grep -q '^  func clk_core setup: view' $(SDC_VIEW_SPOILED)/compare.txt
	grep -q '^FAIL sdc views: ' $(SDC_VIEW_SPOILED)/compare.txt
