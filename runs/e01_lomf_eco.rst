==============================================
E01 Sticky loss-of-multiframe alarm, metal only
==============================================

The ECO ran on the frozen database of run B08 (``build/mayfly_tsi/eco.odb``)
at 4 threads, through ``make eco-lomf`` with the frozen stages held as
they were. It rewired four spare gates and routed the four new nets.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Connections
   * - ``spare_07_07_nand0``
     - ``sg13g2_nand2_1``
     - ``done_alarm`` and ``returned[4]`` in, ``eco_lomf_read_clear_n`` out
   * - ``spare_07_07_mux0``
     - ``sg13g2_mux2_1``
     - ``eco_lomf_read_clear_n`` or, on ``host_rdata[7]``, a 1, out on
       ``eco_lomf_keep``
   * - ``spare_08_02_aoi0``
     - ``sg13g2_a21oi_1``
     - the flop's output and ``eco_lomf_keep``, or the alarm level, out on
       ``eco_lomf_next_n``
   * - ``spare_08_02_inv0``
     - ``sg13g2_inv_1``
     - ``eco_lomf_next`` into the D pin of ``alarm_state[4]``

The first two gates sit in the spare group nearest the read-complete
registers and the other two in the group nearest the alarm flop, so the
one long net is ``eco_lomf_keep``. All 32 input cases of the four gates
match the patched RTL.

.. code-block:: text

   detailed route: 0 violations, 0 antenna violations, 1896 s, 2.5 GB
   123,375 instances unchanged in cell, place, orientation and status
   ECO path: setup +5.874 ns at slow, hold +0.560 ns at fast
   eco_lomf_keep: 0.159 pF on sg13g2_mux2_1 (limit 0.3 pF), 1.00 ns slew
   PASS  frozen     7 of 7 (0 cells added, removed, resized or moved, 18 nets rerouted)
   PASS  equiv      3728 of 3728 registers against the resynthesized patched RTL
   PASS  structure  7 of 7
   BASE XOR PASS: 20 base layers equal

The router rerouted 18 nets for the 12 that the ECO touched, all on
metal. The XOR of Metal1 to Metal5 and Via1 to Via4 finds 4 to 80
differing polygons a layer, so the check compares the changed layers too.
It failed, as it must, on a copy with one Activ shape moved by 0.5 um, on
a truncated GDS and on a missing one.

The patched bench passes all eight runs. The run ``lomf_sticky`` fails on
the unpatched RTL (14 errors), on a clear that ignores busy reads, on a
clear that wins over a present alarm, and on a clear that ignores what
the read returned.

A loss of multiframe that starts and ends between the capture of a read
and its read-complete strobe, while the bit is already set, is cleared
with the bit. Holding it would need a spare flop.

The ECO's whole sign-off (``signoff run signoff/mayfly_tsi_lomf.toml -j 4``)
took 115 minutes and passed 26 checks: lock, design, size, structure,
frozen, equivalence, rtl, antenna, placement, crossings, grid, LVS, DRC,
gate simulation, coverage, bench (13 of 13, with the run
``lomf_sticky``), mutants, power, IR drop, macros, corners, clocks,
constrained, exceptions, sdc and its goals of zero cells added, removed,
resized or moved. Slack, electrical and parasitics fail on the frozen
layout's own misses, the same figures as in run B08, and routing on the
bond-pad count. The run ended SIGNOFF FAIL because the pending rows for
those misses under the ECO's name were written while it ran, and because
``runs/signoff.csv`` holds no figures of the ECO. Both are now in the
pending list.

.. code-block:: text

   figures: setup_slack_ns=0.042055 hold_slack_ns=-0.039746 power_mw=48.067
            synth_cells=23347 wire_length_um=1.7514e+06
   SIGNOFF FAIL mayfly_tsi_lomf (not signed off): 26 passed; failed: parasitics,
            slack, electrical, record; open: routing
