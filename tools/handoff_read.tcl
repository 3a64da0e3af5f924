# Hand-off constraints read in a fresh sta session
#
# A chip team's timer reads the handed-off SDC of one mode with no file of this project beside it.
# This session reads the hand-off folder's cluster netlist and SPEF, the kit's SS Liberty and the
# tile's slow view, then the mode's SDC, and fails on any warning or error that reading prints
# (a constraint that matches nothing, a missing file, a procedure that is not defined), on a
# source line left in the file, on a missing clock, and on a worst slack that cannot be read.
#
# Settings: HANDOFF_DIR (the hand-off folder), HANDOFF_MODE (func or shift), HANDOFF_TILE_LIB (the
# tile's slow view), HANDOFF_LIBS (the kit's SS Liberty files, separated by spaces).

proc finish {ok message} {
  puts [expr {$ok ? "HANDOFF-READ PASS: $message" : "HANDOFF-READ FAIL: $message"}]
  exit [expr {$ok ? 0 : 1}]
}

foreach name {HANDOFF_DIR HANDOFF_MODE HANDOFF_TILE_LIB HANDOFF_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 0 "$name is not set"
  }
}
set dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $dir/cluster_$mode.sdc
foreach path [concat [list $dir/cluster.v $dir/cluster.spef $sdc $::env(HANDOFF_TILE_LIB)] $::env(HANDOFF_LIBS)] {
  if {![file isfile $path]} {
    finish 0 "missing input $path"
  }
}

# A source line would read a file that the hand-off does not hold
set handle [open $sdc r]
set text [read $handle]
close $handle
set sources [regexp -all -inline -line {^[ \t]*source[ \t].*$} $text]
if {[llength $sources]} {
  finish 0 "$sdc still sources a file: [lindex $sources 0]"
}

# Run a command and fail on any warning or error it prints
# The kit's own Liberty files print warnings of their own, so these are read without this.
proc quiet {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set out [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $out]
  if {$failed} {
    finish 0 "$what failed: $message [lrange $warnings 0 2]"
  }
  if {[llength $warnings]} {
    finish 0 "$what printed [llength $warnings] warnings or errors, the first: [lindex $warnings 0]"
  }
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_TILE_LIB)
quiet "read_verilog" read_verilog $dir/cluster.v
quiet "link_design" link_design cluster
quiet "read_spef" read_spef $dir/cluster.spef
quiet "read_sdc $sdc" read_sdc $sdc
set_propagated_clock [all_clocks]

foreach clock {clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    finish 0 "$sdc creates no clock $clock"
  }
}
set figures {}
foreach check {max min} {
  set value [sta::worst_slack -$check]
  if {![string is double -strict $value] || abs($value) >= 1e20 || $value != $value} {
    finish 0 "cannot read the worst $check slack of mode $mode (got '$value')"
  }
  lappend figures [format "%s %.2f ps" [expr {$check eq "max" ? "setup" : "hold"}] $value]
}
finish 1 "mode $mode read from $sdc with no warning; worst [join $figures {, }] at SS"
