# ==============================================================================
# hold_buffers.tcl: hold buffers of the routed layout by class, cause and stage
# ==============================================================================

set corners {ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts port_groups.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {HOLD_DB HOLD_SPEF HOLD_CELLS HOLD_CTS_DEF HOLD_ROUTE_DEF HOLD_REPORT SDC_FUNC SDC_SHIFT SDC_CAPTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_buffers: $name is not set"
  }
}
foreach name {HOLD_DB HOLD_SPEF HOLD_CELLS HOLD_CTS_DEF HOLD_ROUTE_DEF SDC_FUNC SDC_SHIFT SDC_CAPTURE} {
  if {![file readable $::env($name)]} {
    error "hold_buffers: $name $::env($name) cannot be read"
  }
}
set started [clock milliseconds]

# ------------------------------------------------------------------------------
# Layout at FF in every mode
# ------------------------------------------------------------------------------

# The parasitics are read before the constraints, because each port budget
# takes the register nearest the mean clock arrival as its reference when
# the constraints are read, and without wires that register can sit 9 ps
# early. They are read again after, for the scenes of the test modes.
read_corners
read_db $::env(HOLD_DB)
design_settings
read_spef $::env(HOLD_SPEF)
load_modes {func shift capture}
read_spef $::env(HOLD_SPEF)
set scenes {ff shift_ff capture_ff}
set modes  {func shift capture}

# Adders leave some carry and sum outputs open or on nets without loads, and
# those are the only drivers allowed to go without parasitics.
set block [ord::get_db_block]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    error "hold_buffers: unparsed line in the parasitic annotation: $line"
  }
  set net [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "hold_buffers: [llength $missing] drivers with loads have no parasitics in $::env(HOLD_SPEF),\
         [lindex $missing 0] among them"
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Hold repair names its buffers hold<N>, and report_cell_count counts them so.
# Every such cell must be a buffer, and the stage's own count must agree.
# The delay cells are free in hold repair alone, so every one in the layout
# must be a hold buffer.
set units [$block getDbUnitsPerMicron]
set buffers {}
set cell_count 0
set spare_count 0
set delay_cells 0
set stray_delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  set name [$inst getName]
  if {[string match $flow(spare_prefix)* $name]} {
    incr spare_count
  }
  set delay_cell 0
  foreach pattern $flow(delay_cells) {
    if {[string match $pattern [$master getName]]} {
      set delay_cell 1
    }
  }
  if {$delay_cell} {
    incr delay_cells
    if {![string match hold* $name]} {
      lappend stray_delay_cells "$name ([$master getName])"
    }
  }
  if {![string match hold* $name]} {
    continue
  }
  if {![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
    error "hold_buffers: $name is a [$master getName], not a buffer"
  }
  dict set buffers $name [list [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]]
}

if {[llength $stray_delay_cells]} {
  error "hold_buffers: [llength $stray_delay_cells] delay cells outside hold repair,\
         [lrange $stray_delay_cells 0 4] among them"
}

set in [open $::env(HOLD_CELLS)]
set counted ""
foreach line [split [string trim [read $in]] \n] {
  if {![regexp {^\S+\s+[0-9]+ cells\s+([0-9]+) hold buffers\s+[0-9]+ macros\s+[0-9]+ spares$} $line -> counted]} {
    error "hold_buffers: unparsed line in $::env(HOLD_CELLS): $line"
  }
}
close $in
if {$counted ne [dict size $buffers]} {
  error "hold_buffers: [dict size $buffers] hold buffers in the database, $::env(HOLD_CELLS) counts '$counted'"
}

# ------------------------------------------------------------------------------
# Stage of insertion
# ------------------------------------------------------------------------------

# Hold buffers among the components of a stage's DEF
proc def_hold_buffers {path} {
  set in [open $path]
  set names {}
  set inside 0
  while {[gets $in line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS } $line]
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {[regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $in
  if {!$inside} {
    error "hold_buffers: $path has no COMPONENTS section"
  }
  return $names
}

# A buffer belongs to the first stage whose database holds it. A name that
# leaves the layout and comes back would be counted at the wrong stage, so
# every buffer of the clock tree stage must still be there after routing.
set stages {6_cts 7_route 8_eco}
set cts_buffers [def_hold_buffers $::env(HOLD_CTS_DEF)]
set route_buffers [def_hold_buffers $::env(HOLD_ROUTE_DEF)]
foreach name [dict keys $cts_buffers] {
  if {![dict exists $route_buffers $name] && [dict exists $buffers $name]} {
    error "hold_buffers: $name is in $::env(HOLD_CTS_DEF) and the database but not in $::env(HOLD_ROUTE_DEF)"
  }
}
set removed 0
foreach name [dict keys [dict merge $cts_buffers $route_buffers]] {
  if {![dict exists $buffers $name]} {
    incr removed
  }
}
set stage_of {}
foreach name [dict keys $buffers] {
  if {[dict exists $cts_buffers $name]} {
    dict set stage_of $name 6_cts
  } elseif {[dict exists $route_buffers $name]} {
    dict set stage_of $name 7_route
  } else {
    dict set stage_of $name 8_eco
  }
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# Input port groups, with scan_en, which the view check leaves out
set input_groups {}
foreach {group direction patterns} $port_groups {
  if {$direction eq "input"} {
    lappend input_groups $group $patterns
  }
}
lappend input_groups scan_en {scan_en}

# A path from an input port belongs to the port's group wherever it ends.
# Among register paths, a scan step wins over a crossing, because the
# lockup latches carry the chains between the clocks.
proc path_class {path} {
  global input_groups flow
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    set port [get_full_name $start]
    foreach {group patterns} $input_groups {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          return $group
        }
      }
    }
    return unclassified
  }
  if {[get_property $end is_port]} {
    return unclassified
  }
  set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]] getMaster]
  if {[$master isBlock]} {
    return macro_in
  }
  if {[get_name $end] eq "SI" || [$master getName] eq $flow(lockup_cell)} {
    return scan_step
  }
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch ne $capture} {
    return crossing
  }
  if {$launch eq "clk"} {
    return core
  }
  if {$launch eq "pclk"} {
    return apb
  }
  return unclassified
}

