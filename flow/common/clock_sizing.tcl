# ----------------------------------------------------------------------------
# clock_sizing.tcl
# Clock buffers sized to their load
# ----------------------------------------------------------------------------
# Sourced behind the clock tree, with the constraints read and the clocks
# propagated; size_clock_buffers takes the clock ports to trace.
#
# The kit's buffers draw internal power in proportion to their drive at
# every clock edge (about 18.5 uW for a buf_16 against 5.0 uW for a buf_4 at
# the workload), and the tree builder puts 16x buffers on leaves that drive
# one clock gate a few microns away. Each clock buffer, leaves first, takes
# the smallest buffer that keeps its output slew within the tree's bound and
# every sink below it (register, clock gate, SRAM or partition clock pin)
# within 10 ps of its arrival in the built tree, latest and earliest. The slew
# bound is the 100 ps that the built tree reaches at its registers, or the
# buffer's own slew where that is higher. Inverters draw little internal
# power and keep their size.
set ::clock_size_slew 0.100
set ::clock_size_shift 0.010

proc clock_tree_cells { clocks } {
  # Buffers and inverters on each clock's nets, with their depth; sinks are
  # the input pins on those nets of every other cell.
  set cells {}
  set sinks {}
  set block [ord::get_db_block]
  foreach clock $clocks {
    set front [list [list [[$block findBTerm $clock] getNet] 0]]
    while { [llength $front] } {
      set next {}
      foreach item $front {
        lassign $item net depth
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          if { [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] } {
            lappend cells [list $inst [expr { $depth + 1 }]]
          } else {
            lappend sinks $pin
          }
          if { [regexp {^sg13g2_(buf|inv|s?lgcp)_[0-9]+$} $master] } {
            foreach out [$inst getITerms] {
              if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
                lappend next [list [$out getNet] [expr { $depth + 1 }]]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return [list $cells $sinks]
}

proc clock_sinks_below { inst } {
  # Sink pins in the subtree of one tree cell
  set sinks {}
  set front {}
  foreach out [$inst getITerms] {
    if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
      lappend front [$out getNet]
    }
  }
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set below [$iterm getInst]
        set master [[$below getMaster] getName]
        if { [regexp {^sg13g2_(buf|inv|s?lgcp)_[0-9]+$} $master] } {
          foreach out [$below getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
        if { ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] } {
          lappend sinks [get_pins [$below getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc size_clock_buffers { clocks } {
  lassign [clock_tree_cells $clocks] cells sinks
  set reference [dict create]
  foreach pin $sinks {
    dict set reference [get_full_name $pin] \
      [list [get_property $pin arrival_max] [get_property $pin arrival_min]]
  }
  set before 0
  set after 0
  set resized 0
  foreach item [lsort -integer -decreasing -index 1 $cells] {
    set inst [lindex $item 0]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] } {
      continue
    }
    incr before $size
    set below [clock_sinks_below $inst]
    set out [get_pins $name/X]
    set slew_bound [expr { max($::clock_size_slew, [get_property $out slew_max]) }]
    set kept $master
    foreach smaller { 1 2 4 8 } {
      if { $smaller >= $size } {
        break
      }
      replace_cell $name sg13g2_buf_$smaller
      set fits [expr { [get_property $out slew_max] <= $slew_bound }]
      foreach pin $below {
        if { !$fits } {
          break
        }
        lassign [dict get $reference [get_full_name $pin]] max min
        if { abs([get_property $pin arrival_max] - $max) > $::clock_size_shift
             || abs([get_property $pin arrival_min] - $min) > $::clock_size_shift } {
          set fits 0
        }
      }
      if { $fits } {
        set kept sg13g2_buf_$smaller
        break
      }
    }
    replace_cell $name $kept
    regexp {([0-9]+)$} $kept -> size_now
    incr after $size_now
    if { $kept ne $master } {
      incr resized
    }
  }
  utl::info FLW 983 [format "Clock buffers sized to their load: %d of them, drive %d down to %d." \
    $resized $before $after]
}
