==================================================
B09 Closure of the frozen layout
==================================================

The whole layout was built again from an empty build folder, from
synthesis to the merged GDS, with the fixes below. Stages ran at 8
threads, scan stitching at 4. The build began at commit fe51d59 and each
stage ran again whenever the content of its inputs changed, so that the
stages match the flow of commit 8f32717. Where a flow file changed that a
finished stage reads but does not use (the Makefile rules in
``flow/backend.mk`` for the clock-tree stages, the electrical repair in
``flow/eco_sizing.tcl`` for the stages before the ECO, and the shift branch
of ``flow/eco.tcl`` for the first and second ECO rounds), the stage's
stamp was written again by hand and its output kept. Sign-off's figures of
the final layout are in the release record, V10.

1. Flow of the run
==================

The table gives setup and hold at each stage, in the functional mode
unless noted. Global routing ended with no overflow on any layer, and
detailed routing with 0 violations in 37 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold (ns)
     - Parasitics
   * - detailed placement
     - +0.481
     - -0.707
     - placement estimate, ideal clocks
   * - clock tree
     - +0.477
     - +0.009
     - placement estimate
   * - shift hold after the tree
     - -0.942 (shift)
     - +0.036 to +0.100 (shift)
     - placement estimate
   * - global route, before and after repair
     - -0.355, +0.297
     - -0.091, +0.022
     - global-route estimate
   * - finished layout
     - -0.641
     - +0.059
     - flow's extraction
   * - ECO round 1, functional
     - +0.109
     - +0.063
     - flow's extraction of its result
   * - ECO round 2, shift
     - -0.352 before, +0.345 after (shift)
     - no violation (shift)
     - extraction of round 1
   * - ECO round 3, functional
     - +0.109
     - +0.063
     - extraction of round 2, no change made

2. Scan-shift hold
==================

Run B08 missed hold in scan shift at the slow corner by 0.040 ns on two
endpoints, ``rx_data[0]`` into the SCD pin of ``u_frm_ctx.din_q[9]``. The
register trees start 0.6 ns late so that the SRAMs lead, and the scan
inputs are timed against ``clk_scan`` with a minimum input delay of 2 ns,
so a scan input reaches its first flop before the clock does. The
functional repair after the tree never sees these paths, and the ECO's
shift round left the two whose pad drives the SCD pin directly.

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.039746 ns, rx_data[0] to
        u_core.u_frm_ctx.din_q[9]$_DFF_PN0_/SCD; 2 of 11983 endpoints miss

The stage ``cts_shift`` now repairs hold on the shift constraints after
the tree, in a session of its own, with a margin of 0.10 ns, the
functional hold margin of 0.05 ns and the 0.05 ns by which routed shift
paths read worse than their estimate. A delay cell goes in front of any
endpoint that repair leaves (``flow/hold_cells.tcl``); on the B08 layout
this mended both misses, from -0.040 and -0.018 ns to +0.023 ns. In this
run repair added 124 hold buffers and no endpoint was left.

.. code-block:: text

   shift hold after the tree, before repair   slow +0.071  fast +0.036
   shift hold after the tree, after repair    slow +0.210  fast +0.100
   RSZ-0032 Inserted 124 hold buffers.
   Delay cells at remaining shift hold endpoints: 0

After routing, the ECO's shift round found no hold violation. It found
one setup miss instead: the scan-out flop of ``spi_miso`` drives its pad
through 0.17 pF, and the pad's delay grows with that slew. The round now
repairs shift setup by sizing before hold, which took ``spi_miso`` from
-0.352 ns to +0.345 ns with one flop sized up.

3. SRAM input slew
==================

Run B08 left ``u_dm_a1`` ``A_ADDR[5]`` at 0.625 ns of slew against the
macro's limit of 0.5952 ns at the slow corner. Synthesis had merged the
address registers of the data memories into one set that drove the eight
macros across the core, and its flop was already the largest scan flop.

