source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set out $::env(VIEW_OUT)
set database $::env(VIEW_ODB)
set kind $::env(VIEW_KIND)
if {![regexp {^([1-6])_} [file tail $database] -> stage]} {
  utl::error FLW 940 "[file tail $database] is not a flow stage's database."
}

# Extraction leaves a total capacitance file in the working folder.
cd $::env(OBJECTS_DIR)

proc read_corner_libraries {corner} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}

# MODEL AND PARASITICS OF ONE CORNER
# Each corner has a session of its own. With both corners loaded, write_timing_model -scene
# gives the two views nearly the same clock-to-output and the first corner's conditions.
if {$kind eq "model"} {
  set corner $::env(VIEW_CORNER)
  set spef $out/${design}_$corner.spef
  read_corner_libraries $corner
  read_db $database

  if {$stage >= 5} {
    # The flow's rules hold one RC corner, so capacitance is scaled to the corner's spread.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $::env(VIEW_RC_SCALE) -gndc_factor $::env(VIEW_RC_SCALE)
    write_spef $spef
    file delete $design.totCap
  } else {
    utl::warn FLW 944 "Stage $stage is not routed: $spef holds the placement estimate, the same at every corner."
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  }
  if {[catch {exec grep -c {^\*D_NET} $spef} count]} {
    utl::error FLW 941 "$spef holds no net."
  }
  utl::info FLW 945 "$spef holds $count nets."
  read_spef $spef

  # A driver without a load has no wire and needs no parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 1
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]] \
        + [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
    }
    if {$loads} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  if {[llength $missing]} {
    utl::error FLW 953 "The SPEF leaves [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]."
  }
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    utl::error FLW 956 "The SPEF annotates some nets only in part."
  }
  utl::info FLW 954 "Every loaded net has parasitics, $unloaded drivers have no load."

  # PORT DRIVERS
  # write_timing_model counts a port's driving cell into its arcs: the buf_8 on clk into every
  # clock-to-output arc and clock tree path, the buf_2 on an input into its setup and hold. The
  # integrator's own driver stands there, so the models leave the SDC's drivers out.
  set ::dropped_drivers 0
  rename ::sta::set_driving_cell {}
  proc ::sta::set_driving_cell {args} { incr ::dropped_drivers }
  proc ::set_driving_cell {args} { incr ::dropped_drivers }
  if {$stage >= 4} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(VIEW_SDC)
  if {!$::dropped_drivers} {
    utl::error FLW 946 "$::env(VIEW_SDC) set no driving cell, so none was left out."
  }
  utl::info FLW 947 "Left out $::dropped_drivers set_driving_cell commands."
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end

# CONSTRAINTS OF ONE MODE
# Written out by the timer, so that the view needs no helper script and each port delay names
# the register that at_mean_arrival chose over both corners.
} elseif {$kind eq "constraints"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/${design}_$corner.spef
  }
  if {$stage >= 4} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(VIEW_SDC)
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $out/$design.$::env(VIEW_MODE).sdc

