# NETS AND PINS
# Writes the routed database as DEF and, for each signal net, its pin count, the half-perimeter of its pins
# and its driver, for scripts/detour_report.py.
read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pin_centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set out [open $::env(DETOUR_NETS) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  set driver "-"
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [format "%s/%s %s %.1f %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[$iterm getInst] getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  puts $out [format "%s\t%d\t%.1f\t%s" [$net getName] [llength $xs] $span $driver]
}
close $out
write_def $::env(DETOUR_DEF)
