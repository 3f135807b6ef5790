==================================================
V16 Release 1.3 run
==================================================

Run V16 builds release 1.3 from committed files alone, with one ``make
signoff`` in a fresh clone of commit 1b25a0b whose ``build/`` is a link
to an empty folder, at the flow's pinned thread counts (8 for the base
layout, 6 for the rehearsal, 6 jobs for the sign-off). Against run V15
(``v15_release.rst``) the commit registers the tributary read's in-use
term with the read select, leaves a gate tree that trails the register
trees by less than 0.15 ns at the clock-tree stage as it is, and makes
the endpoint report fail on any error line of its sessions.

``make signoff`` fails. Three items fail, each listed below with its
line; release 1.3 is not signed off by this run.

.. code-block:: text

   eco_route_held: FAIL, the router left 1 violations (build/eco_rehearsal/reports/rehearsal_route_drc.rpt)
   eco-rehearsal: FAIL
   FAIL  clk_core gated registers at slow: one 0.377 ns from the clock's mean, at most 0.300
   FAIL  u_core.u_dm_a0.u_sram 0.487 ns ahead of its registers at slow, planned 0.50 to 0.90
   FAIL  u_core.u_dm_b3.u_sram 0.475 ns ahead of its registers at slow, planned 0.50 to 0.90
   FAIL  3 clock checks
   FAIL  crossings    25 of 27 items passed, 104 s
           fail unlisted/func: 7 crossings with no [[crossing]] entry: u_core.u_spi_if.host_addr_next[6] (clk_spi) to u_core.u_regs.read_trib_in_use (clk_core). ...

What the run closed: the shift-mode budget of ``spi_miso`` (+0.188 ns,
V15 -0.038 ns) and sign-off's ``slack`` (63 of 63); the host read out of
the ten worst setup endpoints at slow (section 7).

1. How it ran
=============

- The clone was made at commit 1b25a0b; ``make signoff`` started at
  12:29:25 UTC on 2026-12-23 and was the only ``make`` call in the clone.
- It shared the machine with CI's run of the same commit until 13:00, and
  from 15:29 with run V17 (section 9).
- Stage times of the base layout, in seconds, from the flow's own
  timers: floorplan 8, scan insertion 2, power grid 20, global placement
  129, spares 3, detailed placement 31, clock tree 494, shift hold 43,
  SRAM slew 27, global route 557, detailed route 2,120, finish 43, ECO
  rounds 1,356, 1,082 and 603 with extractions of 36, 30 and 32, GDS
  merge 9, Activ and GatPoly fill 73, metal fill 222. The merged GDS was
  written at 14:20:57, and the sums at 14:26:05.

2. Base and sums
================

.. code-block:: text

   6b95ac9cf6e5716ffec8cafc32f9eb27b4f62b644b55cea9c9deea1035fb311e  build/mayfly_tsi/eco.odb
   53799e46a40a72bb75db82a3e9b21d260cb4cda4a73e8ffe0b56dfec6d105e0c  build/mayfly_tsi/eco_merged.gds

Global routing's database is not among them, for the reason given in
run V15's record. MD5 of the stage databases, for comparison with later
builds: ``synth.v`` 295bfd5b, ``7b_stitch.odb`` b55545b7, ``8_cts.odb``
f983ac23, ``9_grt.odb`` 8baa9c7d, ``10_route.odb`` 16c5c8b6,
``final.odb`` 44a6fa8d, ``eco1.odb`` 19dce241, ``eco2.odb`` 672a49ab,
``eco.odb`` d17de9d1, ``eco.gds`` 51b75410.

3. Spares and their blockages
=============================

106 groups, 2,544 members FIRM at their recorded places, 1,272 unused
outputs under 5,724 Metal2 blockage boxes, as in run V15.

4. ECO rehearsal
================