Synthesis now keeps the address and control registers of each SRAM wrapper
apart (``flow/synth_keep.tcl``). This adds 90 flops, 3,818 in all, and
each macro's address pins are driven by registers of its own. Write data
and mask registers may still merge, since many of their bits are constant.

A stage of its own before global routing, ``sram_slew``, sizes the drivers
of SRAM inputs above 80% of the limit at the placement estimate, and puts
a buffer beside the macro where the driver has no larger size or drives
other cells too. Global routing sizes them again on its estimate, and each
functional ECO round sizes them on the extraction.

.. list-table::
   :header-rows: 1

   * - Point
     - Worst SRAM input slew at slow (ns)
     - Pins above 0.476 ns
   * - before routing, placement estimate, before and after
     - 0.527, 0.475
     - 30, 0
   * - global route, estimate
     - 0.532
     - 16, 8 after sizing
   * - finished layout, before the ECO
     - 0.590 (``u_dm_a0`` ``A_DIN[2]``)
     - 7
   * - after the ECO
     - 0.499 (``u_dm_b1`` ``A_DIN[0]``)
     - 2

The worst SRAM input slew of the final layout is 0.499 ns against the
limit of 0.5952 ns, 16% below it. The two pins above the aim of 80% are
``A_DIN[0]`` of ``u_dm_b0`` and ``u_dm_b1``, driven by the write-data
register ``u_dm_a0.din_q[0]`` that synthesis shares between the data
memories, at its largest size. The placement estimate read every input
under the aim, and routing added up to 0.1 ns.

4. Spare tie net
================

The cause and fix are in run R01. The rebuilt layout ties each spare cell
through a tie cell of its own, and the wire-order check found no split net
after any ECO round.

5. SRAM clock lead
==================

Run B08 clocked the north row 0.910 to 0.982 ns ahead of the registers
against the window of 0.5 to 0.9 ns. On that layout the routed register
trees arrived 0.105 ns later than the clock-tree stage estimated, while
the macros moved by -0.15 to +0.11 ns against that estimate. The table
gives the lead of each macro at the clock-tree stage's estimate and as
routed, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Macro
     - B08 estimate
     - B08 routed
     - B09 estimate
     - B09 routed
   * - ``u_frm_ctx``
     - 0.820
     - 0.808
     - 0.685
     - 0.734
   * - ``u_cm0``, ``u_cm1``
     - 0.799, 0.797
     - 0.733, 0.741
     - 0.660, 0.661
     - 0.629, 0.656
   * - ``u_dm_b0`` to ``u_dm_b3``
     - 0.778 to 0.878
     - 0.660 to 0.776
     - 0.727 to 0.733
     - 0.658 to 0.672
   * - ``u_dm_a0`` to ``u_dm_a3``
     - 0.828 to 0.832
     - 0.681 to 0.698
     - 0.682 to 0.689
     - 0.622 to 0.639
   * - ``u_cm2``, ``u_cm3``
     - 0.838, 0.835
     - 0.923, 0.910
     - 0.686, 0.688
     - 0.727, 0.728
   * - ``u_egr_ctx``
     - 0.872
     - 0.982
     - 0.724
     - 0.815

The clock-tree stage now aims each macro at 0.70 ns, the middle of the
window, in place of 0.80 ns. The first functional ECO round measures each
lead on the extracted layout and sizes the buffers and delay cells of a
macro's own clock path until it lies within 0.55 to 0.85 ns
(``flow/clock_trim.tcl``). On the B08 layout this brought the north row to
0.59 to 0.84 ns with five cells resized; in this run every macro was
already inside, and no cell was resized. Every macro leads by 0.622 to
0.815 ns, 0.677 ns on average. The register tree of ``clk_core`` has an
insertion delay of 2.242 ns at slow (2.017 to 2.486 ns) and 0.855 ns at
fast. The window itself was not changed.

