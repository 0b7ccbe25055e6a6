# ----------------------------------------------------------------------------
# wire_gap.tcl : one view of the wire estimate comparison
# ----------------------------------------------------------------------------
# GAP_VIEW routed reads the routed database with its SPEF (or extracts it as
# sign-off does) and picks the nets and endpoints. GAP_VIEW estimate reads the
# global route database and writes the same figures with placement and global
# route estimates. scripts/wire_gap.py joins the views.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GAP_ODB)
read_sdc $::env(GAP_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

set view $::env(GAP_VIEW)
set dir  $::env(GAP_DIR)
set block [ord::get_db_block]
suppress_message GRT 237
suppress_message GRT 240

# ============================================================================
# Dumps
# ============================================================================
proc dump_pins {file pins} {
  set out [open $file w]
  puts $out "pin\tarrival_rise\tarrival_fall\tslew\tslack"
  foreach pin $pins {
    puts $out [join [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_max_fall] [get_property $pin slew_max] \
      [get_property $pin slack_max]] "\t"]
  }
  close $out
}

proc dump_nets {file nets} {
  set out [open $file w]
  close $out
  foreach net $nets {
    report_net -digits 4 $net >> $file
  }
}

proc dump_paths {file endpoints} {
  set out [open $file w]
  close $out
  foreach endpoint $endpoints {
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL"} { set pin [sta::find_port $endpoint] }
    if {$pin eq "NULL"} { continue }
    report_checks -path_delay max -to $pin -format json -fields {slew cap fanout} >> $file
  }
}

proc dump_figures {file} {
  set out [open $file w]
  puts $out "worst_slack\t[sta::worst_slack_cmd max]"
  puts $out "tns\t[sta::total_negative_slack_cmd max]"
  puts $out "setup_misses\t[sta::endpoint_violation_count max]"
  close $out
}

# Per cut layer, the resistance of one via as the database holds it
proc dump_vias {file} {
  set out [open $file w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts $out "[$layer getName]\t[$layer getResistance]"
    }
  }
  close $out
}

# Database net of a timer pin, or nothing for an unconnected pin
proc pin_net {pin} {
  set net [sta::sta_to_db_net [$pin net]]
  if {$net eq "NULL"} { return "" }
  return $net
}

# Timer pins of nets named as the database names them
proc net_pins {names} {
  set pins {}
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { continue }
    foreach pin [get_pins -quiet -of_objects $net] { lappend pins $pin }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend pins [sta::get_port_pin_error port [get_full_name $port]]
    }
  }
  return $pins
}

proc read_list {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}

# ============================================================================
# Routed view
# ============================================================================
if {$view eq "routed"} {
  if {[env_var_exists_and_non_empty GAP_SPEF]} {
    set spef $::env(GAP_SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $dir/routed.spef
    write_spef $spef
  }
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  dump_figures $dir/routed.figures

  # Worst endpoints and the data nets on their paths, worst first
  set path_count $::env(GAP_PATHS)
  set net_count  $::env(GAP_NETS)
  set ends [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  set worst {}
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    lappend endpoints [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
      set net [pin_net $pin]
      if {$net eq "" || [$net getSigType] ne "SIGNAL"} { continue }
      set name [$net getName]
      if {[llength $worst] < $net_count && [lsearch -exact $worst $name] < 0} {
        lappend worst $name
      }
    }
  }

  # Clock nets of the worst path's launch, and a sample of signal nets
  set clocks {}
  foreach pin [[[lindex $ends 0] path] pins] {
    set net [pin_net $pin]
    if {$net ne "" && [$net getSigType] eq "CLOCK" && [lsearch -exact $clocks [$net getName]] < 0} {
      lappend clocks [$net getName]
    }
  }
  set candidates {}
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} { continue }
    lappend candidates [$net getName]
    if {$terms > $::env(GAP_LONG_PINS)} {
      set box [$net getTermBBox]
      lappend spans [list [$net getName] [expr {[$box dx] + [$box dy]}]]
    }
  }

  # Nets of many loads with the widest spread of pins
  set long {}
  foreach span [lrange [lsort -integer -decreasing -index 1 $spans] 0 [expr {$net_count - 1}]] {
    lappend long [lindex $span 0]
  }
  set candidates [lsort $candidates]
  expr {srand($::env(GAP_SEED))}
  set sample {}
  while {[llength $sample] < $::env(GAP_SAMPLE) && [llength $sample] < [llength $candidates]} {
    set name [lindex $candidates [expr {int(rand() * [llength $candidates])}]]
    if {[lsearch -exact $sample $name] < 0 && [lsearch -exact $worst $name] < 0
        && [lsearch -exact $long $name] < 0} {
      lappend sample $name
    }
  }

  set out [open $dir/nets.tsv w]
  foreach group {worst long sample clock} names [list $worst $long $sample $clocks] {
    foreach name $names { puts $out "$group\t$name" }
  }
  close $out
  set out [open $dir/endpoints.txt w]
  puts $out [join $endpoints "\n"]
  close $out

  # Vias of each chosen net by cut layer
  set out [open $dir/routed.vias.tsv w]
  foreach name [concat $worst $long $sample $clocks] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { continue }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set counts {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict incr counts [$layer getName] }
      }
    }
    dict for {layer count} $counts { puts $out "$name\t$layer\t$count" }
  }
  close $out

  set nets [concat $worst $long $sample $clocks]
  set pins [net_pins $nets]
  dump_pins $dir/routed.pins.tsv $pins
  dump_nets $dir/routed.nets.rpt $nets
  dump_paths $dir/routed.paths.json $endpoints
  dump_vias $dir/vias.tsv
  report_wire_length -net * -detailed_route -verbose -file $dir/routed.length.csv
  set out [open $dir/routed.spef.path w]
  puts $out [file normalize $spef]
  close $out
}

# ============================================================================
# Estimate view
# ============================================================================
if {$view eq "estimate"} {
  # The ECO renames nets that bear an instance's or a port's name (suffix
  # _net), so such a net is found here under its old name.
  set nets {}
  foreach line [read_list $dir/nets.tsv] {
    set name [lindex [split $line "\t"] 1]
    if {[sta::find_net $name] eq "NULL"} { regsub {_net_*$} $name {} name }
    if {[sta::find_net $name] ne "NULL"} { lappend nets $name }
  }
  set endpoints [read_list $dir/endpoints.txt]
  set pins [net_pins $nets]

  foreach stage {placement global_route} flag {-placement -global_routing} {
    estimate_parasitics $flag -spef_file $dir/$stage.spef
    dump_figures $dir/$stage.figures
    dump_pins $dir/$stage.pins.tsv $pins
    dump_nets $dir/$stage.nets.rpt $nets
    dump_paths $dir/$stage.paths.json $endpoints
  }
  # Per um values of the estimates, as set by the parasitics file
  set scene [sta::cmd_scene]
  set out [open $dir/estimate.rc.tsv w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $out [join [list [$layer getName] [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
        [expr {[est::layer_capacitance $layer $scene] * 1e9}]] "\t"]
    }
  }
  puts $out [join [list signal [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
    [expr {[est::wire_signal_capacitance $scene] * 1e9}]] "\t"]
  puts $out [join [list clock [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
    [expr {[est::wire_clk_capacitance $scene] * 1e9}]] "\t"]
  close $out

  grt::have_routes
  report_wire_length -net * -global_route -verbose -file $dir/global_route.length.csv
  write_global_route_segments $dir/global_route.segments
}

puts "wire_gap: $view view written to $dir"
