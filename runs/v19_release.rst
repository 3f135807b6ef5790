=============================================================
Run V19: Release 1.3 with the Core Ring at the Kit's TM2.bR
=============================================================

Run V19 laid out the main line after the core ring's two rings were set
5.0 um apart on both top metals, where they had been 3.0 um apart since
release 1.0. It is one ``make signoff`` in a fresh clone with an empty
build folder, and nothing was made again by hand.

1. How it ran
=============

- The clone was made at commit 34484b0, and ``make signoff`` started at
  05:54:13 UTC on 2026-12-25, at 8 threads.
- At 05:57:58, while synthesis ran, the clone was fast-forwarded to
  commit bf7c9ad, which adds ``scripts/check_tm2_wide_space.py`` and its
  make target and puts the sign-off configuration back as it was before
  34484b0. No layout stage reads either. The ``make signoff`` that was
  running had read its recipe before, so its list of project checks did
  not hold ``check-tm2-space``; ``make check-tm2-space`` was run in the
  same clone after ``make signoff`` ended (section 3).
- Stage times in seconds, from the flow's timers: floorplan 2, scan 1,
  power grid 6, global placement 47, spares 2, detailed placement 15,
  clock tree 117, shift hold 13, SRAM slew 10, global route 180,
  detailed route 838, finish 25, repair rounds 339, 300 and 333 with
  extractions of 20 and 20, GDS merge 5, the kit's fill 1,058 (17.1 GB).
  The base was written at 06:50, 56 minutes after the start. This
  machine routes in about half of run V18's time.

2. Base and sums
================

.. code-block:: text

   cef525ec7d9164b8757778c56f780463a6c39573f52ff0e21a544591a5334345  build/mayfly_tsi/eco.odb
   9aa586e9db7b8539de758c01b71b263cf6eee138c20ab0c1d813514bf11181f7  build/mayfly_tsi/eco_merged.gds
   38df31307d1d92e43370bd005097c38c53cda443c4dc116579a67584a67f4b70  build/mayfly_tsi/eco.gds

The last line is the kit-filled GDS that was signed off; the base sums
cover the first two. ``synth.v`` is byte-equal to run V18's (MD5
dc10b4cb); every stage database from the power grid on differs from
V18's, since each holds the ring (MD5 of ``eco.odb`` 6255449d against
V18's abad5a41).

3. Core ring and TM2.bR
=======================

The power grid stage now writes the TopMetal2 rings on the south side
at 331.88 to 341.88 um and 346.88 to 356.88 um (before: 333.88 to 343.88
and 346.88 to 356.88), 5.0 um apart. The inner ring keeps its 6 um from
the core, and the outer one moves 2 um outward. The stage gives the
same 68 PDN-0110 warnings (vias between Metal5 and TopMetal1 not
inserted) as with the 3.0 um ring.

``scripts/check_tm2_wide_space.py`` on the signed-off GDS passed, first
by its command at 06:51, when the GDS was written, and again by ``make
check-tm2-space`` at 08:26, after ``make signoff`` ended (6 s):

.. code-block:: text

   python3 scripts/check_tm2_wide_space.py build/mayfly_tsi/eco.gds mayfly_tsi
   check_tm2_wide_space: PASS, 0 markers of TM2.bR (space 5.0 um beside lines wider than 5.0 um over a run of more than 50.0 um) on 206 TopMetal2 polygons of mayfly_tsi

On the power grid stage's TopMetal2 of commit bf3a5b7 (the special
wires of ``4_pdn.odb`` written as TopMetal2 drawing into a GDS of their
own), the same script gives exactly the two markers of the report on
that commit, and fails:

.. code-block:: text

   TM2.bR at (1095.84, 345.38): 3.000 um apart
   TM2.bR at (1095.84, 1847.02): 3.000 um apart
   check_tm2_wide_space: FAIL, 2 markers of TM2.bR (space 5.0 um beside lines wider than 5.0 um over a run of more than 50.0 um) on 114 TopMetal2 polygons of mayfly_tsi

