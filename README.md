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

The picture is the routed and merged layout of run B04 in `runs/`, built
from the sources of commit 6d2c111, without fill.

## Status

The design is not signed off. The last whole sign-off (run B04 in
`runs/`) ran every check on the layout rebuilt from the RTL of commit
6d2c111; function, logic, LVS, antenna, IR drop and the power grid pass,
DRC passes on its GDS with the corrected fill (run B05), and the misses
(setup, hold, electrical, three partly extracted spare nets, the routing
check's count of the bond pads) stand in `signoff/pending` with their
figures. Function figures come from the bench and mutant runs of commit
9db5770 and later, which CI repeats.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at slow, 5% OCV, 250 ps uncertainty | 8.5734 ns | -0.476 ns routed on 4 endpoints; -0.208 ns on 3 after the ECO | runs B04, B06 | open |
| Hold at slow and fast | met | -0.089 ns routed; after the ECO functional hold is met and shift at fast misses by 0.020 ns on 3 endpoints | runs B04, B06 | open |
| Throughput | 2016 DS0 per frame | 2016 (`FIGURE ds0_per_frame`) | bench, workload run | met |
| Egress frame start | ingress + 2446 line clocks | checked at every C1 in every run | bench | met |
| Connection-memory read to egress FIFO write | at most 10 cycles | 9 cycles by design, 8 from request to write in the unit bench | specification 7.10 | met |
| Static IR drop at the workload | 1.6% per rail | 0.52% on VDD, 0.53% on VSS, fed from the pads only | run B04 | met |
| Decap | 60% of empty row sites | 70.4% | runs B02, B04 | met |
| Spare cells | 2% of cell area, every cell within 150 um | 4.35%, 145.5 um | run P02 | met |
| Utilization at freeze | 53% | 53.7% after placement | run P02 | met |
| Antenna, LVS | clean | clean | runs B03, B04 | met |
| DRC with seal ring and fill | clean | clean, apart from the 845 bond-pad markers that sign-off does not count | run B05 on the GDS of run B04 with the fill of commit 11fb7d9 | met |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | every wire on Metal1 to Metal5; the check counts the bond pads' TopMetal2 pins | run B03, `make check-route-layers` | open (fault of the check) |
| Scan | 8 chains within 10 flops | 465 to 466 flops, 2 lockup latches, shift simulation passes | `make stitch scan-sim` | met |
| Reset | no control output unknown | none unknown (four-state, synthesized netlist) | `make reset-sim` | met |
| MBIST | all 14 macros | passes on the synthesized and the final netlist of run B04, and fails on an injected stuck bit | `make mbist-sim` | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | CI | met |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | CI | met |
| Equivalence, crossings, structure, gate simulation | pass | pass | run B03 | met on that layout |
| Repair ECO on the routed database | last violations fixed | hold fixed, setup and slew still open | runs B05, B06 | open |
| Metal-only alarm ECO after freeze | base layers unchanged | not started, RTL not frozen | | open |
| Planned size | about 31,000 cells | 23,173 synthesized, 29,153 after the clock tree and repair | runs P02, rebuild | below plan |

## RTL freeze

The RTL is frozen at commit 6d2c111. The core is sized from that RTL for
53% utilization after global placement, 1,472 um square, and the die is
2,192 um square, 4,804,864 um2 (specification section 11; core sizing in
commit 2c5cf62). A later RTL change needs a reason from a report, a review
row or a failing test. The sticky loss-of-multiframe alarm that follows
freeze is a metal-only ECO, with its RTL and bench change kept as a patch
in `eco/`.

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
| `make gds` | clock tree, routing, fill and the merged GDS |
| `make views` | LEF, Liberty for each corner, netlist, SPEF and SDC beside the GDS |
| `make signoff` | everything from a clean checkout, the project's own checks, then the whole sign-off |

The test command is `make ci-checks`, which `.ci/run` calls.

`build/` holds every generated file and is not part of the repository.
