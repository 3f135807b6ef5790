==========================================
R01 Spare tie net extracted in two parts
==========================================

Sign-off's parasitics check failed in runs B04, B07 and B08 on the spare
tie net ``spare_00_08_tie1_lo``. This net is the output of the tie cell
``spare_00_08_tie1`` (``sg13g2_tielo``) and drives the inputs of both
AOI21 gates and both inverters of the group. Run B08 printed this line at
every corner.

.. code-block:: text

   fail slow_1p08V_125C: 1 of 27112 loaded nets have no or partial parasitics
        (unrouted or open?): spare_00_08_tie1_lo

The extracted network falls into two parts. One part holds the tie cell
and ``spare_00_08_aoi1/A2``, and the other holds the remaining seven pins.
The flow's own extractions of the routed and the ECO databases
(``final`` and ``eco``) split the net in the same way.

.. code-block:: text

   1 *52680:L_LO *23674:10 43.5024
   3 *23674:12 *23674:14 0.2992
   4 *23674:12 *52675:A2 20
   5 *52675:B1 *23674:27 20.5104

Routed geometry
---------------

The route in the B08 database (``eco.odb``, ``eco.def``) was read segment
by segment. The Metal2 and Metal3 segments are 0.20 um wide and extend
0.10 um past their end points. The table lists the wires in the order in
which the router stored them, with coordinates in micrometres.

.. list-table::
   :header-rows: 1

   * - Order
     - Layer
     - From
     - To
     - Leads to
   * - 1
     - Metal2
     - (432.48, 1616.16)
     - (432.96, 1616.16)
     - ``aoi1/A2``, then the tie cell over Metal3
   * - 2
     - Metal2
     - (431.52, 1616.16)
     - (432.48, 1616.16)
     - ``aoi1/B1``
   * - 3
     - Metal2
     - (432.48, 1616.16)
     - (432.48, 1619.52)
     - ``inv0/A``
   * - 4
     - Metal2
     - (432.48, 1608.60)
     - (432.48, 1616.16)
     - ``aoi0`` and ``inv1``
   * - 5
     - Metal2
     - (431.52, 1608.60)
     - (432.48, 1608.60)
     - ``aoi0/B1``
   * - 6
     - Metal2
     - (432.48, 1608.60)
     - (432.96, 1608.60)
     - ``aoi0/A2``, ``inv1/A``
   * - 7
     - Metal3
     - (432.96, 1604.40)
     - (435.84, 1604.40)
     - ``inv1/A``
   * - 8
     - Metal2
     - (432.96, 1604.40)
     - (432.96, 1608.60)
     - ``inv1/A``
   * - 9
     - Metal2
     - (439.68, 1616.16)
     - (439.68, 1617.00)
     - ``tie1/L_LO``
   * - 10
     - Metal3
     - (432.96, 1616.16)
     - (439.68, 1616.16)
     - ``tie1/L_LO``

Each pin is reached by a Via1 at its access point. These are
``tie1/L_LO`` at (439.68, 1617.00), ``aoi1`` A2, A1 and B1 at x = 432.96,
432.48 and 431.52 on y = 1616.16, ``inv0/A`` at (432.48, 1619.52),
``aoi0`` A1, B1 and A2 at x = 432.48, 431.52 and 432.96 on y = 1608.60,
and ``inv1/A`` at (435.84, 1604.40). Via2 sits at (432.96, 1616.16) and
(435.84, 1604.40) on top of the Via1 there, and at (432.96, 1604.40) and
(439.68, 1616.16). The router added four Metal2 patches, at
(432.96, 1616.16) and (435.84, 1604.40) reaching 0.57 um down, and at
(432.48, 1616.16) and (432.96, 1608.60) reaching 0.24 um up.

No fault of the kinds that an overlap-based extractor misses was found.
Every via lies on the 0.48 by 0.42 um routing grid. Every segment end lies
on a via centre or on the end of another segment, and no wire has zero
length. The joints overlap with area, for example 0.20 by 0.20 um where
segment 1 meets the column of segments 3 and 4. The four short horizontal
Metal2 jogs run against the layer's vertical direction, which is legal.
Merging the streamed GDS layer by layer and joining the layers through
the via cuts gives all nine access points in one piece, with the whole
west part of the net in one Metal2 polygon.

Cause
-----

The split is made by the wire ordering that OpenROAD runs on a routed
net before extraction (``orderWires`` in its database layer), not by the
metal. The router stores every segment and via as a path of its own. The
ordering joins these paths into trees, taking a path that starts exactly
where the stored path before it ended as one bent path, and joining
overlapping shapes by shorts between their nearest ends. At
(432.48, 1616.16) five shapes meet on Metal2: the ends of segments 1 to 4
and the pad of the Via1 of ``aoi1/A1``. Segments 2 and 3 are stored one
after the other, so they are read as one bent path, and four separate
wire points lie at this spot. After the ordering has removed the loops
among their shorts and reassigned the shorts that are kept at the corner
of the bent path, the end of segment 1 keeps none. Segment 1, with
``aoi1/A2`` and the tie cell behind it, becomes a tree of its own.

