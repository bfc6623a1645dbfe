# REGISTER COPIES
# A register named in DUPLICATE_REGISTERS drives a wide datapath through a tree of buffers. It gets
# copies, each with the same inputs and a share of the loads grouped by place, so that each copy drives
# at most DUPLICATE_LOADS loads. This runs before the scan chains are stitched, so the copies join them,
# and before the timing-driven placement, which buffers the loads of each copy on its own.
set block [ord::get_db_block]
set most_loads $::env(DUPLICATE_LOADS)
set copies_made 0

# Names are matched exactly, with * as the only wildcard.
foreach pattern $::env(DUPLICATE_REGISTERS) {
  set expression "^"
  foreach character [split $pattern ""] {
    if {$character eq "*"} {
      append expression ".*"
    } elseif {[string is alnum $character] || $character eq "_"} {
      append expression $character
    } else {
      append expression "\\$character"
    }
  }
  append expression "\$"
  set matched {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^([^$]+)\$} $name -> register] && [regexp $expression $register] &&
        [$inst findITerm Q] ne "NULL"} {
      lappend matched $inst
    }
  }
  if {[llength $matched] == 0} {
    utl::error FLW 9180 "no register matches $pattern for duplication"
  }

  foreach original $matched {
    set output [$original findITerm Q]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    set groups [expr {int(ceil(double([llength $loads]) / $most_loads))}]
    if {$groups < 2} {
      continue
    }

    # Cells have no place yet, so the loads are cut into groups in the order of their names, which
    # synthesis gives along the datapath's bits.
    set keyed {}
    foreach iterm $loads {
      set name [[$iterm getInst] getName]
      set number [expr {[regexp {(\d+)\D*$} $name -> digits] ? [scan $digits %d] : 0}]
      lappend keyed [list $number $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {int(ceil(double([llength $keyed]) / $groups))}]

    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {[llength $members] == 0} {
        continue
      }
      set copy_name "[$original getName]_copy$group"
      set copy [odb::dbInst_create $block [$original getMaster] $copy_name]
      foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $iterm ne $output} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set copy_net [odb::dbNet_create $block "${copy_name}_q"]
      [$copy findITerm Q] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies_made
    }
  }
}
utl::info FLW 9181 "$copies_made register copies made for [llength $::env(DUPLICATE_REGISTERS)] names"
