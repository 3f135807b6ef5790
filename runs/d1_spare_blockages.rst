==================================================
D1 Spare output blockages
==================================================

Run D1 is the development build of release 1.3 at commit b40bbcb (the
folded-in RTL with the registered read select, FIRM spares on a 120 um
grid, blockages over the spare outputs), in a clone of its own at 8
threads. Its global and detailed routing ran three times, each from the
same clock-tree database, as the blockages were mended. It was stopped in
its second repair round, once release run V15 had passed its detailed
routing, so it has no final database of its own.

1. Placement and reach
======================

The 120 um grid gives 106 groups (82 on release 1.1's 140 um grid). On
``7_place.odb`` every standard cell lies within 135.1 um of the farthest
spare of some group that holds every kind; release 1.1's placement
measures 159.2 um the same way (150.5 um to the nearest unused inverter
cell, and 147.7 um to a group centre, as 1.1 judged it). ``check_spares.tcl``
found all 2,544 group members FIRM at the place and orientation recorded
at their legalization.

2. Blockages and detailed routing
=================================

.. list-table::
   :header-rows: 1

   * - Pass
     - Blockage on each spare output
     - Violations after passes 0, 1, 2, 3
     - Outcome
   * - 1
     - Metal2 and Via1 over the pin's bounding box, widened by one Metal2 spacing
     - 13,627 after pass 0 (release 1.1: 7,783), in 1 h 43 min of CPU against 36 min
     - stopped in pass 1
   * - 2
     - Metal2 and Via1 over each pin shape, widened by one Metal2 spacing
     - 9,327, 3,057, 2,862, 1,074; 823 and 772 after passes 4 and 5
     - stopped in pass 6
   * - 3
     - Metal2 over each pin shape, the area within 0.31 um of the cell's own inputs left out
     - 8,511, 1,932, 1,589, 48; 0 after pass 6
     - routed clean, antenna rounds clean

The bounding box of an output covers input pins of the same cell (the A
input of every NAND2, A and B of every NOR2, A1 and B1 of every A21OI,
212 of each), so the first pass left the tie nets no access to them. In
the second pass the widened boxes still reached the inputs, which stand
0.18 to 0.205 um from the output. The router's report at its fifth pass
held 823 markers: 756 for cut spacing, each between a spare's tie net
and the Via1 blockages, 64 for metal spacing, 32 of them against a
blockage, and 3 shorts (that report was later overwritten by pass 3's):

.. code-block:: text

   violation type: Cut Spacing
           srcs: obstruction:  obstruction:  net:spare_01_07_tie4_lo
           bbox = (517.0550, 1279.2250) - (517.3350, 1279.4150) on Layer Via1

The third form is the flow's (``flow/route_global.tcl``). The router
keeps one Metal2 spacing from a blockage, so no other net's Metal2
comes within that spacing of the pin; the Via1 blockage is not needed for
that, since a via's Metal2 pad covers its cut. The routed pass 3 took
2,454 s at a load of up to 19.

3. Access check
===============

On pass 3's ``final.odb`` the access check first counted 4 outputs with
a base net's Metal2 inside the square window (pin shape widened by
0.21 um): wires beside the window's corners, 0.210 to 0.222 um from the
pin shape between nearest points, which the router's spacing allows. The
check and the ECO routing's release test now measure that distance
(commit 8ae7776):

.. code-block:: text

   ok    windows: 1272 unused spare outputs hold no other net's Metal2 closer than one Metal2 spacing
   note  blockages on Metal2: 5724 over 1272 of 1272 spare outputs, 0 unused outputs without one
   ok    tie nets: 1272 with loads whole, 0 tie cells without loads
   check_spare_access: PASS, 1272 unused spare outputs free, 1272 tie nets whole, on .../d1-build/mayfly_tsi/final.odb

On release 1.1's final layout the same check fails:

.. code-block:: text

   FAIL  windows: 348 of 984 unused spare outputs hold Metal2 of 369 other nets closer than one Metal2 spacing: 227 under 222 base nets, 149 under 147 tie nets of other spares
   check_spare_access: FAIL, 348 spare outputs under 369 other nets, on .../r11-build/mayfly_tsi/eco.odb

4. Host read
============

The ten worst setup endpoints of ``final.odb`` at slow, before the repair
rounds, began with the host read, now through the configuration
register that drives the whole core rather than through the address:

.. code-block:: text

   0.181  register  clk_core u_core.u_regs.cfg_tu12$_DFFE_PN0P_/Q -> u_core.u_regs.host_rdata[0]$_DFF_PN0_/D
   0.207  register  clk_core u_core.u_regs.cfg_tu12$_DFFE_PN0P_/Q -> u_core.u_regs.returned[0]$_DFF_PN0_/D
   0.626  register  clk_core u_core.u_mbist.pipe_expect[2]$_DFF_PN0_/Q -> u_core.u_mbist.bist_fail_macro[1]$_DFFE_PN0P_/D

``host_rdata[1]`` followed at +0.754 ns from ``cfg_ds1_esf``, twelfth.
Commit 64f7d42 reads ``CONTROL`` and the tributary read's in-use term
from a copy of the four control bits beside the read multiplexer, which
synthesis keeps apart (``flow/synth_keep.tcl``); release run V15 was
built with it.

5. Not run
==========

The repair rounds, GDS, rehearsal and sign-off of this build were not
run; release run V15 made them on the same flow.
