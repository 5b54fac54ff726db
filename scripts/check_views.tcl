# ==============================================================================
# check_views.tcl: LEF and Liberty abstracts against the routed layout
# ==============================================================================

# Every group's worst setup and hold slack around the abstract must lie within
# 2 ps of the layout's. The abstract's tables are interpolated at the
# wrapper's slews and loads, which moves no group by more than 0.7 ps. A
# check that neither side times (the resets' hold) is shown as untimed, but a
# group with no timed check at all fails.
set tolerance 2.0

set abstract_lef  $::env(CHECK_VIEWS_LEF)
set abstract_libs $::env(CHECK_VIEWS_LIBS)
set flat_dir      $::env(CHECK_VIEWS_FLAT)
set work_dir      $::env(CHECK_VIEWS_WORK)

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

# The kit's libraries put timing groups on some output pins, which the timer
# skips with a warning each
suppress_message STA 1212

set failures {}
proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    lappend failures $item
  }
}

read_lef $abstract_lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$abstract_lef has no macro $design"
}

# ------------------------------------------------------------------------------
# One corner: the abstract in a wrapper
# ------------------------------------------------------------------------------

# The timer keeps one mode's constraints for every scene, and the port delays
# differ by corner, so each corner is timed in a session of its own.
if {[info exists ::env(CHECK_VIEWS_CORNER)]} {
  set corner $::env(CHECK_VIEWS_CORNER)

  # Ports as the LEF gives them, buses by their bits
  set directions {}
  set indices {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
      dict lappend indices $name $index
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }

  set wrapper $work_dir/${design}_top_$corner.v
  set out [open $wrapper w]
  puts $out "module ${design}_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
      set bits [dict get $indices $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $out "  $direction $range$name;"
  }
  puts $out "  $design u_$design ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
  puts $out "endmodule"
  close $out

  read_liberty [dict get $abstract_libs $corner]
  read_liberty [lsearch -inline -glob [corner_libraries [string toupper $corner]] *INVBUF_RVT*]
  read_verilog $wrapper
  link_design ${design}_top

  # LEF and Liberty name the same signal pins
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  set cell [lindex [get_lib_cells */$design] 0]
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set lib_pins [lsort [lmap name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]]
  puts "pins $corner [llength $lef_pins] [llength $lib_pins] [expr {$lef_pins eq $lib_pins}]"

  # Clocks, OCV, drivers and loads as constraints/cpf.sdc gives them to the
  # layout. The derates apply to the abstract as to any cell: its checks hold
  # the block's OCV already, its clock-to-output arcs do not.
  create_clock -name clk  -period [expr {10000.0 / 9}] [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 40  [get_clocks clk]
  set_clock_uncertainty -hold  10  [get_clocks clk]
  set_clock_uncertainty -setup 300 [get_clocks pclk]
  set_clock_uncertainty -hold  10  [get_clocks pclk]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Each budget counts from its reference register's clock arrival, late for
  # a max and early for a min delay. The clock is propagated here from the
  # wrapper's port through the same driver to the block's clock pin, where
  # the abstract's arcs start, so each budget moves by that register's arrival
  # in the layout. An ideal clock does not map: the timer then puts the
  # block's registers at the edge by the abstract's clock tree delays, and
  # input setup reads up to 64 ps better than in the layout at SS.
  set_propagated_clock [all_clocks]
  read_sdc $flat_dir/flat_$corner.sdc

  foreach {name direction patterns} $port_groups {
    set figures {}
    foreach side {max min} {
      set slack [group_slack $direction $patterns $side]
      lappend figures [expr {$slack eq "" ? "-" : [format %.2f $slack]}]
    }
    puts "slack $corner $name [join $figures { }]"
  }
  exit
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

set width [$master getWidth]
set height [$master getHeight]

# Signal pins by edge and layer, supply straps by layer
set edges {}
set supplies {}
set inner {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict incr supplies "[$mterm getName] $layer"
      } elseif {[$box xMin] == 0} {
        dict incr edges "west $layer"
      } elseif {[$box xMax] == $width} {
        dict incr edges "east $layer"
      } elseif {[$box yMin] == 0} {
        dict incr edges "south $layer"
      } elseif {[$box yMax] == $height} {
        dict incr edges "north $layer"
      } else {
        lappend inner [$mterm getName]
      }
    }
  }
}
foreach key [lsort [dict keys $edges]] {
  puts [format "     pins on the %-5s edge  %-3s %4d" {*}$key [dict get $edges $key]]
}
foreach key [lsort [dict keys $supplies]] {
  puts [format "     %-3s straps          %-3s %4d" {*}$key [dict get $supplies $key]]
}
verdict pin_edges [expr {![llength $inner]}] \
  [expr {[llength $inner] ? "inside the block: [lrange $inner 0 4]" : "every signal pin on an edge"}]
