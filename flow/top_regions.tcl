# Placement region for the estimator's confidence and lock registers
#
# The update's decision selects the next confidence and lock flag as well as the next
# period, edge and vote. Those registers sit at their SRAM pins: state A's bits 3:0
# and 18, and the placer then put the gates that merge the decision with the stored
# confidence beside them, so that the decision ran from the update's logic east of
# SRAM B west to those gates and back east to the write registers of the other
# fields (0.44 ns there and 1.2 ns back at global route, run 052's first build). A
# region east of SRAM B's halo holds the ten registers during global placement alone,
# which draws those gates to the update's logic. The ten registers then stand about
# 800 um from their SRAM pins, on paths that start at the SRAM's 5.3 ns clock-to-output
# and end at a register, or start at a register and end at the SRAM's inputs.

set estimator_region_cells {
  u_estimator.stored_confidence* u_estimator.write_confidence*
  u_estimator.stored_lock_reg u_estimator.write_lock_reg
}

# Put the cells whose names match the patterns in a region of the given boxes (um)
proc add_estimator_region {block boxes} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach pattern $::estimator_region_cells {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] != 10} {
    error "estimator region: expected 10 registers, found [llength $cells]"
  }
  set region [odb::dbRegion_create $block estimator]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
  set group [odb::dbGroup_create $region estimator]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "Region: [llength $cells] estimator registers in $boxes"
}

# Take the region off again once the placer has used it, so that later stages treat the
# registers as any other cell
proc remove_estimator_region {block} {
  set region [$block findRegion estimator]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
