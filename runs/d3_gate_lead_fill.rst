==========================================
Run D3: Gate Tree Lead and the Kit's Fill
==========================================

Development build D3 laid out commit bb59b74's RTL with the clock-tree
stage and GDS rule of commit 517bd5a (``flow/cts.tcl``,
``flow/clock_trim.tcl`` and ``flow/backend.mk`` copied into the clone,
byte-equal to that commit) at 6 threads, up to ``eco.gds``. It tested two
things before the release run: whether a gate tree built ahead of the
ungated registers by about its routed lag ends near them after routing,
and how long the kit's own fill takes on this die. The clone's first
clock-tree stage sized the delay cells ahead of the gate root and was
stopped; the stage was run again with the cells taken out instead.

1. Clock tree
=============

Sizing the delay cells ahead of the gate root up gained only 0.11 ns on
the clock-tree database (``sg13g2_dlygate4sd1_1`` to ``sg13g2_buf_1``; a
larger buffer was slower), so the stage now takes them out after the
repair, the largest first, while that brings the lead nearer 0.35 ns:

.. code-block:: text

   Gate tree lead -0.037 -> 0.153 ns: clkbuf_gate_root_delay011120 taken out
   Gate tree lead 0.153 -> 0.251 ns: clkbuf_gate_root_delay111121 taken out
   Gate tree lead 0.251 ns at slow, aim 0.35 ns

The gate tree's top level hangs from a buffer at the middle of its seven
level-1 buffers. On the routed layout the first repair round found the
gate tree 0.022 ns behind the ungated registers, inside the trim's 0.05
ns, so routing added 0.27 ns of lag. The last round ended 0.025 ns
behind, with the gated registers at 2.186 to 2.723 ns against a mean of
2.413 ns at slow.

The macros' delay cells now stop within 0.10 ns over the 0.70 ns aim.
They stood at 0.730 to 0.796 ns at the clock-tree stage, and the repair
rounds resized none of them.

The project's clock check on the final database (``scripts/check_clocks.tcl``
with ``eco_slow.spef``) failed by 8 ps:

.. code-block:: text

   clk_core  all      slow     3533    2.416    2.191    2.725    0.534    0.308
   clk_core  ungated  slow     1441    2.391    2.191    2.589    0.398    0.225
   clk_core  gated    slow     2092    2.434    2.191    2.725    0.534    0.308
   FAIL  clk_core gated registers at slow: one 0.308 ns from the clock's mean, at most 0.300
   Clock-pin slew at typical: 4434 pins, worst 0.112 ns at u_core.u_dm_b1.ren_q$_DFF_PN0_/CLK, 0 over 0.150 ns

Every macro led its registers by 0.602 to 0.778 ns at slow (plan 0.50 to
0.90 ns; run V16 0.475 ns at worst). The latest registers are the 16
``host_rdata`` registers of ``regs`` at 2.72 ns, under the read-data gate
``u_gate_rdata``. Its feed buffer ``clkbuf_gates_l0_45`` is already an
``sg13g2_buf_16``; the gate's clock pin sees 2.104 ns, and its output
reaches the registers through four ``sg13g2_buf_4`` leaf buffers 0.62 ns
later.

2. Fill
=======

The kit's ``filler.py`` ran on the merged GDS with every part enabled
(Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2), in one
thread:

.. code-block:: text

   1311.81 s 17153908 kB

The filled GDS is 82.2 MB (merged 80.1 MB). The project's own Activ,
GatPoly, Metal2 and Metal3 fill took 73 s and 222 s of kit metal fill in
run V16, so the kit's whole fill costs about 17 minutes more for each
GDS. A release build streams two, the base and the ECO rehearsal's.

3. Stage times
==============

In seconds, from the flow's timers, while the machine also ran the
release run V18 and bench and mutant runs: clock tree 221, shift hold 22,
SRAM slew 15, global route 355, detailed route 1,135, finish 29, repair
rounds 1,081, 874 and 901, GDS merge 7, fill 1,312.

4. Density with the kit's batch distances
=========================================

Sign-off's ``drc`` on D3's GDS (``signoff run ... --only lock,drc``)
took 1,997 s and failed on density alone (3 of 5 items passed; the
front-end and metal rules passed with the kit's Activ and GatPoly fill).
Its density deck ran in 845 s. Every layer met its whole-chip density
(Activ 44.27%, GatPoly 18.47%, Metal1 45.40%, Metal2 37.52%, Metal3
46.01%, Metal4 47.21%, Metal5 48.71%, TopMetal1 49.44%, TopMetal2
41.16%), but five 800 um windows over the core fell short:

.. code-block:: text

   M2Fil.h (400,400)-(1200,1200)   21.280%, limit 25.000 (min)
   M2Fil.h (400,800)-(1200,1600)   22.146%
   M2Fil.h (800,400)-(1600,1200)   23.516%
   M2Fil.h (800,800)-(1600,1600)   22.484%
   M3Fil.h (400,800)-(1200,1600)   24.468%

The kit's metal fill keeps its squares 0.42 um from every route and 1.0
um from TRANS, and in a batch run spaces them 1.5 um on Metal2 and 2.0
um on Metal3. In the strips between routes, where only its 1.0 um
squares fit, that covers at most 16% of the free area on Metal2. Its
options dialog sets the distance down to 0.42 um. Commit 63e8aae runs the kit's macros with 0.6
um on Metal2 and Metal3 (``flow/kit_fill.py``).

5. Density with the distance at 0.6 um
======================================

D3's merged GDS was filled again with ``flow/kit_fill.py`` at 0.6 um on
Metal2 and Metal3, in 1,450 s and 17.2 GB, and its density deck found no
window under its limit: Metal2 47.16% and Metal3 54.47% over the chip
(at most 60%), the other layers as before. Sign-off's ``drc`` on that GDS passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2368 s

6. Not done
===========

No other sign-off check, no gate-level simulation and no rehearsal ran
on D3. Its RTL is older than the release run's, so its layout is not the
release's.
