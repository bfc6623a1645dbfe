# SRAM CAPTURE REGISTERS
# A flop whose data input hangs on an SRAM output alone is put beside that pin, just outside the halo.
# The SRAM's read access takes about 5.6 ns of the 7.14 ns period at the slow corner, so the wire to the
# flop must stay short. The global placer pulls these flops towards their loads in the centre instead,
# which left four wire buffers and 0.03 ns of slack on this path in run R06.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(KEEPOUT_MACRO_HALO) halo_x halo_y
set clearance [expr {round(($halo_y + 2.0) * $dbu)}]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    if {[[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
        [$flop getPlacementStatus] ne "PLACED"} {
      continue
    }

    # The pin lies on the macro's lower or upper edge, the one that faces its channel.
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $clearance - [[$flop getMaster] getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
utl::info FLW 9145 "$moved SRAM capture registers placed beside their pins"
if {$moved == 0} {
  utl::error FLW 9146 "no SRAM output drives a lone register"
}
