# Scan chain wiring

# Connect one ordered chain from scan_in to scan_out
# Each QN feeds the next SI, and scan_out is driven through a buffer, which is returned unplaced.
proc stitch_chain {chain order} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Connect scan_in to the first SI and each QN to the next SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Free scan_out from the RTL's tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # Drive scan_out through a buffer of the last flop's flavour
  set flavour [string range [[[lindex $order end] getMaster] getName] end end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$flavour] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  return $buffer
}
