# ==============================================================================
# check_macro_list.tcl: withdrawn SRAM left out of the kit lists
# ==============================================================================

# The rule is held here, not taken from the setup script, so that a setup
# which stops dropping the shape fails.
set withdrawn fakeram7_256x256
set needed    {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}

set setup_script [file join [file dirname [info script]] .. flow setup.tcl]
if {[info exists ::env(CHECK_SETUP)]} {
  set setup_script $::env(CHECK_SETUP)
}
source $setup_script

set failures {}
proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    lappend failures $item
  }
}

# ------------------------------------------------------------------------------
# Lists the setup script builds
# ------------------------------------------------------------------------------

foreach list_name {macro_lefs macro_libs} {
  if {![info exists $list_name]} {
    verdict $list_name 0 "not set by $setup_script"
    continue
  }
  set names [lmap path [set $list_name] {file rootname [file tail $path]}]
  verdict $list_name [expr {$withdrawn ni $names}] \
    "[llength $names] views, [expr {$withdrawn in $names ? "$withdrawn among them" : "without $withdrawn"}]"
  set missing [lmap name $needed {
    if {$name in $names} continue
    set name
  }]
  verdict $list_name [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "lacks the design's $missing" : "holds the design's $needed"}]
}

# ------------------------------------------------------------------------------
# Macros the setup script read
# ------------------------------------------------------------------------------

verdict read_lef [expr {[[ord::get_db] findMaster $withdrawn] eq "NULL"}] "no master $withdrawn in the database"

if {[llength $failures]} {
  error "macro list check failed: [join [lsort -unique $failures] {, }]"
}
puts "macro list check passed"
