==================================================
G01 First full pass of the gated chip
==================================================

This run takes release 1.1's RTL with its 180 clock gates (commit
4b32b6e, flow of commit a9c1fed) from synthesis to the merged GDS in the
main build folder with ``make gds`` at 8 threads, and then runs the
project's checks and the whole sign-off on the final layout. It is the
first pass of the release, not its sign-off: the build folder held release
1.0's databases, which make rebuilt from synthesis since every stage's
inputs had changed, and the scripts were changed twice on the way, as
given below.

1. Build
========

Two starts stopped in the clock tree stage and were restarted from it.
The tree builder's fanout repair inserted buffers on gated nets whose
names hold brackets, and ``findInst`` on the returned name found nothing
(``invalid command name "NULL"``). The repair now takes the instance from
``insert_buffer`` itself. The second start grouped a gate's flops within
60 um, which left four gates driving 9 to 22 buffers, over the fanout
limit of 8; such gates are now cloned, one copy for every group of up to
eight buffers within 150 um. The third start ran to the GDS. Its first
ECO round ended with an error after writing all its outputs, since its
script had been edited while the round was reading it; the round's
outputs were kept, the edit was taken back, and the build went on from
the next round. The stage times at 8 threads were 8 minutes for the
clock tree, 13 for global routing, 60 for detailed routing, 43 for the
three ECO rounds and 8 for the GDS.

