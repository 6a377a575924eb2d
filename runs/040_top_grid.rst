Layout runs 040 and 041: the top's grid with the lanes' power
==============================================================

Once the lane's whole run passed (``signoff_runs.rst``), the top's sign-off
counted each lane with the 31.8 mW of that run in its static drop, where the
earlier runs had counted the lanes at nothing (53.6 mW in all then, 181.3 mW
now). On the layout of run 039 the drop read 2.34% on VDD and 2.15% on VSS
against the top's 1.5%, at the centre of lane 2::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.341 % (at most 1.5), 16.4 mV at u_lane2 (126.474, 57.076)
        fail drop/VSS: 2.1527 % (at most 1.5), 15.1 mV at u_lane2 (126.492, 57.46)

The drop solver draws a lane's current along the lane's centre line, on every
one of its M6 supply pins. Of the 45.5 mA of lane 2, three quarters passed
through the V6 vias within 40 um of that line, and each M6 pin carried about 1.6 mA
sideways to the nearest M7 strap of its net, 4.8 um away. The same solver on
the same database, with the resistance of one group of layers set near zero
in a scratch session, read 1.46% without M6 and V6, 1.74% without M7 and V7
and 1.99% without M8 to V9, so the drop was spread over the whole stack.

Run 040 halved the M7 pitch over the lanes (a macro grid of 5.4 um, joined to
M8) and halved the M8 and M9 pitch to 10.8 um. M8 and M9 carry no signals, and
over the lanes the top's M7 carries only the AXI, scan and reset wires. The
drop fell to 1.68%, now in the band: the rows' top rail just under the banks
had lost its M2 to M5 vias wherever it ran under a bank (53 PDN-0195
warnings at y = 121.227 um), so the cells there were fed along their rails
from the pair channels. Run 041 keeps rows 2 um from the banks instead of 1,
which leaves one warning, in a pair channel.

Run 040 also changed the axi trunk's padding. A pad buffer moves the axi
registers by about 33 ps in the flow's estimate, and with a fixed bound of
15 ps the eighth pad had left them 17.8 ps behind the core registers, and
31.7 ps behind at SS once routed (own clock tree check on run 039). A pad now
goes in only while the lead is over half a pad's delay, which stopped at
seven pads.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off ``--only slack,electrical,clocks,power,ir``
     - Run 039
     - Run 040
     - Run 041
   * - Static drop, VDD and VSS
     - 2.34%, 2.15%
     - 1.68%, 0.76%
     - 0.84%, 0.76%
   * - Setup WNS, SS
     - +8.2 ps
     - +25.2 ps
     - +31.3 ps
   * - Hold WNS, FF
     - +10.6 ps
     - +10.7 ps
     - +10.2 ps