# ABSTRACT AND NETLIST
} elseif {$kind eq "abstract"} {
  read_corner_libraries typ
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v

# CORNER CHECK
# Every clock-to-output arc and clock tree path must be slower at each corner than at the next
# one in VIEW_CORNERS, and each model must carry its own corner's conditions.
} elseif {$kind eq "check"} {
  set failures {}
  foreach corner $::env(VIEW_CORNERS) {
    set kit [lindex $::env([string toupper $corner]_LIB_FILES) 0]
    set channel [open $kit]
    set text [read $channel]
    close $channel
    foreach key {nom_voltage nom_temperature} {
      if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> expected($key)]} {
        utl::error FLW 955 "$kit gives no $key."
      }
    }

    read_liberty $out/${design}_$corner.lib

    # The first entry of a table is the arc at the least load.
    set channel [open $out/${design}_$corner.lib]
    set related ""
    set type ""
    set table ""
    set arcs($corner) {}
    set conditions {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
        dict set conditions $key $value
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set related ""
        set type ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
        set related $name
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
        set type $name
      } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> name]} {
        set table $name
      } elseif {$table ne "" && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
        if {$type in {rising_edge falling_edge}} {
          dict set arcs($corner) "$related -> $pin $table" $value
        } elseif {$type eq "max_clock_tree_path"} {
          dict set arcs($corner) "$pin tree $table" $value
        }
        set table ""
      }
    }
    close $channel

    foreach key {nom_voltage nom_temperature} {
      if {![dict exists $conditions $key]} {
        lappend failures "$corner: the model gives no $key"
      } elseif {[dict get $conditions $key] != $expected($key)} {
        lappend failures "$corner: $key is [dict get $conditions $key], the kit's $corner Liberty gives $expected($key)"
      }
    }
    if {![dict size $arcs($corner)]} {
      lappend failures "$corner: no clock-to-output arc or clock tree path found"
    }
    utl::info FLW 948 "$corner: $expected(nom_voltage) V, $expected(nom_temperature) C, [dict size $arcs($corner)] arcs."
  }

  set corners $::env(VIEW_CORNERS)
  foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    set wrong {}
    set ratios {}
    dict for {arc value} $arcs($slower) {
      # Before the tree a clock net is a bare wire, which the fast corner's heavier pins slow down.
      if {$stage < 4 && [string match "* tree *" $arc]} continue
      if {![dict exists $arcs($faster) $arc]} {
        lappend failures "$arc is in the $slower model only"
        continue
      }
      set other [dict get $arcs($faster) $arc]
      if {$value <= $other} {
        lappend wrong "$arc ($value ns at $slower, $other ns at $faster)"
      }
      if {$other > 0} {
        lappend ratios [expr {$value / $other}]
      }
    }
    if {[llength $wrong]} {
      lappend failures "[llength $wrong] arcs are no slower at $slower than at $faster, such as [lindex $wrong 0]"
    }
    if {[llength $ratios]} {
      set ratios [lsort -real $ratios]
      utl::info FLW 949 [format "%s against %s: %d arcs, %.3f to %.3f times as long, median %.3f." \
        $slower $faster [llength $ratios] [lindex $ratios 0] [lindex $ratios end] \
        [lindex $ratios [expr {[llength $ratios] / 2}]]]
    }
  }
  # The clock tree paths and the shortest and longest clock-to-output arcs, for the log
  set first [lindex $corners 0]
  set outputs [lsort -real -stride 2 -index 1 [dict filter $arcs($first) key {* -> *}]]
  set shown [dict keys [dict filter $arcs($first) key {* tree *}]]
  lappend shown [lindex $outputs 0] [lindex $outputs end-1]
  puts [format "%-40s %s" arc [join [lmap corner $corners { format %9s $corner }] " "]]
  foreach arc $shown {
    set row [format "%-40s" $arc]
    foreach corner $corners {
      append row [format " %9s" [expr {[dict exists $arcs($corner) $arc] ? [dict get $arcs($corner) $arc] : "-"}]]
    }
    puts $row
  }

  set capacitance {}
  foreach corner $corners {
    set total 0.0
    set unit ""
    set channel [open $out/${design}_$corner.spef]
    while {[gets $channel line] >= 0} {
      if {![string match {[*][DC]_*} $line]} continue
      if {[regexp {^\*D_NET\s+\S+\s+([0-9.eE+-]+)} $line -> value]} {
        set total [expr {$total + $value}]
      } elseif {[regexp {^\*C_UNIT\s+(.+)} $line -> found]} {
        set unit $found
      }
    }
    close $channel
    if {$unit eq ""} {
      lappend failures "$corner: the SPEF gives no capacitance unit"
    }
    lappend capacitance $total
    utl::info FLW 950 [format "%s: net capacitance %.4g in units of %s." $corner $total $unit]
  }
  if {$stage >= 5} {
    foreach slower [lrange $capacitance 0 end-1] faster [lrange $capacitance 1 end] {
      if {$slower <= $faster} {
        lappend failures "extracted capacitance does not fall from corner to corner: $capacitance"
      }
    }
  }

  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    utl::error FLW 951 "[llength $failures] corner checks failed."
  }
  puts "Corner check passed."

} else {
  utl::error FLW 952 "VIEW_KIND is $kind, not model, constraints, abstract or check."
}
