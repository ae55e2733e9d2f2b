# CLOCK TREE
CTS_ROOT_GATES       := u_occ_core.u_pulse_gate.u_icg u_occ_ts.u_pulse_gate.u_icg u_pclk_mux.u_gate.u_icg
CTS_BUFFER           := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     := 30
CTS_CLUSTER_DIAMETER := 50
HOLD_MARGIN          := 15
HOLD_BUFFER_PERCENT  := 30

BACKEND_INPUTS := flow/common.tcl flow/settings.mk flow/backend.mk $(SDC_FILES)

# BACK END STAGES
.PHONY: cts route final gds views
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: flow/cts.tcl $(BACKEND_INPUTS) $(BUILD)/place.odb
	$(call OPENROAD,flow/cts.tcl,cts)
