# ==============================================================================
# clock_insertion.tcl: clock insertion delay and skew at SS or FF
# ==============================================================================

# openroad -no_init -exit scripts/clock_insertion.tcl, with CPF_DEF and CPF_SPEF
# set (CPF_SPEF=placement estimates the wires instead, for a run before routing),
# and CPF_CORNER=FF for the fast corner

set insertion_limit 350.0
set pclk_window     30.0
set skew_limit      25.0

proc fail_to_run {message} {
    puts "clock_insertion: FAIL: $message"
    exit 2
}

foreach name {CPF_DEF CPF_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_to_run "$name is not set"
    }
}
set sdc_file [expr {[info exists ::env(CPF_SDC)] ? $::env(CPF_SDC) : "constraints/func.sdc"}]
set corner [expr {[info exists ::env(CPF_CORNER)] ? $::env(CPF_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    fail_to_run "CPF_CORNER is $corner, not SS or FF"
}
foreach path [list $::env(CPF_DEF) $sdc_file] {
    if {![file readable $path]} {
        fail_to_run "$path cannot be read"
    }
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}

if {[catch {
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
        }
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(CPF_DEF)

    set ::clock_tree_built 1
    read_sdc $sdc_file

    if {$::env(CPF_SPEF) eq "placement"} {
        # Clock wires at M5, as the flow estimates them before routing
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set wires "placement estimate"
    } else {
        read_spef $::env(CPF_SPEF)
        set wires $::env(CPF_SPEF)
    }
} message]} {
    fail_to_run $message
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Late arrival of the rising edge at every register and macro clock pin
proc sinks {clock} {
    set pins [all_registers -rise_clock $clock -clock_pins]
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set names [lmap object [get_property $pin clocks] { get_name $object }]
            if {[get_property $pin is_clock] && $clock in $names} {
                lappend pins $pin
            }
        }
    }
    set arrivals {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late > 1e20} {
            fail_to_run "[get_full_name $pin] has no arrival of $clock"
        }
        dict set arrivals [get_full_name $pin] $late
    }
    if {![dict size $arrivals]} {
        fail_to_run "$clock reaches no sink"
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_macro_pin {name} {
    set master [get_property [get_cells [file dirname $name]] ref_name]
    string match fake* $master
}

set failed 0
set arrivals [dict create]
foreach clock {clk pclk} {
    dict set arrivals $clock [sinks $clock]
}

# Core insertion, macros included
set core [dict get $arrivals clk]
set worst_pin ""
set worst 0.0
dict for {pin late} $core {
    if {$late > $worst} {
        set worst $late
        set worst_pin $pin
    }
}
set verdict [expr {$worst <= $insertion_limit ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
    set failed 1
}
puts [format "%-34s %8.1f ps  limit %5.0f  %s  (%s)" "clk insertion, every sink" $worst $insertion_limit $verdict $worst_pin]

# Registers only, for the means
set register_means {}
set register_arrivals {}
foreach clock {clk pclk} {
    set values {}
    dict for {pin late} [dict get $arrivals $clock] {
        if {![is_macro_pin $pin]} {
            lappend values $late
            dict set register_arrivals $clock $pin $late
        }
    }
    dict set register_means $clock [mean $values]
    puts [format "%-34s %8.1f ps  over %d registers, from %.1f to %.1f" "$clock mean insertion" \
        [mean $values] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# pclk tree against the clk tree
set gap [expr {[dict get $register_means pclk] - [dict get $register_means clk]}]
set verdict [expr {abs($gap) <= $pclk_window ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
    set failed 1
}
puts [format "%-34s %8.1f ps  limit %5.0f  %s" "pclk mean against clk mean" $gap $pclk_window $verdict]

# Skew over the clk registers, held at SS only
set earliest_pin ""
set latest_pin ""
dict for {pin late} [dict get $register_arrivals clk] {
    if {$earliest_pin eq "" || $late < $earliest} {
        set earliest $late
        set earliest_pin $pin
    }
    if {$latest_pin eq "" || $late > $latest} {
        set latest $late
        set latest_pin $pin
    }
}
set skew [expr {$latest - $earliest}]
if {$corner eq "SS"} {
    set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set failed 1
    }
} else {
    set verdict "at SS only"
}
puts [format "%-34s %8.1f ps  limit %5.0f  %s  (%s to %s)" "clk register skew" $skew $skew_limit $verdict $earliest_pin $latest_pin]

# Macros against the registers that drive them
dict for {pin late} $core {
    if {[is_macro_pin $pin]} {
        puts [format "%-34s %8.1f ps  %+.1f from the clk mean" $pin $late [expr {$late - [dict get $register_means clk]}]]
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Scan and reset ports reach every flop or a synchronizer, so they are left out
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|rst_n$|presetn$)} [get_name $port]]} {
        lappend inputs $port
    }
}
set outputs [get_ports -quiet -filter "direction == output" {line_* btb_* ind_* prdata* pready pslverr}]

set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# ------------------------------------------------------------------------------
# Insertion and skew by group of sinks
# ------------------------------------------------------------------------------

puts ""
puts [format "%-6s %-16s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock {clk pclk} {
    set groups [dict create "every sink" {} registers {} "port registers" {} macros {}]
    dict for {pin late} [dict get $arrivals $clock] {
        dict lappend groups "every sink" $late
        if {[is_macro_pin $pin]} {
            dict lappend groups macros $late
        } else {
            dict lappend groups registers $late
            if {[dict exists $port_registers [file dirname $pin]]} {
                dict lappend groups "port registers" $late
            }
        }
    }
    if {![llength [dict get $groups "port registers"]]} {
        fail_to_run "no port register of $clock found"
    }
    dict for {group values} $groups {
        if {![llength $values]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] $low [mean $values] \
            $high [expr {$high - $low}]]
    }
}

