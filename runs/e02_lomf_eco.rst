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

The whole sign-off of the ECO (``signoff run signoff/mayfly_tsi_lomf.toml -j 6 --record``) had not ended when this was written.
