# Class of a hold endpoint by the cell and pin that it ends at

proc endpoint_class {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} { return sram }
  if {[regexp {^(SDFH|DFF|SDFL|DFFL)} [$master getName]]} {
    if {$pin eq "SI"} { return scan_in }
    if {$pin eq "SE"} { return scan_enable }
    return flop_d
  }
  if {[string match DLL* [$master getName]]} { return lockup }
  if {[string match ICG* [$master getName]]} { return clock_gate }
  return logic
}
