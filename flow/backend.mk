# CLOCK TREE
CTS_ROOTS            := u_occ_core.u_pulse_gate.u_icg clk_core u_occ_ts.u_pulse_gate.u_icg clk_ts u_pclk_mux.u_gate.u_icg pclk
CTS_GATE_CELL        := ICGx5_ASAP7_75t_SL
CTS_BUFFER           := BUFx12_ASAP7_75t_SL
CTS_RAM_BUFFER       := BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE     := 25
CTS_CLUSTER_DIAMETER := 20
CTS_GATE_CLUSTER_DIAMETER := 30
CTS_PROXY_CELL       := DFFHQNx1_ASAP7_75t_SL
CTS_SLEW_ROUNDS      := 8
CTS_ROUTE_SLEW_ROUNDS := 3
CTS_LEAF_WIRE_RES    := 4.04E-02
CTS_LEAF_WIRE_CAP    := 1.70E-01
CTS_SLEW_PS          := 50
CTS_REPEATER_UM      := 40
CTS_PORTS            := clk_core clk_ts clk_shift pclk
CTS_PORT_BUFFER      := BUFx4_ASAP7_75t_SL
# Routed slews came out up to 13% above the global-route estimate on the gates' shared enable nets (signoff_06).
SLEW_MARGIN          := 20

# HOLD REPAIR
# One margin a repair, each in its own view. The shift view takes HB4xp67 to HB1xp67 (flow/common.tcl), the others
# the cells of their list in turn. Each margin covers the 99.9% point of the hold slack that signoff_08's endpoints
# lost from the repair's stage to the final layout, over the endpoints under 25 ps at that stage, in whole ps (run
# hold_02): the larger of the scan and data inputs' for the flops, and the RAM inputs' on the RAMs' clock pins.
SHIFT_SDC            := sdc/dcr_bank_flow_shift.sdc
SHIFT_HOLD_MARGIN    := 8
SHIFT_RAM_HOLD_MARGIN := 8
HOLD_MARGIN          := 9
RAM_HOLD_MARGIN      := 13
HOLD_CELLS           := HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
ROUTE_HOLD_MARGIN    := 9
ROUTE_RAM_HOLD_MARGIN := 11
ROUTE_SHIFT_HOLD_MARGIN := 7
ROUTE_SHIFT_RAM_HOLD_MARGIN := 11
ECO_HOLD_CELLS       := $(HOLD_CELLS)
ECO_FUNC_HOLD_MARGIN := 5
ECO_SHIFT_HOLD_MARGIN := 5
HOLD_BUFFER_PERCENT  := 30

# ECO
ECO_NEIGHBOUR_UM     := 2
ECO_ROUTE_TRIES      := 3
ECO_PADDING_SITES    := 1
ECO_MAX_NET_PINS     := 64
ECO_CLOCK_SLEW_PS    := 56

# FILL
FILL_CELLS           := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

BACKEND_INPUTS := flow/common.tcl flow/settings.mk flow/backend.mk $(SDC_FILES)

# BACK END STAGES
.PHONY: cts route eco final gds
cts: $(BUILD)/cts.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco_shift.odb
final: $(BUILD)/final.odb $(BUILD)/final.png
gds: $(BUILD)/final.gds

$(BUILD)/cts_tree.odb: flow/cts.tcl $(BACKEND_INPUTS) $(BUILD)/place.odb
	$(call OPENROAD,flow/cts.tcl,cts)

$(BUILD)/cts.odb: flow/cts_repair.tcl flow/scan_order.tcl $(BACKEND_INPUTS) $(BUILD)/cts_tree.odb
	$(call OPENROAD,flow/cts_repair.tcl,cts_repair)

$(BUILD)/test_hold.odb: flow/test_hold.tcl $(BACKEND_INPUTS) $(BUILD)/cts.odb
	$(call OPENROAD,flow/test_hold.tcl,test_hold)

$(BUILD)/hold.odb: flow/hold.tcl $(BACKEND_INPUTS) $(BUILD)/test_hold.odb
	$(call OPENROAD,flow/hold.tcl,hold)