The ordering was run on the B08 database in an OpenROAD session of its
own, with nothing else changed. Of the 27,112 routed signal nets, this
net alone came out as more than one tree. Its junction numbers are the
node numbers of the SPEF above, and node 14 (the west end of segment 1)
lies at the same point as node 27 of the other tree.

.. code-block:: text

   path Metal1 at (439680, 1617000) from spare_00_08_tie1/L_LO
      Via1_XY   to (439680, 1617000) box (439535 1616855 439825 1617145)  [junction 4]
      Metal2    to (439680, 1616160) box (439580 1616060 439780 1617100)  [junction 6]
      Via2_YX   to (439680, 1616160) box (439535 1616015 439825 1616305)  [junction 8]
      Metal3    to (432960, 1616160) box (432860 1616060 439780 1616260)  [junction 10]
      Via2_YX   to (432960, 1616160) box (432815 1616015 433105 1616305)  [junction 12]
      Metal2    to (432480, 1616160) box (432380 1616060 433060 1616260)  [junction 14]
   path Metal2 at (432960, 1616160) branch of junction 12
      Via1_XY   to (432960, 1616160) box (432815 1616015 433105 1616305) at spare_00_08_aoi1/A2  [junction 18]
   path Metal1 at (431520, 1616160) from spare_00_08_aoi1/B1
      Via1_YY   to (431520, 1616160) box (431415 1616015 431625 1616305)  [junction 25]
      Metal2    to (432480, 1616160) box (431420 1616060 432580 1616260)  [junction 27]

The geometry was then stored again in other orders, with every shape
unchanged. The table gives the number of trees after ordering and, where
it was run, the result of sign-off's parasitics check alone
(``signoff run signoff/mayfly_tsi.toml --only parasitics`` with the
database given through ``-D stage``).

.. list-table::
   :header-rows: 1

   * - Wire of ``spare_00_08_tie1_lo``
     - Trees
     - Parasitics check
   * - As routed (B08 ``eco.odb``)
     - 2
     - OPEN, 0 of 3 corners
   * - Segment 3 stored after segment 4
     - 1
     - PASS, 3 of 3 corners
   * - Every path in reverse order
     - 1
     - PASS, 3 of 3 corners
   * - As routed, without the four patches
     - 2
     - not run
   * - As routed, without the Via1 of ``aoi1/A1`` (that pin left off)
     - 1
     - not run

With the order changed, the SPEF has the same 14 resistors with the same
values, and node 14 joins ``aoi1/B1``, ``aoi1/A1``, ``inv0/A`` and the
south branch. The patches take no part, since the ordering drops them.
The joint depends on the stored order and not only on the shapes. The
only other spot in the B08 database where four or more wire points meet
with one inside a bent path is in ``spare_09_04_tie1_lo`` at
(1757.28, 1029.84), which is ordered as one tree. Both are eight-pin tie
nets in a dense spare group.

Per-cell tie cells
------------------

Every wire leaving such a spot leads to at least one pin, so the joint
needs five or more terminals unless the router leaves a redundant or
dangling piece. The flow now gives each spare cell its own tie cell, so a
tie net has at most four terminals (the tie cell and up to three inputs),
and this joint should no longer form on the spare ties. The fault is in
the ordering of any net, however, and a later layout can place the same
joint on a signal net with five or more pins. The per-cell tie cells
therefore remove this instance but not the cause.

Fix
---

Both remedies are in the flow. Each spare cell has a tie cell of its own,
so no tie net joins more than four terminals. After each ECO round, and
after the LOMF ECO, ``flow/wire_order.py`` orders a copy of the database,
lists every net that comes out as more than one tree, stores each such net
again with its paths in reverse order, checks that the shapes are the
same, and orders the result again. It stops the build when a net is still
split, and the next stage reads the rewritten database.

On the B08 database the check alone failed as it must, and the repair
gave a database that the check passed and sign-off's parasitics check
passed at all three corners. Written out as DEF, the repaired database
differs from ``eco.def`` only in the order of this net's paths. Each run
took under 10 s.

.. code-block:: text

   split by wire ordering: spare_00_08_tie1_lo (2 trees)
   wire ordering: 1 nets split
   wire ordering: 0 nets split

On the rebuilt layout of run B09, with per-cell tie cells, the check
found no split net after any of the three ECO rounds.

.. code-block:: text

   wire ordering: 0 nets split

Not run
-------

The repaired B08 database was not run through DRC, LVS, timing or a whole
sign-off, and no GDS was streamed from it, since its shapes equal those of
B08. The databases of runs B04 and B07 are not kept, so their split nets
were not read. The loop removal and short reassignment described above
come from reading OpenROAD's public source of the ordering step, which may
differ from the installed build, while the trees and check results in the
tables were measured on the installed build.
