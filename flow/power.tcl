set_thread_count $::env(THREADS)
suppress_message STA 1212
read_db $::env(BUILD)/$::env(POWER_STAGE).odb

# TYPICAL LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2111*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/$::env(MACRO_MASTER).lib
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc sdc/dcr_bank_flow.sdc
estimate_parasitics -placement

# ACTIVITY
# Inputs toggle in a fifth of the cycles and OpenSTA carries that through the logic. A global activity is not set,
# because report_power then crashes in its duty evaluation. The workload run replaces all of this at sign-off.
set_power_activity -input -activity 0.2
tee -file $::env(BUILD)/reports/power_estimate.rpt {report_power}
