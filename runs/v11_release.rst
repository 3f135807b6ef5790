==================================================
V11 Release 1.1 run
==================================================

Run V11 builds release 1.1 from committed files alone, with ``make
signoff`` in a fresh clone whose ``build/`` is a link to an empty folder,
at the flow's pinned 8 threads. It runs the project's checks, the
lockstep comparison with release 1.0, the whole sign-off with
``--record``, the release bars and the hand-off.

.. code-block:: text

   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   make signoff: exit 0, 20:50 to 00:37 (13,635 s), after a first call 19:50 to 20:49

1. How it ran
=============

- The clone was made at commit ada54ff, and ``make signoff`` started at
  19:50 UTC on 2026-12-21. It built synthesis to detailed routing and the
  extraction of the routed layout (``final``). Stage times in seconds:
  global placement 171, clock tree 395, shift hold 33, SRAM slew 25,
  global route 506, detailed route 2,101, fill and extraction 59.
- Run G02's probe of the same routed layout showed that the ECO, as it
  stood, would leave gated registers 0.310 ns from the clock's mean
  (section 2 of run G02). The sizing of the gates' feed buffers landed as
  commit 0c22dd2 and was moved to a file of its own in commit 904b71c, so
  that the clock-tree stage's inputs stayed byte for byte those of
  commit ada54ff. The clone was brought to commit 0c22dd2 by a
  fast-forward pull during detailed routing, which changed no input of
  that stage or of the extraction. The first ``make signoff`` was stopped
  at the start of the first ECO round, 20:49, the clone was brought to
  commit 904b71c the same way, and ``make signoff`` started again at
  20:50.
  Its stamps found every stage up to ``final`` unchanged and it began
  with the first ECO round. This is two ``make`` calls on one build
  folder, not one. The stages that ran at commit ada54ff have the inputs
  of commit 904b71c, so the layout is the one that commit 904b71c makes.
- ECO rounds 3,508, 829 and 831 s, extraction of each 40 s, fill and GDS
  476 s. The first round's detailed routing ran beside run G02's
  second build for its first 45 minutes, and one net needed three rounds
  of antenna repair, each a detailed route.
- In the clone, sign-off compared the lock (``PASS lock 3 of 3``), since
  the locked limits were reachable beside it.

2. Project checks
=================

Each ran inside ``make signoff`` on the final layout (``eco``).

.. code-block:: text

   ok    utilization 52.8% (cells 408614 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   ok    spares: 82 groups, 22912 um2, 5.61% of cell area (at least 2.0%), farthest cell 147.7 um (at most 150 um, _29457_)
   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 56.3%, at most 70.0%
   ok    decap in 70.8% of the empty row sites, at least 60.0% required
   clk_core  all      slow     3500    2.288    2.016    2.498    0.481    0.272
   clk_core  ungated  slow     1408    2.266    2.067    2.464    0.398    0.221
   clk_core  gated    slow     2092    2.303    2.016    2.498    0.481    0.272
   clk_core  gated    typ      2092    1.504    1.289    1.650    0.361    0.194
   clk_core  gated    fast     2092    0.912    0.761    1.018    0.257    0.133
   Clock-pin slew at typical: 4336 pins, worst 0.113 ns at u_core.u_dm_b3.rdata[7]$_DFF_PN0_/CLK, 0 over 0.150 ns
   SRAM leads at slow over each macro's own registers: 0.556 (u_dm_a3) to 0.774 ns (u_cm2), none gated
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5 (26428 nets)
   Chain lengths in rising flops: 478 477 478 478 477 478 477 477, cells 3823
   Chain 7:  478 flops, 2 lockup latches
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   compare-1.0: 8 of 8 runs passed

The reset simulation ran on the synthesized netlist, with the gates'
latches, and the scan shift and MBIST simulations on the final netlist.
The SRAM-lead line is a summary of the check's table of 14 macros.

3. Clock tree
=============

The gated and ungated registers of the core clock at each stage are given
in the table below, at slow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ungated (ns)
     - Gated (ns)
     - Farthest from the mean (ns)
   * - Clock tree, estimated wires
     - 2.074 to 2.401, mean 2.233
     - 1.973 to 2.369, mean 2.221
     - 0.252
   * - Routed and extracted, before the ECO
     - 2.081 to 2.482, mean 2.283
     - 2.110 to 2.679, mean 2.436
     - 0.304
   * - First ECO round, after its clock sizing
     - 2.082 to 2.483
     - 2.059 to 2.537
     - 0.259
   * - Final layout
     - 2.067 to 2.464, mean 2.266
     - 2.016 to 2.498, mean 2.303
     - 0.272

The first ECO round made the gates' tree root faster (0.152 to 0.039 ns
between the means) and sized eleven feed buffers, and placed a buffer
beside ``u_dm_a2.rdata[5]``, whose clock pin saw 0.181 ns at slow. The
last round found the means 0.070 ns apart, sized the tree again to
0.026 ns and could bring the earliest group, ``tsi_ctl`` flip entry 62
behind ``clkbuf_gates_l0_12``, no nearer than 0.269 ns without breaking
the slew guard.

