# ENDPOINT CLASSES
# Shared by the hold-buffer census and the slack-shift sessions. A pin of a cell is judged by its cell and pin name
# alone, so that both read the same class from the database of any stage.
set hold_classes {
  {scan input} {data input} {sync first stage} {RAM input} {output port}
  {scan enable} {clock-gate enable} {reset} {clock pin} {clock-gating check} {logic input}
}

proc pin_class {inst pin_name} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return [expr {$cell eq $::env(MACRO_MASTER) ? "RAM input" : "logic input"}]
  }
  if {![$master isSequential]} {
    return "logic input"
  }
  if {[string match ICG* $cell]} {
    return [expr {$pin_name eq "SE" ? "scan enable" : "clock-gate enable"}]
  }
  switch -- $pin_name {
    SI {return "scan input"}
    SE {return "scan enable"}
    D {return [expr {[string match *sync_stage1* [$inst getName]] ? "sync first stage" : "data input"}]}
    RESETN - SETN {return "reset"}
    CLK {return "clock pin"}
  }
  return "logic input"
}

proc iterm_class {iterm} {
  return [pin_class [$iterm getInst] [[$iterm getMTerm] getName]]
}

# Every data input of a register, RAM or clock gate, and every output port, that a net reaches.
proc endpoint_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [iterm_class $iterm]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend pins [list [$bterm getName] "output port"]
    }
  }
  return $pins
}
