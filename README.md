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

![Routed layout](doc/layout_routed.png)

The picture is the routed and merged layout of run B08 in `runs/`, after
the repair ECO, without fill. Run B08 was built from the frozen RTL with
the flow of commit 26ca0cd. Later commits changed a comment of the ECO
script, the sign-off target of the Makefile, the ECO after freeze and
the documents.

## Status

The design is not signed off. The last whole sign-off (run B08 in
`runs/`) ran every check on the GDS streamed from the repair ECO's
database of the frozen RTL and ended SIGNOFF FAIL, its record check
failing only on a pending row that the run made stale (removed since).
Function, coverage, mutants, equivalence, gate simulation, crossings,
DRC, LVS, antenna, the power grid, power and IR drop pass, and setup is
met in every mode and corner. The misses stand in
`signoff/pending` with their figures: shift-mode hold on two scan-in
paths, one SRAM address slew, one partly extracted spare tie net, the
routing check's count of the bond pads, and the project's SRAM clock
offset check on the north row.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at slow, 5% OCV, 250 ps uncertainty | 8.5734 ns | +0.042 ns of setup slack, every mode and corner | run B08 | met |
| Hold at slow and fast | met | functional and MBIST met; scan shift at slow -0.040 ns on 2 scan-in endpoints from `rx_data[0]` | run B08 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | one SRAM address pin at 0.625 ns against 0.595 ns at slow; capacitance and fanout met | run B08 | open |
| Throughput | 2016 DS0 per frame | 2016 (`FIGURE ds0_per_frame`) | bench, workload run | met |
| Egress frame start | ingress + 2446 line clocks | checked at every C1 in every run | bench | met |
| Connection-memory read to egress FIFO write | at most 10 cycles | 9 cycles by design, 8 from request to write in the unit bench | specification 7.10 | met |
| Static IR drop at the workload | 1.6% per rail | 0.56% on VDD, 0.54% on VSS, fed from the pads only | run B08 | met |
| Decap | 60% of empty row sites | 70.6% | run B08 | met |
| Spare cells | 2% of cell area, every cell within 150 um | 4.34%, 147.1 um | run B07, placed design | met |
| Utilization at freeze | 53% | 53.2% after global placement on the 1,472 um core | run B07 | met |
| Antenna, LVS | clean | clean | run B08 | met |
| DRC with seal ring and fill | clean | clean, apart from the 845 bond-pad markers that sign-off does not count | run B08 | met |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | every wire on Metal1 to Metal5 (`make check-route-layers`); the check counts the 40 bond pads' TopMetal2 pins, again in run B08 | run B08 | open (fault of the check) |
| Scan | 8 chains within 10 flops | 465 to 466 flops, 2 lockup latches, shift simulation passes on the ECO's netlist | run B08, `make scan-sim` | met |
| Reset | no control output unknown | none unknown (four-state, synthesized netlist) | `make reset-sim` | met |
| MBIST | all 14 macros | passes on the ECO's netlist, and fails on an injected stuck bit | run B08, `make mbist-sim` | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | run B08, CI | met |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | run B08, CI | met |
| Equivalence, RTL match, crossings, structure, gate simulation | pass | pass | run B08 | met |
| SRAM clock lead over the registers | 0.5 to 0.9 ns (plan section 5) | 0.773 ns mean; lower spine inside, north row 0.910 to 0.982 ns | run B08, `make check-backend` | open |
| Repair ECO on the routed database | last violations fixed | three scripted rounds; the two misses above remain | run B08 | open |
| Metal-only alarm ECO after freeze | base layers unchanged | four spare gates rewired, no cell added, moved or resized (frozen 7 of 7), equivalence passes, base-layer XOR empty on 20 layers, bench run `lomf_sticky` passes; the ECO's sign-off passes 26 checks, DRC, LVS, gate simulation and mutants among them, and misses only where the frozen layout does | `make eco-lomf`, `signoff/mayfly_tsi_lomf.toml` | open |
| Sign-off record | figures within 2% of `runs/signoff.csv` | recorded by run B08 | run B08 | met |
| Planned size | about 31,000 cells | 23,173 synthesized, 26,766 after the clock tree, repair and ECO, beside 1,312 spare and 1,260 antenna-diode cells | runs B07, B08 | below plan |

## RTL freeze

The RTL is frozen at commit 6d2c111. The core is sized from that RTL for
53% utilization after global placement, 1,472 um square, and the die is
2,192 um square, 4,804,864 um2 (specification section 11; core sizing in
commit 2c5cf62). A later RTL change needs a reason from a report, a review
row or a failing test. The sticky loss-of-multiframe alarm that follows
freeze is a metal-only ECO, with its RTL and bench change kept as a patch
in `eco/`.

## ECO after freeze

The loss-of-multiframe alarm is held until read by a metal-only ECO on
the frozen layout. The RTL, bench and document change is the patch
`eco/lomf_sticky.patch`, which make applies to a copy under
`build/eco_lomf`. The bit clears on the read-complete strobe of an ALARM
read that returned it set, a present alarm wins over the clear, and a read
served while the memories are busy clears nothing. `flow/eco_lomf.tcl`
rewires one NAND, one multiplexer, one AOI and one inverter of the spare
groups and routes the four new nets, and stops if any cell was added,
moved or resized. `scripts/check_base_xor.py` compares every layer below
Metal1 of the ECO's GDS with the frozen GDS. The ECO has its own sign-off
configuration, `signoff/mayfly_tsi_lomf.toml`, with the same limits, a
`[frozen]` table and goals of zero cells added, removed, resized or moved.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: function, formats, timing, context fields, unit interfaces |
| `doc/interface.rst` | ports, registers, and the outcome of requests that meet |
| `doc/pinout.rst` | pad order on each side |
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
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make ci-checks` | the test command of continuous integration |
| `make gds` | clock tree, routing, fill, the three repair ECO rounds and the merged GDS |
| `make views` | LEF, Liberty for each corner, netlist, SPEF and SDC beside the GDS |
| `make signoff` | everything from a clean checkout, the project's own checks, then the whole sign-off |
| `make eco-lomf` | the sticky loss-of-multiframe alarm: patched copy, its synthesis, the metal-only ECO on the frozen database, its GDS and the base-layer XOR |
| `make eco-lomf-bench` | the bench of the patched copy, with the run `lomf_sticky` |

The test command is `make ci-checks`, which `.ci/run` calls.

`build/` holds every generated file and is not part of the repository.
