source flow/common.tcl
read_db $::env(CHECK_DB)
prepare_design

switch $::env(CASE) {
  unmatched_name {
    set failed [catch {read_constraints tests/cases/unmatched_name.sdc} message]
  }
  unconstrained_output {
    read_constraints tests/cases/unconstrained_output.sdc
    set failed [catch {check_constraints} message]
  }
  unconnected_supply {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER)} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    set failed [catch {check_supplies} message]
  }
}

if {!$failed} {
  puts "check passed on the bad input $::env(CASE)"
  exit 1
}
puts "check failed as it should on $::env(CASE): $message"
