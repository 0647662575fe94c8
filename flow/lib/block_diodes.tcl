# An antenna diode beside every gate that a hardened block's output drives.
# The block's abstract has no diffusion area on its outputs, so the antenna
# repair cannot see a driver there, and the kit's deck counts a driver that
# only a higher metal joins. The diode drains the gate's wire from below.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $block_diode_master]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$load_inst getMaster] isBlock] || [$load_inst getMaster] eq $diode_master} {
        continue
      }
      lassign [$load_inst getLocation] x y
      set diode [odb::dbInst_create $block $diode_master block_diode_$diode_count]
      $diode setLocation [expr {$x + [[$load_inst getMaster] getWidth]}] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diode_count
    }
  }
}
if {$diode_count == 0} {
  error "block_diodes: no gate driven by a block output found"
}
global_connect
puts "block_diodes: $diode_count diodes beside the gates that the blocks drive"
