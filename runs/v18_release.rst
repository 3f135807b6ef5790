===========================================================
Run V18: Release 1.3 with the Pointer, Reset and Fill Mends
===========================================================

Run V18 laid out the main line with three mends: the pointer
interpreters accept a consistent new value at its third word even where
it reads as an increment or decrement (specification, section 3.2), the
framer bank's and the connection controller's assertions no longer look
back across a reset shorter than one core cycle, and the merged GDS takes
the kit's own fill. It also carries the clock-tree stage's gate tree lead
(runs V16 and D3). It is one ``make signoff`` in a fresh clone with an
empty build folder, with two steps by hand that section 1 states.

1. How it ran
=============

- The clone was made at commit e803ed4, and ``make signoff`` started at
  03:43:49 UTC on 2026-12-24, at 8 threads.
- At 04:23:33, while detailed routing ran, the clone was fast-forwarded
  to commit cfd8feb, which changes only the testbench (the NDF majority
  cases of ``false_pointer``) and the verification document. No layout
  stage reads either, and every stage's stamp is taken from its inputs'
  content.
- The base was written at 05:12 with the kit's ``filler.py`` at its batch
  defaults. Development build D3 then showed that fill under the 25%
  Metal2 and Metal3 window density in the core
  (``runs/d3_gate_lead_fill.rst``), so at 05:20:08 the whole sign-off
  that ``make signoff`` had started ten minutes before was stopped (its
  release bars with it). The rest of ``make signoff`` ran to its end and
  exited with status 2 at 05:36.
- The GDS was filled again from V18's own merged GDS with
  ``flow/kit_fill.py`` of commit 63e8aae (the kit's macros, Metal2 and
  Metal3 distances 0.6 um), and the whole sign-off and the release bars
  were run by hand with the recipe's own commands (section 7).
- Stage times in seconds, from the flow's timers: floorplan 3, scan 1,
  power grid 7, global placement 98, spares 2, detailed placement 19,
  clock tree 162, shift hold 20, SRAM slew 18, global route 319, detailed
  route 1,752, finish 35, repair rounds 526, 420 and 462 with
  extractions of 28 and 22, GDS merge 6, the kit's fill at batch
  defaults 1,340.

2. Base and sums
================

.. code-block:: text

   7d529ebc985c8193cedc37ee8af6c748b8ce35432de84f904fd5f1a8be40769b  build/mayfly_tsi/eco.odb
   b05563ab342d637e520d2a0200bb43fd5edd4d16f2b398e3b20a1a30b1f178b9  build/mayfly_tsi/eco_merged.gds

The merged GDS carries no fill, so the sums hold for the layout that was
signed off. Global routing's database is left out, for the reason given
in run V15's record. MD5 of the stage databases, for comparison with
later builds: ``synth.v`` dc10b4cb, ``7b_stitch.odb`` cc515621,
``8_cts.odb`` 206430c7, ``9_grt.odb`` cefbd8ef, ``10_route.odb``
cd8cfe25, ``final.odb`` 34dfdbb8, ``eco1.odb`` 2547e3cf, ``eco2.odb``
a0a2c668, ``eco.odb`` abad5a41.

3. Clock tree
=============

The clock-tree stage balanced the trees with one delay cell ahead of the
gate root, and after the repair took it out for the gate tree's lead:

.. code-block:: text

   Gated registers 0.306 ns ahead of the ungated ones, step 0
   Gated registers -0.004 ns ahead of the ungated ones, step 1
   Gate tree lead -0.011 -> 0.296 ns: clkbuf_gate_root_delay011177 taken out
   Gate tree lead 0.296 ns at slow, aim 0.35 ns

Routing added 0.194 ns of lag, less than the 0.27 to 0.30 ns of runs D2,
D3 and V16, so the first repair round found the gate tree 0.102 ns
ahead and slowed it by sizing its root and top buffer down:

.. code-block:: text

   Gate tree -0.102 -> -0.064 ns behind the ungated registers: 1 cells from sg13g2_buf_16
   Gate tree -0.064 -> 0.055 ns behind the ungated registers: 1 cells from sg13g2_buf_8
   Gate tree 0.055 -> 0.053 ns behind the ungated registers: 51 cells from sg13g2_buf_8
   Gated registers 2.003 to 2.440 ns against a mean of 2.218 ns at slow, 5 cells resized

The project's clock check on the final database passed:

.. code-block:: text

   clk_core  all      slow     3533    2.221    1.969    2.443    0.474    0.253
   clk_core  ungated  slow     1441    2.186    1.969    2.428    0.460    0.253
   clk_core  gated    slow     2092    2.246    1.999    2.443    0.444    0.223
   Clock-pin slew at typical: 4390 pins, worst 0.090 ns at u_core.u_egr_if.g_entry[17].u_gate_entry.u_cell/CLK, 0 over 0.150 ns
   ok    clock checks