set class_names [concat [dict keys $input_groups] {scan_step core apb crossing macro_in unclassified}]

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# Skew and need of a hold check in ps. The skew is the capture clock arrival,
# less the reconvergence pessimism, minus the launch clock arrival, or minus
# the arrival at the port for a path from an input. The need is the library
# hold time plus the uncertainty. The timer gives the uncertainty only inside
# its own skew figure, so it is taken back out of the required time.
proc hold_terms {path} {
  set required [sta::time_sta_ui [$path data_required_time]]
  set capture [sta::time_sta_ui [$path target_clk_arrival]]
  set crpr [sta::time_sta_ui [$path check_crpr]]
  set library [sta::time_sta_ui [$path margin]]
  set uncertainty [expr {$required - $capture - $crpr - $library}]
  if {[get_property [get_property $path startpoint] is_port]} {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set skew [expr {$capture + $crpr - $launch}]
  } else {
    set skew [expr {-[sta::time_sta_ui [$path clk_skew]] - $uncertainty}]
  }
  return [list $skew [expr {$library + $uncertainty}]]
}

proc hold_cause {path skew need} {
  if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
    return port_budget
  }
  expr {$skew > $need ? "late_capture" : "short_path"}
}

set cause_names {late_capture short_path port_budget no_path}

proc median {values} {
  if {![llength $values]} {
    return -
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [format %.1f [lindex $sorted $middle]]
  }
  format %.1f [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# ------------------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------------------

# The group of a register is the clock gate (ICG) nearest above its clock pin,
# or the ungated tree of its clock port. The tree between them holds only
# buffers and inverters, and any other cell stops the report.
proc clock_group {instance} {
  global group_of_net
  set inst [[ord::get_db_block] findInst $instance]
  set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}]
  if {[llength $pins] != 1} {
    error "hold_buffers: $instance has [llength $pins] clock pins"
  }
  set net [[lindex $pins 0] getNet]
  set nets {}
  while {![info exists group_of_net([$net getName])]} {
    lappend nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "hold_buffers: the clock net [$net getName] of $instance has no driver"
      }
      set group_of_net([$net getName]) "ungated [[lindex $ports 0] getName]"
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set group_of_net([$net getName]) [string map {\\ ""} [$driver getName]]
    } else {
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        error "hold_buffers: the clock of $instance passes [$driver getName], neither a buffer nor a clock gate"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set group $group_of_net([$net getName])
  foreach name $nets {
    set group_of_net($name) $group
  }
  return $group
}

