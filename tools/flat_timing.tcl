# Flat timing of the cluster and its tiles
# With FLAT_TOP=tile, the tile alone: its netlist, SPEF and functional constraints, with the
# worst slack and the slack into and out of the SRAM banks.

proc finish {ok message} {
  global report out
  lappend report "" [expr {$ok ? "FLAT-TIMING DONE: $message" : "FLAT-TIMING FAIL: $message"}]
  if {[info exists out] && [file isdirectory $out]} {
    set stream [open $out/report.txt w]
    puts $stream [join $report \n]
    close $stream
  }
  puts [lindex $report end]
  exit [expr {$ok ? 0 : 1}]
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc say {line} {
  global report
  lappend report $line
  puts $line
}

# Check a figure before it goes into the report
proc figure {value what} {
  if {![string is double -strict $value] || abs($value) >= 1e20 || $value != $value} {
    finish 0 "cannot read $what (got '$value')"
  }
  return $value
}

# Count the wire edges out of a driver pin
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Run a command and fail on any warning it prints
proc quiet {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$failed} {
    finish 0 "$what failed: $message [lrange $warnings 0 4]"
  }
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 19] \n]
    finish 0 "$what gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Print progress with the elapsed time
proc step {message} {
  puts [format "flat_timing: %5.0f s, %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $message]
}

set report {}
set started [clock milliseconds]

# Corner
set corner [setting FLAT_CORNER slow]
switch -- $corner {
  slow { set letters SS; set kit_corner SS }
  fast { set letters FF; set kit_corner FF }
  default { finish 0 "FLAT_CORNER is '$corner', not slow or fast" }
}
set top [setting FLAT_TOP cluster]
if {$top ni {cluster tile}} {
  finish 0 "FLAT_TOP is '$top', not cluster or tile"
}
set out [setting FLAT_OUT build/flat/$corner]
file mkdir $out
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]

# Inputs, from a sign-off run or the flow's build folders
# A sign-off run holds its netlist and each corner's SPEF under its own output folder.
foreach level {tile cluster} {
  set signoff_dir [setting FLAT_[string toupper $level]_SIGNOFF ""]
  if {$signoff_dir ne ""} {
    set netlist($level) $signoff_dir/layout/final.v
    set spef($level) $signoff_dir/parasitics/$kit_corner.spef
  } else {
    set netlist($level) build/$level/6_final.v
    set spef($level) build/$level/6_final.spef
  }
  set netlist($level) [setting FLAT_[string toupper $level]_NETLIST $netlist($level)]
  set spef($level) [setting FLAT_[string toupper $level]_SPEF $spef($level)]
}
set levels [expr {$top eq "tile" ? {tile} : {tile cluster}}]
set sdc [setting FLAT_SDC constraints/${top}_func.sdc]
set tiles [expr {$top eq "tile" ? 1 : [setting FLAT_TILES 8]}]
set bank_cell [setting FLAT_BANK_CELL fakeram_256x64]
# The SRAM banks' corner derates: the tile's constraints source them, the cluster's carry none.
set bank_sdc [setting FLAT_BANK_SDC [expr {$top eq "tile" ? "" : "constraints/bank_derate.sdc"}]]
set banks_expected [setting FLAT_BANKS [expr {8 * $tiles}]]

if {$top eq "tile"} {
  say "Timing of the tile alone, $corner corner ($letters libraries)"
} else {
  say "Flat timing of cluster with $tiles tile copies, $corner corner ($letters libraries)"
}
say ""
foreach level $levels {
  say [format "%-16s %s" "$level netlist" $netlist($level)]
}
foreach level $levels {
  say [format "%-16s %s" "$level SPEF" [expr {$no_spef ? "not read" : $spef($level)}]]
}
say [format "%-16s %s" "constraints" [string trim "$sdc $bank_sdc"]]

# Check the inputs exist
set wanted [list $sdc]
foreach level $levels {
  lappend wanted $netlist($level)
  if {!$no_spef} {
    lappend wanted $spef($level)
  }
}
if {$bank_sdc ne ""} {
  lappend wanted $bank_sdc
}
foreach path $wanted {
  if {![file isfile $path]} {
    finish 0 "missing input $path"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  finish 0 "FLOW_HOME is not set"
}

# Libraries of the corner
# Each family of the kit carries its own date stamp, as in the platform's configuration.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt [setting FLAT_VTS "LVT RVT SLVT"] {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${letters}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      finish 0 "no single $family $vt $letters library in $lib_dir"
    }
    lappend libs [lindex $found 0]
  }
}
# The kit has one view of the bank, so both corners read it.
lappend libs [setting FLAT_BANK_LIB $lib_dir/$bank_cell.lib]
foreach lib $libs {
  if {![file isfile $lib]} {
    finish 0 "missing library $lib"
  }
}
# The kit's own files warn of a few timing groups, so only errors fail here.
step "reading [llength $libs] libraries"
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    finish 0 "cannot read $lib: $message"
  }
}

