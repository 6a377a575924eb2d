Run 002: first top synthesis and placement
==========================================

The top of commit 69e63db was synthesized with the lanes as black boxes and
placed with the abstract of the placed lane of run 001 (make targets
``synth-host``, ``lane-views`` and ``place-host``).

Size
----

Synthesis gave 11,308 standard cells of the top's own (3,776 registers, 53
clock gates), the eight banks and the four lane instances, against the 15,000
of the plan. With 4 x 9,518 lane cells the block has about 49,400 standard
cells and 32 SRAMs, half the 95,000 that the plan estimated.

Floorplan
---------

The floorplan script took the die height from two lanes (102.6 um each), the
115 um band and two 5 um edge strips, and the width from the 1.3:1 outline:
429.678 x 330.480 um. Two lanes and the 12 um channel take 346 um of that
width, so the strips beside the lanes on the west and east edges are 41.8 um
wide, not the 10 um of the plan, because the lane came out 28 um narrower.

Result and diagnosis
--------------------

Detailed placement ended at -125.7 ps worst slack and -3,900.7 ps in total,
with 67 failing endpoints, 40 of them bank compare registers::

  Startpoint: gen_bank[6].u_bank.u_sram.u_macro
  Endpoint: gen_bank[6].u_bank.u_compare.response_egress[21]$_DFF_P_
     239.8  239.8 v gen_bank[6].u_bank.u_sram.u_macro/rd_out[114] (fakeram7_256x256)
      37.2  277.0 v max_length14027/Y (BUFx3_ASAP7_75t_R)
      ... four more wire-length buffers
      37.4  425.3 v max_length14031/Y (BUFx3_ASAP7_75t_R)
     114.1  979.2 v _15431_/Y (AO32x1_ASAP7_75t_R)
                -125.7   slack (VIOLATED)

The picture showed the whole band logic drawn to the die centre, where the
replicated arbitration of every queue and bank meets. Bank 6's compare
registers stood at x = 307 um on average, 30 to 65 um west of the bank's
pin channel, and the response multiplexer of lane 1 stood at the centre,
140 um from the lane's response pins.

The first lane placement also showed that the top cannot place a mirrored
lane whose side pins use both M4 and M6 (MPL-0005): the two layers' track
offsets cannot both line up after MX. Run 004 put the side pins on M4 alone.

Fix
---

Fences that hold each bank pair's logic beside the pair and each lane's queue
and response multiplexer in the band edge rows, runs 005 to 007.