Every core register lies within 0.253 ns of the mean at slow (limit
0.30 ns; release 1.0 0.246 ns, 1.2 0.272 ns, V16 0.377 ns), and the
arrivals span 1.969 to 2.443 ns (1.0: 2.016 to 2.488 ns, 1.2: 2.016 to
2.498 ns). The macros lead their registers by 0.590 to 0.835 ns at slow
(plan 0.50 to 0.90 ns); the repair rounds resized none of their cells.

4. Project checks and simulations
=================================

Every project check but the rehearsal passed (lines from ``make
signoff``):

.. code-block:: text

   ok    utilization 52.9% (cells 411021 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 56.7%, at most 70.0%
   ok    decap in 70.9% of the empty row sites, at least 60.0% required
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    spares placed: 2544 group members FIRM at their recorded place and orientation
   ok    spares reach: 106 of 106 groups hold every kind, farthest cell 136.2 um from the farthest unused spare of its best group (_27301_, spare_03_02), at most 150 um
   ok    spares: 1272 of 1272 unused, 29618 um2 with their tie cells, 6.39% of cell area 463619 um2 (at least 2.0%)
   check_spare_access: PASS, 1272 unused spare outputs free, 1272 tie nets whole, on build/mayfly_tsi/eco.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.602 mW at typical, 25.0 MHz (clock 4.469, sequential 8.231, combinational 2.528, macro 4.620, pad 11.753 mW), 100.00% of 26734 nets annotated: ok

The lockstep comparison with release 1.0 passed 10 of 11 runs:
``short_reset`` stopped on the reference's own copy of the framer
bank's slot-order assertion (``ref_frm_bank.sv:262``), which had not
taken the main line's mend. Commit 7f148aa gives the reference the same
guard; section 8 gives the comparison's result on it. The hand-off views
were built and the pinout equals the layout's.

5. ECO rehearsal
================

The base matched its sums (``eco.odb: OK``, ``eco_merged.gds: OK``).
The rehearsal took one spare of each kind in the eight groups nearest the
four core corners and the four sides of the macro spine, 48 new pins, and
held the other 26,646 nets as special wiring, releasing none. The router
left one violation, and the flow stopped there, so the rehearsal FAILED
and failed ``make signoff``:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:eco_rehearsal_spare_06_07_nand net:u_core.u_dm_a2.dout\[2\]
       bbox = (1148.4050, 1317.0500) - (1148.5400, 1317.2200) on Layer Metal2
   eco_route_held: FAIL, the router left 1 violations (build/eco_rehearsal/reports/rehearsal_route_drc.rpt)

The edited net runs from ``spare_06_07_nand0/Y`` to ``spare_06_07_nand1/B``;
the base net is a held macro output wire beside the untaken NAND2's
input. The spares' blockages keep only their outputs free, so a base
wire may pass an untaken spare's inputs, and an edit that lands on such
an input can be left without a clean path. In run V16 the rehearsal
failed at an untaken spare's inputs as well (a short between two edited
nets). Not mended in this run.

6. Fill and design rules
========================

The base's GDS was filled at the kit's batch distances, as commit
e803ed4's flow does, in 1,340 s and 17.1 GB. Run D3 had shown that fill
failing M2Fil.h and M3Fil.h over the core, so the GDS was made again
from V18's own merged GDS (``eco_merged.gds``, the sum above) with
``flow/kit_fill.py`` of commit 63e8aae at 0.6 um on Metal2 and Metal3, in
1,443 s and 17.1 GB, and passed through ``flow/gds_dates.py``:

.. code-block:: text

   c975a0b44ce97a34473f58b947aa7047a887eee2366896ce7d3c08584605cbff  build/mayfly_tsi/eco.gds

The first GDS is kept in the build folder as
``fill06/eco_batch_defaults.gds``. ``make handoff`` then copied the new
GDS into the views, ran the scan and MBIST simulations again (both
passed) and wrote ``SHA256SUMS`` anew.

7. Sign-off
===========

The whole sign-off, ``signoff run signoff/mayfly_tsi.toml -j 6 --record``,
ran from 05:48:47 to 07:02 on the refilled GDS:

.. code-block:: text

   PASS  crossings    27 of 27 items passed, 76 s
   PASS  slack        63 of 63 items passed, 550 s
   PASS  lvs          23 of 23 items passed, 1542 s
   PASS  power        5 of 5 items passed, 2351 s
   PASS  ir           2 of 2 items passed, 2814 s
   PASS  bench        16 of 16 items passed, 2872 s
   PASS  coverage     3 of 3 items passed, 2929 s
   PASS  gatesim      22 of 22 items passed, 3161 s
   PASS  drc          3 of 3 items passed, 3306 s
   PASS  mutants      2 of 2 items passed, 4023 s
   figures: bench_ds0_per_frame=2016 synth_cells=21032 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06 cell_area_um2=4.9324e+05 wire_length_um=1.7071e+06 power_mw=31.403 period_ns=8.5734 setup_slack_ns=0.053149 hold_slack_ns=0.046941 timed_endpoints=42239 exceptions=25 excepted_endpoints=9116 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop is 0.358% on VDD and 0.357% on VSS (at most 1.6%). Mutants: 26
of 30 caught, 20 of 20 in control logic; the four survivors are the
scan-enable, SPI reset synchronizer and request synchronizer mutants
listed in the verification document. Coverage: 99.83% of lines, 99.61%
of branches, the same three branches uncovered as in release 1.2.

The release bars, ``signoff run signoff/mayfly_tsi.toml -j 6 --release
--out build/signoff/mayfly_tsi_release``, ran next with
``signoff/pending`` empty, from 07:02 to 07:54, beside a run of CI's test
command at low priority:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2252 s
   PASS  mutants      2 of 2 items passed, 3075 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` notes that the kit's extra rule decks were not run at the
release bars for a design of over 10,000 cells; the whole sign-off above
ran them. ``runs/signoff.csv`` holds the figures that the whole
sign-off recorded.

8. Lockstep comparison on the mended reference
==============================================

``make compare-1.0`` in a scratch clone of commit 7f148aa, which gives
the reference the main line's assertion guard, passed every run:

.. code-block:: text

   PASS  test=false_pointer   33.0 s  core_clk 1317123 line_clk 219538 spi_sclk 65264
   PASS  test=short_reset   12.5 s  core_clk 530844 line_clk 88481 spi_sclk 10184
   compare-1.0: 11 of 11 runs passed

Commit 5f1caf7 then makes the reference files its generator's output
again (``scripts/compare/make_reference.py`` applies
``compare/main_line.patch``), byte for byte equal to those of 7f148aa
but for one banner comment of ``ref_regs``.

9. Ten worst endpoints
======================

From ``make report-endpoints`` on the final database, func mode at slow.
No host read path is among them:

.. code-block:: text

   0.747  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[33]$_DFF_PN0_/D
   0.747  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[39]$_DFF_PN0_/D
   0.756  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[27]$_DFF_PN0_/D
   0.769  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[36]$_DFF_PN0_/D
   0.770  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[37]$_DFF_PN0_/D
   0.776  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[32]$_DFF_PN0_/D
   0.797  register     clk_core u_core.u_frm_ctx.rdata[40]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[29]$_DFF_PN0_/D
   0.821  register     clk_core u_core.u_cm0.rdata[12]$_DFF_PN0_/Q -> u_core.u_tsi_ctl.u_tsi_rd.lookup_trib[5]$_DFF_PN0_/D
   0.830  register     clk_core u_core.u_frm_bank.frm_status_trib[3]$_DFFE_PN0P_/Q -> u_core.u_tsi_ctl.g_flip[79].u_gate_flip.u_cell/GATE
   0.887  register     clk_core u_core.u_frm_bank.frm_status_trib[2]$_DFFE_PN0P_/Q -> u_core.u_tsi_ctl.g_flip[69].u_gate_flip.u_cell_copy2/GATE

In shift mode at slow, ``spi_miso``'s output budget is the worst at
+0.053 ns (V16 +0.188 ns); hold is worst at fast, +0.047 ns on a scan
path.

10. Power
=========

Workload power at typical, beside release 1.2 (run V14):

.. list-table::
   :header-rows: 1

   * - Part
     - V18 (mW)
     - 1.2 (mW)
   * - clock network
     - 13.11
     - 12.46
   * - sequential
     - 7.51
     - 7.37
   * - macros
     - 5.76
     - 5.76
   * - pads
     - 3.57
     - 3.57
   * - combinational
     - 1.46
     - 1.46
   * - total
     - 31.40
     - 30.63

The clock network's part was not split by kind of cell in this run.

11. Not run or not met
======================

- ``make signoff`` as one call did not pass: the rehearsal failed, and
  the comparison's reference stopped in ``short_reset``.
- The GDS and the sign-off were made again by hand (section 1). A
  ``make signoff`` at the landing commit, which would rebuild this layout
  from the clock-tree stage with the fill rule of commit 63e8aae, was not
  run.
- The rehearsal's edit was not routed to its end, so its
  ``check_eco_nets`` and base-layer XOR did not run.
