# Outline and utilization of one level's layout

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL]
set def_file [setting DEF]
set kit_ref [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set aspect_target [setting ASPECT]
set aspect_tolerance [setting ASPECT_TOLERANCE 0.05]
# A slot, WIDTHxHEIGHT in um, that the die must fit in
set slot [setting SLOT]
set utilization_target [setting UTILIZATION]
set utilization_tolerance [setting UTILIZATION_TOLERANCE 0.02]
set failures 0

if {$def_file eq "" || ![file isfile $def_file]} {
  puts "FAULT: no layout for $level ($def_file)"
  puts "layout figures $level FAIL: no layout"
  exit 1
}

# Read the kit, the partition's view for the top, and the layout
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$sram.lef
}
foreach lef [setting EXTRA_LEF] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Sum the placed area, fill and decoupling cells aside
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Outline figures
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "layout figures %s: die %.2f x %.2f um, aspect %.3f" $level $die_width $die_height $aspect]
puts [format "layout figures %s: %d cells of %.0f um^2 and macros of %.0f um^2 in a core of %.0f um^2" \
  $level $cells $cell_area $macro_area $core_area]
puts [format "layout figures %s: utilization %.1f%% with macros, %.1f%% of the area beside them" \
  $level [expr {100 * $utilization}] [expr {100 * $cell_utilization}]]

# Measure the spine: the cells between the partition columns over the spine's area
# The spine runs the core's height between the inner edges of the west and east partitions, their
# halos included; a cell counts by its centre.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "trk_part"} {
    lappend partition_boxes [$inst getBBox]
  }
}
if {[llength $partition_boxes] == 4} {
  set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_lx [$die xMin]
  set spine_ux [$die xMax]
  foreach box $partition_boxes {
    if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
      set spine_lx [expr {max($spine_lx, [$box xMax])}]
    } else {
      set spine_ux [expr {min($spine_ux, [$box xMin])}]
    }
  }
  set spine_area 0.0
  set spine_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $spine_lx && $x < $spine_ux} {
      set spine_area [expr {$spine_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr spine_cells
    }
  }
  set spine_width [ord::dbu_to_microns [expr {$spine_ux - $spine_lx}]]
  set spine_room [expr {$spine_width * [ord::dbu_to_microns [$core dy]]}]
  puts [format "layout figures %s: spine %.2f um wide, %d cells of %.0f um^2 in its %.0f um^2, utilization %.1f%%" \
    $level $spine_width $spine_cells $spine_area $spine_room [expr {100 * $spine_area / $spine_room}]]
}

# Hold the figures to the floorplan's targets
if {$slot ne ""} {
  lassign [split $slot x] slot_width slot_height
  if {$die_width > $slot_width + 1e-6 || $die_height > $slot_height + 1e-6} {
    puts [format "FAULT: %s die %.2f x %.2f um does not fit the slot of %.2f x %.2f um" $level $die_width $die_height \
      $slot_width $slot_height]
    incr failures
  } else {
    puts [format "layout figures %s: die within the slot of %.2f x %.2f um" $level $slot_width $slot_height]
  }
}
if {$aspect_target ne "" && abs($aspect - $aspect_target) > $aspect_tolerance} {
  puts [format "FAULT: %s aspect %.3f, target %.2f +- %.2f" $level $aspect $aspect_target $aspect_tolerance]
  incr failures
}
if {$utilization_target ne "" && abs($utilization - $utilization_target) > $utilization_tolerance} {
  puts [format "FAULT: %s utilization %.1f%%, target %.0f%% +- %.0f" $level [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  incr failures
}
if {$failures} {
  puts "layout figures $level FAIL: $failures faults"
  exit 1
}
puts "layout figures $level PASS"
exit 0
