==================================================
V13 Release run of the pad-net-holding ECO flow
==================================================

Run V13 is one ``make signoff`` of commit 4704f29 in a fresh clone whose
``build/`` is a link to an empty folder, at the flow's pinned thread
counts. Commit 4704f29 carries the ECO flow of run E07, which holds the
40 routed pad and port nets as FIXED wires while the edited nets are
routed (``runs/e06_held_nets.rst``). Its layout was superseded by run
V14's before it was released; it is recorded because it is the release
run of that flow, and because it shows that E07's layout repeats from an
empty build folder.

.. code-block:: text

   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mayfly_tsi_clear: 31 passed; not applicable: rebuilt, levels, faults   (--release)
   make signoff: exit 0, 19:35:44 to 22:36:24 UTC (10,840 s; 180 min 40 s)

1. How it ran
=============

- ``make signoff`` started at 19:35:44 UTC on 2026-12-22 and was the only
  ``make`` call in the clone; ``signoff/pending`` was empty.
- For about 50 minutes of its sign-off it shared the machine with run
  E08's sign-off and run V14's base (load up to 27 on 15 cores), so its
  later stage times are longer than run V12's; the results do not depend
  on load, since every step runs at a pinned thread count.
- Stage times of release 1.1's layout, in seconds: global placement 45, clock tree 131, global
  route 176, detailed route 860, ECO rounds 1,269, 280 and 308, metal
  fill 120. The base sums were checked at 20:32:07.
- The change: the edit with its routing and extraction 356 s (run V12:
  498 s), finished at 20:38:07; base-layer XOR at 20:42:34.
- Record runs: ``mayfly_tsi`` ended at 21:41:54 and ``mayfly_tsi_clear``
  at 21:50:42, both begun at about 20:43.

2. Base and edit
================

``build/mayfly_tsi/eco.odb`` and ``eco_merged.gds`` matched
``flow/release_1_1.sha256``. Every stage database equals run V12's by
MD5 but global routing's (3c3f6a8b here, b798d0c9 in run V12).

The edit took the same 12 spares and routed the same 36 nets, with the
same wire lengths as run V12 (2,354.1 um, Metal1 to Metal4). The router
ended clean in four passes (63, 38, 32, 0), and no antenna violation was
found. The ECO's database and GDS equal run E07's: ``clear.odb`` SHA-256
507e0d973f69a211..., ``clear.gds`` 0d648ebc27c1e195....

.. code-block:: text

   Nets held fixed: 40
   Nets released to ROUTED: 40
   check_eco_nets: PASS, no pad or port net changed, 26436 nets compared, 36 edited, 16 others rerouted in part (11 clock)
   BASE XOR PASS: 20 base layers equal

No pad or port net changed, but the router's repair rerouted pieces of
16 other nets, the 11 clock-tree nets and five signal nets of run E07.
The cause, a taken spare's output pin under other nets' Metal2, is given
in run E08's record, section 1.

3. Project checks
=================

Every project check passed on the ECO's database and netlist, with the
lines of run V12 but these:

.. code-block:: text

   clk_core  all      slow     3500    2.292    2.022    2.503    0.481    0.270
   check_route_layers: 26436 nets, 437298 wiring statements
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   shift power: 31.356 mW at typical, 25.0 MHz (clock 4.375, sequential 8.201, combinational 2.438, macro 4.609, pad 11.733 mW), 100.00% of 26474 nets annotated: ok
   compare-1.0: 8 of 8 runs passed
   compare-1.0: 9 of 9 runs passed

The spare lines, scan shift, reset and MBIST simulations equal run V12's.

4. Sign-off
===========

``mayfly_tsi``: every check passed with run V11's figures (setup
+0.18769 ns, hold +0.045505 ns, 30.625 mW), and the clone's
``runs/signoff.csv`` was unchanged after the run.

``mayfly_tsi_clear``: every check passed with run E07's figures (setup
+0.16567 ns, hold +0.045499 ns, 30.625 mW), equal to the committed rows
at commit 4704f29.

The release bars ran after each record run, ``mayfly_tsi`` to 22:18:10
and ``mayfly_tsi_clear`` to 22:33:31, each with ``record`` 16 of 16 and
every other check's verdict as in its record run. The hand-off was then
built from the ECO's database: 18 files listed in its ``SHA256SUMS``,
the database with the sum of ``clear.odb`` (507e0d97...), the scan shift
and both MBIST simulations passing.

5. Not run
==========

- The ten worst endpoints and the hand-off of this layout are not given
  here, since it is not the release's.