set supply_layers [lsort -unique [lmap key [dict keys $supplies] {lindex $key 1}]]
verdict supply_pins [expr {[lsort [dict keys $supplies]] eq {{VDD M9} {VSS M9}}}] \
  "VDD and VSS on $supply_layers"

# Signal layers blocked over the whole block
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set blocked [lsort -unique $blocked]
set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer in $blocked} continue
  set layer
}]
verdict blockages [expr {![llength $open_layers] && "M9" ni $blocked}] \
  "blocked over the block: $blocked, M1 to M7 needed and M9 left to the supply pins"

# ------------------------------------------------------------------------------
# Slack against the layout, corner by corner
# ------------------------------------------------------------------------------

proc read_table {path} {
  set table {}
  set in [open $path]
  gets $in
  while {[gets $in line] >= 0} {
    if {[llength $line] != 3} {
      error "$path: unparsed line: $line"
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  return $table
}

proc shown {value} {
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  if {$value eq "-"} {
    return untimed
  }
  return missing
}

set rows {}
foreach {corner lib} $abstract_libs {
  set flat [read_table $flat_dir/flat_$corner.txt]
  set ::env(CHECK_VIEWS_CORNER) $corner
  if {[catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output]} {
    puts $output
    verdict timing_$corner 0 "the abstract could not be timed"
    continue
  }
  set abstract {}
  set counted 0
  foreach line [split $output \n] {
    if {[regexp {^slack (\S+) (\S+) (\S+) (\S+)$} $line -> at name setup hold] && $at eq $corner} {
      dict set abstract $name [list $setup $hold]
    } elseif {[regexp {^pins (\S+) (\d+) (\d+) ([01])$} $line -> at lef_count lib_count same] && $at eq $corner} {
      verdict pins_$corner $same "$lef_count signal pins in the LEF, $lib_count in [file tail $lib]"
      set counted 1
    }
  }
  if {!$counted} {
    verdict pins_$corner 0 "no pin count from the timing of [file tail $lib]"
  }
  foreach {name direction patterns} $port_groups {
    set ok 1
    set timed 0
    set columns {}
    foreach position {0 1} {
      set layout [expr {[dict exists $flat $name] ? [lindex [dict get $flat $name] $position] : ""}]
      set model [expr {[dict exists $abstract $name] ? [lindex [dict get $abstract $name] $position] : ""}]
      if {[string is double -strict $layout] && [string is double -strict $model]} {
        set diff [expr {$model - $layout}]
        set ok [expr {$ok && abs($diff) <= $tolerance}]
        set diff [format %+.2f $diff]
        incr timed
      } elseif {$layout eq "-" && $model eq "-"} {
        set diff -
      } else {
        set ok 0
        set diff -
      }
      lappend columns [shown $layout] [shown $model] $diff
    }
    if {!$timed} {
      set ok 0
    }
    lappend rows [format "%-6s %-11s %9s %9s %7s   %9s %9s %7s   %s" \
      $corner $name {*}$columns [expr {$ok ? "pass" : "FAIL"}]]
    if {!$ok} {
      lappend failures "$name at $corner"
    }
  }
}

puts ""
puts [format "%-6s %-11s %9s %9s %7s   %9s %9s %7s" "" "" "setup" "" "" "hold" "" ""]
puts [format "%-6s %-11s %9s %9s %7s   %9s %9s %7s" corner group layout abstract diff layout abstract diff]
foreach row $rows {
  puts $row
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_views: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_views: PASS, every group within $tolerance ps"
