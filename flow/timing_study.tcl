# ==============================================================================
# timing_study.tcl: setup of a saved layout at a study period
# ==============================================================================

set corners {ss}
set ::clock_tree_built $::env(STUDY_CLOCK_TREE)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] paths.tcl]
source [file join [file dirname [info script]] study.tcl]
read_corners
read_def $::env(STUDY_DEF)
design_settings
file mkdir $build_dir

set period $::env(STUDY_PERIOD_PS)
set parasitics $::env(STUDY_PARASITICS)

# ------------------------------------------------------------------------------
# Parasitics and modes
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so the wires are annotated first. The capture
# mode's scene exists only once its constraints are read, so they are
# annotated again.
proc annotate {} {
  global parasitics
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
}

annotate
load_modes {func capture}
annotate
define_path_groups {func capture}

set report [open $build_dir/timing_study.rpt w]
puts $report "Layout $::env(STUDY_DEF), parasitics $parasitics, clk at $period ps in func, SS with 5% OCV"
puts $report ""

# ------------------------------------------------------------------------------
# 1. Setup by path group
# ------------------------------------------------------------------------------

puts $report "1. Setup by path group"
foreach scene {ss capture_ss} {
  puts $report ""
  puts $report "Scene $scene: worst slack, total negative slack and failing ends of each group"
  report_group_slack $scene $report
}

# Every slack between clk registers, at clk ports and on the crossing bounds
# of one period moves with the period, so the layout meets setup at the
# period less the worst of them. A path between clk and pclk without an
# exception is timed over the two clocks' common period, which moves in
# steps, so it is left out of this figure and shown in the table above.
set worst ""
foreach path [group_ends ss "" 1e30 100] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set core [expr {$launch ne "NULL" && $launch ne "" && $capture ne "NULL" && $capture ne ""
                  && [get_name $launch] eq "clk" && [get_name $capture] eq "clk"}]
  if {($core || [$path is_path_delay]) && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
    set worst $path
  }
}
puts $report ""
puts $report [format "Period that meets setup: %.1f ps (%.1f MHz), set by %s -> %s in group %s" \
  [expr {$period - [get_property $worst slack]}] [expr {1e6 / ($period - [get_property $worst slack])}] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
  [$worst path_group_name]]

# The failing ends by register, and the worst path into each in full in a
# second report
puts $report ""
puts $report "Failing ends by register, scene ss"
puts $report [format "%-48s %6s %9s" register ends "WNS ps"]
set paths_report $build_dir/timing_study_paths.rpt
file delete $paths_report
set registers [failing_registers ss]
set order [lsort -real -index 1 [lmap name [dict keys $registers] {
  list $name [get_property [lindex [dict get $registers $name] 1] slack]
}]]
foreach item $order {
  set name [lindex $item 0]
  lassign [dict get $registers $name] count worst
  puts $report [format "%-48s %6d %9.1f" $name $count [get_property $worst slack]]
  report_checks -scenes ss -path_delay max -to [get_property $worst endpoint] -format full_clock_expanded \
                -fields {input_pins fanout capacitance slew} -digits 1 >> $paths_report
}

# ------------------------------------------------------------------------------
# 2. Worst paths of the failing groups
# ------------------------------------------------------------------------------

# The three worst ends of every group that fails in func, and of the table
# read group whether or not it fails. Distances are Manhattan, from start to
# end; clk_out is the start's clock-to-output arc, check the end's setup time
# or output budget, launch and capture the clock latencies.
puts $report ""
puts $report "2. Worst paths of the failing groups, scene ss (ps, um)"
puts $report ""
anatomy_header $report
foreach row [group_slack_rows ss] {
  lassign $row group wns
  if {$group eq "all" || ($wns >= 0 && $group ne "cgt_read")} {
    continue
  }
  foreach path [group_ends ss $group 1e30 3] {
    anatomy_line $report [path_anatomy $path]
  }
}

# The table read in parts: from the banks and from the registered bank
# select and tag into the hit bits (read, bank select, bank mux and tag
# compare), and from the banks into the row bits (read and bank mux). The
# macro arcs rest on the macros' typical views.
set table_reads {
  "banks to hit bits"       {cells u_cgt.u_bank*.u_macro} {cells u_cgt.result_hit*}
  "bank select to hit bits" {cells u_cgt.read_select*}    {cells u_cgt.result_hit*}
  "tag to hit bits"         {cells u_cgt.read_tag*}       {cells u_cgt.result_hit*}
  "banks to row bits"       {cells u_cgt.u_bank*.u_macro} {cells u_cgt.result_row*}
}
foreach {title from to} $table_reads {
  set path [stage_path ss $from $to]
  puts $report ""
  puts $report "Table read, $title: [get_full_name [get_property $path startpoint]] ->\
    [get_full_name [get_property $path endpoint]]"
  foreach {part value} [table_read_parts $path] {
    puts $report [format "  %-44s %8.1f" $part $value]
  }
  report_checks -scenes ss -path_delay max -through [get_property $path startpoint] -to [get_property $path endpoint] \
                -format full_clock_expanded -fields {input_pins fanout capacitance slew} -digits 1 >> $paths_report
}