The rehearsal checked the base against its sums, chose the same eight
groups as run V15 (``spare_06_04`` and ``spare_06_07`` a few microns
apart from V15's places), lifted 216 blockage boxes over the 48 new pins,
held 26,898 nets as special wiring and released none. The router then
left one marker after 35 passes, and the change step failed:

.. code-block:: text

   violation type: Short
     srcs: net:eco_rehearsal_spare_06_04_nor net:spare_06_04_tie3_lo
     bbox = (1151.3950, 870.9800) - (1151.5950, 871.1800) on Layer Metal2

Both nets are edited nets: the change moves input A of
``spare_06_04_nor1`` from its tie net ``spare_06_04_tie3_lo`` to the taken
NOR's output, and the tie net keeps input B. The short lies on pin A. The
untaken cell's own output ``Y`` keeps its Metal2 blockage, which leaves
only the small windows round A and B, so the new net at A and the tie
net at B had no room to pass each other.

Mended in commit c382c7e: the ECO flow lifts the blockages over the
unused outputs of every cell whose input the change connects while the
edited nets are routed, and makes them again afterwards. The same
rehearsal with that flow on this run's base (a scratch folder whose
``build/mayfly_tsi`` links to this run's files, 342 s):

.. code-block:: text

   Spare output blockages lifted: 216 over 48 new pins; new pins without a blockage: 0
   Spare output blockages lifted beside the loads' inputs: 216 on 48 load cells
   Nets held as special wiring: 26898, with 395173 shapes; new pins 48 with 144 shapes; released 0
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco_wires: 96 nets, 1197.5 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4
   check_eco_nets: PASS, 26996 nets compared, 96 edited, 0 released over new pins (0 clock), every other net unchanged
   eco-rehearsal: 0 nets released over new pins, 0 new pins without a blockage
   BASE XOR PASS: 20 base layers equal
   eco-rehearsal: PASS

``check_spare_access.py`` on that rehearsal's database: ``PASS, 1176
unused spare outputs free, 1264 tie nets whole``. This is the mended
flow on this run's base, not a release run; run V17 (section 9) runs it
inside ``make signoff``.

5. Project checks
=================

.. code-block:: text

   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 52.9% (cells 411094 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   ok    utilization 56.9%, at most 70.0%
   ok    decap in 71.0% of the empty row sites, at least 60.0% required
   clk_core  all      slow     3533    2.437    2.146    2.814    0.668    0.377
   clk_core  ungated  slow     1441    2.345    2.146    2.533    0.388    0.291
   clk_core  gated    slow     2092    2.500    2.207    2.814    0.607    0.377
   FAIL  clk_core gated registers at slow: one 0.377 ns from the clock's mean, at most 0.300
   Clock-pin slew at typical: 4434 pins, worst 0.113 ns at u_core.u_dm_b1.ren_q$_DFF_PN0_/CLK, 0 over 0.150 ns
   FAIL  u_core.u_dm_a0.u_sram 0.487 ns ahead of its registers at slow, planned 0.50 to 0.90
   FAIL  u_core.u_dm_b3.u_sram 0.475 ns ahead of its registers at slow, planned 0.50 to 0.90
   FAIL  3 clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    spares placed: 2544 group members FIRM at their recorded place and orientation
   ok    spares reach: 106 of 106 groups hold every kind, farthest cell 135.1 um from the farthest unused spare of its best group (place10556, spare_04_01), at most 150 um
   ok    spares: 1272 of 1272 unused, 29618 um2 with their tie cells, 6.33% of cell area 467711 um2 (at least 2.0%)
   check_spare_access: PASS, 1272 unused spare outputs free, 1272 tie nets whole, on build/mayfly_tsi/eco.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.735 mW at typical, 25.0 MHz (clock 4.634, sequential 8.224, combinational 2.492, macro 4.628, pad 11.756 mW), 100.00% of 26986 nets annotated: ok
   compare-1.0: 9 of 9 runs passed

6. Clock tree
=============

The clock-tree stage balanced the gated registers' mean on estimated
wires and stopped within its tolerance, so the new rule for a trailing
gate tree did not act in this run:

.. code-block:: text

   Gated registers 0.459 ns ahead of the ungated ones, step 0
   Gated registers 0.157 ns ahead of the ungated ones, step 1
   Gated registers 0.111 ns ahead of the ungated ones, step 2
   Gated registers 0.010 ns ahead of the ungated ones, step 3
   ungated  registers at slow: 1441, mean 2.381 ns, min 2.225, max 2.609
   gated    registers at slow: 2092, mean 2.370 ns, min 2.122, max 2.572

The whole tree arrives at about release 1.1's time again (mean 2.437 ns
at slow; 1.1 2.288 ns, V15 2.792 ns), which gave ``spi_miso`` its margin
back. On the extracted layout the gate tree came 0.288 ns behind the
ungated registers, and the first repair round's trim could bring it only
to 0.145 ns, the last to 0.133 ns:

.. code-block:: text

   Gate tree 0.288 -> 0.177 ns behind the ungated registers: 1 cells from sg13g2_dlygate4sd1_1
   Gate tree 0.177 -> 0.147 ns behind the ungated registers: 1 cells from sg13g2_buf_4
   Gate tree 0.147 -> 0.145 ns behind the ungated registers: 52 cells from sg13g2_buf_8
   Gate tree 0.145 ns behind the ungated registers: no size step brings it nearer
   Gated registers 2.212 to 2.823 ns against a mean of 2.446 ns at slow, 14 cells resized

The routed gate tree lags its estimate by 0.17 to 0.30 ns in every build
read (1.1 0.172, D1 0.238, V15 0.227, V16 0.298 ns). The trim speeds the
gate tree by sizing the cells ahead of its root, and in V15 the
overshooting balance had left two slow delay cells there to size; in V16
there was one. Even at equal means the gated registers' own span (0.607
ns, V15 0.425 ns) would leave one register 0.33 ns from the mean.

