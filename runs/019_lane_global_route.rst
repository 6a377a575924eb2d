Runs 017 to 022: the lane's global route
========================================

The first global route of the lane (run 017) left 23 to 32 gcell edges over
the router's adjusted capacity, each by one track, all with free tracks
left::

  [INFO GRT-9010] 32 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (73.0, 21.7) (75.2, 23.9) um: 107% of what detailed routing can fill

The crowded edges lay at the mouths of the pin channels between the
adjacency SRAM pairs, along the SRAMs' edges at 77 and 99 um, and over the
spare group, whose tie nets crossed the hit registers' rows. Three changes
followed, one at a time:

* the pin channels of the SRAM pairs widen from 10 to 12 um
  (``flow/scripts/lane_macros.tcl``), 12 edges left;
* the spare groups keep to the rows under the SRAMs and each tie drives 12
  inputs, not 24 (run 020), 6 edges left;
* the router keeps less in reserve (``flow/scripts/lane_fastroute.tcl``):
  15% on M2 to M5, 10% on M6. Over the SRAMs, which block M1 to M4, every
  horizontal wire runs on M6, and the tracks there carry nothing else but
  the straps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over capacity
     - Detailed route
   * - 017
     - first route, 25% reserve on every layer
     - 23
     -
   * - 019
     - 12 um channels, M6 at 15%
     - 4
     -
   * - 020
     - spare groups under the SRAMs
     - 6
     - 0 violations after 5 iterations
   * - 021
     - 20% on M2 to M5
     - 3
     - 0 violations
   * - 022
     - 15% on M2 to M5, 10% on M6
     - 0
     - 0 violations

Each run took about two minutes from synthesis to GDS on 8 threads, the
detailed route 30 s. The setting is applied in the global route stage
(``PRE_GLOBAL_ROUTE_TCL``) alone, so that placement keeps the platform's
estimates.
