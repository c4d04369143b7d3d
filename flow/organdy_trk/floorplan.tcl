# Top floorplan

# Lay out the outline's die, rows and tracks
lassign [dict get $outline die] die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_core_margin $top_core_margin \
    [expr {$die_width - $top_core_margin}] [expr {$die_height - $top_core_margin}]]
make_kit_tracks

# Limit the routing layers
# TopMetal2 carries supplies only.
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