# ------------------------------------------------------------------------------
# 3. Stage maps
# ------------------------------------------------------------------------------

# Edges count from the line's capture (Design Specification, section 3) on
# the insert path. The walk and the recorder are listed by step.
set insert_path {
  {0 "line pins to line register" {ports line_valid line_data* line_addr* line_offset* line_carry}
                                  {cells u_scan.held_*}}
  {1 "S1 predecode, starts"       {cells u_scan.held_* u_scan.keep_*} {cells u_scan.scan_* u_scan.keep_*}}
  {2 "S2 pick, lane muxes"        {cells u_scan.scan_*} {cells u_pick.pick_* u_pick.first_local*}}
  {3 "S3 targets, hash"           {cells u_pick.pick_* u_pick.first_local*}
                                  {cells u_pick.site_* u_pick.line_set* u_pick.line_tag*}}
  {4 "Q queue write"              {cells u_pick.site_*} {cells u_queue.*}}
  {5 "P queue read, filter addr"  {cells u_queue.*} {cells u_filter_btb.p_* u_filter_btb.u_p_gate.* u_filter_btb.u_ram.u_macro}}
  {6 "skid filter compare"        {cells u_filter_btb.p_* u_filter_btb.forward_* u_filter_btb.u_ram.u_macro}
                                  {cells u_filter_btb.out_* u_filter_btb.spare_* u_filter_btb.forward_*}}
  {7 "insert port"                {cells u_filter_btb.out_*}
                                  {ports btb_valid btb_pc* btb_target* btb_far btb_link btb_conf* btb_walk btb_parity}}
}

set walk {
  {w1 "lookahead pin register"    {ports look_valid look_target*} {cells look_valid_q* look_target_q*}}
  {w2 "request buffer"            {cells look_valid_q* look_target_q*} {cells u_walk.head_* u_walk.tail_* u_walk.u_head_gate.* u_walk.u_tail_gate.*}}
  {w3 "table request"             {cells u_walk.*} {cells u_cgt.read_* u_cgt.u_bank*.u_macro}}
  {w4 "table read, result"        {cells u_cgt.u_bank*.u_macro u_cgt.read_* u_cgt.buffer_copy*} {cells u_cgt.result_*}}
  {w5 "row load"                  {cells u_cgt.result_*} {cells u_walk.row* u_walk.eligible* u_walk.state* u_walk.u_row_gate.*}}
  {w6 "candidate from result"     {cells u_cgt.result_*} {cells u_walk.walk_cand* u_walk.u_cand_gate.*}}
  {w7 "candidate from row"        {cells u_walk.row* u_walk.eligible* u_walk.state* u_walk.slot1_*} {cells u_walk.walk_cand* u_walk.u_cand_gate.*}}
  {w8 "ITT lookup"                {cells u_walk.*} {cells u_itt.u_slot*.u_macro}}
  {w9 "ITT read"                  {cells u_itt.u_slot*.u_macro} {cells u_walk.*}}
  {w10 "queue write"              {cells u_walk.walk_cand*} {cells u_queue.*}}
}

set recorder {
  {r1 "bundle buffer write"       {cells u_pick.site_* u_pick.line_set* u_pick.line_tag*} {cells u_record.g_entry* u_record.full*}}
  {r2 "fill start"                {cells u_record.*} {cells u_record.fill_* u_record.first_fill* u_record.g_row*.set* u_record.g_row*.next_set*}}
  {r3 "table request"             {cells u_record.*} {cells u_cgt.read_* u_cgt.u_bank*.u_macro}}
  {r4 "install from result"       {cells u_cgt.result_*} {cells u_record.g_row*.records* u_record.row_*}}
  {r5 "merge into row"            {cells u_record.g_entry* u_record.full* u_record.g_row*} {cells u_record.g_row*.records*}}
  {r6 "row flags, LRU"            {cells u_record.*} {cells u_record.row_* u_record.g_row*.u_row_gate.*}}
  {r7 "write-back"                {cells u_record.g_row*.records*} {cells u_cgt.u_bank*.u_macro u_cgt.buffer_copy*}}
}

puts $report ""
puts $report "3. Stage maps, scene ss (ps)"
foreach {title stages} [list "Line to first BTB insert" $insert_path "Walk, predicted call to queue" $walk \
                             "Recorder" $recorder] {
  puts $report ""
  puts $report $title
  report_stage_map ss $stages $report
}

close $report
puts "Timing study: $build_dir/timing_study.rpt"
