# One register on an SRAM output moves 200 um away from its pin, into the centre column.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match u_bank4.read_data* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 200000}] $y
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  puts "no capture register of bank 4 found"
  exit 1
}
puts "moved $moved by 200 um"
write_db $::env(CHECK_OUTPUT)
