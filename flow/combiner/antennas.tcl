# ----------------------------------------------------------------------------
# antennas.tcl
# Routing capacity and diodes at the partition edges
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/global_route.tcl

# Diodes at the partition edges
# The partition's abstract can lack the antenna areas of its pins (the
# early one has none, and test_mode has none in the final one), so a long
# top wire across its edge can break the ratio in the stream while the
# checker passes. Each partition input gets a diode next to its pin, and
# each gate that a partition output drives gets one next to that gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr { round($::env(PARTITION_KEEPOUT) * $dbu) }]

proc add_diode { name net x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $::antenna_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] } {
    continue
  }
  set below [expr { [[$partition getBBox] yMin] - $keepout - $row_height }]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni { SIGNAL CLOCK } } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      add_diode "antenna_[incr count]" $net [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $below
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          set box [[$load getInst] getBBox]
          add_diode "antenna_[incr count]" $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
utl::info FLW 990 "Added $count antenna diodes at the partition edges."

global_connect
detailed_placement
