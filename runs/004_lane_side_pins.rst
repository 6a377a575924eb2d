Run 004: lane side pins on one layer
====================================

The first top floorplan stopped when the lanes south of the band were placed
in MX::

  [ERROR MPL-0005] Couldn't align pin gen_lane\[2\].u_lane/hdr_ready from the
  RightWayOnGridOnly layer M6 with the track-grid.

M4 tracks lie at 0.012 um plus multiples of 0.048 um and M6 tracks at 0.016
um plus multiples of 0.064 um. A pin on a lane track at height y lands at
y0 + H - y once the lane is mirrored, and no origin y0 puts both layers' pins
on the top's tracks, whatever the lane height H. The lane's west and east
pins therefore use M4 alone (``IO_PLACER_H``). The 202 header pins take 19.1
um of the 24 um at the band end of the west edge, the 182 descriptor pins
17.2 um of the east edge.

Placement of the lane moved from -10.1 ps to -16.9 ps worst slack and -17.7
ps in total, a different draw of global placement with the new pins. The top
then placed all four lanes.
