==================================================
P10 Workload power of release 1.0 by gating group
==================================================

This run measures where release 1.0's workload power goes, before any
clock gate is written. It is ``signoff run signoff/mayfly_tsi_lomf.toml
--only power -j 4`` with an output folder of its own, at commit b328167,
on the database of the chip as handed off that run C01 built from a clean
checkout (the frozen layout with the alarm ECO). The power check passed
(5 of 5 items, 530 s, 100% of 99,516 pins annotated) on the workload run
at the typical corner in mode ``func``. Its note: activity comes from a
run without cell delays, so glitch power is left out.

Breakdown
=========

The check's figures are given in the table below.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - Clock network
     - 21.256
     - 44%
   * - Sequential
     - 16.514
     - 34%
   * - Macros
     - 5.763
     - 12%
   * - Pads
     - 3.571
     - 7%
   * - Combinational
     - 1.504
     - 3%
   * - Total
     - 48.609
     -

``scripts/power_groups.py`` groups the check's ``power/instances.tsv``.
The 3,818 core flops take 16.513 mW, about 4.3 uW each. The clock network
is 557 leaf buffers (12.096 mW), 266 buffers above them (7.511 mW) and 308
dummy loads (1.648 mW), so the leaf level costs 3.17 uW for each core
register. The units with the most flop power are given below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - mW
   * - ``u_tsi_ctl``
     - 1,206
     - 5.434
   * - ``u_regs``
     - 472
     - 2.251
   * - ``u_egr_if``
     - 431
     - 1.660
   * - ``u_sts_ptr``
     - 333
     - 1.574
   * - ``u_egr_map``
     - 230
     - 1.069
   * - 21 other units and memory wrappers
     - 1,146
     - 4.525

Estimate by group
=================

Each gating group of plan section 13.2 is matched by its register names.
The gain of a group that is almost always closed is its flops' power and
the leaf clock power of as many sinks, at 3.17 uW each, as the table
below gives.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Flops (mW)
     - Leaves (mW)
     - Gain at most (mW)
   * - ``tsi_ctl`` page map
     - 756
     - 3.487
     - 2.395
     - 5.882
   * - ``tsi_ctl`` validity and age
     - 252
     - 1.048
     - 0.798
     - 1.846
   * - ``regs`` tributary status
     - 336
     - 1.570
     - 1.064
     - 2.635
   * - ``regs`` counters and read registers of 12 bits or more
     - 92
     - 0.458
     - 0.291
     - 0.749
   * - ``egr_if`` FIFO entries
     - 352
     - 1.481
     - 1.115
     - 2.596
   * - ``sts_ptr`` path state
     - 168
     - 0.798
     - 0.532
     - 1.330
   * - All groups
     - 1,956
     - 8.841
     - 6.197
     - 15.038

The page map loads once a frame for each tributary and the FIFO entries
once in 32 writes, so they keep nearly all of their share. The group gates
of validity, status and path state open in a few cycles of 18 or more.
The gates themselves, about 150 clock pins on the ungated tree with their
latches, cost about 1 mW by the plan's figure. The estimate is 48.6 less
about 14 mW, near 35 mW, against the goal of 36.4 mW. It assumes that the
tree above the leaves keeps its power, and it is not a measurement.

Not run
=======

The estimate is not checked against a gated layout here, and the power of
release 1.1 is measured only by its own sign-off run.