$(BUILD)/global_route.odb: flow/global_route.tcl $(BACKEND_INPUTS) $(BUILD)/hold.odb
	$(call OPENROAD,flow/global_route.tcl,global_route)

$(BUILD)/global_route_shift.odb: flow/global_route_shift.tcl $(BACKEND_INPUTS) $(BUILD)/global_route.odb
	$(call OPENROAD,flow/global_route_shift.tcl,global_route_shift)

$(BUILD)/detail_route.odb $(BUILD)/detail_route.spef &: flow/detail_route.tcl $(BACKEND_INPUTS) $(BUILD)/global_route_shift.odb
	$(call OPENROAD,flow/detail_route.tcl,detail_route)

# ECO ON THE ROUTED DATABASE
# The functional view first, then the shift view, each on the database and parasitics of the step before.
$(BUILD)/eco_func.odb $(BUILD)/eco_func.spef &: flow/eco.tcl $(BACKEND_INPUTS) $(BUILD)/detail_route.odb $(BUILD)/detail_route.spef
	ECO_NAME=eco_func ECO_INPUT=detail_route ECO_SDC=$(SDC) ECO_CLOCK_SPLIT=1 ECO_HOLD_MARGIN=$(ECO_FUNC_HOLD_MARGIN) \
	  $(call OPENROAD,flow/eco.tcl,eco_func)

$(BUILD)/eco_shift.odb $(BUILD)/eco_shift.spef &: flow/eco.tcl $(BACKEND_INPUTS) $(BUILD)/eco_func.odb $(BUILD)/eco_func.spef
	ECO_NAME=eco_shift ECO_INPUT=eco_func ECO_SDC=$(SHIFT_SDC) ECO_CLOCK_SPLIT=0 ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	  $(call OPENROAD,flow/eco.tcl,eco_shift)

# PATCH TRIAL
# Hold repaired to ECO_TRIAL_MARGIN on the routed database, where nothing misses, and routed incrementally with no
# whole-block fallback: the smallest patch that shows whether the router mends a routed block in place.
ECO_TRIAL_MARGIN := 12
.PHONY: eco-trial
eco-trial: $(BUILD)/detail_route.odb $(BUILD)/detail_route.spef
	ECO_NAME=eco_trial ECO_INPUT=detail_route ECO_SDC=$(SDC) ECO_CLOCK_SPLIT=0 ECO_FORCE=1 ECO_FALLBACK=0 \
	  ECO_HOLD_MARGIN=$(ECO_TRIAL_MARGIN) ECO_ROUTE_TRIES=3 $(call OPENROAD,flow/eco.tcl,eco_trial)
	grep -E '^eco_trial|DRT-1231' $(BUILD)/logs/eco_trial.log

$(BUILD)/fill.odb: flow/fill.tcl $(BACKEND_INPUTS) $(BUILD)/eco_shift.odb
	$(call OPENROAD,flow/fill.tcl,fill)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: flow/final.tcl $(BACKEND_INPUTS) $(BUILD)/fill.odb
	$(call OPENROAD,flow/final.tcl,final)

$(BUILD)/final.png: flow/image.py $(BUILD)/final.def
	IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=$@ klayout -zz -r flow/image.py

$(BUILD)/final.gds: flow/gds.py $(BUILD)/final.def
	GDS_DEF=$(BUILD)/final.def GDS_FILE=$@ klayout -zz -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(BUILD)/logs/gds.log; exit 1)

# CLOCK WIRE LAYERS
# The layers that the router gives the clock nets, leaves apart from the trunk, from which the tree stage's leaf wire
# figures are derived.
.PHONY: clock-layers
clock-layers: $(BUILD)/reports/clock_layers.rpt

$(BUILD)/reports/clock_layers.rpt: flow/clock_layers.py $(BUILD)/detail_route.odb
	echo 'read_db $(BUILD)/detail_route.odb; write_def $(BUILD)/detail_route.def' > $(BUILD)/write_route_def.tcl
	$(call OPENROAD,$(BUILD)/write_route_def.tcl,write_route_def)
	python3 flow/clock_layers.py $(BUILD)/detail_route.def > $@
	cat $@
