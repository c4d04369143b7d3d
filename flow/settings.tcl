# Layout settings

# Kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set cell_slow_lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lefs {}
set sram_slow_libs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_ref/sg13g2_sram/lef/$master.lef
  lappend sram_slow_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Liberty of each corner, cells first
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
proc corner_libs {corner} {
  lassign [dict get $::corner_suffixes $corner] cell_suffix sram_suffix
  set libs [list $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $::sram_masters {
    lappend libs $::kit_ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
  return $libs
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# Cells kept from repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# Wire estimates, from the kit's fitted values
proc set_kit_rc {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Tracks on the cells' grid
# The kit's pitches put vertical tracks on the 0.48 um sites and horizontal ones on the
# 0.42 um ninths of a row, which the cells' pins follow.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Partition floorplan
# The core's corner lies on the 0.48 um sites in x and on whole rows in y, which keeps rows and
# tracks in step.
set part_utilization 0.52
set part_utilization_tolerance 0.02
set part_aspect 1.2
set part_aspect_tolerance 0.05
# Placed over synthesized cell area, scan twins included, measured on the last placement. Update
# it when the placed utilization leaves the tolerance.
set part_place_growth 1.22
# The core keeps 232 rows, which with the margins gives the die height of 892.08 um that lines up
# the top's TopMetal2 lanes over both rows of partitions (below); the width follows from the area.
set part_core_rows 232
set part_core_margin {6.72 7.56}
set part_sram_halo {10.0 20.0}
set part_port_side east
set part_pin_layers {Metal3 Metal5}

# Top floorplan
# The outlines' die and other given figures stand in flow/outlines.tcl. The margin of 30.24 um is
# whole sites and whole rows at once, and leaves the ports room to enter.
set top_core_margin 30.24
set top_part_halo 10.0
set top_channel_min 160.0
set top_channel_mouth 120.0

# Routing layers
set part_signal_layers Metal2-Metal5
set part_max_signal_layer Metal5
set part_supply_pin_layer TopMetal1
set top_signal_layers Metal2-TopMetal1
set top_max_signal_layer TopMetal1
set top_supply_layer TopMetal2

# TopMetal2 straps of the top and lanes for them in the partitions
# The top draws its TopMetal2 straps in groups of VDD_TRK, VSS and VDD every 78 um, and over a
# partition a group runs in a lane of 40 um. The partition fills the rest of its TopMetal2, which
# gives it the kit's density on that layer alone. The lanes are centred 29.37 um above the
# partition's bottom edge and every 78 um on. For the north partitions (y = 1,175.58 um) and the
# mirrored south ones (y = 30.24 um), both 892.08 um high, that puts every lane at the same height
# modulo 78 um: 2 x 29.37 = 30.24 + 892.08 - 1,175.58 + 4 x 78. The top checks it for each
# partition. The fill is in the partition's GDS alone, not in its abstract, since the grid
# generator refuses a partition whose TopMetal1 pins lie under TopMetal2 obstructions. The top's
# drc checks the spacing of its straps to the fill.
set tm2_pitch 78.0
set tm2_width 8.0
set tm2_spacing 5.0
set part_tm2_lane 40.0
set part_tm2_lane_offset 29.37

# Supply taps of the top
# Each rail enters at four TopMetal2 taps (Power domains in the requirements). A tap's width is
# sized for a quarter of its rail's current at 1.25 times the workload's power, at no more than
# 0.5 mA/um, 1/32 of the kit's DC limit for TopMetal2 (16 mA/um), with 10 um at least. At release
# 1.0's power (VDD 16.8 mW, VDD_TRK 20.0 mW, VSS both) that is VDD 4.4 mA, VDD_TRK 5.2 mA and
# VSS 9.6 mA a tap. The other rails keep 5 um from a stub, the straps' own spacing.
set top_tap_width {VDD 10.0 VDD_TRK 12.0 VSS 20.0}
set top_tap_clearance 5.0

# Global routing adjustments
# Metal2 is kept free for the cells' pin access, which halves detailed routing time.
set part_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set top_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Placement
set part_place_density 0.60
set top_place_density 0.65

# Clock tree
# Liberty's fanout limit of 8 binds the tree's drivers as well.
set cts_cluster_size 8
set cts_max_skew 0.15

# Timing repair
# Hold into the SRAMs needs 0.1 ns in hand, and the same margin covers the router's detours.
set hold_margin 0.1
set setup_margin 0.05

# Spare cells
# A group holds what a late change of a few gates needs: two scan flops (a register bit, whose
# scan multiplexer gives it an enable), a multiplexer for a read-data bit, NAND, NOR, AND, OR,
# XOR and XNOR for decodes and compares, two inverters, a buffer for a long net or a hold fix, and
# two diodes for antenna repair. Each tile of the level's pitch with logic gets one group.
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_inv_1 2
  sg13g2_buf_4 1
}
set spare_diodes 2
set spare_tie_fanout 8
set spare_min_tile_cells 10
set part_spare_pitch 170.0

# Extraction, by the kit's nominal rules
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rcx_rules $flow_home/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Finish
# The rows are filled before detailed routing, so that the router sees every cell. Filling takes
# the widest cell that fits, so a gap of four sites or more gets decap cells and only the rest
# of it filler cells. fill_4 and fill_8 are left out, since they would take those gaps first.
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set antenna_ratio_margin 30

# Keep the buffers that buffer_ports put on the ports through later repair
# Setup repair takes out buffers and rebuilds cones of logic, and once left an input port
# driving logic with no buffer between.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  }
  puts "ports: $kept port buffers kept from repair"
}
