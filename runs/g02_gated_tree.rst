==================================================
G02 Second pass of the gated clock tree
==================================================

This run routes the gate tree of commit b029781, in which each gate copy
drives at most four buffers within 80 um and the gates' tree gathers its
first level within 250 um. Its stages up to scan stitching were taken
from run G01's build folder, whose inputs were the same. The clock tree,
global and detailed routing ran at 8 threads in ``build/g02``; a first
start of detailed routing stopped with the session and was started again
from global routing's database.

1. The routed tree before the ECO
=================================

Global routing met setup with +0.386 ns, against run G01's +0.158 ns.
Detailed routing ended with no violation. The project's clock check on
the extracted layout before the ECO rounds (``final``) gave the lines
below.

.. code-block:: text

   clk_core  ungated  slow     1408    2.283    2.081    2.482    0.401    0.294
   clk_core  gated    slow     2092    2.436    2.110    2.679    0.569    0.304
   FAIL  clk_core gated registers at slow: one 0.304 ns from the clock's mean, at most 0.300
   clk_core  gated    typ      2092    1.588    1.357    1.758    0.402    0.220
   FAIL  u_core.u_dm_a2.rdata[5]$_DFF_PN0_/CLK at 0.152 ns of slew at typical, at most 0.150

The gated registers' spread fell from run G01's 0.739 ns to 0.569 ns,
and no gate clock pin is over the slew limit any more. A probe of the
same layout split a gated clock path at slow into the parts given in the
table below.

.. list-table::
   :header-rows: 1

   * - Part
     - Least (ns)
     - Most (ns)
   * - Pad to the gate's clock pin
     - 1.799
     - 2.135
   * - Gate, clock to output
     - 0.157
     - 0.377
   * - Gate output to flop, through its buffer
     - 0.135
     - 0.322

The latest registers are ``u_regs.returned`` behind
``u_gate_capture``, whose clock pin is among the latest of the gates'
tree (2.127 ns) and whose gate and buffer take 0.294 and 0.258 ns. The
earliest are ``tsi_ctl`` flip entries 58 to 62, whose gates are fed
0.33 ns earlier by ``clkbuf_gates_l0_12``. The gates' tree is built by
position, not by delay, and its first-level nets are up to 250 um long,
so the pad-to-gate spread is the largest part.

The ECO's first repair, which sizes the gates' tree until the gated and
ungated means meet, was run on this layout in a probe. It made the root's
delay cell faster and took the means from 0.152 to 0.039 ns apart, which
moved the gated registers to 1.998 to 2.567 ns around a mean of 2.308 ns.
The earliest would then have been 0.310 ns from the mean, still over the
limit. The register at ``u_dm_a2.rdata[5]`` is buffered by the ECO
(``buffer_slow_clock_pins``, 0.181 ns at slow).

2. Fix
======

The ECO now sizes each buffer that feeds gates (``flow/gate_trim.tcl``)
after the means are matched. A step is kept where the group's farthest
register comes nearer to the clock's mean and no pin that the buffer
drives is over 0.17 ns of slew at slow, which is about 0.14 ns at
typical. Then each gate's leaf buffers are sized together by the same
rule. On this layout, in a probe, eleven first-level buffers moved, as
given in the table below.

.. list-table::
   :header-rows: 1

   * - Registers at slow
     - Before the ECO
     - Means matched
     - Feed buffers sized
   * - Clock mean (ns)
     - 2.374
     - 2.308
     - 2.318
   * - Gated, earliest to latest (ns)
     - 2.110 to 2.679
     - 1.998 to 2.567
     - 2.059 to 2.537
   * - Ungated, earliest to latest (ns)
     - 2.081 to 2.482
     - 2.082 to 2.483
     - 2.082 to 2.483
   * - Farthest register from the mean (ns)
     - 0.304
     - 0.310
     - 0.259

Without the slew guard the same sizing reached 0.239 ns, with thirteen
buffers. The guard keeps two first-level buffers (``clkbuf_gates_l0_12``
and ``_38``) at ``sg13g2_buf_8``, which leaves their gated registers
0.248 and 0.226 ns from the mean. Sizing adds no net, so the extracted
parasitics of the round stay valid for its later repairs.

3. Repeatability
================

The stage databases of this run and of the release build (run V11), made
in two build folders at 8 threads, are given in the table below by their
MD5 sums. The clock tree was built a third time in this run's folder at
commit 904b71c, whose clock-tree inputs are those of commit ada54ff; that
build was stopped in detailed routing to free the cores for run V11.

.. list-table::
   :header-rows: 1

   * - Database
     - This run
     - Run V11
     - Third build
   * - ``synth.v``
     - 528264c4
     - 528264c4
     - -
   * - ``7b_stitch.odb``
     - 22b48360
     - 22b48360
     - -
   * - ``8_cts.odb``
     - 9869440e
     - 9869440e
     - 9869440e
   * - ``8c_sram_slew.odb``
     - 163f52fa
     - 163f52fa
     - 163f52fa
   * - ``9_grt.odb``
     - ddeebc16
     - c9475956
     - f0b28197
   * - ``10_route.odb``
     - a837bff4
     - a837bff4
     - -
   * - ``final.odb``
     - 8c91e413
     - 8c91e413
     - -

Every stage from synthesis to scan stitching matched as well. The global
routing databases differ in length by up to 156 bytes and in binary
content, although the runs' logs are equal apart from times, their DEF
files are equal, every net's route guides are equal in order, every pin's
preferred access points are equal, and detailed routing made the same
database from two of them. The cause was not found, and a detailed route
from the third was not run. The extracted SPEF files differ only in their
``*DATE`` line. The ECO rounds and the GDS were built once, in run V11.
