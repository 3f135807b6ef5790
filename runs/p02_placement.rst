==========================================
P02 Placement on the derived outline
==========================================

The run placed the full RTL with ``FRAME_CANDIDATES`` = 12 on the 1,465 um
core of P01, through scan flop replacement, power grid, global placement,
spare groups and detailed placement with repair at the slow corner. Clocks
are ideal, with 5% OCV and 250 ps of setup uncertainty.

.. code-block:: text

   Design area 1165306 um^2 55% utilization.
   tns max 0.00
   wns max 0.00
   worst slack max 0.391
   worst slack min -0.706

Setup is met with 0.391 ns to spare, against the issue's bound of -0.43 ns.
The hold misses of up to -0.71 ns are at the SRAM data and mask inputs with
ideal clocks, which design review DR-5 assigns to the clock tree (macros
clocked ahead of their registers) and to hold repair after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, with pads and macros
     - 23,173
   * - placed instances
     - 26,770
   * - scan flops
     - 3,724
   * - spare groups, share of cell area, farthest cell
     - 82, 4.35%, 145.5 um
   * - utilization (check script)
     - 53.7%
   * - WNS / TNS / hold, global placement
     - +0.581 / 0 / -0.699 ns
   * - WNS / TNS / hold, detailed placement
     - +0.391 / 0 / -0.706 ns
   * - run time at 8 threads
     - 4 min, global placement 171 s of it

The first synthesis had ``FRAME_CANDIDATES`` = 8 and gave 22,900 cells, far
below the plan's 31,000. Each candidate adds about 75 cells, so the
parameter was set to the top of its range, 12. The count stays below the
plan because the framer and the egress mapper came out at about a quarter
of their planned size.

The floorplan follows the plan's rule that every macro's pins face a logic
band. The SRAM pins are on the bottom edge of their LEF, so the south row
is mirrored (MX) and the north row unmirrored (R0), the reverse of the
orientations that the plan's table gives.

Not checked in this run: the clock tree, routing, fast-corner hold and IR
drop.