# Netlists
step "reading the netlists and linking $top"
foreach level $levels {
  quiet "reading $netlist($level)" read_verilog $netlist($level)
}
quiet "linking $top" link_design $top

# Check every tile copy is linked to the tile's netlist
for {set index 0} {$top eq "cluster" && $index < $tiles} {incr index} {
  set instance [get_cells -quiet u_tile$index]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    finish 0 "u_tile$index is not linked to the tile netlist"
  }
}
if {$top eq "cluster" && [get_cells -quiet u_tile$tiles] ne ""} {
  finish 0 "the cluster holds more than $tiles tile copies"
}
set cell_count [llength [get_cells -hierarchical *]]
if {$top eq "cluster"} {
  say [format "%-16s %d instances, %d tile copies" "linked" $cell_count $tiles]
} else {
  say [format "%-16s %d instances" "linked" $cell_count]
}

# Parasitics
# The cluster's SPEF holds the nets up to the tile pins, and each copy takes the tile's SPEF under its own path.
proc read_parasitics {} {
  global spef tiles top
  if {$top eq "tile"} {
    step "reading $spef(tile)"
    quiet "reading $spef(tile)" read_spef $spef(tile)
    return
  }
  step "reading $spef(cluster)"
  quiet "reading $spef(cluster)" read_spef $spef(cluster)
  for {set index 0} {$index < $tiles} {incr index} {
    step "reading $spef(tile) for u_tile$index"
    quiet "reading $spef(tile) for u_tile$index" read_spef -path u_tile$index $spef(tile)
  }
}
if {$no_spef} {
  say ""
  say "*** ESTIMATE-FREE RUN: NO SPEF WAS READ, WIRES HAVE NO DELAY AND NO LOAD ***"
  say "*** FOR SCRIPT DEVELOPMENT ONLY, THESE FIGURES ARE NO TIMING RESULT       ***"
} else {
  read_parasitics
}

# Constraints
# The port budgets measure the clock tree, so sdc.tcl is told the tree is built.
step "reading $sdc"
set ::clock_tree_built 1
quiet "reading $sdc" read_sdc $sdc
if {$bank_sdc ne ""} {
  quiet "reading $bank_sdc" read_sdc $bank_sdc
}
set_propagated_clock [all_clocks]
foreach name [expr {$top eq "tile" ? {clk} : {clk cfg_clk}}] {
  if {[get_clocks -quiet $name] eq ""} {
    finish 0 "$sdc defines no clock $name"
  }
}

# Read the SPEFs again, because a load set after the parasitics is timed wrongly until they are read again.
if {!$no_spef} {
  read_parasitics
}

# Annotation
if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set stream [open $out/annotation.rpt w]
  puts $stream $text
  close $stream
  # Each driver is listed with one space, and a partly annotated one is followed by its loads with two.
  set section ""
  set listed {unannotated {} partial {}}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $section $name
    }
  }
  if {![info exists unannotated] || ![info exists partial]
      || [llength [dict get $listed unannotated]] != $unannotated || [llength [dict get $listed partial]] != $partial} {
    finish 0 "cannot read the parasitic annotation report, see $out/annotation.rpt"
  }

  # Leave out drivers of nets with no load, which the extractor has no wire for
  set missing {}
  set unloaded 0
  foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      finish 0 "cannot find the driver $name of the annotation report"
    }
    if {[loads $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  say [format "%-16s %d drivers unannotated, %d partially, %d of them drive no load" "parasitics" \
    $unannotated $partial $unloaded]
  if {[llength $missing]} {
    finish 0 "[llength $missing] loaded drivers lack parasitics (first [lindex $missing 0]), see $out/annotation.rpt"
  }
}

# Worst slack
step "timing"
say ""
say "Worst slack (ps)"
say [format "  %-6s %10s %12s %9s  %s" check worst total failing "worst path"]
foreach {check side} {setup max hold min} {
  set worst [figure [worst_slack -$side] "worst $check slack"]
  set total [figure [total_negative_slack -$side] "total negative $check slack"]
  set failing [figure [sta::endpoint_violation_count $side] "failing $check endpoints"]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    finish 0 "no $check path found"
  }
  set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  say [format "  %-6s %10.2f %12.2f %9d  %s" $check $worst $total $failing $ends]
  set summary($check) [format "worst %s %.2f ps" $check $worst]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 2 > $out/$check.rpt
}

