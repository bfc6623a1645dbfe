# SPARE CELLS OF ONE DATABASE
# Writes the die, the macros and every spare cell with the nets on its signal pins, for scripts/spare_map.py.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {values} {
  global dbu
  return [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]
}

set dump [open $::env(SPARE_DUMP) w]
puts $dump "database\t$::env(SPARE_DB)"
set die [$block getDieArea]
puts $dump [join [list die {*}[microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] \t]

set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {[$master isBlock]} {
    puts $dump [join [list macro [$inst getName] [$master getName] {*}$corners] \t]
    continue
  }
  if {![regexp {^spare_\d+_[a-z]+$} [$inst getName]]} {
    continue
  }

  lassign [$inst getLocation] x y
  puts $dump [join [list spare [$inst getName] [$master getName] {*}[microns [list $x $y]] {*}$corners \
    [$inst getOrient] [$inst getPlacementStatus]] \t]

  # One line for each signal pin, with the other pins and ports on its net.
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set others {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach port [$net getBTerms] {
        lappend others "port/[$port getName]"
      }
    }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set pin [[$iterm getMTerm] getName]
    puts $dump [join [list pin [$inst getName] $pin $direction $net_name [join [lsort $others]]] \t]
  }
  incr spares
}
close $dump

if {$spares == 0} {
  utl::error FLW 9610 "no spare cell in $::env(SPARE_DB)"
}
utl::info FLW 9611 "$spares spare cells written to $::env(SPARE_DUMP)"
