# ==============================================================================
# scan.tcl: scan flops, chains by location, scan enable tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] paths.tcl]
load_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {master_name} {
  return [regexp {^(SDFH|DFF|DLL|DHL)} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master_name name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name on the twin and keeps its nets. Both have only QN, so the
# chains invert at every step.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
connect_supplies
puts "Scan flops: $swapped"

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -density $flow(place_density)

# ------------------------------------------------------------------------------
# Clock domains and synchronizers
# ------------------------------------------------------------------------------

# A register's domain is the clock port behind its clock pin, traced back
# through buffers and clock gates.
proc clock_port {net} {
  global clock_of
  set key [$net getName]
  if {[info exists clock_of($key)]} {
    return $clock_of($key)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^ICG} $master_name]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[is_repeater $master_name]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of($key) $port
  return $port
}

# The first stage of a synchronizer takes its D from a port or from a register
# of the other clock, through repeaters at most. A chain must not end there,
# or its scan output would be timed from a metastable register.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[is_register $master_name]} {
      return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $domain}]
    }
    if {![is_repeater $master_name]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lassign [centre $inst] x y
  lappend cells [list $inst $x $y $domain [first_stage $inst $domain]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A chain ends on a clk register that is no synchronizer's first stage, since
# the scan outputs are timed against clk. A first stage is followed by a
# register of its own clock, so that no lockup latch hangs on it: moved
# ahead of the next such register, it then feeds only that register's SI.
proc settle_chain {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && ([lindex $chain $last 4] || [lindex $chain $last 3] ne "clk")} {
    incr last -1
  }
  if {$last < [llength $chain] - 1} {
    set keep [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $keep]]
  }

  foreach cell [lsearch -all -inline -exact -index 4 $chain 1] {
    set position [lsearch -exact -index 0 $chain [lindex $cell 0]]
    set next [lindex $chain [expr {$position + 1}]]
    if {$next ne "" && [lindex $next 3] eq [lindex $cell 3]} {
      continue
    }
    set chain [lreplace $chain $position $position]
    set target -1
    for {set i 0} {$i < [llength $chain]} {incr i} {
      set other [lindex $chain [expr {($position + $i) % [llength $chain]}]]
      if {[lindex $other 3] eq [lindex $cell 3] && ![lindex $other 4]} {
        set target [expr {($position + $i) % [llength $chain]}]
        break
      }
    }
    if {$target < 0} {
      error "no register of [lindex $cell 3] to follow [[lindex $cell 0] getName]"
    }
    set chain [linsert $chain $target $cell]
  }
  return $chain
}

# Chains take horizontal bands from north to south, each of equal count. A
# chain runs east along the upper half of its band and back west along the
# lower half, so that it starts and ends near its pins on the west edge.
set chain_count $flow(scan_chains)
set cells [lsort -real -decreasing -index 2 $cells]
set total [llength $cells]
set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  set band [lrange $cells $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set upper [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -real -decreasing -index 1 [lrange $band $half end]]
  lappend chains [settle_chain [concat $upper $lower]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# A chain step between the two clocks goes through a lockup latch on the
# launching register's clock. DLL is open while its clock is low, so it holds
# the launched bit for half a cycle.
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set net [port_net "scan_in\[$k\]"]
  set previous ""
  set index 0
  foreach cell $chain {
    lassign $cell inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set launch [lindex $previous 0]
      set latch [new_cell $flow(lockup_cell) scan_lockup_${k}_$index [$launch getLocation]]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${k}_${index}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $cell
    incr index
  }

  # The scan outputs are tied low in the netlist. A port buffer is moved onto
  # the chain, and its tie net, which can feed other constant pins, is left
  # as it is. A tie cell on the port itself is replaced by a buffer.
  set out [port_net "scan_out\[$k\]"]
  set driver [driver_of $out]
  if {$driver ne "NULL" && [is_repeater [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [new_cell $flow(scan_buffer) scan_out_buffer_$k [[lindex $chain end 0] getLocation]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
  }
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Sinks are split in halves across the longer side of their box until each
# group is small enough for one buffer, which sits at the group's centre.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $items $half end] $limit]]
}

set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [concat [centre [$iterm getInst]] [list $iterm]]
  }
}

set tree {}
set level 0
set fanout $flow(scan_leaf_fanout)
while {[llength $sinks] > $flow(scan_root_fanout)} {
  set next {}
  set group_index 0
  foreach group [split_groups $sinks $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set name scan_en_${level}_$group_index
    set buffer [new_cell $flow(scan_buffer) scan_en_buffer_${level}_$group_index [list $x $y]]
    lappend tree $buffer
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
  }
  puts "Scan enable level $level: $group_index buffers"
  set sinks $next
  set fanout $flow(scan_tree_fanout)
  incr level
}

# Timing-driven placement takes out buffers that it did not insert itself,
# which would leave scan_en with every SE pin again.
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
connect_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $build_dir/4_scan_chains.txt w]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  lappend lengths [llength $chain]
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
  foreach cell $chain {
    puts $report "  [[lindex $cell 0] getName] [lindex $cell 3]"
  }
}
close $report

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan chains: $chain_count, lengths $shortest to $longest, lockup latches $lockups"
if {$longest > $shortest * (1 + $flow(scan_balance))} {
  error "scan chains differ by more than [expr {100 * $flow(scan_balance)}] %"
}

report_cell_count 4_scan
save_stage 4_scan 1
write_verilog $build_dir/4_scan.v
