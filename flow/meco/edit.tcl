# ----------------------------------------------------------------------------
# edit.tcl
# CONTROL.skip_large mapped onto spare cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../eco/common.tcl]

eco_load $::env(MECO_START)
set block [ord::get_db_block]
set fanout_limit $::env(ECO_MAX_FANOUT)
write_snapshot $::eco_dir/start.txt

# The route step clears the fill of the tiles where a changed net ran
source [file join $::eco_flow ../common/metal_fill.tcl]
metal_fill::write_wire_tiles $::eco_dir/start_wires.txt
set log [open $::eco_dir/edits.txt w]
puts $log "# generated-by: flow/meco/edit.tcl, spares used and connections made or broken"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
proc plain_name { name } {
  return [string map { \\ {} } $name]
}

# The one cell of a master pattern whose name, without escapes, starts
# with the given text
proc cell { prefix { master sg13g2_sdf* } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [plain_name [$inst getName]]] == 0 &&
         [string match $master [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1010 "[llength $found] cells are named $prefix..."
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1011 "[$inst getName]/$pin is open."
  }
  return $net
}

# A copy of a signal near a place, with a load pin to spare
proc signal_near { net place } {
  return [nearest_net $net $place $::fanout_limit 0]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set used [dict create]
set avoid $::env(MECO_AVOID)
if { [file exists $::eco_dir/avoid.txt] } {
  set in [open $::eco_dir/avoid.txt]
  while { [gets $in line] >= 0 } {
    lappend avoid [lindex $line 0]
  }
  close $in
}

# The unused spare of a role in the group nearest to a place
proc take_spare { role place purpose } {
  global used log
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![is_spare $inst] || ![string match "*_$role" $name] || [dict exists $used $name] ||
         $name in $::avoid } {
      continue
    }
    set span [distance [center $inst] $place]
    if { $best == "" || $span < [lindex $best 0] } {
      set best [list $span $inst]
    }
  }
  if { $best == "" } {
    utl::error FLW 1012 "No spare $role is left."
  }
  set inst [lindex $best 1]
  $inst setDoNotTouch 0
  dict set used [$inst getName] 1
  puts $log [list use [$inst getName] [[$inst getMaster] getName] $purpose]
  return $inst
}

proc disconnect_pin { inst pin } {
  global log
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net != "NULL" } {
    $iterm disconnect
    puts $log [list break [$inst getName]/$pin [$net getName]]
  }
}

proc connect_pin { inst pin net } {
  global log
  disconnect_pin $inst $pin
  [$inst findITerm $pin] connect $net
  puts $log [list make [$inst getName]/$pin [$net getName]]
}

# Output net of a spare, named after what it carries
proc drive { inst pin name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  connect_pin $inst $pin $net
  return $net
}

# ----------------------------------------------------------------------------
# CONTROL[12] register
# ----------------------------------------------------------------------------
# The new bit shares the control register's gated clock and its reset and
# write data path: D is data_port[12] while rst_n is high, and 0 in reset.
set adapt [cell {u_config.adapt_direct$}]
set gate [cell {u_config.u_control_gate.u_cell} sg13g2_*lgcp*]
set control_place [center $adapt]

set flop [take_spare flop $control_place "CONTROL\[12\] skip_large register"]
set hold [take_spare mux [center $flop] "CONTROL\[12\] data or reset"]
set flop_place [center $flop]

set control_clock [nearest_net [pin_net $gate GCLK] $flop_place $fanout_limit 1 sg13g2_sdfrbpq_1]
connect_pin $flop CLK $control_clock
set data [signal_near [pin_net [cell {u_config.data_port[12]$}] Q] [center $hold]]
set reset [signal_near [[$block findBTerm rst_n] getNet] [center $hold]]
connect_pin $hold A1 $data
connect_pin $hold S $reset
set skip_data [drive $hold X meco_skip_large_next]
connect_pin $flop D $skip_data
set skip_large [drive $flop Q meco_skip_large]

# Scan: the new flop follows a flop of the same clock leaf on its chain
set scan_enable [signal_near [[$block findBTerm scan_en] getNet] $flop_place]
connect_pin $flop SCE $scan_enable
set previous ""
foreach iterm [$control_clock getITerms] {
  set inst [$iterm getInst]
  if { [is_scan_flop $inst] && ![is_spare $inst] } {
    if { $previous == "" || [distance [center $inst] $flop_place] < [distance [center $previous] $flop_place] } {
      set previous $inst
    }
  }
}
if { $previous == "" } {
  utl::error FLW 1013 "No flop in use shares the clock leaf [$control_clock getName]."
}
set next [scan_loads [pin_net $previous Q]]
if { [llength $next] != 1 || [string match *dbBTerm [lindex $next 0]] } {
  utl::error FLW 1014 "The chain after [$previous getName] goes on to no flop."
}
set next_flop [[lindex $next 0] getInst]
set hop [[lindex $next 0] getNet]
connect_pin $flop SCD $hop
connect_pin $next_flop SCD $skip_large
puts $log [list chain [$previous getName] [$flop getName] [$next_flop getName]]
set lengths {}
foreach flops [scan_chains $::env(SCAN_CHAINS)] {
  utl::info FLW 903 "Scan chain [llength $lengths] holds [llength $flops] flops."
  lappend lengths [llength $flops]
}
puts $log [list chains $lengths]