The power grid stages of commits b328167 (release 1.0) and 98783c2
(release 1.2, on release 1.1's layout) were built in a scratch clone;
their TopMetal2 special wires are equal, box for box, to bf3a5b7's, and
give the same two markers. Releases 1.0, 1.1 and 1.2 and run V18's
layout therefore break TM2.bR at these two places (README, known
issues).

The sign-off's ``drc`` runs the kit's deck with its recommended rules:
in this run its command line holds ``no_recommended=false`` and its log
shows ``Executing rule TM2.bR``, with no marker. The kit's statement
of the rule, ``run_drc.py --table=topmetal2`` with its recommended rules
on, flat or deep, gives no marker for two 10 um lines 3 um apart over
200 um; its separation check is shielded (KLayout's default), and with
``transparent`` the same statement gives the pair (two edge pairs, one
from each side). The project's script therefore measures with
shielding off; its self-test, seven small layouts in memory, passed in
CI's run of bf7c9ad (``check_tm2_wide_space self-test: PASS, 7 of 7
cases``).

4. Project checks and simulations
=================================

Every project check but the rehearsal passed (lines from ``make
signoff``), with the same figures as run V18:

.. code-block:: text

   ok    utilization 52.9% (cells 411021 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 56.7%, at most 70.0%
   ok    decap in 70.9% of the empty row sites, at least 60.0% required
   clk_core  all      slow     3533    2.221    1.969    2.443    0.474    0.253
   Clock-pin slew at typical: 4390 pins, worst 0.090 ns at u_core.u_egr_if.g_entry[17].u_gate_entry.u_cell/CLK, 0 over 0.150 ns
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    spares placed: 2544 group members FIRM at their recorded place and orientation
   check_spare_access: PASS, 1272 unused spare outputs free, 1272 tie nets whole, on build/mayfly_tsi/eco.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.602 mW at typical, 25.0 MHz (clock 4.469, sequential 8.231, combinational 2.528, macro 4.620, pad 11.753 mW), 100.00% of 26734 nets annotated: ok
   compare-1.0: 11 of 11 runs passed

The SRAM macros lead their registers by 0.590 to 0.835 ns at slow (plan
0.50 to 0.90 ns); the farthest cell is 136.2 um from the farthest unused
spare of its best group, spares 6.39% of cell area.

5. ECO rehearsal
================

The base matched its sums. The router left the same one violation as in
run V18, and the flow stopped there, so the rehearsal FAILED and failed
``make signoff``:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:eco_rehearsal_spare_06_07_nand net:u_core.u_dm_a2.dout\[2\]
       bbox = (1148.4050, 1317.0500) - (1148.5400, 1317.2200) on Layer Metal2
   eco_route_held: FAIL, the router left 1 violations (build/eco_rehearsal/reports/rehearsal_route_drc.rpt)

The cause is the one run V18's record gives (the spares' blockages keep
only their outputs free). Not mended.

6. Sign-off
===========

The whole sign-off, ``signoff run signoff/mayfly_tsi.toml -j 6
--record``, started by ``make signoff`` at 06:50 on the base's own GDS:

.. code-block:: text

   PASS  crossings    27 of 27 items passed, 62 s
   PASS  slack        63 of 63 items passed, 571 s
   PASS  lvs          23 of 23 items passed, 1312 s
   PASS  power        5 of 5 items passed, 2252 s
   PASS  ir           2 of 2 items passed, 2475 s
   PASS  drc          3 of 3 items passed, 2634 s
   PASS  mutants      2 of 2 items passed, 3180 s
   figures: bench_ds0_per_frame=2016 synth_cells=21032 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06 cell_area_um2=4.9324e+05 wire_length_um=1.7071e+06 power_mw=31.403 period_ns=8.5734 setup_slack_ns=0.05312 hold_slack_ns=0.046941 timed_endpoints=42239 exceptions=25 excepted_endpoints=9116 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is worst in shift mode at slow, +0.053 ns on ``spi_miso``'s output
budget (V18 +0.053 ns), +0.747 ns in function mode; hold +0.047 ns at
fast on a scan path. IR drop 0.359% on VDD and 0.357% on VSS (at most
1.6%). Workload power 31.40 mW at typical: clock network 13.11,
sequential 7.51, macros 5.76, pads 3.57, combinational 1.46 mW, as in
V18. ``drc`` ran 863 of the kit's KLayout rules with density, and notes
845 markers inside the kit's black boxes where a bond pad meets its I/O
cell (Pad.fR), not counted. Mutants 26 of 30, 20 of 20 in control logic;
coverage 99.83% of lines, 99.61% of branches. ``runs/signoff.csv`` holds
the recorded figures; only the setup slack changed (0.053149 to 0.05312
ns).

The release bars, ``signoff run signoff/mayfly_tsi.toml -j 6 --release
--out build/signoff/mayfly_tsi_release``, ran next inside ``make
signoff`` with ``signoff/pending`` empty, from 07:43 to 08:23:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 2378 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their ``drc`` notes that the kit's extra rules were not run, since this
is a release of over 10,000 cells; the whole sign-off above ran them.
``make handoff`` then built the views, ran the scan and MBIST
simulations again (both passed), found the pinout equal to
``doc/pinout.rst`` and wrote ``SHA256SUMS``. ``make signoff`` exited with
status 2 at 08:25:16, 2 h 31 min after its start, on the rehearsal
alone.

7. Not run or not met
=====================

- ``make signoff`` as one call did not pass: the ECO rehearsal failed
  (section 5). Its ``check_eco_nets`` and base-layer XOR did not run.
- ``make check-tm2-space`` ran after ``make signoff``, not inside it
  (section 1).
- The kit's other rules were not searched for a statement that misses
  what it states, as TM2.bR's does; they are judged by the sign-off's
  ``drc`` alone.
