# MAYFLY-TSI

MAYFLY-TSI is a byte-synchronous VT1.5/TU-12 mapper with a 2016-channel
DS0 time-slot interchange. It takes one STS-3 or STM-1 telecom bus at
19.44 MHz, interprets the STS-1/AU-4 and VT1.5/TU-12 pointers, frames 84
DS1 (SF/ESF) or 63 E1 (CRC-4) tributaries, extracts their signaling,
switches all 2016 DS0 channels through two pages of data memory under a
connection memory written over SPI, and maps them onto a second telecom
bus with fixed pointers, regenerated framing and CRC, signaling and V5
BIP-2. It is one flat IHP SG13G2 chip with a 64-pad ring, a 116.64 MHz
core clock and 14 SRAM macros.

![Routed layout of release 1.3](doc/layout_routed.png)

The picture is the merged layout of release 1.3 without fill, from run
V19 at commit bf7c9ad, made by `make layout-image` inside `make signoff`.
The wiring of release 1.2's alarm-clear change on 1.1's layout, from run
V14 at commit 98783c2, is drawn below, 200 um around the alarm
registers, over the cells' diffusion and poly.

![Wiring of release 1.2's alarm-clear change](doc/layout_edit.png)

## Releases

The table gives each release with its commit and verdicts.

| Release | Commit | Whole sign-off | Release bars | Workload power, typical |
|---|---|---|---|---|
| 1.0, frozen layout with the alarm ECO | b328167 | SIGNOFF PASS on both levels (28 and 29 checks), run C01 | SIGNOFF PASS (29 and 30 checks) | 48.61 mW |
| 1.1, clock gating | 904b71c | SIGNOFF PASS, 29 passed, run V11 | SIGNOFF PASS, 30 passed, run V11 | 30.62 mW |
| 1.2, alarm-clear events, metal-only on 1.1 | 98783c2 | SIGNOFF PASS on both levels, `mayfly_tsi` 29 and `mayfly_tsi_clear` 30 passed, run V14 | SIGNOFF PASS on both levels (30 and 31 passed), run V14 | 30.63 mW |
| 1.3, new base layers with 1.2's change in the RTL, the pointer, reset and fill mends and the core ring at TM2.bR | bf7c9ad | run V19: SIGNOFF PASS, 29 passed, inside one `make signoff`, which failed on the ECO rehearsal | SIGNOFF PASS, 30 passed, record 16 of 16, run V19, inside the same `make signoff` | 31.40 mW (V19) |

Release 1.2 is the signed-off release while 1.3 is open. Releases 1.0,
1.1 and 1.2 are rebuilt from their commits, each in a clean checkout
with an empty `build/`:

    git checkout b328167 && make signoff    # release 1.0
    git checkout 904b71c && make signoff    # release 1.1
    git checkout 98783c2 && make signoff    # release 1.2

Release 1.0's run builds the frozen layout, the alarm ECO on it, both
sign-offs and the hand-off views; its ECO flow and patch are kept only at
that commit. Release 1.1's run builds its layout, its checks, its
sign-off with the release bars and its hand-off. Release 1.2's run
builds 1.1's layout, its recorded sums, the alarm-clear change on spare
cells and both levels' sign-off; its patch, ECO level and change flow
are kept at that commit. In the main line, `make signoff` builds release
1.3: its layout, the sums, the ECO rehearsal, the project's checks, the
sign-off and the hand-off. The figures for 1.3 below come from run V19
unless another run is named. The project's own Activ, GatPoly, Metal2
and Metal3 fill that the kit's fill replaced (`flow/gds_fill.py`) is
kept at commit bb59b74 and at the release commits above.

## Known issues

Misses that the sign-off did not show in a released layout or a release
run's layout, by the name of the item that shows them:

| Item | Releases | Figure | State |
|---|---|---|---|
| `mayfly_tsi:drc:rule/TM2.bR` (the kit's recommended TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um) | 1.0, 1.1, 1.2 and run V18's layout of 1.3 | 2 markers, the VDD and VSS rings 3.000 um apart along the whole south and north sides, at (1095.84, 345.38) and (1095.84, 1847.02) | missed in those layouts, which are not built again; met in the main line (5.0 um apart, 0 markers in run V19) |

The sign-off's `drc` runs the kit's deck with its recommended rules,
TM2.bR among them, but the kit's statement of TM2.bR gives no marker for
two wide lines side by side: its separation check is shielded
(KLayout's default), and the same statement with `transparent` finds
the pair. `make check-tm2-space` (`scripts/check_tm2_wide_space.py`)
measures the rule with shielding off, beside the sign-off.
The figures come from `scripts/check_tm2_wide_space.py` on the power
grid stage of commits bf3a5b7, b328167 and 98783c2, whose TopMetal2 is
the same box for box (`runs/v19_release.rst`, section 3).

## Release 1.3 status

Release 1.3 is a new base layout (plan section 15). The main line's
sources take release 1.2's alarm-clear change, so `ALARM_EVENT` bits 0 to
3 are set on the clear of their alarm as well as on its raise, and the
chip is built and signed off as one level again, `mayfly_tsi`. Ports,
pinout, outline, floorplan, macros, modes, clocks and budgets are
release 1.2's. The layout mends what the two metal changes showed:

- Spares ready for the next metal change. The spare groups stand on a
  120 um grid (106 groups; 82 on 1.1's 140 um grid), FIRM from their
  legalization on, and from global routing on every spare output carries
  a Metal2 blockage over its pin shapes, clear of the cell's own inputs,
  so that no base net runs within one Metal2 spacing of a spare's output
  (run D1, `runs/d1_spare_blockages.rst`). The ECO flow lifts the
  blockages over the pins that a change connects.
- The host register read. The read multiplexer of `regs` takes a one-hot
  select decoded from the SPI bridge's held address and registered at
  the edge that loads `host_addr`, reads `CONTROL` from a copy of its
  own beside it, and takes the tributary read's in-use term from a
  register loaded at the same edge. The read keeps its sample cycle
  (specification section 8.4).

Four faults found after runs V16 and V18 are mended in the same layout:

- Pointer interpretation. The STS-1/AU-4 and VT1.5/TU-12 pointer
  interpreters count every in-range word with normal NDF that differs
  from the active pointer toward the three consecutive equal words, also
  where it reads as an increment or decrement, and accept the third ahead
  of the justification (ITU-T G.707, section 8.1.7, rule 2; specification
  sections 3.2 and 3.9). Before, one false enabled NDF could leave a path
  on a wrong pointer that the true word never replaced. The bench run
  `false_pointer` fails on the old RTL.
- Assertions across a short reset. The framer bank's slot-order
  assertions and the connection controller's request spacing assertion
  wait until `rst_n` has been high at the five edges they look back
  over, so a legal `rst_n` pulse shorter than one core cycle no longer
  stops them (integration notes section 4.1). The synthesized design is
  unchanged. The bench run `short_reset` fails on the old RTL.
- Core ring. The VDD and VSS rings on TopMetal1 and TopMetal2 stand
  5.0 um apart (3.0 um since release 1.0), the kit's TM2.bR beside
  their 10 um width; the inner ring keeps its 6 um from the core.
- Fill. The merged GDS takes the kit's own fill macros, Activ and
  GatPoly, Metal1 to Metal5 and the top metals, in the order of the
  kit's `filler.py` (`flow/kit_fill.py`). The kit's metal fill runs with
  its distance between fill squares set to 0.6 um on Metal2 and Metal3,
  a value its own options dialog takes (down to 0.42 um); at its batch
  defaults of 1.5 and 2.0 um the core's 800 um windows stayed at 21.3
  to 24.5% against the 25% of M2Fil.h and M3Fil.h (run D3,
  `runs/d3_gate_lead_fill.rst`). The kit's fill takes about 24 minutes
  and 17 GB for each GDS, against about 5 minutes for the project's own
  Activ, GatPoly, Metal2 and Metal3 fill that it replaces.

The clock-tree stage now hangs the gate tree's top level from a buffer at
the middle of its level-1 buffers and, after the repair, takes delay
cells out ahead of the gate root until the gated registers lead by about
the lag that routing adds (aim 0.35 ns on estimated wires).

Run V19 (`runs/v19_release.rst`) is the latest release run: one `make
signoff` in a fresh clone with an empty build folder, started at commit
34484b0 and fast-forwarded during synthesis to bf7c9ad (the TM2.bR
check and the sign-off configuration as before 34484b0; no layout stage
reads either). Nothing was made again by hand. Its results:

- The whole sign-off with `--record`, inside `make signoff` on the
  base's own kit-filled GDS: SIGNOFF PASS, 29 checks passed (lock,
  design, size, structure, antenna, placement, equiv, crossings 27 of
  27, parasitics, electrical, corners, slack 63 of 63, lvs, constrained,
  clocks, sdc, exceptions, grid, power, routing, ir, bench, coverage,
  macros, gatesim, drc, rtl, mutants, goals). Setup +0.053 ns at slow in
  shift mode (`spi_miso`'s output budget) and +0.747 ns in function
  mode, hold +0.047 ns at fast, IR drop 0.359% on VDD and 0.357% on VSS,
  DRC clean with the kit's fill. Workload power 31.40 mW at typical
  (goal 36.4 mW): clock network 13.11, sequential 7.51, macros 5.76,
  pads 3.57, combinational 1.46 mW (1.2: 12.46, 7.37, 5.76, 3.57, 1.46
  mW). The release bars (`--release`) then passed inside the same `make
  signoff` with `signoff/pending` empty: SIGNOFF PASS, 30 checks, the
  record 16 of 16 (their `drc` leaves the kit's extra rules out, as at a
  release of over 10,000 cells).
- TM2.bR: `scripts/check_tm2_wide_space.py` on the signed-off GDS
  passes, 0 markers on 206 TopMetal2 polygons (by `make
  check-tm2-space` in the same clone after `make signoff` ended, since
  the running `make signoff` had read its recipe before the target was
  added). The same script gives the two markers of the known issue on
  the previous ring and fails.
- The project's checks: floorplan, utilization (56.7% routed), decap
  (70.9%), clocks (every core register within 0.253 ns of the mean at
  slow, arrivals 1.969 to 2.443 ns, SRAM leads 0.590 to 0.835 ns),
  routing layers, spares (reach 136.2 um, 6.39%, FIRM, outputs free)
  pass; scan shift through all 8 chains, four-state reset and MBIST pass
  on the final netlist; scan-shift power 31.60 mW at 25 MHz and typical;
  the lockstep comparison with release 1.0 passes 11 of 11 runs. These
  figures equal run V18's; of the sign-off's, only the setup slack
  (0.053149 to 0.05312 ns) and the IR drop on VDD (0.358 to 0.359%)
  differ.
- The host read is out of the ten worst setup endpoints at slow; the
  worst class is the framer context memory's read data into its write
  data register, +0.747 ns (`make report-endpoints`).
- Bench, mutants and coverage of the sign-off: every run passes (11
  runs), mutants 26 of 30 and 20 of 20 in control logic, coverage 99.83%
  of lines and 99.61% of branches (release 1.2's patched level: 26 of
  30, 19 of 20, 99.83%, 99.61%).

`make signoff` itself failed, on one item: the ECO rehearsal. The router
left one Metal2 spacing violation between an edited net and a held base
net (`u_core.u_dm_a2.dout[2]`) beside the input of an untaken spare
(`spare_06_07_nand1`), the same as in run V18. The spares' blockages
keep only their outputs free, so a base wire can pass an untaken
spare's input. Not mended.

Run V18 (`runs/v18_release.rst`), the release run before, passed the
whole sign-off and the release bars only after its GDS was filled again
and its sign-off run again by hand, and its layout has the ring of the
known issue.

Release 1.2 therefore stays the signed-off release: the release run as
one `make signoff` has not passed.

Open:

- A release run that passes as one `make signoff` from a clean
  checkout: V19 failed on the ECO rehearsal alone.
- The rehearsal's access to untaken spares' inputs (above), and its
  own-cell exemption, which rests on the router (run D1's layout failed
  with 2 Metal2 markers between held tie nets and edited nets).
- The rehearsal's sums cover the final database and merged GDS; the
  base's DEF and filled GDS, which it also reads, are not under them.
- `make check-tm2-space` has run after a `make signoff`, not yet inside
  one.
- No tag marks a release.

## Release 1.3 targets

Figures below are from run V19, at commit bf7c9ad, on its final
database (`build/mayfly_tsi/eco.odb`) and its kit-filled GDS, unless
another run is named.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Alarm-clear change in the main line | RTL, specification, interface, model, bench and reference carry it; one level | all carry it; `mayfly_tsi` alone | main line | met |
| Pointer rule 2 of ITU-T G.707, section 8.1.7 | true pointer back at its third word after a false NDF, data correct after | `false_pointer` passes; fails on the old RTL | V19 `bench` | met |
| Assertions hold after a legal short `rst_n` pulse | no assertion failure, traffic back | `short_reset` passes; fails on the old RTL | V19 `bench` | met |
| The kit's TM2.bR | 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um | 0 markers on 206 TopMetal2 polygons (V18 and releases 1.0 to 1.2: 2 markers, 3.000 um) | V19, `make check-tm2-space` after `make signoff` | met |
| Fill from the PDK | the kit's fill, DRC signed off on it | the kit's three fill macros, Metal2 and Metal3 distance 0.6 um by the kit's own option; `drc` 3 of 3, every density window met (run D3 at the batch distances: 5 windows under 25%) | V19 `drc` | met |
| Bench | every run passes | 11 of 11 runs | V19 `bench` | met |
| Lockstep comparison with release 1.0 and both alarm changes | every run | 11 of 11 | V19, `make compare-1.0` | met |
| Mutants and coverage | no lower than 1.2's patched level (26 of 30, 19 of 20, 99.83%, 99.61%) | 26 of 30, 20 of 20, 99.83% of lines, 99.61% of branches | V19 `mutants`, `coverage` | met |
| Spares FIRM after legalization | no spare moved or flipped | 2,544 of 2,544 at their recorded place and orientation | V19, `make check-spares` | met |
| Spare outputs free | no other net's Metal2 in any unused output's window; tie nets whole | 1,272 free, 1,272 tie nets whole | V19, `make check-spare-access` | met |
| Spare reach | every cell within 150 um of the farther spare of each kind in some group | 136.2 um | V19, `make check-spares` | met |
| Spare area | at least 2% of cell area | 6.39% | V19, `make check-spares` | met |
| ECO rehearsal in the release build | no net released, `check_eco_nets` PASS, every net whole, base-layer XOR empty | FAIL: 0 released, but the router left one Metal2 spacing violation beside an untaken spare's input (as in V18) | V19, `make eco-rehearsal` | missed |
| Host read out of the ten worst setup endpoints at slow | none of the ten | none; worst +0.747 ns (framer context memory's read data into its write data register) | V19, `make report-endpoints` | met |
| Clock checks with their limits | every register within 0.30 ns of the mean at slow; SRAM leads 0.50 to 0.90 ns | 0.253 ns; leads 0.590 to 0.835 ns; clock-pin slew 0.090 ns at typical | V19, `make check-backend` | met |
| Clock span beside 1.0 and 1.2 | given | 1.969 to 2.443 ns, 0.253 ns from the mean (1.0: 2.016 to 2.488, 0.246; 1.2: 2.016 to 2.498, 0.272) | V19 | given |
| Base sums | full SHA-256 of `eco.odb` and `eco_merged.gds` | recorded in `runs/v19_release.rst` | V19, `make base-sums` | met |
| Setup in every mode at slow | sign-off `slack` | 63 of 63; func +0.747 ns; shift `spi_miso` +0.053 ns | V19 `slack` | met |
| Hold at slow and fast | sign-off `slack` | +0.047 ns worst at fast | V19 | met |
| Workload power, typical | at most 36.4 mW | 31.40 mW (clock network 13.11 against 1.2's 12.46 mW); `power` 5 of 5 | V19 `power`, `goals` | met |
| Scan-shift power at 25 MHz, typical | given | 31.60 mW | V19, `make shift-power` | given |
| Whole sign-off and release bars | SIGNOFF PASS, then the release bars | SIGNOFF PASS, 29 passed, inside `make signoff`; release bars SIGNOFF PASS, 30 passed, record 16 of 16, in the same `make signoff` | V19 | met |
| Release run | one `make signoff` from a clean checkout | failed on the ECO rehearsal alone; nothing made again by hand | V19 | missed |

## Release 1.2 status

Release 1.2 is release 1.1's layout with one functional change made on
spare cells and metal alone (plan section 14): `ALARM_EVENT` bits 0 to 3
are set on the clear of their alarm as well as on its raise. The main
line's RTL, constraints and every input of a base-layout stage stay
release 1.1's, so `make gds` builds exactly 1.1's layout; the change is
the patch `eco/alarm_clear.patch` over the RTL, specification, interface
description and bench, applied to a copy in `build/eco_clear`, with its
own synthesis and the level `mayfly_tsi_clear`.

Run V14 (`runs/v14_release.rst`) is the release run: one `make signoff`
of commit 98783c2 in a fresh clone with an empty build folder, which
ended with status 0 after 170 minutes. Both levels pass their whole sign-off with
`--record` and then the release bars, with `signoff/pending` empty, so
release 1.2 is signed off. The items under Open stay listed with their
reasons.

Two earlier release runs made the same change with earlier ECO flows,
and both levels passed there too: run V12 (commit 1bc218e), whose router
rerouted pieces of 17 nets outside the edit, the core clock's pad net
among them, and run V13 (commit 4704f29), which held the pad and port
nets and still moved 16 clock-tree and signal nets
(`runs/v12_release.rst`, `runs/v13_release.rst`). Run V14's flow holds
every net outside the edit and releases only those that lie over a new
pin (run E08, `runs/e08_released_nets.rst`).

Closed (run V14 unless named):

- The base: `eco.odb` and `eco_merged.gds` equal the full SHA-256 sums
  of `flow/release_1_1.sha256`, and every stage database equals run
  V11's by MD5 except global routing's. The gate stops the flow on a
  merged GDS with one byte appended (run E04). Global routing's database
  is left out of the gate, since its bytes differ between builds.
- The edit (`eco/alarm_clear.tcl` on `flow/eco_metal.tcl`): 12 spares of
  four groups, one of each kind a group, replace the four rising-edge
  terms; the 36 edited nets are routed on Metal2 to Metal4 (2,348 um),
  none on a pad or port, no antenna violation, every net whole, 122,479
  cells unchanged. The base-layer XOR with release 1.1's GDS is empty on
  all 20 base layers.
- No pad net is routed again. `flow/eco_route_held.py` routes the edited
  nets with every other net held as special wiring, and releases to the
  router only the 8 nets whose Metal2 lies over a pin that the change
  connects (the taken spares' outputs, to which the base kept no
  access); a pad or port net is never released. `scripts/check_eco_nets.py`
  compares every net of the base's and the ECO's DEF: the 36 edited
  nets and 6 of the released ones changed, one of them a clock-tree leaf
  net, and every other net is unchanged. The check fails on run V12's
  and run V13's layouts.
- `mayfly_tsi_clear`: SIGNOFF PASS, 30 checks, and the release bars, 31
  checks; `frozen` 7 of 7 (base layers, placement, clock tree, pins, pin
  order, outline, ports) with 0 cells added, removed, resized or moved;
  setup +0.162 ns, hold +0.046 ns, workload power 30.63 mW against the
  goal of 36.4 mW. `mayfly_tsi` (release 1.1's layout, rebuilt): SIGNOFF
  PASS, 29 checks, and the release bars, 30 checks, with run V11's
  figures.
- The project checks on the ECO's database: spares 972 of 984 unused,
  4.91% of cell area, every cell within 147.9 um of a group with an
  unused spare of each kind; utilization, decap, clocks, routing layers;
  scan shift, four-state reset and MBIST simulations on the ECO's
  netlist; hand-off views from the ECO's database with the pinout
  unchanged; scan-shift power 31.36 mW at 25 MHz and typical
  (`doc/integration.rst`, section 10).
- The patched bench passes its nine runs in sign-off, the new run
  `alarm_clear` among them; that run and `spi` fail on release 1.1's RTL
  (`doc/verification.rst`, section 5.1). The lockstep comparison with
  release 1.0 and the same change passes 9 of 9. The patched level
  catches 26 of 30 mutants and 19 of 20 in control logic, release 1.0's
  figures, with 99.83% of lines and 99.61% of branches.

Open:

- Branch coverage is 99.61% on the patched level (99.48% on release
  1.1's), below release 1.0's 99.74%. The three branches left need a
  faulty macro, which the bench may not force inside the design, or
  65,535 pointer events, about 340 ms of simulated time
  (`doc/verification.rst`).
- Measured to the unused spare cell itself rather than to its group, the
  farthest cell is 150.5 um from an inverter, 0.5 um over 150 um, on
  release 1.1's layout and on the ECO's alike; the spare check judges
  the group distance, as the requirement states it.
- The ECO still reroutes pieces of six nets outside the edit, named by
  the flow before routing because they cross the new pins; the base's
  spares keep no free access to their outputs. A base-layer release
  could keep a Metal2 track free over each spare's output.
- No tag marks the release.

## Release 1.2 targets

Figures below are from run V14, at commit 98783c2, on the ECO's database
(`build/eco_clear/clear.odb`). Sign-off's figures are those of its run
with `--record`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Base equal to release 1.1's | SHA-256 of `eco.odb` and `eco_merged.gds` as recorded | both equal; the gate stops on a changed merged GDS (run E04) | run V14, `make eco-clear-base` | met |
| Base layers | XOR with release 1.1's GDS empty | 20 of 20 base layers equal, fill included | run V14, `make check-base-xor` | met |
| Frozen layout | 0 cells added, removed, resized or moved; base layers, placement, clock tree, pins, pin order, outline and ports kept | 0, 0, 0, 0; `frozen` 7 of 7 | run V14, `frozen`, `goals` | met |
| Edited nets | Metal2 to Metal4, no pad net routed again, none in parts | 36 edited nets, 2,348 um on Metal1 to Metal4 (Metal1 for pin access only), no pad or port net changed, all whole, no antenna violation; 6 other nets changed in part, each named before routing for lying over a new pin | run V14, ECO log, `check_eco_nets.py` | met |
| Core clock at slow, 5% OCV, 250 ps uncertainty | 8.5734 ns | +0.162 ns of setup slack (release 1.1: +0.188 ns) | run V14, `slack` | met |
| Hold at slow and fast | met in every mode | +0.046 ns worst, at fast | run V14, `slack` | met |
| Workload power, typical corner | at most 36.4 mW | 30.63 mW | run V14, `power`, `goals` | met |
| Static IR drop at the workload | 1.6% per rail | 0.362% on VDD, 0.340% on VSS | run V14, `ir` | met |
| Register arrivals about the clock's mean | 0.30 ns at slow | 0.272 ns worst | run V14, `make check-clear` | met |
| Spares left for the next change | 2% of cell area; every cell within 150 um of an unused spare of each kind | 972 of 984 unused, 4.91%; 147.9 um to a group for every kind (150.5 um to the nearest unused inverter cell itself) | run V14, `make check-spares` | met as the requirement measures it |
| Scan, reset, MBIST on the ECO's netlist | pass | scan shift through all 8 chains, four-state reset, MBIST clean and with a stuck bit all pass | run V14, `make clear-sims` | met |
| Scan-shift power at 25 MHz, typical | (figure) | 31.36 mW | run V14, `make shift-power` | - |
| New bench run `alarm_clear` | passes on the patched RTL, fails on release 1.1's; about an existing run's length | passes; fails on 1.1's RTL with `irq_n 1 in cycle 29216` at the clear of LOS; 5.41 ms against a median of 6.27 ms | run V14, `bench`; failure on 1.1's RTL shown in `doc/verification.rst` | met |
| Lockstep comparison with release 1.0 and the change | every port, every cycle | 9 of 9 runs | run V14, `make eco-clear-compare` | met |
| Mutants, patched level | release 1.0's 26 of 30 and 19 of 20 | 26 of 30, 19 of 20 | run V14, `mutants` | met |
| Coverage, patched level | release 1.0's 99.7% of lines and branches | 99.83% of lines, 99.61% of branches | run V14, `coverage` | lines met, branches missed |
| DRC, LVS, antenna, parasitics, equivalence, RTL match | clean, proved | all pass on the ECO level | run V14 | met |
| Sign-off record | figures within 2% of `runs/signoff.csv` | every figure of both levels equal to its record; `record` 16 of 16 on each | run V14, release bars | met |
| Release run | one `make signoff` from a clean checkout, both levels with the release bars | exit 0 in 170 minutes, SIGNOFF PASS on both levels with and without the release bars | run V14 | met |

## Release 1.1 status

Release 1.1 is the chip of release 1.0 as handed off, the sticky
loss-of-multiframe alarm included, with its rarely loaded registers
behind clock gates (plan section 13). Its RTL is frozen at commit
4b32b6e, the RTL of the first full pass (run G01); no RTL file has
changed since. Run V11 (`runs/v11_release.rst`) built it with `make
signoff` from an empty build folder. It passes its whole sign-off
(SIGNOFF PASS, 29 checks) and the release bars (SIGNOFF PASS, 30 checks)
with `signoff/pending` empty, so release 1.1 is signed off. One thing
about that run is stated plainly in its record: `make signoff` started
at commit ada54ff and was stopped at the start of the first ECO round,
when the ECO's gate-group sizing landed (commit 904b71c, which changes
only the ECO's files); it was then run again in the same folder at
commit 904b71c, whose stamps rebuilt nothing before the ECO. So it is
two `make` calls on one build folder, and the layout is the one that
commit 904b71c makes. The commits after 904b71c change documents and
records only.

Closed:

- The sticky loss-of-multiframe alarm is part of the RTL, the
  specification, the interface description and the run list; the locked
  bench passes all eight runs, `lomf_sticky` among them.
- 180 clock gates (`rtl/clock_gate.sv` over `sg13g2_slgcp_1`, test enable
  `scan_en`) over 2,092 flops in `tsi_ctl`, `regs`, `egr_if` and
  `sts_ptr`, with the exclusions of plan section 13.2 and review rows
  R11-1 and R11-4 (specification sections 2.4, 3.9.1, 6.7, 7.8 and 8.5).
  The layout holds 335 gate cells, since a gate whose flops lie far
  apart is cloned.
- The lockstep comparison with release 1.0 and the alarm change
  (`make compare-1.0`) passes all eight runs in run V11, and fails on a
  gate with a wrong enable (run K01).
- Workload power 30.62 mW at typical on the final layout, against the
  goal of 36.4 mW and release 1.0's 48.61 mW (clock network 12.46, flops
  7.37, macros 5.76, pads 3.57, logic 1.46 mW; static IR drop 0.362%
  against 1.6%).
- The clock tree (review row R11-2): every core register within
  0.272 ns of the clock's mean at slow (limit 0.30 ns), gated and ungated
  alike, and no clock pin over 0.113 ns of slew at typical, the gates'
  clock pins included. The SRAM leads over each macro's own registers
  are 0.556 to 0.774 ns at slow (R11-3).
- The layout repeats: two builds gave the same databases from synthesis
  to detailed routing (runs G02 and V11), and a second run of the ECO
  rounds and the GDS from V11's routed database gave the same databases
  and the same GDS. Global routing's database is the exception: its bytes
  differ between builds while its placement, guides and access points
  and the detailed route made from it are equal (cause not found).

Open:

- Mutants in control logic: 16 of 20 against release 1.0's 19 of 20, and
  branch coverage 99.48% against 99.74%. Both pass sign-off's bars (14 of
  20 and 90%), but they are below release 1.0's, and the bench is locked
  for this release, so no test could be added; the survivors and their
  reasons are in `doc/verification.rst` (group 2's AIS and LOP load
  conditions need a run with AIS on a tributary of 16 to 23).
- Global routing's database is not byte-equal between builds, although
  everything after it is (cause not found).
- No tag marks the release. Its scan-shift power, not analysed in run
  V11, was measured later on its final netlist: 31.35 mW at 25 MHz and
  typical (`make shift-power`, the same figure as release 1.2's within
  0.01 mW).

## Release 1.1 targets

Figures below are from run V11, at commit 904b71c, on the final layout.
Sign-off's figures are those of its run with `--record`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at slow, 5% OCV, 250 ps uncertainty | 8.5734 ns | +0.188 ns of setup slack, worst in func and mbist (`host_addr` into the read registers of `regs`); +0.291 ns in shift (`spi_miso`'s port budget) | run V11, `slack` | met |
| Hold at slow and fast | met in every mode | +0.046 ns worst, at fast (an SRAM address input, in every mode); +0.069 ns at slow | run V11, `slack` | met |
| Clock-gate setup and hold | met in every mode | timed by the gate cell's setup and hold arcs on every gate's enable pin, inside sign-off's setup and hold items; all met (63 of 63 items) | run V11, `slack` | met |
| Workload power, typical corner | at most 36.4 mW | 30.62 mW (release 1.0: 48.61 mW) | run V11, `power`, `goals` | met |
| Static IR drop at the workload | 1.6% per rail | 0.362% on VDD, 0.340% on VSS, fed from the pads only | run V11, `ir` | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over its limit (electrical, 28 items) | run V11, `electrical` | met |
| Clock slew at the register pins | 150 ps at typical | sign-off 112.8 ps, 0 of 3,823 register pins over; project check 0.113 ns worst over 4,336 clock pins, the gates' own included | run V11, `clocks`, `make check-backend` | met |
| Register arrivals about the clock's mean (R11-2) | 0.30 ns at slow | 0.272 ns worst; gated 2.016 to 2.498 ns, ungated 2.067 to 2.464 ns, mean 2.288 ns | run V11, `make check-backend` | met |
| SRAM clock lead over its own registers (R11-3) | 0.5 to 0.9 ns at slow | 0.556 to 0.774 ns, no port register gated | run V11, `make check-backend` | met |
| Utilization | 53% at freeze; at most 70% routed | 52.8% after global placement, 56.3% routed | run V11 | met |
| Decap | 60% of empty row sites | 70.8% | run V11, `make check-backend` | met |
| Spare cells | 2% of cell area, every cell within 150 um | 5.61%, 147.7 um | run V11, `make check-floorplan` | met |
| Die area, outline, macro rows, pad ring | release 1.0's | 4,804,864 um2 (2,192 um square), floorplan checks pass | run V11, `make check-floorplan` | met |
| Scan | 8 chains within 10 flops | 477 to 478 flops, 2 lockup latches; shift simulation passes on the final netlist | run V11, `make scan-sim` | met |
| Reset | no control output unknown | none unknown (four-state), gate latches included | run V11, `make reset-sim` | met |
| MBIST | all 14 macros | passes on the final netlist, and fails on an injected stuck bit | run V11, `make mbist-sim` | met |
| Behaviour equal to release 1.0 with the alarm change | every port, every cycle | 8 of 8 bench runs in lockstep | run V11, `make compare-1.0` | met |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | 26,428 nets, all on Metal1 to Metal5 | run V11, `make check-route-layers` | met |
| DRC, LVS, antenna, parasitics | clean | clean; DRC clean on 863 rules apart from the 845 bond-pad markers that sign-off does not count | run V11 | met |
| Equivalence, RTL match, crossings, structure, gate simulation | pass | pass; crossings 27 of 27 with the gated registers' names | run V11 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 (release 1.0: 19 of 20) | run V11, `mutants` | met, below release 1.0 in control logic |
| Coverage | 90% of lines and branches | 99.72% and 99.48% (release 1.0: 99.71% and 99.74%) | `coverage`, commit 4b32b6e | met |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 14 figures recorded by run V11; `record` passes under the release bars (16 of 16) | run V11 | met |
| Release bars | nothing open | SIGNOFF PASS, 30 passed, run V11 | run V11 | met |
| CI time | about 20 minutes on `chip` | 1,147 s (19.1 minutes), CI's own run of commit ada54ff | CI section | met |

## Release 1.0 status

Both levels of release 1.0 are signed off from one build. Run C01 built the frozen
layout from synthesis in an empty build folder and the alarm ECO on it,
ran every project check, and ran both whole sign-offs with `--record` and
then with the release bars:

| Level | Whole sign-off | With the release bars |
|---|---|---|
| Frozen layout, `mayfly_tsi` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| Alarm ECO, `mayfly_tsi_lomf` (the chip as handed off) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

`signoff/pending` is empty. Two things about that run are stated plainly
in its record (`runs/c01_clean_signoff.rst`): the frozen layout was built
by `make gds` at commit 94d6326 and `make signoff` then ran at commit
76eb01c in the same folder, which changed no input of a frozen-level
stage and rebuilt none, so it is two `make` calls and not one; and in
the clone sign-off found no locked limits to compare (`lock` not
applicable), so the lock was compared in the main working copy on the same
configuration (PASS on both levels). The
alarm ECO's open net of run E02 was fixed at its cause in run E03.

Release 1.0's targets are given below, from run C01 at commit 76eb01c unless noted.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at slow, 5% OCV, 250 ps uncertainty | 8.5734 ns | +0.147 ns of setup slack, worst in func and mbist; +0.330 ns in shift; +0.124 ns on the ECO level | run C01 | met |
| Hold at slow and fast | met in every mode | +0.053 ns worst, at fast (SRAM input in func and shift); scan-in ports +0.342 ns at slow in shift | run C01 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over its limit (electrical, 28 items); the SRAM slew stage left every SRAM input at or under 0.475 ns against 0.5952 ns before routing | run C01 | met |
| Throughput | 2016 DS0 per frame | 2016 (`FIGURE ds0_per_frame`) | bench, workload run | met |
| Egress frame start | ingress + 2446 line clocks | checked at every C1 in every run | bench | met |
| Connection-memory read to egress FIFO write | at most 10 cycles | 9 cycles by design, 8 from request to write in the unit bench | specification 7.10 | met |
| Static IR drop at the workload | 1.6% per rail | 0.572% on VDD, 0.555% on VSS, fed from the pads only | run C01 | met |
| Power at the workload, typical corner | (figure) | 48.60 mW frozen, 48.61 mW with the ECO | run C01 | - |
| Decap | 60% of empty row sites | 70.5% | run C01, `make check-backend` | met |
| Spare cells | 2% of cell area, every cell within 150 um | 5.40%, 145.5 um | run C01, `make check-floorplan` | met |
| Utilization | 53% at freeze; at most 70% routed | 53.5% after global placement, 57.1% routed | run C01 | met |
| Die area | 4,804,000 to 4,804,864 um2 | 4,804,864 um2 (2,192 um square) | run C01 | met |
| Antenna, LVS, parasitics | clean | clean on both levels | run C01 | met |
| DRC with seal ring and fill | clean | clean on both levels, apart from the 845 bond-pad markers that sign-off does not count | run C01 | met |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | every wire on Metal1 to Metal5, 28,097 nets (`make check-route-layers`, seen to fail on a wire moved to TopMetal1) | run C01 | met |
| SRAM clock lead over the registers | 0.5 to 0.9 ns (plan section 5) | 0.63 to 0.81 ns for each macro, 0.683 ns on average (SRAM clocks 1.428 to 1.613 ns against a register mean of 2.242 ns at slow; register spread 0.246 ns) | run C01, `make check-backend` | met |
| Scan | 8 chains within 10 flops | 477 to 478 flops, 2 lockup latches; shift simulation passes on the frozen layout's netlist | run C01, `make scan-sim` | met |
| Reset | no control output unknown | none unknown (four-state) | run C01, `make reset-sim` | met |
| MBIST | all 14 macros | passes on the frozen layout's netlist, and fails on an injected stuck bit | run C01, `make mbist-sim` | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | run C01, CI | met |
| Coverage | 90% of lines and branches | 99.71% and 99.74% | run C01, CI | met |
| Equivalence, RTL match, crossings, structure, gate simulation | pass | pass on both levels | run C01 | met |
| Clock slew at the register pins | 150 ps at typical | 64.2 ps worst, 0 of 3,820 pins over | run C01 | met |
| Parasitics | every loaded net extracted whole | pass on both levels at every corner | run C01 | met |
| Metal-only alarm ECO after freeze | base layers unchanged | four spare gates rewired, 122,935 cells unchanged, base-layer XOR empty on 20 layers, bench 13 of 13 with `lomf_sticky`; `frozen` 0 changes; whole sign-off SIGNOFF PASS | runs E03, C01 | met |
| Sign-off record | figures within 2% of `runs/signoff.csv` | recorded by run C01 for both levels; `record` passes under the release bars | run C01 | met |
| Release bars | nothing open | SIGNOFF PASS on the frozen level (29 checks) and on the ECO level (30 checks) | run C01 | met |
| CI time | about 20 minutes on `chip` | 753 s (12.6 minutes), CI's own run of commit 94d6326 | CI section | met |
| Planned size | about 31,000 cells | 21,265 synthesized cells as sign-off counts them; 27,077 after the clock tree, repair and ECO, beside 1,968 spare and 1,289 antenna-diode cells | run B09 | below plan |

## Release 1.0

Release 1.0 is the chip as handed off, the frozen layout with the alarm
ECO, from run C01 (`runs/c01_clean_signoff.rst`), at commit b328167. Both
levels pass their whole sign-off and the release bars. Its hand-off views
were built by `make handoff` from the ECO's database, as the last step of
`make signoff` (18 files with their SHA-256 sums, the pinout equal to the
layout's, scan shift and MBIST passing on the ECO's netlist). The earlier
release run, V10 (`runs/v10_release.rst`), failed on the ECO's open net
and is kept as run. No tag marks the release.

The RTL of 1.0 was frozen at commit 6d2c111. The core is sized from that
RTL for 53% utilization after global placement, 1,472 um square, and the
die is 2,192 um square, 4,804,864 um2 (specification section 11). The
sticky loss-of-multiframe alarm that followed freeze was a metal-only ECO
of four spare gates on the frozen layout (runs E03 and C01).

## Hand-off

`make signoff` ends with `make handoff`, which builds release 1.3's
views from `build/mayfly_tsi/` into `build/mayfly_tsi/views/`. Each
timing view comes from an OpenROAD session of its own. The target then
runs the scan shift and MBIST simulations on the final netlist, checks
that the committed pinout equals the layout's, and lists every file with
its SHA-256 sum in `SHA256SUMS`. The views are generated and none is
committed. The final database keeps the spares' Metal2 blockages, which
the next metal change lifts over the pins that it connects; the GDS
holds none of them. The integration notes for board and test engineers
are in `doc/integration.rst`.

The table names the files of the folder.

| Item | Target | File under `build/mayfly_tsi/` |
|---|---|---|
| Merged GDS with pad ring, and the kit's seal ring and fill (front end, metal and top metal) | `make gds`, copied by `make handoff` | `eco.gds`, `views/mayfly_tsi.gds` |
| Final database and DEF | `make gds`, copied by `make handoff` | `eco.odb`, `eco.def`, `views/mayfly_tsi.odb`, `.def` |
| Sums of the base for the next metal change | `make base-sums` | `base.sha256` |
| Abstract LEF | `make handoff` | `views/mayfly_tsi.lef` |
| Liberty, slow, typical, fast | `make handoff` | `views/mayfly_tsi_{slow,typ,fast}.lib` |
| Scan-inserted netlist | `make handoff` | `views/mayfly_tsi.v` |
| SPEF per corner | `make gds` extracts, `make handoff` copies | `views/mayfly_tsi_{slow,typ,fast}.spef` |
| SDC per mode | `make handoff` | `views/mayfly_tsi_{func,shift,mbist}.sdc` |
| Pinout | `make pinout` writes `doc/pinout.rst`; `make handoff` fails if the layout differs from it | `views/pinout.rst` |
| Scan shift simulation, all 8 chains | `make handoff` | `gatesim/scan_shift.log`, copied to `views/` |
| MBIST simulation, all 14 macros, clean and with a stuck bit | `make handoff` | `gatesim/mbist.log`, `mbist_stuck.log`, copied to `views/` |
| File list with checksums | `make handoff` | `views/SHA256SUMS` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: function, formats, timing, context fields, unit interfaces, floorplan and sizes |
| `doc/interface.rst` | ports, registers, and the outcome of requests that meet |
| `doc/pinout.rst` | the 64 pads with side, position, cell, drive and bond pad centre, generated from the final layout |
| `doc/integration.rst` | supplies, clocks, reset, SPI and bus timing, loads, test modes, power and open items, for board and test engineers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | the testbench, its runs and what they do not check |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout with its Python module, the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which
judges every check of the design. `signoff` is not part of this
repository.

## Use

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the core |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flop replacement, power grid, global placement, spare cells, detailed placement |
| `make check-floorplan` | floorplan, pinout, spare and scan targets on the placed design |
| `make ci-checks` | the test command of continuous integration |
| `make gds` | clock tree, shift hold repair, SRAM input slew, the spares' output blockages, routing, fill, the three repair ECO rounds and the merged GDS |
| `make check-backend` | utilization, decap, clock skew, insertion delay and SRAM clock lead on the repaired layout |
| `make check-tm2-space` | the kit's recommended TM2.bR on the signed-off GDS, measured with shielding off, since the kit's statement that the sign-off's `drc` runs is shielded and misses two wide lines side by side (`scripts/check_tm2_wide_space.py`; its self-test runs in `make ci-checks`) |
| `make check-spares`, `make check-spare-access` | the spares' reach, share and FIRM places; their outputs free of other nets' Metal2 and their tie nets whole, on a routed database (`SPARES_DB=...`) |
| `make base-sums` | the SHA-256 sums of the final database and merged GDS, in `build/mayfly_tsi/base.sha256` |
| `make eco-rehearsal` | the metal-only ECO flow on the final layout, in `build/eco_rehearsal`: the base checked against its sums, one spare of each kind taken in eight groups, routing with every other net held, and the checks that no net was released, only the edited nets changed and the base layers are equal |
| `make report-endpoints` | the ten worst setup and hold endpoints by class and the port slacks, for each mode and corner |
| `make shift-power` | scan-shift power at typical from the shift simulation's activity (`SHIFT_POWER_DIR`, `SHIFT_POWER_STAGE` select the level) |
| `make handoff` | the hand-off views of the final layout, with its scan and MBIST simulations |
| `make compare-1.0` | the lockstep comparison of the RTL with release 1.0 and both alarm changes on every bench run |
| `make signoff` | release 1.3 from a clean checkout: the layout, its sums, the ECO rehearsal, the project's own checks, the gate-level simulations on the final netlist, scan-shift power, the comparison with release 1.0, the whole sign-off with its record and the release bars when nothing is pending, and the hand-off |

## Continuous integration

CI runs `.ci/run`, which checks that the tools are installed and calls
the test command `make ci-checks`. The target starts sign-off runs in
the background, one for lock, design, bench and coverage on 2 jobs and
one for the mutants on 11 jobs, since a single run builds its benches
one after another, and the lockstep comparison with release 1.0 on 2
jobs. Beside them it runs the TM2.bR check's self-test, synthesizes the
design, runs the flow through detailed placement on 2 threads, and then
holds the placed database to the floorplan and scan targets and runs the
early sign-off on it. Every part runs to its end, and the target fails
when any part fails. Scan stitching and the stages after placement are
not built in CI.

Release 1.3's CI has one bench again, of 11 runs since `false_pointer`
and `short_reset` were added, and runs the TM2.bR check's self-test.
`.ci/run` in a fresh clone of commit bf7c9ad with an empty `build/` and
an empty HOME passed in 18.0 minutes of wall time (1,083 s) and 105
minutes of CPU time, at low priority beside run V19's routing at 8
threads, and the same in a fresh clone of commit 02de77a passed in 13.5
minutes (808 s) and 96 minutes of CPU time with nothing else running.
`.ci/run` in a fresh clone of commit
b553427 with an empty `build/` and an empty HOME passed in 18.7 minutes
of wall time and 130 minutes of CPU time, at low priority beside a
6-job sign-off run. `.ci/run` in a fresh clone of
commit 1b25a0b with an empty `build/` and an empty HOME passed in 29.7
minutes of wall time (1,781 s) and 205.8 minutes of CPU time (bench
1,701 s, coverage 1,684 s, mutants 1,778 s). It shared the machine with
release run V16's placement, clock tree and global routing (8 threads),
so the figure is above the CI machine's own. The run of commit 64f7d42
beside run V15 took 39.7 minutes at a load of up to 25.
Release 1.2's CI, with its second bench, passed in
11.3 minutes (681 s) with nothing else running, and CI's own run of
commit 4704f29 in 539 s.

`build/` holds every generated file and is not part of the repository.