# ----------------------------------------------------------------------------
# Error pairing
# ----------------------------------------------------------------------------
# pair = error_port_valid & symbol_stage[14] is passed by a multiplexer
# whose other input stays tied low: it is cleared while skip_large is set
# and either part of the held error lies outside -1024 to 1023.
set valid_net [pin_net [cell {u_lms.error_port_valid$}] Q]
set stage_net [pin_net [cell {u_lms.symbol_stage[14]$}] Q]
set pair ""
foreach iterm [$valid_net getITerms] {
  set inst [$iterm getInst]
  set inputs {}
  foreach input [$inst getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" } {
      lappend inputs [[$input getNet] getName]
    }
  }
  if { [lsort $inputs] == [lsort [list [$valid_net getName] [$stage_net getName]]] &&
       [string match sg13g2_and2_* [[$inst getMaster] getName]] } {
    set pair [output_net $inst]
  }
}
if { $pair == "" } {
  utl::error FLW 1015 "The pairing gate of error_port_valid is not found."
}
set pair_loads [loads $pair]
set pair_place [net_place $pair]

set error_bits {}
foreach bit { 11 10 23 22 } {
  dict set error_bits $bit [pin_net [cell "u_lms.error_port_data\[$bit\]\$"] Q]
}

set large_i [take_spare xor $pair_place "error_i outside -1024 to 1023"]
set within_q [take_spare xnor $pair_place "error_q within -1024 to 1023"]
set large_q [take_spare inv $pair_place "error_q outside -1024 to 1023"]
set keep [take_spare oai $pair_place "pairing kept"]
set gated [take_spare mux $pair_place "gated pair"]

connect_pin $large_i A [signal_near [dict get $error_bits 11] [center $large_i]]
connect_pin $large_i B [signal_near [dict get $error_bits 10] [center $large_i]]
connect_pin $within_q A [signal_near [dict get $error_bits 23] [center $within_q]]
connect_pin $within_q B [signal_near [dict get $error_bits 22] [center $within_q]]
set large_i_net [drive $large_i X meco_error_i_large]
set within_q_net [drive $within_q Y meco_error_q_within]
connect_pin $large_q A $within_q_net
set large_q_net [drive $large_q Y meco_error_q_large]

connect_pin $keep A1 $large_i_net
connect_pin $keep A2 $large_q_net
connect_pin $keep B1 $skip_large
set keep_net [drive $keep Y meco_pair_kept]

connect_pin $gated A1 $pair
connect_pin $gated S $keep_net
set gated_net [drive $gated X meco_pair]
foreach iterm $pair_loads {
  connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated_net
}

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Bit 12 of the read data register takes skip_large where the CONTROL
# word is selected. The select is the net that is ANDed with adapt_direct
# for bit 0.
set read_0 [cell {u_config.cfg_read_data[0]$}]
set read_12 [cell {u_config.cfg_read_data[12]$}]
set and_pairs {
  sg13g2_a22oi_1 { A1 A2 B1 B2 } sg13g2_a21oi_1 { A1 A2 } sg13g2_a21o_1 { A1 A2 }
  sg13g2_a221oi_1 { A1 A2 B1 B2 } sg13g2_a22oi_2 { A1 A2 B1 B2 }
  sg13g2_and2_1 { A B } sg13g2_nand2_1 { A B } sg13g2_nor2b_1 { A B_N }
}

# Cells in the fan-in of bit 0, up to the registers
set cone [dict create]
set queue [list [pin_net $read_0 D]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  set source [driver $net]
  if { $source == "" } {
    continue
  }
  set inst [$source getInst]
  if { [dict exists $cone [$inst getName]] || [is_state $inst] } {
    continue
  }
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
}

set select ""
foreach net [equal_nets [pin_net $adapt Q]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![dict exists $cone [$inst getName]] || ![dict exists $and_pairs $master] } {
      continue
    }
    foreach { first second } [dict get $and_pairs $master] {
      set pin [[$iterm getMTerm] getName]
      if { $pin == $first } {
        set select [pin_net $inst $second]
      } elseif { $pin == $second } {
        set select [pin_net $inst $first]
      }
    }
  }
}
if { $select == "" } {
  utl::error FLW 1016 "The CONTROL select of the read-back is not found."
}
puts $log [list select [$select getName] [[[driver $select] getInst] getName]]

set read_place [center $read_12]
set merge [take_spare aoi $read_place "read-back bit 12, inverted"]
set restore [take_spare inv [center $merge] "read-back bit 12"]
set old_data [pin_net $read_12 D]
connect_pin $merge A1 [signal_near $select [center $merge]]
connect_pin $merge A2 $skip_large
connect_pin $merge B1 $old_data
set merged [drive $merge Y meco_read_12_n]
connect_pin $restore A $merged
set read_data [drive $restore Y meco_read_12]
connect_pin $read_12 D $read_data

# ----------------------------------------------------------------------------
# Unloaded ties
# ----------------------------------------------------------------------------
set spare_count 0
foreach inst [$block getInsts] {
  if { [is_spare $inst] && ![string match "*_tie_*" [$inst getName]] } {
    incr spare_count
  }
}
puts $log [list spares [dict size $used] used [expr { $spare_count - [dict size $used] }] left]
close $log
protect_spares
utl::info FLW 1017 "Metal-only edit: [dict size $used] spares used, [expr { $spare_count - [dict size $used] }] left."

global_connect
global_route -end_incremental
write_sdc $::eco_dir/1_edit.sdc
eco_save 1_edit
