source sdc/dcr_bank_flow.sdc
set_load 10 [get_ports fab2_valid]