4. Power
========

The workload power at the typical corner, from sign-off's power check on
the final layout, is given in the table below beside release 1.0's (run
P10).

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0, run P10 (mW)
     - Run G01 (mW)
     - This run (mW)
   * - Clock network
     - 21.256
     - 11.973
     - 12.463
   * - Sequential
     - 16.514
     - 7.364
     - 7.368
   * - Macros
     - 5.763
     - 5.757
     - 5.757
   * - Pads
     - 3.571
     - 3.573
     - 3.573
   * - Combinational
     - 1.504
     - 1.461
     - 1.464
   * - Total
     - 48.609
     - 30.127
     - 30.625

The total is 37.0% below release 1.0's and 5.8 mW under the goal of
36.4 mW. The clock network rose by 0.49 mW over run G01, since the gates
are cloned more finely (335 cells against 251) and their own tree is
larger (58 cells against 39).

By ``scripts/power_groups.py``, the clock network holds 5.396 mW in 268
ungated leaf buffers, 4.374 mW in the 189 buffers above them, 0.598 mW in
149 dummy loads, 1.408 mW in the gates' own tree of 58 cells, 0.627 mW in
335 gates and 0.060 mW in 665 gated leaf buffers. The 1,956 flops of the
gating groups take 0.168 mW, against 8.841 mW in release 1.0.

5. Sign-off
===========

``signoff run signoff/mayfly_tsi.toml -j 8 --record``, inside ``make
signoff``, 22:41 to 23:50:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed      (19217 of the 62000 cells planned)
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    27 of 27 items passed
   PASS  bench        13 of 13 items passed
   PASS  grid         11 of 11 items passed
   PASS  lvs          23 of 23 items passed
   PASS  routing      5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          31 of 31 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=20919 cell_area_um2=4.8542e+05 wire_length_um=1.7146e+06
     power_mw=30.625 setup_slack_ns=0.18769 hold_slack_ns=0.045505
   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of its report are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst
     - +0.188 ns in func and mbist at slow (``host_addr[6]`` to
       ``u_regs.returned[8]``); +0.291 ns in shift (``spi_miso``'s port
       budget)
   * - Hold slack, worst
     - +0.046 ns at fast (``u_dm_b3.u_sram/A_ADDR[6]``), +0.069 ns at slow
   * - Clock slew at the register pins
     - 112.8 ps at typical, 0 of 3,823 pins over 150 ps
   * - Static IR drop at the workload
     - 0.362% (4.34 mV) on VDD, 0.340% (4.08 mV) on VSS, limit 1.6%
   * - Workload power at typical
     - 30.625 mW (goal at most 36.4 mW)
   * - Coverage
     - lines 99.72% (1,774 of 1,779), branches 99.48% (764 of 768)
   * - Mutants
     - 26 of 30 (3 more equivalent), 16 of 20 in control logic (2 more
       equivalent), the survivors of ``doc/verification.rst``
   * - DRC
     - clean on 863 rules, apart from the 845 bond-pad markers that
       sign-off does not count
   * - Synthesized cells, cell area, wire length
     - 20,919, 485,420 um2, 1,714,600 um

The clock gates' enable pins are timed by the gate cell's own setup and
hold arcs inside the setup and hold items of every mode and corner; in
shift at slow the worst setup path ends on a gate's enable pin
(``rst_n`` to ``u_sts_ptr.g_path[2].u_gate_path.u_cell_copy1/GATE``,
+2.628 ns).

5.1 Release bars
----------------

With ``signoff/pending`` empty, ``make signoff`` ran the release bars
after the recorded sign-off had passed, 23:49 to 00:32, with their own
output folder.