The latest registers (2.77 to 2.81 ns, in ``sts_ptr``) hang under
``clkbuf_gates_l1_2``, whose output comes 0.715 ns after the gate root's.
The gate root (``sg13g2_buf_16``) stands beside the clock pad at the
core's north edge (1078, 1686 um) and drives all seven level-1 buffers on
one net, from 586 to 1531 um high; ``clkbuf_gates_l1_2`` is at (530, 987
um). The routed delay of that net's far ends is what the estimate misses.
Not tried in this run: a gate root at the middle of the level-1 buffers,
or a buffer for each level-1 branch, and an aim at the clock-tree stage
that allows for the routed lag.

Development build D2 (branch ``clock-gate-tree``, not in the main line)
tried two of these on commit 1b25a0b's RTL: the gate tree's top level
hangs from a buffer at the middle of its level-1 buffers, fed by the
root beside the pad, and the clock-tree stage aims the gated registers
0.20 ns ahead; macros stop at a lead under 0.80 ns. At the clock-tree
stage the gated registers came 0.156 ns ahead (span 2.078 to 2.369 ns
estimated, V16 2.122 to 2.572). After routing, the first repair round
found the gate tree 0.130 ns behind again (a routed lag of 0.286 ns) and
had no cell left to size ahead of the root; the gated registers spread
from 2.229 to 2.759 ns (V16 2.223 to 2.833). The top buffer narrowed the
gated spread; the aim did not cover the lag. D2 was read only to its
first repair round, and its clock check was not run.

Two of the fourteen macros lead their registers by less than the planned
0.50 ns: at the clock-tree stage they were brought to 0.670 and 0.654 ns
with two delay cells each, routing took about 0.2 ns off, and the trim
sized their leaf buffers up (0.471 to 0.489 and 0.446 to 0.458 ns in the
first round) and then found no size step that brought them nearer 0.70
ns: its chain has no step faster than ``sg13g2_dlygate4sd1_1`` for a
delay cell, and a larger buffer in place of the other delay cell did not
help.

