source sdc/dcr_bank_common.sdc
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_shift_leg/B]
set_case_analysis 0 [get_pins u_occ_ts.u_mux.u_shift_leg/B]
set_case_analysis 0 [get_pins u_pclk_mux.u_mux/B2]
