# ----------------------------------------------------------------------------
# handoff_lef.tcl
# Abstract read with the kit's technology LEF, dumped
# ----------------------------------------------------------------------------

# Messages of the abstract's read are kept apart from the kit's, so that a
# warning about the abstract fails the check
read_lef $::env(TECH_LEF)
puts "READ-BEGIN"
read_lef $::env(ABSTRACT_LEF)
puts "READ-END"

set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "layer [$layer getName] [$layer getDirection]"
  }
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_text $box]"
        }
      }
    }
    foreach box [$master getObstructions] {
      puts "obs [box_text $box]"
    }
  }
}