# ------------------------------------------------------------------------------
# Worst hold paths through each buffer
# ------------------------------------------------------------------------------

# Each endpoint behind a buffer gives its worst hold path through the buffer
# in each mode. The buffer serves every class of these paths, and is counted
# under the class of the worst of them.
set path_limit 10000
set trace {}
set slacks {}
foreach name [dict keys $buffers] {
  set classes {}
  set worst ""
  foreach scene $scenes mode $modes {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene \
                 -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $path_limit} {
      error "hold_buffers: $name has $path_limit or more endpoints in $mode"
    }
    foreach path $paths {
      set class [path_class $path]
      if {$class ni $classes} {
        lappend classes $class
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        lassign [hold_terms $path] skew need
        set worst [list $slack $class $mode [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]] $skew $need [hold_cause $path $skew $need]]
      }
      dict lappend slacks $class,$mode $slack
    }
  }
  if {$worst eq ""} {
    set worst [list "" unclassified - - - "" "" no_path]
    set classes unclassified
  }
  dict set trace $name [list $worst $classes]
}

# ------------------------------------------------------------------------------
# Totals
# ------------------------------------------------------------------------------

set total [dict size $buffers]
set total_area 0.0
set overlaps {}
foreach class $class_names {
  set count($class) 0
  set area($class) 0.0
  set cells($class) {}
  set shared($class) 0
}
foreach stage $stages {
  set stage_count($stage) 0
  set stage_area($stage) 0.0
}
foreach cause $cause_names {
  set cause_count($cause) 0
  set cause_area($cause) 0.0
  foreach list {skew need slack} {
    set cause_values($cause,$list) {}
  }
}
set by_cause {}
set step_pairs {}
foreach groups {"one group" "two groups" total} {
  set step_values($groups,slack) {}
  set step_values($groups,skew) {}
  set step_late($groups) 0
}
dict for {name entry} $trace {
  lassign $entry worst classes
  lassign $worst slack class mode start end skew need cause
  lassign [dict get $buffers $name] master cell_area
  set stage [dict get $stage_of $name]
  incr stage_count($stage)
  set stage_area($stage) [expr {$stage_area($stage) + $cell_area}]
  incr cause_count($cause)
  set cause_area($cause) [expr {$cause_area($cause) + $cell_area}]
  if {$slack ne ""} {
    lappend cause_values($cause,skew) $skew
    lappend cause_values($cause,need) $need
    lappend cause_values($cause,slack) $slack
  }
  dict incr by_cause $class,$cause
  dict incr by_cause $stage,$cause

  if {$class eq "scan_step"} {
    set launch [clock_group [file dirname $start]]
    set capture [clock_group [file dirname $end]]
    set groups [expr {$launch eq $capture ? "one group" : "two groups"}]
    lappend step_values($groups,slack) $slack
    lappend step_values($groups,skew) $skew
    lappend step_values(total,slack) $slack
    lappend step_values(total,skew) $skew
    if {$cause eq "late_capture"} {
      incr step_late($groups)
      incr step_late(total)
    }
    if {$launch ne $capture} {
      dict lappend step_pairs [list $launch $capture] $skew
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  dict incr cells($class) $master
  set total_area [expr {$total_area + $cell_area}]
  if {[llength $classes] > 1} {
    incr shared($class)
    dict incr overlaps [list [lmap item $class_names {expr {$item in $classes ? $item : [continue]}}] $class]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(HOLD_REPORT) w]
puts $out "Hold buffers of $::env(HOLD_DB) by path class, timed at FF with $::env(HOLD_SPEF)"
puts $out [format "%d hold buffers of %d cells (%d of them spare cells), %.2f um2" $total $cell_count $spare_count \
             $total_area]
puts $out [format "%d delay cells (%s) in the layout, every one a hold buffer" $delay_cells [join $flow(delay_cells) ", "]]
puts $out ""
puts $out "A path from an input port is in the class of its port group. Otherwise scan_step is a register or"
puts $out "lockup latch into the next scan input, core and apb are registers of clk or of pclk into data inputs,"
puts $out "crossing is clk into pclk or back, and macro_in ends at an SRAM pin. Each buffer is counted once, under"
puts $out "the class of the worst hold path through it over the modes (func first where they tie). Shared is how"
puts $out "many of those also serve paths of another class. Area is in um2."
puts $out ""
puts $out [format "%-12s %7s %6s %9s %7s  %s" class buffers share area shared cells]
foreach class $class_names {
  set masters [join [lmap {master number} [lsort -stride 2 -index 0 $cells($class)] {list $master $number}] ", "]
  puts $out [format "%-12s %7d %5.1f%% %9.2f %7d  %s" $class $count($class) \
               [expr {100.0 * $count($class) / $total}] $area($class) $shared($class) $masters]
}
puts $out [format "%-12s %7d %5.1f%% %9.2f %7d" total $total 100.0 $total_area \
             [tcl::mathop::+ {*}[lmap class $class_names {set shared($class)}]]]

puts $out ""
puts $out "Buffers that serve paths of several classes"
puts $out [format "%-40s %-12s %7s" classes "counted as" buffers]
if {![dict size $overlaps]} {
  puts $out "none"
}
foreach {key number} [lsort -stride 2 -integer -index 1 -decreasing $overlaps] {
  lassign $key classes class
  puts $out [format "%-40s %-12s %7d" [join $classes " + "] $class $number]
}

puts $out ""
puts $out "Worst hold slack of the paths of each class through the buffers, by mode (ps)"
puts $out [format "%-12s %9s %9s %9s" class {*}$modes]
foreach class $class_names {
  set row {}
  foreach mode $modes {
    if {[dict exists $slacks $class,$mode]} {
      lappend row [format %.1f [tcl::mathfunc::min {*}[dict get $slacks $class,$mode]]]
    } else {
      lappend row -
    }
  }
  puts $out [format "%-12s %9s %9s %9s" $class {*}$row]
}

puts $out ""
puts $out "Hold buffers by the cause of the worst hold path through them. The skew of a path is the capture"
puts $out "clock arrival, less the clock reconvergence pessimism, minus the launch clock arrival. The need is"
puts $out "the library hold time plus the hold uncertainty, which the data path would have to cover if both"
puts $out "clocks arrived together. The path is taken as routed, buffers included, but they enter neither term."
puts $out "  late_capture  The path starts at a register and its skew is larger than its need, so the capture"
puts $out "                clock arriving late is the main share of the delay that the buffers add."
puts $out "  short_path    The path starts at a register and its skew is at most its need. The data path is"
puts $out "                shorter than the hold time and uncertainty even with the clocks close together."
puts $out "  port_budget   The path starts at an input port (or ends at an output). Its launch is the arrival"
puts $out "                at the port, the input delay after the mean clock arrival at the port registers,"
puts $out "                and the skew is the capture clock arrival against it."
puts $out "  no_path       No hold path is timed through the buffer."
puts $out "Skew, need and slack are medians over the buffers of each cause, in ps."
puts $out [format "%-12s %7s %6s %9s %7s %7s %7s" cause buffers share area skew need slack]
foreach cause $cause_names {
  puts $out [format "%-12s %7d %5.1f%% %9.2f %7s %7s %7s" $cause $cause_count($cause) \
               [expr {100.0 * $cause_count($cause) / $total}] $cause_area($cause) \
               {*}[lmap list {skew need slack} {median $cause_values($cause,$list)}]]
}
puts $out [format "%-12s %7d %5.1f%% %9.2f" total $total 100.0 $total_area]

# Rows of a table by cause, for the classes or the stages
proc cause_rows {out keys} {
  global by_cause cause_names
  puts $out [format "%-12s %12s %12s %12s %12s" "" {*}$cause_names]
  foreach key $keys {
    set row [lmap cause $cause_names {expr {[dict exists $by_cause $key,$cause] ? [dict get $by_cause $key,$cause] : 0}}]
    if {[tcl::mathop::+ {*}$row]} {
      puts $out [format "%-12s %12d %12d %12d %12d" $key {*}$row]
    }
  }
}

puts $out ""
puts $out "Hold buffers of each class by cause (classes without buffers left out)"
cause_rows $out $class_names

puts $out ""
puts $out "Hold buffers by the stage that inserted them, which is the first of the clock tree stage (6_cts),"
puts $out "the repair after global routing (7_route) and the ECO (8_eco) whose database holds the buffer."
puts $out "$removed buffers of the earlier stages are gone from this layout."
puts $out [format "%-12s %7s %6s %9s" stage buffers share area]
foreach stage $stages {
  puts $out [format "%-12s %7d %5.1f%% %9.2f" $stage $stage_count($stage) [expr {100.0 * $stage_count($stage) / $total}] \
               $stage_area($stage)]
}
puts $out [format "%-12s %7d %5.1f%% %9.2f" total $total 100.0 $total_area]

puts $out ""
puts $out "Hold buffers of each stage by cause"
cause_rows $out $stages

puts $out ""
puts $out "Scan-step buffers by the clock groups of the launch and capture registers of their worst hold path."
puts $out "The group of a register is the clock gate (ICG) nearest above it in the clock tree, or the ungated"
puts $out "tree of its clock port. Slack and skew are medians in ps."
puts $out [format "%-12s %7s %6s %13s %7s %7s" registers buffers share late_capture slack skew]
foreach groups {"one group" "two groups" total} {
  set number [llength $step_values($groups,slack)]
  puts $out [format "%-12s %7d %5.1f%% %13d %7s %7s" $groups $number \
               [expr {$count(scan_step) ? 100.0 * $number / $count(scan_step) : 0.0}] $step_late($groups) \
               [median $step_values($groups,slack)] [median $step_values($groups,skew)]]
}

puts $out ""
puts $out "Pairs of clock groups with the most scan-step buffers between them (skew is the median in ps)"
puts $out [format "%-44s %-44s %7s %7s" launch capture buffers skew]
set pairs [lsort -integer -decreasing -index 1 [lmap {key values} $step_pairs {list $key [llength $values] $values}]]
if {![llength $pairs]} {
  puts $out "none"
}
foreach pair [lrange $pairs 0 9] {
  lassign $pair key number values
  puts $out [format "%-44s %-44s %7d %7s" {*}$key $number [median $values]]
}

# Buffer, cell, stage, class, cause, mode, slack, skew, other classes,
# startpoint and endpoint
set columns "%-12s %-18s %-8s %-12s %-12s %-8s %8s %7s  %-20s %s -> %s"
proc buffer_row {name} {
  global buffers trace columns stage_of
  lassign [dict get $trace $name] worst classes
  lassign $worst slack class mode start end skew need cause
  set others [lsearch -all -inline -not -exact $classes $class]
  return [format $columns $name [lindex [dict get $buffers $name] 0] [dict get $stage_of $name] $class $cause $mode \
            [expr {$slack eq "" ? "no path" : [format %.1f $slack]}] [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
            [expr {[llength $others] ? [join $others ,] : "-"}] $start $end]
}

puts $out ""
puts $out "Unclassified buffers and their worst hold path (slack and skew in ps)"
if {$count(unclassified) == 0} {
  puts $out "none"
}
foreach name [lsort -dictionary [dict keys $trace]] {
  if {[lindex [dict get $trace $name] 0 1] eq "unclassified"} {
    puts $out [buffer_row $name]
  }
}

puts $out ""
puts $out "Every hold buffer with the worst hold path through it (slack and skew in ps)"
puts $out [format $columns buffer cell stage class cause mode slack skew "also serves" startpoint endpoint]
foreach name [lsort -dictionary [dict keys $trace]] {
  puts $out [buffer_row $name]
}
close $out

puts [format "Hold buffers: %d in %d classes, %s by stage, report %s, %.1f s" $total \
        [llength [lmap class $class_names {expr {$count($class) ? 1 : [continue]}}]] \
        [join [lmap stage $stages {set stage_count($stage)}] /] $::env(HOLD_REPORT) \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
