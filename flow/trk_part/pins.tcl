# Partition ports

# Place every port on the east edge, which faces the spine
place_pins -hor_layers $part_pin_layers -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 40 -exclude top:* -exclude bottom:* -exclude left:*
