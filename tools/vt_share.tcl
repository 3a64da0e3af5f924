# Threshold-voltage share of standard cells

proc finish {ok message} {
  puts [expr {$ok ? "VT-SHARE PASS: $message" : "VT-SHARE FAIL: $message"}]
  exit [expr {$ok ? 0 : 1}]
}

# Database, from CHECK_DB or -db
if {[info exists ::env(CHECK_DB)]} {
  if {![file exists $::env(CHECK_DB)]} {
    finish 0 "no database $::env(CHECK_DB)"
  }
  puts "vt_share: reading $::env(CHECK_DB)"
  read_db $::env(CHECK_DB)
}
if {[ord::get_db] eq "NULL" || [[ord::get_db] getChip] eq "NULL"} {
  finish 0 "no database: set CHECK_DB or pass -db"
}
set block [ord::get_db_block]
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]

# Count by flavour
# Fill, tap and decap cells carry a flavour suffix too, but are physical only and are left out.
set flavours {SLVT 0 LVT 0 RVT 0}
set excluded {fill 0 tap 0 decap 0 macro 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
  } elseif {[string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict incr flavours [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

# Table
set total [expr {[dict get $flavours SLVT] + [dict get $flavours LVT] + [dict get $flavours RVT]}]
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
  set count [dict get $flavours $flavour]
  puts [format "%-8s %8d %7.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-8s %8d" total $total]
puts "excluded: [dict get $excluded fill] fill, [dict get $excluded tap] tap, [dict get $excluded decap] decap, [dict get $excluded macro] macros"

# Verdict
if {[llength $unknown]} {
  finish 0 "[llength $unknown] cells of no known flavour: [lrange $unknown 0 4]"
}
if {$total == 0} {
  finish 0 "no standard cells counted"
}
set share [expr {100.0 * [dict get $flavours SLVT] / $total}]
finish [expr {$share <= $limit}] [format "SLVT %.1f%% of %d cells, limit %g%%" $share $total $limit]
