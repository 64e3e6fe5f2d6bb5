# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline checks and the logic strip
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr { double([$die dx]) / [$die dy] }]
if { abs($ratio - 2.0) > 0.01 } {
  utl::error FLW 940 [format "The die is %.3f:1, not 2:1." $ratio]
}

# Partition row, as placed
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
set partitions [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
} } } $partitions]

set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  set row_bottom [expr { min($row_bottom, [$box yMin]) }]
  if { $previous != "" } {
    set channel [expr { double([$box xMin] - [[$previous getBBox] xMax]) / $dbu }]
    if { $channel < 0 || $channel > $::env(PARTITION_CHANNEL) } {
      utl::error FLW 941 [format "The channel west of %s is %.2f um." [$inst getName] $channel]
    }
  }
  set previous $inst
}

# Logic strip
# Rows above the strip are removed: no cell may stand in the channels or
# the keep-out under the partitions, where the partitions' south pins must
# stay reachable, and rails there would end against the partitions'
# Metal1.
set keepout [expr { round($::env(PARTITION_KEEPOUT) * $dbu) }]
set strip_top [expr { $row_bottom - $keepout }]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $strip_top } {
    odb::dbRow_destroy $row
  }
}
set strip_top [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]

utl::info FLW 942 [format "Logic strip %.2f x %.2f um below %d partitions." \
  [expr { double([$core dx]) / $dbu }] [expr { double($strip_top - [$core yMin]) / $dbu }] \
  [llength $partitions]]

# AXI slave and register file
# Left to their wires, these settle midway between the two paths that they
# configure, so they are fenced into the east end of the strip, with the
# aclk reset synchronizer and the logic that only their own registers read.
# A fence is closed to all other cells, so it is cut into bands of eight
# rows with a free row between, where clock, repair and port buffers find
# room. The configuration bus stages and the read return span the die and
# stay free.
source $::env(PROJECT_DIR)/flow/common/scan.tcl

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  expr { [is_scan_flop $inst] || [string match "sg13g2_slgcp*" $master] }
}

# Logic in the fan-in of the given pins, up to registers, ports and blocks
proc fan_in { pins } {
  set found [dict create]
  set nets {}
  foreach pin $pins {
    lappend nets [$pin getNet]
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net == "NULL" } {
      continue
    }
    set source [driver $net]
    if { $source == "" } {
      continue
    }
    set inst [$source getInst]
    if { [dict exists $found $inst] || [is_register $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    dict set found $inst 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $found
}

set access_registers {}
set access_pins {}
set other_pins {}
foreach inst [$block getInsts] {
  if { [is_register $inst] } {
    set name [$inst getName]
    set inputs {}
    foreach pin { D GATE } {
      if { [$inst findITerm $pin] != "NULL" } {
        lappend inputs [$inst findITerm $pin]
      }
    }
    if { ([string match "u_axi_lite_slave.*" $name] || [string match "u_register_file.*" $name] ||
          [string match "u_axi_reset_synchronizer.*" $name]) &&
         ![string match "u_register_file.u_forward_stage_*" $name] &&
         ![string match "u_register_file.u_return_gate_*" $name] &&
         ![string match "u_register_file.return_*" $name] } {
      lappend access_registers $inst
      lappend access_pins {*}$inputs
    } else {
      lappend other_pins {*}$inputs
    }
  } elseif { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend other_pins $iterm
      }
    }
  }
}
set shared [fan_in $other_pins]
set access_cells $access_registers
set access_area 0
dict for { inst unused } [fan_in $access_pins] {
  if { ![dict exists $shared $inst] } {
    lappend access_cells $inst
  }
}
foreach inst $access_cells {
  set access_area [expr { $access_area + [scan_twin_area [$inst getMaster]] }]
}

set strip_height [expr { $strip_top - [$core yMin] }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fence_width [expr { $access_area / $::env(PLACE_DENSITY) / ($strip_height * 8.0 / 9.0) }]
set fence_west [expr { [$core xMax] - int(ceil($fence_width / $site_width)) * $site_width }]

set region [odb::dbRegion_create $block access]
$region setRegionType EXCLUSIVE
for { set row 1 } { ($row + 8) * $row_height <= $strip_height } { incr row 9 } {
  odb::dbBox_create $region $fence_west [expr { [$core yMin] + $row * $row_height }] \
    [$core xMax] [expr { [$core yMin] + ($row + 8) * $row_height }]
}
set group [odb::dbGroup_create $region access]
foreach inst $access_cells {
  $group addInst $inst
}
utl::info FLW 943 [format "Fence access holds %d registers and %d cells of logic, %.0f um2, east of x %.1f um." \
  [llength $access_registers] [expr { [llength $access_cells] - [llength $access_registers] }] \
  [expr { $access_area / double($dbu * $dbu) }] [expr { double($fence_west) / $dbu }]]
