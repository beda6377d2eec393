# every flop that has a scan twin in the kit becomes that twin, but those of the reset path

source $::env(L0C_COMMON_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset path's flops and the synchronizers stay plain and off the chains, because shifting
# through them would fire the asynchronous clears that they drive.
set kept [dict create]
foreach inst [concat [reset_flops] [synchronizer_flops]] {
  if {![dict exists $kept $inst]} {
    dict set kept $inst 1
    puts "scan: [$inst getName] stays off the chains"
  }
}

set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $kept $inst]} continue
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin eq "NULL" || [$master findMTerm CLK] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    continue
  }

  # the twin has two more pins, so it replaces the flop under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, [dict size $kept] reset flops kept"