.. code-block:: text

   signoff run signoff/mayfly_tsi.toml -j 8 --release --out build/signoff/mayfly_tsi_release
   PASS  record       16 of 16 items passed
   figures: synth_cells=20919 cell_area_um2=4.8542e+05 wire_length_um=1.7146e+06
     power_mw=30.625 setup_slack_ns=0.18769 hold_slack_ns=0.045505
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded figures are committed in ``runs/signoff.csv``; the rows of
release 1.0's ECO level stay as that release wrote them.

5.2 Hand-off
------------

``make handoff``, the last step of ``make signoff``, built the views from
the final database: 18 files listed in ``SHA256SUMS``, the committed
pinout equal to the layout's, and on the final netlist ``SCAN SHIFT
PASS``, ``MBIST SIM PASS, clean memories`` and ``MBIST SIM PASS, stuck
cell, failure expected``. ``make signoff`` ended with status 0 at 00:37.

6. Ten worst endpoints
======================

From ``make report-endpoints`` on the final layout, the first lines of
each report; ``func`` and ``mbist`` give the same lines.

.. code-block:: text

   setup func slow
        0.188  register     host_addr[6] -> u_regs.returned[8]
        0.201  register     host_addr[2] -> u_regs.host_rdata[1]
        0.300  register     u_mbist.pipe_expect[2] -> bist_fail_macro[0]
        0.308  register     u_vt_ptr.vt_byte[6] -> u_frm_ctx.din_q[2]
   hold func fast
        0.046  SRAM input   u_dm_b3.addr_q[6] -> u_dm_b3.u_sram/A_ADDR[6]
        0.052  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[16].entry_q[4]
   hold func slow
        0.069  SRAM input   u_dm_a3.addr_q[0] -> u_dm_a3.u_sram/A_ADDR[0]
   setup shift slow
        0.291  port budget  spi_miso
        1.337  port budget  alarm_los
   hold shift fast
        0.046  SRAM input   u_dm_b3.addr_q[6] -> u_dm_b3.u_sram/A_ADDR[6]
   ports rx      shift fast: setup 10.074 ns hold 1.186 ns
   ports spi_in  func fast:  setup 7.892 ns hold 0.166 ns

The worst setup paths are the host's register reads, from the SPI
bridge's address into the read mux of ``regs``, whose capture flops are
gated. The worst hold endpoints are SRAM address inputs, whose macros are
clocked ahead of their registers by design.

7. Repeatability
================

The databases of this run were compared by their MD5 sums with those of
two other builds at 8 threads in other build folders: run G02, which
built the clock tree to detailed routing from the same inputs, and a
second run of the three ECO rounds and the GDS from this run's routed and
extracted database (``final``), at commit 904b71c, which ran beside this
run's sign-off. They are given in the table below.

.. list-table::
   :header-rows: 1

   * - Database
     - This run
     - Run G02
     - Second ECO and GDS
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
     - -
   * - ``9_grt.odb``
     - c9475956
     - ddeebc16
     - -
   * - ``10_route.odb``
     - a837bff4
     - a837bff4
     - -
   * - ``final.odb``
     - 8c91e413
     - 8c91e413
     - copied from this run
   * - ``eco1.odb``, ``eco2.odb``
     - 76788f67, 30a32d22
     - -
     - 76788f67, 30a32d22
   * - ``eco.odb``
     - 91ac3143
     - -
     - 91ac3143
   * - ``eco.gds``, ``eco_merged.gds``
     - 3fd9b5a3, 8ab68a3e
     - -
     - 3fd9b5a3, 8ab68a3e

Every database and GDS is equal between builds except global routing's,
whose placement, guides and access points are equal and whose detailed
route is equal, but whose bytes are not (run G02, section 3). No single
build ran every stage twice from synthesis to GDS; the chain is covered
by two overlapping pairs that meet at ``final.odb``.

8. Not run
==========

- No tag marks the release.
- Shift power was not analysed; sign-off's power check runs the
  functional workload.
- The lockstep comparison with release 1.0 runs on RTL; the final
  netlist is simulated by sign-off's gate simulation and by the project's
  scan, reset and MBIST simulations, not in lockstep.
- The bench is locked for this release, so the control-logic mutants (16
  of 20 against release 1.0's 19 of 20) and branch coverage (99.48%
  against 99.74%) could not be raised by a test; the survivors and their
  reasons are in ``doc/verification.rst``.
- The cause of global routing's unequal bytes between builds was not
  found.
- The design has 20,919 synthesized cells as sign-off counts them,
  below the plan's 31,000, as release 1.0 had.
