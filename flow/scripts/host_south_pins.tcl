# port groups of the south edge, west to east, as fractions of the die width.
# the AXI ports stand under the configuration fence, which lies over lane 2,
# and each column's scan ports under lane 2 or lane 3 beside that lane's own
# scan pins, with the top's chains on the side of their flops, so that their
# wires climb straight over a lane on M7. the channel
# between lanes 2 and 3 is left to the headers and descriptors that turn
# there, with the clocks, resets and test controls at its foot.
set south_pin_groups [dict create \
  axi {0.18 0.27} \
  scan_west {0.28 0.32} \
  control {0.488 0.512} \
  scan_east {0.70 0.74}]