# ------------------------------------------------------------------------------
# clk registers by clock gate
# ------------------------------------------------------------------------------

# The group of a register is the clock gate (ICG) nearest above its clock pin,
# or the ungated tree of its clock port. The tree between them holds only
# buffers and inverters, and any other cell stops the check.
proc clock_group {pin} {
    global group_of_net
    set net [[sta::sta_to_db_pin $pin] getNet]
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
                fail_to_run "the clock net [$net getName] of [get_full_name $pin] has no driver"
            }
            set group_of_net([$net getName]) "ungated [[lindex $ports 0] getName]"
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set group_of_net([$net getName]) [string map {\\ ""} [$driver getName]]
            set ::gate_of_group($group_of_net([$net getName])) $driver
        } else {
            set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $inputs] != 1} {
                fail_to_run "the clock of [get_full_name $pin] passes [$driver getName], neither a buffer nor a clock gate"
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

set gate_groups [dict create]
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $register_arrivals clk $name]} {
        dict lappend gate_groups [clock_group $pin] [dict get $register_arrivals clk $name]
    }
}
set clk_mean [dict get $register_means clk]
set rows {}
dict for {group values} $gate_groups {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend rows [list $group [llength $values] $low [mean $values] $high [expr {$high - $low}] \
        [expr {[mean $values] - $clk_mean}]]
}

puts ""
puts "clk registers by clock gate, latest group mean first"
puts [format "%-40s %6s %8s %8s %8s %8s %10s" group count min mean max spread "from mean"]
foreach row [lsort -real -decreasing -index 6 $rows] {
    puts [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %+10.1f" {*}$row]
}

# ------------------------------------------------------------------------------
# Clock gates against their registers
# ------------------------------------------------------------------------------

# Box of each gate's registers, the gate's distance to their centre and to the
# furthest of them, the delay from the gate's output to their mean arrival and
# the slowest edge at their clock pins
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gate_rows {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set group [clock_group $pin]
    if {![info exists gate_of_group($group)]} {
        continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    dict lappend gate_points $group [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [get_property $pin slew_max_rise]]
}
dict for {group points} $gate_points {
    set gate $gate_of_group($group)
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / double($dbu)}]
    set gate_y [expr {$gate_y / double($dbu)}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set reach [tcl::mathfunc::max {*}[lmap point $points {
        expr {abs([lindex $point 0] - $gate_x) + abs([lindex $point 1] - $gate_y)}
    }]]
    set output [get_pins [$gate getName]/GCLK]
    set values [dict get $gate_groups $group]
    lappend gate_rows [list $group [[$gate getMaster] getName] \
        [llength [[[$gate findITerm GCLK] getNet] getITerms]] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [expr {abs([mean $xs] - $gate_x) + abs([mean $ys] - $gate_y)}] $reach \
        [expr {[mean $values] - [get_property $output arrival_max_rise]}] \
        [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]] \
        [expr {[mean $values] - $clk_mean}]]
}

puts ""
puts "clk clock gates against their registers, latest group mean first (um and ps)"
puts [format "%-40s %-20s %5s %7s %7s %7s %7s %7s %6s %10s" gate cell loads width height centre reach delay edge "from mean"]
foreach row [lsort -real -decreasing -index 9 $gate_rows] {
    puts [format "%-40s %-20s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %+10.1f" {*}$row]
}

puts "clock_insertion: [expr {$failed ? "FAIL" : "PASS"}] at $corner, wires from $wires"
exit $failed
