# The pocket's blockage is taken out.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  puts "expected one blockage at density 0, found $removed"
  exit 1
}
write_db $::env(CHECK_OUTPUT)
