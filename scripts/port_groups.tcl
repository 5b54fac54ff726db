# ==============================================================================
# port_groups.tcl: port groups and their worst slack
# ==============================================================================

# name, direction, ports
set port_groups {
  line_in     input   {line_valid line_data* line_addr* line_offset* line_carry}
  line_ready  output  {line_ready}
  look        input   {look_valid look_target*}
  redir       input   {redir_*}
  btb_out     output  {btb_*}
  btb_ready   input   {btb_ready}
  ind_out     output  {ind_*}
  ind_ready   input   {ind_ready}
  apb_in      input   {paddr* psel penable pwrite pwdata* pstrb*}
  apb_out     output  {prdata* pready pslverr}
  rst_n       input   {rst_n}
  presetn     input   {presetn}
  scan_in     input   {scan_in*}
  scan_out    output  {scan_out*}
}

# Worst setup (max) or hold (min) slack in ps of the paths that start at the
# group's inputs or end at its outputs; empty where no such path is timed
proc group_slack {direction patterns side {scene ""}} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    return ""
  }
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set options [list $ends $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
