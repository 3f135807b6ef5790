==================================================
D01 Repeatable layout: stitching order and GDS dates
==================================================

Run C01 and a rebuild of commit b328167 from a clean checkout, with the
same flow inputs, gave setup slack of +0.147 and +0.128 ns and hold slack
of +0.053 and +0.061 ns. This run finds the stage where the two builds
part, its cause and a fix, and shows that the fixed stages repeat. Both
builds' stamps agree in all 16 files, so their inputs were the same.

Cause
=====

The databases are equal through detailed placement and part at scan
stitching. ``flow/scan_stitch.tcl`` removes the tie cells that the chain
ends free, and it sorted their nets with ``lsort`` on the net handles.
A handle is a pointer string (``_506e1d8263550000_p_odb__dbNet``) whose
address is written lowest byte first, so the order of removal followed
the heap addresses of one process, which an extra environment variable
of 100 characters was enough to change. OpenDB keeps a destroyed
object's id on a free list, last in and first out, so the clock buffers
and nets that the tree stage creates next take those ids in another
order. The two ``7b_stitch.odb`` differ in 45 bytes, and a dump of their
instances, nets and chains is equal. In ``8_cts.odb`` eight clock
buffers have swapped ids (id 17864 is ``clkbuf_leaf_3_core_clk_core_regs``
in one build and ``clkbuf_1_1__f_core_clk_core`` in the other). Tools
walk the design in id order, so the logs agree through global routing
apart from their times, and detailed routing is the first stage whose
result differs (21,464 and 18,114 wires against 21,515 and 18,074 in
track assignment).

The GDS differs between builds in its dates alone. The project's merge
and fill scripts and the kit's seal ring and filler scripts write the
time into the library and every structure.

Fix
===

- Stitching collects the freed nets by name, sorts the names and looks
  each net up again, so the removal order is that of the names.
- ``flow/gds_merge.py`` and ``flow/gds_fill.py`` write no time stamps.
  ``flow/gds_dates.py`` zeroes the dates of the kit scripts' outputs, as
  KLayout writes them with time stamps off. It exits with an error on a
  file that is not a GDS stream, which was seen once.
- The kit's PCell library writes and deletes a fixed file in the
  temporary folder, and two KLayout sessions started together crashed
  one of them ("Could not find the 'SG13_dev' PCell library"). Each build
  gives the kit's scripts a temporary folder of its own.

Result
======

Each stitching run started from run C01's ``7_place.odb`` and ran as the
makefile runs it (``make stitch``, 4 threads). MD5 sums of the stage
databases are given in the table below.

.. list-table::
   :header-rows: 1

   * - Runs
     - Environment
     - ``7b_stitch.odb``
     - ``8_cts.odb``
   * - Before the fix, three runs
     - plain, plain, one extra variable
     - ``4d0c7da5`` (the older build's)
     - ``cdfa183a`` (the older build's)
   * - Before the fix, two runs
     - a variable of 100 and of 1,000 characters
     - ``4804eaa9`` (run C01's)
     - ``a0ca295f`` (run C01's)
   * - After the fix, four runs
     - plain, 100 and 1,000 characters, a longer folder name
     - ``61b7c249`` in all four
     - ``d94ae7d7`` in both runs made

The chain file ``scan_chains.txt`` is ``91af955c`` in every run, so the
chain order never changed, only the ids. The clock tree stage at 4
threads gave both earlier 8-thread ``8_cts.odb`` files bit for bit from
their own stitched databases, so that stage depends on its input alone.

Two GDS builds from run C01's ``eco.def`` with the fix gave the same
``sealring.gds`` (``d5002ea2``), ``eco_merged.gds`` (``feec0cd7``),
``eco_activ.gds`` (``5ce1f03f``) and ``eco.gds`` (``137a9058``). The
kit filler's own output differed (``e8e39960`` and ``bf1d1aab``) before
its dates were zeroed. Run C01's GDS files with their dates zeroed give
the same sums, so nothing but the dates differed.

Not run
=======

The routing and ECO stages were not run twice here. That they repeat
once their input repeats rests on the two builds' logs, which agree
through global routing, and on their databases differing in ids only.
Two whole builds of one commit with the fix, compared stage by stage,
are left to release 1.1's runs. The extracted SPEF files carry the date
of writing in their header (``write_spef`` has no option to leave it
out), so the hand-off SPEF sums differ between builds. Synthesis and
placement in CI run on 2 threads and the full build on 8; whether global
placement depends on the thread count was not tested.
