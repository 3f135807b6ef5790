==========================================
P01 First placement of the full RTL
==========================================

The full RTL was synthesized (23,173 cells with pads and macros) and placed
on the plan's first floorplan, a 1,540 um core. The point of the run was to
measure the placed area and derive the outline from it.

``report_design_area`` after global placement gave the figures below.

.. code-block:: text

   Design area 1137346 um^2 48% utilization.

Cells and macros take 1,137,346 um2. At the planned 53% this needs a core
of 1,137,346 / 0.53 = 2,146,000 um2, a side of 1,465 um. The floorplan was
changed to a 1,465 um core, and the die to 1,465 + 2 x (40 + 180 + 140) =
2,185 um.

The same run showed a -32.9 ns path on ``spi_cs_n`` into the core
synchronizer, because its 40 ns input delay against the SPI clock was
counted into a crossing bound of one core period. The bound was changed to
the input delay plus one core period (48.57 ns), which the lock's budget of
40 ns after the falling edge allows. The bad path had also made
``repair_timing`` string 36 rebuffer cells on a side path, which went away
with the bound.

Synthesis also left one tie cell for all SRAM BIST pins (9.3 ns of slew).
Global placement now gives each tied pin a tie cell of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,540 um core
     - 1,465 um core (P02)
   * - utilization after global placement
     - 48.1%
     - 53.6%
   * - die side
     - 2,260 um
     - 2,185 um
