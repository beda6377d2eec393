# diodes at the partitions' edges
# The partition's abstract states no gate or diffusion area, so the antenna check can't see the
# gates behind its inputs or the drivers behind its outputs. A diode goes beside each input pin and
# beside each gate that a partition output drives, before the wires are routed.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(L0C_DIODE)]
set count 0

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "block_diode_[incr ::block_diode_count]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(L0C_PARTITION)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin]
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [$load getBBox]
        add_diode $block $diode $net [$box xMin] [$box yMin]
        incr count
      }
    }
  }
}
puts "antenna: $count diodes at the partitions' pins and loads"
global_connect
detailed_placement
check_placement -verbose