7. Ten worst endpoints
======================

From ``make report-endpoints`` on the final database, func mode at slow,
with no error line in any of its six sessions:

.. code-block:: text

   0.481  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[0]$_DFF_PN0_/D
   0.673  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[59]$_DFF_PN0_/D
   0.701  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_bank.frame_code_q[0]$_DFFE_PN0P_/D
   0.737  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[58]$_DFF_PN0_/D
   0.751  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[41]$_DFF_PN0_/D
   0.753  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[40]$_DFF_PN0_/D
   0.757  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[54]$_DFF_PN0_/D
   0.757  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[57]$_DFF_PN0_/D
   0.762  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[52]$_DFF_PN0_/D
   0.771  register     clk_core u_core.u_frm_bank.last_code_q[2]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[51]$_DFF_PN0_/D

No host read path is among the ten. The worst class is the framer
bank's code register into the framer context memory's data register, at
+0.481 ns. The mbist mode gives the same list. In shift mode at slow:

.. code-block:: text

   setup shift slow: 10 worst endpoints
        0.188  port budget  clk_scan u_core.u_spi_if.spi_miso$_DFF_NP0_/Q -> spi_miso
        1.272  port budget           u_core.u_mbist.bist_done$_DFFE_PN0P_/Q -> bist_done

8. Sign-off
===========

The whole sign-off with ``--record`` ran beside the project checks:

.. code-block:: text

   FAIL  crossings    25 of 27 items passed, 104 s
   PASS  lock, design, size, structure, placement, antenna, equiv, parasitics,
         electrical, slack (63 of 63), corners, constrained, clocks, exceptions,
         sdc, routing, lvs, grid, bench, coverage, power, macros, gatesim, ir,
         drc, rtl, mutants, goals
   figures: bench_ds0_per_frame=2016 synth_cells=21160 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06 cell_area_um2=4.9733e+05 wire_length_um=1.6895e+06 power_mw=31.844 period_ns=8.5734 setup_slack_ns=0.18761 hold_slack_ns=0.04466 timed_endpoints=4242
   SIGNOFF FAIL mayfly_tsi (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

- Power at typical on the workload: 31.84 mW (goal 36.4): clock network
  13.53, sequential 7.51, macros 5.76, pads 3.58, combinational 1.46 mW
  (internal 22.69, switching 9.11, leakage 0.04); 100% of 95,197 pins
  annotated. Release 1.2 (run V14): 30.63 mW, clock network 12.46.
- IR drop: 0.391% (4.69 mV) on VDD, 0.384% (4.61 mV) on VSS, limit 1.6%.
- DRC: 3 of 3 items; 845 markers inside black boxes, where a bond pad
  meets its I/O cell, not counted by sign-off.
- Mutants: 26 of 30 over all modules, 20 of 20 in control logic; the
  survivors are those listed in ``doc/verification.rst``.

The crossing is the new in-use register, loaded from the SPI bridge's
held address under the same qualified load as the read select, whose
entry did not name it. Commit c382c7e adds it to that entry; sign-off's
``crossings`` on this run's netlist with the amended entry (``--only
lock,crossings``) passed. The release bars do not run after a failed
recorded sign-off, and the record's figures, written to the clone's
``runs/signoff.csv``, are not taken into the repository from a failing
run.

9. Run V17
==========

Run V17, one ``make signoff`` of commit c382c7e (the rehearsal's flow
and the crossing entry mended) in a fresh clone with an empty build
folder, started at 15:29:00. Its base layout has the same inputs as
V16's, so its clock checks are expected to fail the same way.

10. Not run or not read
=======================

- The release bars (not run after the failed recorded sign-off).
- The hand-off views (``make signoff`` runs them last).
