# ==============================================================================
# scan_order.tcl: chain order by clock gate and leaf after the tree
# ==============================================================================

# Sourced by the clock tree stage once the tree stands. Each chain keeps its
# flops, lockup latches, ends and length. Between two lockup latches, the
# flops are stitched anew, grouped by the leaf net that clocks them and by
# the clock gate above that leaf, and by place within a group, so that most
# scan steps launch and capture on one leaf. The last flop of each run stays
# where it is, because a lockup latch or the scan output hangs on it.

set block [ord::get_db_block]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock gate above a leaf net, or the clock port for an ungated leaf
proc leaf_gate {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc chain_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Elements of chain k from its scan input to its scan output, traced back
# from the output through repeaters. Each is {inst kind}, kind flop or lockup.
proc chain_elements {k} {
  set net [[$::block findBTerm "scan_out\[$k\]"] getNet]
  set elements {}
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      error "scan chain $k: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      lappend elements [list $inst flop]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^DLL} $master]} {
      lappend elements [list $inst lockup]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chain $k: [$inst getName] ($master) on the chain"
    }
    if {$net eq "NULL"} {
      error "scan chain $k: [$inst getName] has its chain input open"
    }
  }
  return [lreverse $elements]
}

# Nearest item to a point, items being {key x y ...}
proc nearest {items x y} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Flops of one run in their new order, starting near a point. Leaves of
# the gate in hand come first, nearest leaf next; within a leaf, the
# nearest flop next.
proc order_run {flops x y} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set xs [lmap inst $members {lindex [chain_centre $inst] 0}]
    set ys [lmap inst $members {lindex [chain_centre $inst] 1}]
    lappend groups [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members [leaf_gate $leaf]]
  }

  set order {}
  set gate ""
  while {[llength $groups]} {
    set same [lsearch -all -exact -index 4 $groups $gate]
    set pool $groups
    if {[llength $same]} {
      set pool [lmap i $same {lindex $groups $i}]
    }
    set pick [lindex $pool [nearest $pool $x $y]]
    set groups [lsearch -all -inline -not -exact -index 0 $groups [lindex $pick 0]]
    set gate [lindex $pick 4]

    set cells [lmap inst [lindex $pick 3] {concat [list $inst] [chain_centre $inst]}]
    while {[llength $cells]} {
      set index [nearest $cells $x $y]
      lassign [lindex $cells $index] inst x y
      lappend order $inst
      set cells [lreplace $cells $index $index]
    }
  }
  return $order
}

# Domains as the scan stage listed them
set domain_of [dict create]
set in [open $build_dir/4_scan_chains.txt]
foreach line [split [read $in] \n] {
  if {[regexp {^  (\S+) (\S+)$} $line -> name domain]} {
    dict set domain_of $name $domain
  }
}
close $in

set report [open $build_dir/scan_chains.txt w]
set moved 0
for {set k 0} {$k < $flow(scan_chains)} {incr k} {
  set elements [chain_elements $k]
  set first_net [[[lindex $elements 0 0] findITerm SI] getNet]

  # Runs of flops between lockup latches, each with the net that feeds it
  set runs {}
  set run {}
  set head $first_net
  foreach element $elements {
    lassign $element inst kind
    if {$kind eq "lockup"} {
      lappend runs [list $head $run]
      set run {}
      set head [[$inst findITerm Q] getNet]
    } else {
      lappend run $inst
    }
  }
  lappend runs [list $head $run]

  set flops {}
  foreach entry $runs {
    lassign $entry head run
    set last [lindex $run end]
    set rest [lrange $run 0 end-1]
    if {[llength $rest] > 1} {
      lassign [chain_centre [lindex $rest 0]] x y
      set rest [order_run $rest $x $y]
    }
    set net $head
    foreach inst [concat $rest [list $last]] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
        incr moved
      }
      set net [[$inst findITerm QN] getNet]
    }
    set flops [concat $flops $rest [list $last]]
  }

  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName] [dict get $domain_of [$inst getName]]"
  }
}
close $report

# Repeaters that served only the old scan steps
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle [list $inst $net]
    }
  }
  foreach entry $idle {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr dropped
  }
}
puts "Scan order: $moved scan inputs stitched anew, $dropped idle repeaters removed"