6. Setup margin
===============

The finished layout missed setup by 0.641 ns on
``u_regs.cfg_tu12`` to ``u_regs.host_rdata[3]``. The o21ai_1 gate
``_25756_`` drove 0.196 pF over a route of 836 um, against 658 um between
its pins, at 2.90 ns of slew against a limit of 2.51 ns, where global
routing had estimated it within its limit. The ECO's electrical repair now
puts a strong buffer beside a gate that has no larger size, and the next
round's extraction sees the new net as routed. Round 1 buffered five such
outputs (three gates and two SRAM outputs), and setup came to +0.109 ns at
slow. The ten worst endpoints of each mode and corner are in the release
record.

7. Clock slew at two registers
==============================

The first whole sign-off of this layout (``signoff run
signoff/mayfly_tsi.toml -j 8 --record``, 72 minutes) passed 28 checks, DRC,
LVS, parasitics, electrical, slack, antenna, IR drop, power, equivalence,
gate simulation, mutants and coverage among them, and failed ``clocks`` on
two register clock pins at the typical corner.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 170.41 ps (at most 150),
        u_core.u_tsi_ctl.flip_unit[255]$_DFFE_PN0P_/CLK; 2 of 3820 pins over
   figures: setup_slack_ns=0.1086 hold_slack_ns=0.063287 power_mw=48.582
   SIGNOFF FAIL mayfly_tsi (not signed off): 28 passed; failed: clocks

Both registers hang on a branch net of the tree beside the buffers of the
next level. ``flip_unit[255]`` sits on ``clknet_7_64__leaf_core_clk_core_regs``,
whose ``sg13g2_buf_16`` at (1216, 1317) um drives four leaf buffers and the
flop some 730 um away through 0.25 pF, so the flop sees the net's far-end
slew, 0.204 ns at slow. ``u_frm_ctx.rdata[42]`` reads 0.193 ns the same
way. No other register clock pin is above 0.14 ns at slow.

The functional ECO rounds now give each register clock pin above 0.17 ns
at slow a ``sg13g2_buf_8`` of its own beside it, which stands in for the
leaf buffer that it lacks (``buffer_slow_clock_pins`` in
``flow/clock_trim.tcl``). The last functional round was run again from the
second round's database with this step, and it buffered exactly these two
pins.

.. code-block:: text

   Clock pin u_core.u_frm_ctx.rdata[42]$_DFF_PN0_/CLK at 0.193 ns: clkbuf_pin12687 beside it
   Clock pin u_core.u_tsi_ctl.flip_unit[255]$_DFFE_PN0P_/CLK at 0.204 ns: clkbuf_pin12688 beside it

8. Whole sign-off of the repaired layout
========================================

The whole sign-off of the database after the last ECO round (``signoff run
signoff/mayfly_tsi.toml -j 7 --record``, 80 minutes beside the alarm ECO's
run) passed every check that applies to the frozen level.

.. code-block:: text

   PASS  clocks       21 of 21; slew/func/typ_1p20V_25C: 64.158 ps (at most 150), 0 of 3820 pins over
   PASS  slack        63 of 63; setup/func/slow_1p08V_125C: 0.1087 ns, vt_ptr_event to pointer_count[0]
   PASS  electrical   slew, capacitance and fanout: 0 pins over at slow and typical
   PASS  parasitics   0 of 28095 loaded nets have no or partial parasitics, at every corner
   PASS  ir           VDD 0.57217 %, VSS 0.55575 % (at most 1.6)
   PASS  drc          863 KLayout rules and density; 845 bond-pad markers inside black boxes not counted
   PASS  mutants      26 of 30 (86.7%), control 19 of 20 (95%)
   PASS  coverage     lines 99.714 %, branches 99.736 %
   figures: setup_slack_ns=0.1087 hold_slack_ns=0.063253 power_mw=48.609 cell_area_um2=5.0177e+05
   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

