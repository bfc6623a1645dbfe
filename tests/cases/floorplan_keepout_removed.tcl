# The largest blockage, over the pocket between bank 5 and the queue, is taken out.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set largest ""
set largest_area 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {$area > $largest_area} {
    set largest $blockage
    set largest_area $area
  }
}
if {$largest eq ""} {
  puts "no blockage found"
  exit 1
}
odb::dbBlockage_destroy $largest
write_db $::env(CHECK_OUTPUT)
