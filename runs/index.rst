Runs
====

One row per run that reached a stage worth recording. Timing is at SS
(0.63 V, 100 C) with the func constraints, 5% derates and 28 ps of setup
uncertainty; hold is at FF with 8 ps. Figures through a memory rest on the
macros' typical-only views and are estimates. Placement figures use wires
estimated from placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - :doc:`r01_first_synthesis`
     - hsr_lane
     - synthesis
     - met by estimate
     - 0
     - not timed
     - n/a
     - n/a
     - 4,179
     - 28,694
   * - :doc:`r01_first_synthesis`
     - hsr
     - synthesis
     - met by estimate
     - 0
     - not timed
     - n/a
     - n/a
     - 3,017
     - 20,237
   * - :doc:`r02_first_placement`
     - hsr_lane
     - placement, scan stitched
     - +53.5
     - 0
     - not timed
     - none at trial global route
     - not run
     - 4,179 (synthesized)
     - 30,386
   * - :doc:`r02_first_placement`
     - hsr
     - placement, scan stitched
     - +59.9
     - 0
     - not timed
     - 90 spots over by 1 to 2 at trial global route
     - not run
     - 3,017 (synthesized)
     - 31,925

.. toctree::
   :hidden:

   r01_first_synthesis
   r02_first_placement
   r03_input_ring
   r04_first_routing
