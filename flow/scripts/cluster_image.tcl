# Cluster picture

source $::env(FLOW_VARS)
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Write the outline, tiles, cells by region and signal pins
set boxes_file [file rootname $::env(IMAGE_FILE)].boxes
set boxes [open $boxes_file w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[$master isBlock]} {
    set kind tile
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind [[$inst getGroup] getName]
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes

# Draw them in KLayout
exec klayout -b -r [file dirname [info script]]/cluster_image.py \
  -rd boxes=$boxes_file -rd image=$::env(IMAGE_FILE) >@ stdout 2>@ stderr