The figures of the build are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run C01)
     - Release 1.1 (this run)
   * - Synthesized cells, flops
     - 23,494 (main line before the gates), 3,818
     - 20,943, 3,821, 180 clock gates
   * - Utilization after global placement
     - 53.5%
     - 52.8% (target 53 +- 2)
   * - Utilization routed
     - 57.1%
     - 56.1%
   * - Clock gates after cloning, their buffers
     - -
     - 251 gates, 665 buffers, 39 cells of the gates' own tree
   * - Scan chains
     - 477 to 478 flops, 2 lockup latches
     - 477 to 478 flops, 2 lockup latches
   * - Setup and hold after the last ECO round (flow's view)
     - +0.147 and +0.053 ns (sign-off)
     - +0.138 and +0.055 ns

2. Project checks
=================

The project's own checks on the final layout (``eco``) gave the lines
below. Every one passed except the clock check.

.. code-block:: text

   ok    utilization 52.8% (cells 408614 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   ok    spares: 82 groups, 22912 um2, 5.61% of cell area (at least 2.0%), farthest cell 147.7 um (at most 150 um, _29457_)
   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 56.1%, at most 70.0%
   ok    decap in 70.9% of the empty row sites, at least 60.0% required
   clk_core  ungated  slow     1408    2.281    2.086    2.488    0.402    0.335
   clk_core  gated    slow     2092    2.515    2.199    2.937    0.739    0.516
   FAIL  clk_core gated registers at slow: one 0.516 ns from the clock's mean, at most 0.300
   FAIL  u_core.u_regs.u_gate_idle.u_cell/CLK at 0.185 ns of slew at typical, at most 0.150
   Clock-pin slew at typical: 4252 pins, worst 0.185 ns at u_core.u_regs.u_gate_idle.u_cell/CLK, 4 over 0.150 ns
   SRAM leads at slow over each macro's own registers: 0.611 to 0.793 ns, none of them gated
   Cells: 3823 of 3823 checked, 0 wrong
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS (clean, and with the stuck bit reported)

The clock check also failed the ungated registers at slow (one 0.335 ns
from the mean of all registers), since the late gated registers move that
mean, and the gated registers at typical (0.327 ns). The SRAM leads, the
new aim of review row R11-3, lie inside 0.5 to 0.9 ns for every macro. The
reset simulation ran on the synthesized netlist with its 180 gates, and
the scan shift and MBIST simulations on the final netlist.

3. The gated clock tree
=======================

At the clock tree stage, on estimated wires, the gated registers' mean lay
within 0.011 ns of the ungated one and the latest gated register 0.31 ns
from the mean. Routed and extracted, the gated registers arrive 0.23 ns
later than the ungated ones at slow, and their own spread is 0.74 ns. A
probe of the final layout at slow gave the parts of a gated clock path:

.. list-table::
   :header-rows: 1

   * - Part
     - Least (ns)
     - Most (ns)
   * - Pad to the gate's clock pin
     - 1.871
     - 2.164
   * - Gate, clock to output
     - 0.156
     - 0.577
   * - Gate output to flop, through its buffer
     - 0.136
     - 0.378

The latest flops are those of ``sts_ptr`` path 1, behind a copy of its
gate that drives eight buffers over up to 150 um. The kit's gate is of
drive 1, and its delay grows with that load far more on routed wires,
mostly on Metal2 to Metal4, than the placement estimate on Metal5 showed.
Four gate clock pins on one level-0 buffer of the gates' tree
(``clkbuf_gates_l0_25``, ``sg13g2_buf_8`` with eight gates) see 0.23 to
0.26 ns of slew at slow.

The flow after this run clones a gate for every four buffers within
80 um, and groups the gates' tree's first level within 250 um. Run through
the clock tree stage alone, in a scratch folder from this run's stitched
database, it gave 335 gates and gated registers from 1.950 to 2.338 ns
against an ungated mean of 2.233 ns at slow, on estimated wires. The ECO's
first round now sizes the gates' tree on the extracted layout until the
two means meet. On this run's layout before its ECO rounds, that sizing
took the offset from 0.231 to 0.110 ns (a delay cell ahead of the root
made faster, the first level upsized) and then found no further step. Both
changes are in the flow of commit b029781 and have not been routed.

4. Power
========

The workload power at the typical corner, from sign-off's power check on
the final layout, is given in the table below beside release 1.0's (run
P10), grouped by ``scripts/power_groups.py``.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Clock network
     - 21.256
     - 11.973
   * - Sequential
     - 16.514
     - 7.364
   * - Macros
     - 5.763
     - 5.757
   * - Pads
     - 3.571
     - 3.573
   * - Combinational
     - 1.504
     - 1.461
   * - Total
     - 48.609
     - 30.127

The total is 38% below release 1.0's and 6.3 mW under the goal of
36.4 mW. The gated groups' flops fell from 8.841 to 0.167 mW. The clock
network is now 10.36 mW of ungated tree (268 leaf buffers 5.394, 189
buffers above them 4.367, 149 dummy loads 0.598) and 1.61 mW on the gated
side (251 gates 0.467, their own tree of 39 cells 1.086, 665 gated leaf
buffers 0.060).

5. Sign-off
===========

``signoff run signoff/mayfly_tsi.toml -j 8`` on the final layout, without
``--record``, ended as below after 4,201 s.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 656 s
   FAIL  crossings    24 of 27 items passed, 659 s
   PASS  power        5 of 5 items passed, 1760 s
   PASS  clocks       21 of 21 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 2109 s
   PASS  lvs          23 of 23 items passed, 2213 s
   PASS  gatesim      16 of 16 items passed, 2377 s
   PASS  rtl          6 of 6 items passed, 3446 s
   PASS  mutants      2 of 2 items passed, 3960 s
   PASS  drc          3 of 3 items passed, 4201 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       10 of 16 items passed, 0 s
   SIGNOFF FAIL mayfly_tsi (not signed off): 28 passed; failed: crossings, record; not applicable: frozen, rebuilt, levels, faults

Crossings failed on names that the gated RTL changed: the egress FIFO
entries are now ``g_entry[*].entry_q``, and synthesis kept
``read_bin[4]`` as the top bit of the ingress read pointer's Gray code,
as it does on the write side. With both named in the configuration,
``--only crossings`` on the same layout passed (commit 49a6f5a). The
record check compares with ``runs/signoff.csv``, which holds release
1.0's figures, and failed on six of them: power 30.127 against 48.605 mW,
synthesized cells 20,919 against 23,508, cell area, wire length and the
counts of timed and excepted endpoints. Release 1.1's figures are to be
written by its own run with ``--record``.

The sign-off figures of the run are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst
     - +0.053 ns (shift, slow, ``spi_miso``); +0.138 ns in func and mbist
   * - Hold slack, worst
     - +0.042 ns (shift, fast); +0.055 ns in func and mbist
   * - Clock slew at the register pins
     - 116.6 ps at typical (limit 150 ps)
   * - Static IR drop at the workload
     - 0.354%, 4.25 mV (limit 1.6%)
   * - DRC violations
     - 0
   * - Workload power at typical
     - 30.127 mW (goal at most 36.4 mW)
   * - Synthesized cells
     - 20,919

Sign-off's clock slew check counts register pins, and it passed, while
the project's clock check also counts the gates' clock pins and failed on
four of them (section 2).

6. Not run
==========

No run with ``--record`` or with the release bars, no hand-off views, and
no lockstep comparison on this build's netlist (the comparison runs on
RTL). The second pass with the changed gate tree (build folder
``build/g02``) was started from this run's stitched database and had
reached detailed routing, 0.386 ns of setup slack at global routing
against this run's 0.158 ns, when this record was written; its result is
not part of it.
