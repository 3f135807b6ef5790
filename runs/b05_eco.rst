=====================================
B05 Repair ECO on the routed database
=====================================

The ECO stage ran on the finished database of B04 with sign-off's own
parasitics of that run (slow and fast SPEF), at 6 threads. It repaired
slew, capacitance and fanout, then setup and hold, added a delay cell
ahead of each of the three SPI-crossing flops whose hold only shift mode
sees, and routed every touched net again.

.. code-block:: text

   [INFO RSZ-0038] Inserted 38 buffers in 52 nets.
      0* | ... |   -0.476 | ... |  4 | u_core.u_mbist.bist_fail_macro[2]/D
   final | ... |    0.317 | ... |  0 |
   [INFO RSZ-0032] Inserted 58 hold buffers.
        0 | ... |  -0.089 |  -0.506 | u_core.u_frm_ctx.u_sram/A_DIN[4]
    final | ... |   0.050 |   0.000 |
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the timing and layout checks on the result (``-D stage=eco``)
gave the figures below against B04.

.. list-table::
   :header-rows: 1

   * - Figure
     - B04
     - B05
   * - setup at slow, func
     - -0.476 ns, 4 endpoints
     - -0.208 ns, 3 endpoints (``u_mbist.init_busy`` to ``u_egr_ctx.addr_q``)
   * - hold, func, every corner
     - -0.089 ns, up to 17 endpoints
     - met
   * - hold, shift at fast
     - -0.059 ns, 22 endpoints
     - -0.020 ns, 3 endpoints
   * - slew over the limit at slow
     - 11 pins, worst 0.684 ns
     - 21 pins, worst 1.233 ns (SRAM inputs behind hold buffers)
   * - antenna
     - clean
     - 1 net at a ratio of 463 (ECO wiring)

Hold is repaired, but the hold buffers ahead of the SRAM inputs slowed
their edges, and one new wire broke the antenna rule. The ECO now repairs
slew and capacitance again after hold, then hold once more, and runs the
antenna rounds of detailed routing after its own route. DRC and LVS were
not run on this database, since no GDS was streamed from it.

A second ECO (run B06, 8 threads) added the repair after hold and the
antenna rounds. Antenna is clean again, but setup, hold and slew came out
as in B05: the second repair saw no slew miss, because the new buffers'
nets carry no parasitics in the ECO's session, while sign-off extracts
them. Repair on freshly extracted parasitics after the first route is the
next step.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  slack        setup/func/slow -0.20851 ns, 3 endpoints; hold/shift/fast -0.020407 ns
   OPEN  electrical   slew/func/slow 21 pins over, worst u_dm_a0 A_DIN[5] 1.233 ns (at most 0.5952)
