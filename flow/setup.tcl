# ==============================================================================
# setup.tcl: libraries, design, modes and wire models
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set design       cpf

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Kit macro list
# ------------------------------------------------------------------------------

# The 256x256 macro was withdrawn from the release for yield. It is left out
# of both lists here, so that a netlist that still uses it fails to link.
set withdrawn_macros {fakeram7_256x256}

set macro_lefs {}
foreach lef [lsort [glob $platform_dir/lef/fake*.lef]] {
  if {[file rootname [file tail $lef]] ni $withdrawn_macros} {
    lappend macro_lefs $lef
  }
}
set macro_libs {}
foreach lib [lsort [glob $platform_dir/lib/NLDM/fake*.lib]] {
  if {[file rootname [file tail $lib]] ni $withdrawn_macros} {
    lappend macro_libs $lib
  }
}

# ------------------------------------------------------------------------------
# Physical libraries
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt_flavours) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Timing libraries
# ------------------------------------------------------------------------------

# SS times setup everywhere. Stages that repair hold load FF as a second
# corner. The macros have one typical view, which serves both corners.
proc corner_libraries {process} {
  global platform_dir flow macro_libs
  set libs {}
  foreach vt $flow(vt_flavours) {
    set tag [string map {L LVT R RVT SL SLVT} $vt]
    foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_$release.lib$suffix
    }
  }
  return $libs
}

proc read_corners {} {
  global corners corner_libs
  if {![info exists corners]} {
    set corners {ss}
  }
  define_corners {*}$corners
  foreach corner $corners {
    set corner_libs($corner) [corner_libraries [string toupper $corner]]
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  # The macros have one typical view for every corner. The timer takes a
  # library name once in a session, so later corners read a copy under a
  # name of their own, written in the build folder.
  set first [lindex $corners 0]
  foreach lib $::macro_libs {
    read_liberty -corner $first $lib
    lappend corner_libs($first) $lib
  }
  foreach corner [lrange $corners 1 end] {
    file mkdir $::build_dir/libs
    foreach lib $::macro_libs {
      set name [file rootname [file tail $lib]]
      set copy $::build_dir/libs/${name}_$corner.lib
      set in [open $lib]
      set text [read $in]
      close $in
      regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" text
      set out [open $copy w]
      puts -nonewline $out $text
      close $out
      read_liberty -corner $corner $copy
      lappend corner_libs($corner) $copy
    }
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

proc load_netlist {} {
  global design
  read_corners
  read_verilog $::env(NETLIST)
  link_design $design
  design_settings
}

proc load_stage {name} {
  global build_dir
  read_corners
  read_db $build_dir/$name.odb
  design_settings
}

proc save_stage {name {with_def 0}} {
  global build_dir
  write_db $build_dir/$name.odb
  if {$with_def} {
    write_def $build_dir/$name.def
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Cells that a stage adds join the supplies here, before the stage is saved.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The func constraints are read first and time every step. Stages that repair
# hold read the test modes too, so that shift and capture paths get padded.
# Every mode is timed at every corner that the stage loaded.
#
# The timer only warns about a name in the constraints that matches nothing,
# so the lookups are wrapped while the files are read, to stop there instead.
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc load_modes {{modes {func}}} {
  global corners corner_libs lookups
  foreach command $lookups {
    rename $command plain_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [plain_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach mode $modes {
      read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    }
  } message]
  foreach command $lookups {
    rename $command ""
    rename plain_$command $command
  }
  if {$failed} {
    error $message
  }

  # The corners' own scenes time the first mode. The constraints are read
  # again after the clock tree, when the scenes stand already.
  foreach mode [lrange $modes 1 end] {
    foreach corner $corners {
      if {[sta::find_scene ${mode}_$corner] eq "NULL"} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
      }
    }
  }
  set_mode [lindex $modes 0]
}

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

proc report_scenes {} {
  puts [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [sta::scenes] {
    set values {}
    foreach figure [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                         [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend values [sta::time_sta_ui $figure]
    }
    puts [format "%-12s %10.1f %12.1f %10.1f %12.1f" [$scene name] {*}$values]
  }
}

# ------------------------------------------------------------------------------
# Cells, wire models and layers
# ------------------------------------------------------------------------------

proc design_settings {} {
  global flow platform_dir

  set_dont_use $flow(dont_use)
  set_dont_use $flow(delay_cells)

  source $platform_dir/setRC.tcl

  # The platform's clock figure of 51 ohm/um is for the lowest layers. The
  # tree is built on M5 and above, so clock wires are estimated at M5.
  set_wire_rc -clock -layer M5

  # The platform leaves M8 and M9 without resistance, which stops the power
  # grid analysis. These are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

  # A netlist has no tracks until the floorplan makes them.
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal [join $flow(signal_layers) -] \
                       -clock  [join $flow(clock_layers) -]
  }
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The delay cells are free only here, so that every one in the layout is a
# hold buffer and no setup or design repair trades drive for their area.
# Hold repair also sizes cells on the paths it pads, and it would turn the
# port buffers into delay cells, so those are held while it runs.
proc repair_hold {margin} {
  global flow
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  unset_dont_use $flow(delay_cells)
  repair_timing -hold -hold_margin $margin
  set_dont_use $flow(delay_cells)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# ------------------------------------------------------------------------------
# Filler cells and detailed route
# ------------------------------------------------------------------------------

# Every row is filled before detailed routing, because decap cells placed
# after it can break spacing to the wires above them. Each threshold needs
# fillers of its own implant.
proc fill_and_route {drc_report} {
  global flow
  set fillers {}
  foreach vt $flow(vt_flavours) {
    foreach cell $flow(filler_cells) {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  connect_supplies
  check_placement -verbose

  detailed_route -bottom_routing_layer [lindex $flow(signal_layers) 0] \
                 -top_routing_layer [lindex $flow(signal_layers) 1] \
                 -output_drc $drc_report
}
