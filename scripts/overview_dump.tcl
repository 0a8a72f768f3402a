read_db $::env(OVERVIEW_DB)
set block [ord::get_db_block]
set out [open $::env(OVERVIEW_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"

# OUTLINE
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES
# Fill, decap and tap cells are left out, so the density counts logic cells only.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[$master getType] eq "CORE"} {
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# POWER STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      puts $out "strap [$net getName] $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}

# SIGNAL PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