# SRAM banks
# Paths into the banks end at their data, address and control inputs; paths out of them pass
# their outputs. Each check's worst path is written in full.
step "SRAM banks"
set banks [get_cells -hierarchical -quiet -filter "ref_name == $bank_cell"]
say ""
if {[llength $banks] != $banks_expected} {
  finish 0 "found [llength $banks] $bank_cell instances, expected $banks_expected"
}
if {!$banks_expected} {
  say "SRAM banks: none in this design"
} else {
  set bank_inputs {}
  set bank_outputs {}
  foreach bank $banks {
    foreach pin [get_pins -of_objects $bank] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        lappend bank_outputs $pin
      } elseif {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        lappend bank_inputs $pin
      }
    }
  }
  say "SRAM banks: [llength $banks] $bank_cell, [llength $bank_inputs] inputs and [llength $bank_outputs] outputs, worst slack (ps)"
  say [format "  %-14s %-6s %10s %9s  %s" paths check worst failing "worst path"]
  foreach {label option pins} [list "into banks" -to $bank_inputs "out of banks" -through $bank_outputs] {
    foreach {check side} {setup max hold min} {
      set failing 0
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "INF" && abs($slack) < 1e20 && $slack < 0} {
          incr failing
        }
      }
      set path [lindex [find_timing_paths $option $pins -path_delay $side -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        finish 0 "no $check path $label"
      }
      set worst [figure [get_property $path slack] "worst $check slack $label"]
      set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      say [format "  %-14s %-6s %10.2f %9d  %s" $label $check $worst $failing $ends]
      set name [string map {" " _} $label]
      report_checks $option $pins -path_delay $side -fields {slew cap} -digits 2 > $out/banks_${name}_$check.rpt
    }
  }
}
if {$top eq "tile"} {
  finish 1 "tile, $corner corner, $summary(setup), $summary(hold), report in $out"
}

