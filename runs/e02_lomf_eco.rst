==================================================
E02 Sticky loss-of-multiframe alarm on run B09
==================================================

The metal-only ECO of run E01 ran again on the frozen database of run B09
(``build/mayfly_tsi/eco.odb``, after the last ECO round), at 6 threads,
through ``make eco-lomf``. The patched copy, its synthesis, the choice of
spare gates and the wiring are those of run E01: ``spare_07_07_nand0``,
``spare_07_07_mux0``, ``spare_08_02_aoi0`` and ``spare_08_02_inv0``. With a
tie cell for each spare cell, the four rewired gates leave four tie nets
without loads, which the router clears.

A first attempt at 4 threads, on the database before the last ECO round
ran again, stopped on one antenna violation, ``eco_lomf_keep`` at the
input of ``spare_08_02_aoi0`` with a Metal4 ratio of 481 against 200. A
diode would be a new cell, so the ECO now runs ``repair_antennas
-jumper_only`` on the new nets before detailed routing and still stops on
any violation that is left. In this run the router's result had none, and
the jumper step found nothing to mend.

.. code-block:: text

   Nets routed again: _00079_, alarm_lomf_core, eco_lomf_keep, eco_lomf_next,
     eco_lomf_next_n, eco_lomf_read_clear_n, spare_07_07_tie0_lo, spare_07_07_tie8_lo,
     spare_08_02_tie4_lo, spare_08_02_tie6_lo, u_core.host_rdata[7],
     u_core.u_regs.done_alarm, u_core.u_regs.returned[4]
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.
   Cells unchanged: 122937
   wire ordering: 0 nets split
   worst slack max 0.090      (flow's extraction, slow)
   worst slack min 0.063
   BASE XOR PASS: 20 base layers equal
   PASS  bench        13 of 13 items passed, 355 s   (patched copy, with lomf_sticky)

The ECO took 1,403 s. The XOR compares every layer below Metal1 of the
ECO's GDS with the frozen GDS of run B09.

The ECO's whole sign-off (``signoff run signoff/mayfly_tsi_lomf.toml -j 6
--record``, 72 minutes) passed 27 checks, frozen (no cell added, removed,
resized or moved), equivalence, DRC, gate simulation, bench, mutants,
slack, electrical, clocks, IR drop and its goals among them, and failed
routing, LVS and parasitics on one open net.

.. code-block:: text

   fail opens: 1 of 28139 signal nets open: alarm_lomf_core (u_pad_alarm_lomf/c2p on
        Metal3 at 1720.000 319.855 um does not reach place11176/A)
   fail opens: 1 opens: alarm_lomf_core is in 2 pieces, the smallest with
        u_pad_alarm_lomf/c2p (1720.00, 230.00)
   fail slow_1p08V_125C: 1 of 28095 loaded nets have no or partial parasitics: alarm_lomf_core
   figures: setup_slack_ns=0.090016 hold_slack_ns=0.063236 power_mw=48.613
   SIGNOFF FAIL mayfly_tsi_lomf (not signed off): 27 passed; failed: routing, lvs, parasitics

The ECO routes ``alarm_lomf_core`` again, since the alarm flop's output
pin joins the new logic. Its wire in the ECO's database is 98 um long,
against 446 um in run B09, and ends short of the pad, 370 um to the south;
the detailed router reported no violation. The run differs from run E01,
whose route of the same net was whole, in the jumper step: after the
incremental global route, ``repair_antennas -jumper_only`` warned that its
routing source was the detailed routing (GRT-0121). That this lost the
destroyed net's path to the pad is the likely cause, not yet shown. 

A second attempt ran the same ECO without the jumper step, in a scratch
folder on the same frozen database at 6 threads. It stopped on the
antenna rule again, on the net that the jumper step was added for.

.. code-block:: text

   Net: eco_lomf_keep, pin spare_08_02_aoi0/A2, Metal4 cumulative area ratio 481.29 (at most 200)
   Error: ECO-LOMF: 1 antenna violations after routing

So the jumper step is needed for the antenna and, as it runs now, costs
the pad net its route. The next attempt is to run the jumper step on
``eco_lomf_keep`` alone, or to route that net again after detailed routing
with its long run on Metal5, and to have the ECO check that every touched
net reaches all its pins before the GDS. The three misses are in
``signoff/pending``, and the chip as handed off is not signed off.
