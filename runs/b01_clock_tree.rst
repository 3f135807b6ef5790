=============================================
B01 Clock tree distance and SRAM clock offset
=============================================

The clock tree of ``clk_core`` has 3,669 register sinks on a 1,465 um core.
With leaf clusters of 8 (the kit's fanout limit), the buffer distance was
tried at the two ends of the range that the kit's notes give. The table
gives the clock-pin arrivals at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Path depth
     - Mean (ns)
     - 5th to 95th percentile (ns)
   * - 100 um
     - 12 to 13
     - 2.496
     - 0.48
   * - 150 um, cluster diameter 40 um
     - 10 to 11
     - 2.349
     - 0.47
   * - 200 um
     - 8 to 9
     - 2.145
     - 0.31

Every level of the tree adds spread, so the tree is built with 200 um.

Design review DR-5 clocks the SRAMs about 0.7 ns ahead of their registers.
Hanging the 14 ``A_CLK`` pins from a second tree call gave 0.20 to 0.82 ns
of slew, and tapping the register tree gave offsets of 0.28 to 0.77 ns,
since near some macros no tree net arrives early enough. The macros now
have a small tree of their own from the pad net: a root ``buf_16``, one
``buf_8`` for each row of macro pins and one ``buf_4`` at each ``A_CLK``,
with a delay cell where a leaf would be more than 0.08 ns early.

.. code-block:: text

   south row (frm_ctx, cm0, cm1)   0.547 to 0.574 ns ahead
   spine, lower (dm_b0..b3)        0.515 to 0.519 ns ahead
   spine, upper (dm_a0..a3)        0.569 to 0.572 ns ahead
   north row (cm2, cm3, egr_ctx)   0.683 to 0.721 ns ahead

After routing and extraction the offset came out at 0.59 ns on average,
0.48 ns for the lower spine, because the row trunks were estimated on
Metal5 and routed lower. Hold repair after the tree needed 22 buffers,
against the 1,500 that the plan had allowed for.
