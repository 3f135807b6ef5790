==========================================
MAYFLY-TSI Runs
==========================================

Each row is one run of the flow that decided something. Slack is at the
slow corner with 5% OCV and 250 ps of setup uncertainty, hold at the worst
corner that the run looked at. Figures of runs before routing use
estimated parasitics. A dash marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - P01
     - global placement, 1,540 um core
     - -32.9
     - -
     - -
     - -
     - -
     - 1,137,346
     - -
   * - P02
     - detailed placement, 1,465 um core
     - +0.391
     - 0
     - -0.706 (ideal clocks)
     - -
     - -
     - 1,165,306
     - 26,770
   * - B02
     - detailed route
     - +0.089 (flow's extraction)
     - 0
     - +0.050 (fast)
     - 0
     - 0 router violations
     - -
     - -
   * - B03
     - merged GDS, full sign-off
     - -23.79 (scan-in, since bounded); -0.283 functional
     - -
     - -0.041 (shift, fast)
     - 0
     - 14,182 counted
     - 484,740 cells
     - -
   * - B04
     - merged GDS of commit 6d2c111, full sign-off
     - +0.046 (flow's extraction)
     - 0
     - -0.090 (flow's extraction)
     - 0
     - 0 router violations
     - 1,215,098
     - 29,153 after repair at global route
   * - B05
     - ECO on the routed database of B04
     - -0.208
     - -0.41
     - -0.020 (shift, fast)
     - 0
     - 0 router violations
     - -
     - -
   * - B06
     - second ECO, with repair after hold and antenna rounds
     - -0.208
     - -0.41
     - -0.020 (shift, fast)
     - 0
     - 0 router violations, antenna clean
     - -
     - -
   * - B05 DRC
     - GDS of B04 with the corrected fill
     - -
     - -
     - -
     - -
     - 0 counted (845 bond-pad markers not counted)
     - -
     - -
   * - B07
     - frozen RTL on the 1,472 um core, finished layout
     - +0.032 (sign-off's timing)
     - 0
     - -0.290 (shift, slow, 41 endpoints)
     - 0
     - 0 router violations
     - 1,217,675
     - -
   * - B08
     - three ECO rounds on B07, merged GDS, whole sign-off
     - +0.042
     - 0
     - -0.040 (shift, slow, 2 endpoints)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,218,734
     - 26,766 logic cells
   * - E01
     - metal-only LOMF ECO on the database of B08
     - +5.874 on the ECO path
     - -
     - +0.560 on the ECO path (fast)
     - 0
     - 0 router violations
     - -
     - 0 added, moved or resized
   * - B09
     - rebuilt from synthesis with the closure fixes, three ECO rounds, first whole sign-off
     - +0.109
     - 0
     - +0.063 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,231,791
     - 27,077 logic cells; first sign-off failed clocks on 2 pins, the
       repaired layout's passed (SIGNOFF PASS)
   * - E02
     - metal-only LOMF ECO on the database of B09, whole sign-off
     - +0.090
     - 0
     - +0.063 (fast)
     - 0
     - 0 counted; 1 open net (alarm_lomf_core)
     - 1,231,838
     - 0 added, moved or resized
   * - E03
     - metal-only LOMF ECO on the database of B09, pad net left as frozen, changed nets below Metal5; whole sign-off
     - +0.107
     - 0
     - +0.063 (fast)
     - 0
     - 0 counted (SIGNOFF PASS, 31 checks)
     - -
     - 0 added, moved or resized
   * - C01
     - both levels from an empty build folder, project checks, both whole sign-offs with record and release bars
     - +0.147 (frozen), +0.124 (ECO)
     - 0
     - +0.053 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,231,807
     - 122,935 instances; SIGNOFF PASS on both levels
   * - P10
     - power check alone on release 1.0's database of run C01
     - -
     - -
     - -
     - -
     - -
     - -
     - 48.61 mW at typical, grouped by unit and gating group
   * - D01
     - scan stitching and clock tree of run C01 repeated four times; GDS of C01 twice
     - -
     - -
     - -
     - -
     - -
     - -
     - 7b_stitch, 8_cts and GDS equal between runs after the fix
   * - K01
     - lockstep comparison with release 1.0 on the eight bench runs
     - -
     - -
     - -
     - -
     - -
     - -
     - 8 of 8 pass on the gated RTL; fails on two wrong gates
   * - G01
     - release 1.1 from synthesis to GDS, project checks, whole sign-off
     - +0.138 (func), +0.053 (shift port)
     - 0
     - +0.042 (shift, fast)
     - 0
     - 0
     - 1,211,279
     - 122,548 instances, 251 clock gates; 30.13 mW; SIGNOFF FAIL on crossings (names, since fixed) and record; project clock check failed
   * - G02
     - gate tree of commit b029781 from the clock tree to detailed routing; ECO sizing of the gates' feed buffers tried in a probe
     - +0.386 (global route)
     - 0
     - +0.042 (global route)
     - 0
     - 0
     - -
     - gated spread 0.569 ns before the ECO, 0.259 ns from the mean with the feed buffers sized
   * - V11
     - release 1.1 from an empty build folder: layout, project checks, comparison, whole sign-off with record and release bars, hand-off
     - +0.188 (func), +0.291 (shift port)
     - 0
     - +0.046 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,215,488
     - 122,479 instances, 335 clock gates; 30.62 mW; SIGNOFF PASS (29 checks) with record; SIGNOFF PASS (30 checks) with the release bars; hand-off views
   * - E04
     - alarm-clear ECO of release 1.2 on run V11's layout: 12 spares, 36 nets on Metal1 to Metal4, GDS, XOR, project checks, whole sign-off of the ECO level
     - +0.161
     - 0
     - +0.046 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - -
     - 122,479 instances unchanged; SIGNOFF PASS (30 checks); base-layer XOR empty
   * - V12
     - release 1.2 from an empty build folder: 1.1's layout, its sums, the alarm-clear ECO, project checks on the ECO, both comparisons, both levels' whole sign-off with record and release bars, hand-off
     - +0.161 (ECO level), +0.188 (1.1 level)
     - 0
     - +0.046 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,215,488
     - 122,479 instances unchanged; SIGNOFF PASS on both levels (29 and 30 checks) with record and (30 and 31) with the release bars; XOR empty; 17 nets outside the edit rerouted in part
   * - E06
     - alarm-clear ECO on a copy of run V12's base with every other net held fixed; sign-off of the ECO level
     - +0.160 (flow)
     - 0
     - +0.046 (flow)
     - 0
     - 7 Metal2 shorts and 1 M2.b spacing, unreported by the router
     - -
     - routing, LVS and DRC fail; no net outside the edit moved
   * - E07
     - alarm-clear ECO on a copy of run V12's base with the 40 pad and port nets held; sign-off of the ECO level
     - +0.166
     - 0
     - +0.045 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - -
     - no pad net changed; 16 other nets rerouted in part; SIGNOFF PASS (30 checks), release bars (31)
   * - V13
     - release run of the E07 flow (commit 4704f29) from an empty build folder: 1.1's layout, its sums, the ECO with the pad and port nets held, project checks, both comparisons, both levels' sign-off with record and release bars, hand-off
     - +0.166 (ECO level), +0.188 (1.1 level)
     - 0
     - +0.045 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,215,488
     - layout equal to E07's; SIGNOFF PASS on both levels (29 and 30 checks) and release bars (30 and 31); 16 nets outside the edit rerouted in part
   * - E08
     - alarm-clear ECO on a copy of run V12's base with every other net held as special wiring and the 8 nets over new pins released; sign-off of the ECO level
     - +0.162
     - 0
     - +0.046 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - -
     - ECO step 75 s; no pad net and no unreleased net changed, 6 released nets rerouted in part; SIGNOFF PASS (30 checks)
   * - V14
     - release 1.2 from an empty build folder (commit 98783c2): 1.1's layout, its sums, the ECO with every other net held, project checks, both comparisons, both levels' sign-off with record and release bars, hand-off
     - +0.162 (ECO level), +0.188 (1.1 level)
     - 0
     - +0.046 (fast)
     - 0
     - 0 counted (845 bond-pad markers not counted)
     - 1,215,488
     - layout equal to E08's; SIGNOFF PASS on both levels (29 and 30 checks) and release bars (30 and 31); 6 released nets outside the edit rerouted in part
   * - D1
     - release 1.3's development build (commit b40bbcb): spare blockages by bounding box with Via1, by pin shape with Via1, and by pin shape on Metal2 clear of the cell's own inputs; access check and host read on the routed layout
     - +0.181 (final.odb, before the repair rounds)
     - -
     - -
     - -
     - -
     - -
     - third blockage routed clean; the first two kept tie nets from their pins; host read through cfg_tu12 still worst, mended by a CONTROL copy; stopped in its repair rounds
   * - V15
     - release 1.3 from an empty build folder (commit 64f7d42): layout, base sums, ECO rehearsal, project checks, gate-level simulations, shift power, comparison with 1.0, sign-off with record and release bars, hand-off
     - +0.729 (func, project report); -0.038 (shift, spi_miso port budget)
     - -0.038 (shift, 1 endpoint)
     - sign-off not read
     - -
     - sign-off not read
     - -
     - rehearsal PASS (0 nets released, base-layer XOR empty); spare reach 135.0 um, access check PASS; sign-off FAIL on slack (1 of 63 items: shift output setup on spi_miso, -0.0377 ns); 18 other checks passed by the record's writing
   * - V16
     - release 1.3 from an empty build folder (commit 1b25a0b), as V15 with the tributary in-use term registered and the gate-balance rule
     - +0.481 (func, project report); +0.188 (shift, spi_miso)
     - 0
     - sign-off slack 63 of 63
     - -
     - routing 5 of 5
     - -
     - make signoff FAIL: rehearsal (1 short at an untaken spare's inputs, mended in c382c7e and passed on V16's base), crossings 25 of 27 (in-use register unlisted, mended in c382c7e), project clock check (gated register 0.377 ns from the mean, two SRAM leads under 0.50 ns); host read out of the ten worst
   * - D3
     - development build to the filled GDS (commit bb59b74's RTL, clock-tree stage and fill of 517bd5a), 6 threads
     - -
     - -
     - -
     - -
     - drc FAIL on M2Fil.h and M3Fil.h alone (kit's fill at batch distances)
     - -
     - gate tree 0.025 ns behind after routing (V16 0.288); clock check FAIL by 8 ps (0.308 ns, host read-data registers); SRAM leads 0.602 to 0.778 ns; kit's fill 1,312 s and 17.2 GB
   * - V18
     - release 1.3 from an empty build folder (commit e803ed4, bench of cfd8feb), with the pointer rule, assertion and fill mends; GDS filled again by hand with 63e8aae's fill, sign-off run again on it
     - +0.747 (func, project report); +0.053 (shift, spi_miso)
     - 0
     - +0.047 (fast, project report)
     - -
     - drc 3 of 3 on the refilled GDS
     - -
     - clock check PASS (0.253 ns, leads 0.590 to 0.835 ns); rehearsal FAIL (one Metal2 spacing violation beside an untaken spare's input); whole sign-off SIGNOFF PASS (29) and release bars SIGNOFF PASS (30) on the refilled GDS; compare-1.0 10 of 11 (reference mended in 7f148aa)

   * - V19
     - release 1.3 from an empty build folder (commit 34484b0, fast-forwarded in synthesis to bf7c9ad), core ring 5.0 um apart for TM2.bR; one ``make signoff``, nothing by hand
     - +0.747 (func, project report); +0.053 (shift, spi_miso)
     - 0
     - +0.047 (fast)
     - -
     - drc 3 of 3; TM2.bR 0 markers (make check-tm2-space after make signoff)
     - -
     - whole sign-off SIGNOFF PASS (29) inside make signoff; release bars SIGNOFF PASS (30), record 16 of 16; rehearsal FAIL (the same Metal2 spacing violation as V18); project checks and compare-1.0 11 of 11 pass; figures as V18's but setup 0.05312 ns and IR 0.359% on VDD

The records are ``p01_first_placement.rst``, ``p02_placement.rst``,
``b01_clock_tree.rst``, ``b02_first_route.rst``, ``b03_first_signoff.rst``,
``b04_rebuild.rst``, ``b05_eco.rst``, ``b07_rebuild.rst``,
``b08_eco_signoff.rst``, ``e01_lomf_eco.rst``, ``r01_spare_tie_net.rst`` and
``b09_closure.rst``, ``e02_lomf_eco.rst``, ``v10_release.rst``,
``e03_lomf_eco.rst``, ``c01_clean_signoff.rst``, ``p10_power_1_0.rst``,
``d01_repeatable_layout.rst``, ``k01_compare.rst``,
``g01_first_gated_pass.rst``, ``g02_gated_tree.rst``,
``v11_release.rst``, ``e04_clear_eco.rst``, ``v12_release.rst``,
``e06_held_nets.rst`` (runs E06 and E07), ``v13_release.rst``,
``e08_released_nets.rst``, ``v14_release.rst``, ``d1_spare_blockages.rst``,
``v15_release.rst``, ``v16_release.rst`` (with run V17),
``d3_gate_lead_fill.rst``, ``v18_release.rst`` and ``v19_release.rst``.
