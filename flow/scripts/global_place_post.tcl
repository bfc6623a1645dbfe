# The derivative's engine fences serve the global placement alone.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  utl::info FLW 9193 "fence [$region getName] removed after global placement"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set here [file dirname [info script]]
source [file join $here capture_registers.tcl]
source [file join $here spares.tcl]
source [file join $here scan_chains.tcl]
