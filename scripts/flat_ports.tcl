# ==============================================================================
# flat_ports.tcl: port slack and budgets of the routed layout
# ==============================================================================

set corner $::env(CHECK_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

# The kit's libraries put timing groups on some output pins, which the timer
# skips with a warning each
suppress_message STA 1212

# ------------------------------------------------------------------------------
# Layout at one corner
# ------------------------------------------------------------------------------

foreach lib [concat [corner_libraries [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_def $::env(CHECK_FLAT_DEF)
read_spef $::env(CHECK_FLAT_SPEF)

# ------------------------------------------------------------------------------
# Constraints, with every port delay kept
# ------------------------------------------------------------------------------

set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::port_delays [list COMMAND $args]
    flat_COMMAND {*}$args
  }]
}
read_sdc $::env(SDC_FUNC)
foreach command {set_input_delay set_output_delay} {
  rename $command ""
  rename flat_$command $command
}

# ------------------------------------------------------------------------------
# Group slack
# ------------------------------------------------------------------------------

# The abstract times each reset as a clocked input into its synchronizer, with
# a setup arc to the synchronizer's clock and no hold arc. The crossing bound
# of one core period is lifted for setup here so that the layout is timed the
# same way, and the hold false path stays.
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]

set out [open $::env(CHECK_FLAT_SLACK) w]
puts $out [format "%-12s %10s %10s" group setup hold]
foreach {name direction patterns} $port_groups {
  set figures {}
  foreach side {max min} {
    set slack [group_slack $direction $patterns $side]
    if {$slack eq ""} {
      lappend figures -
    } else {
      lappend figures [format %.2f $slack]
    }
  }
  puts $out [format "%-12s %10s %10s" $name {*}$figures]
}
close $out

# ------------------------------------------------------------------------------
# Budgets for the block as one cell
# ------------------------------------------------------------------------------

# Clock arrival in ps at a pin, late (max) or early (min)
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Each budget moves by its reference register's clock arrival, late for the
# max and early for the min delay, so that it counts from the clock port as
# the abstract's arcs do
set out [open $::env(CHECK_FLAT_SDC) w]
foreach item $port_delays {
  lassign $item command words
  set clock ""
  set reference ""
  set sides {max min}
  set delay ""
  set ports {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock         { set clock [get_name [get_clocks [lindex $words [incr i]]]] }
      -reference_pin { set reference [lindex $words [incr i]] }
      -max           { set sides max }
      -min           { set sides min }
      -add_delay     {}
      default {
        if {[string is double -strict $word]} {
          set delay $word
        } elseif {[string match -* $word]} {
          error "$command $word is not taken over to the abstract"
        } else {
          set ports [lmap port $word {get_full_name $port}]
        }
      }
    }
  }
  if {$clock eq "" || $delay eq "" || ![llength $ports]} {
    error "$command $words: no clock, delay or port"
  }
  foreach side $sides {
    set moved $delay
    if {$reference ne ""} {
      set shift [arrival $reference $side]
      set moved [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
      puts $out [format "# %s reference %s, %s arrival %.2f ps" $clock [get_full_name $reference] $side $shift]
    }
    puts $out [format "%s -clock %s -%s -add_delay %.2f \[get_ports {%s}\]" $command $clock $side $moved $ports]
  }
}
close $out