# Clock latency by register group
step "clock latency"
set groups {}
set group_clock {}
set bank_pins {}
foreach bank [get_cells -hierarchical -quiet -filter "ref_name == $bank_cell"] {
  set name [get_full_name $bank]
  set group [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? "$tile banks" : "cluster banks"}]
  dict lappend groups $group [get_pins $name/clk]
  dict set group_clock $group clk
  dict set bank_pins [get_full_name [get_pins $name/clk]] 1
}
foreach clock {clk cfg_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $bank_pins $name]} {
      continue
    }
    if {[regexp {^(u_tile\d+)/} $name -> tile]} {
      set group "$tile registers"
    } else {
      set group "cluster $clock registers"
    }
    dict lappend groups $group $pin
    dict set group_clock $group $clock
  }
}
say ""
say "Clock latency at the clock pins, rising edge (ps)"
say [format "  %-26s %-8s %6s %8s %8s %8s" group clock pins min max mean]
set order {}
for {set index 0} {$index < $tiles} {incr index} {
  lappend order "u_tile$index registers" "u_tile$index banks"
}
lappend order "cluster clk registers" "cluster cfg_clk registers" "cluster banks"
foreach group $order {
  if {![dict exists $groups $group]} {
    if {[string match "cluster banks" $group]} {
      continue
    }
    finish 0 "no clock pins found for $group"
  }
  set pins [dict get $groups $group]
  set early {}
  set late {}
  set middle 0.0
  foreach pin $pins {
    set low [figure [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"]
    set high [figure [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"]
    lappend early $low
    lappend late $high
    set middle [expr {$middle + ($low + $high) / 2.0}]
  }
  say [format "  %-26s %-8s %6d %8.2f %8.2f %8.2f" $group [dict get $group_clock $group] [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$middle / [llength $pins]}]]
}

# Port budget reference pins
# In a flat session the mean that at_mean_arrival takes covers the tiles' registers and banks as well,
# so the reference pin can differ from the cluster's own sign-off run.
if {[array exists ::clock_arrival::chosen]} {
  say ""
  say "Port budgets are measured from these pins (at_mean_arrival)"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    say [format "  %-8s %-50s %8.2f ps" $clock $label [figure [get_property $pin arrival_max_rise] "arrival at $label"]]
  }
}

# Hold at the tile inputs
# Every path through a leaf load of a tile input net starts outside the tile, so the worst hold
# slack at those loads is that of the paths into the tile. A -through search per tile is far slower.
step "hold at the tile inputs"
say ""
say "Hold at the tile inputs, paths that start outside the tile (ps)"
say [format "  %-8s %6s %10s %8s  %s" tile inputs worst failing "worst path, start -> tile input"]
set stream [open $out/tile_input_hold.rpt w]
for {set index 0} {$index < $tiles} {incr index} {
  set count 0
  set failing 0
  set worst ""
  foreach port [get_pins u_tile$index/*] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set port_worst ""
    set connected [$port connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] || ![$pin is_load] || [sta::is_clock $pin] || ![string match u_tile$index/* [get_full_name $pin]]} {
        continue
      }
      set slack [get_property $pin slack_min]
      # A load that starts no hold check (a constant, or a scan input in functional mode) is left out.
      if {$slack eq "INF" || abs($slack) >= 1e20} {
        continue
      }
      set slack [figure $slack "hold slack at [get_full_name $pin]"]
      if {$port_worst eq "" || $slack < $port_worst} {
        set port_worst $slack
        set port_pin $pin
      }
    }
    $connected finish
    if {$port_worst eq ""} {
      continue
    }
    incr count
    if {$port_worst < 0} {
      incr failing
    }
    puts $stream [format "%-8s %10.2f  %-30s %s" u_tile$index $port_worst [get_full_name $port] [get_full_name $port_pin]]
    if {$worst eq "" || $port_worst < $worst} {
      set worst $port_worst
      set worst_pin $port_pin
      set worst_port [get_full_name $port]
    }
  }
  if {!$count} {
    finish 0 "no hold path found into u_tile$index"
  }
  set path [sta::vertex_worst_slack_path [lindex [$worst_pin vertices] 0] min]
  set start [get_full_name [[$path start_path] pin]]
  say [format "  %-8s %6d %10.2f %8d  %s -> %s" u_tile$index $count $worst $failing $start $worst_port]
  set worst_pins($index) $worst_pin
}
close $stream

# Report the worst path into each tile in full
file delete -force $out/tile_input_hold_paths.rpt
foreach index [lsort -integer [array names worst_pins]] {
  report_checks -path_delay min -through $worst_pins($index) -fields {slew cap} -digits 2 >> $out/tile_input_hold_paths.rpt
}

# Clock crossings
# The bound is the gap between the launch and capture edges, or the set_max_delay or set_min_delay value.
step "crossings"
say ""
say "Crossings between clk and cfg_clk (ps)"
say [format "  %-18s %-6s %6s %9s %10s %9s  %s" crossing check paths bound worst failing "worst path"]
set stream [open $out/crossings.rpt w]
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
      finish 0 "no $check path from $from to $to"
    }
    set failing 0
    foreach path $paths {
      set slack [figure [get_property $path slack] "$check slack from $from to $to"]
      if {$slack < 0} {
        incr failing
      }
      puts $stream [format "%-8s %-8s %-6s %10.2f  %s -> %s" $from $to $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set worst [figure [get_property [lindex $paths 0] slack] "worst $check slack from $from to $to"]
    set ends "[get_full_name [get_property [lindex $paths 0] startpoint]] -> [get_full_name [get_property [lindex $paths 0] endpoint]]"
    set count [llength $paths]

    # Read the bound from the worst path's report
    # report_checks frees the path ends found above, so they are not used after it.
    set text_file $out/crossing_${from}_${to}_$check.rpt
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -fields {} -digits 2 > $text_file
    set handle [open $text_file]
    set text [read $handle]
    close $handle
    set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[regexp -line {^\s*\S+\s+(\S+)\s+(?:max|min)_delay\s*$} $text -> bound]} {
      set bound [figure $bound "the delay bound in $text_file"]
    } elseif {[llength $edges] == 4} {
      set bound [expr {[figure [lindex $edges 3] "capture edge in $text_file"] - [figure [lindex $edges 1] "launch edge in $text_file"]}]
    } else {
      finish 0 "cannot read the bound in $text_file"
    }
    say [format "  %-18s %-6s %6d %9.2f %10.2f %9d  %s" "$from to $to" $check $count $bound $worst $failing $ends]
  }
}
close $stream

if {$no_spef} {
  finish 1 "$corner corner WITHOUT PARASITICS, for development only; report in $out"
}
finish 1 "$corner corner, $summary(setup), $summary(hold), report in $out"
