==================================================
K01 Lockstep comparison with release 1.0
==================================================

Release 1.1 must behave exactly like release 1.0 with the sticky LOMF
alarm, cycle by cycle at every port. This run checks the gated RTL of
commit 4b32b6e against that reference by simulation. Both designs run
side by side on every run of the locked testbench, and every output port
of the chip is compared at both edges of ``core_clk``, ``line_clk`` and
``spi_sclk``. A clock gate is simulated through the model in
``rtl/clock_gate.sv`` and so acts as a load enable of its flops. No
sequential equivalence proof was attempted.

1. Reference
============

``scripts/compare/make_reference.py`` takes the files of ``design.json``
at release commit b328167, applies the ``rtl/`` part of
``eco/lomf_sticky.patch`` of that commit, renames each of the 24 project
modules with the prefix ``ref_`` and writes ``compare/reference/``. Kit
cells and SRAM macros keep their names. The generated files are committed
with a banner naming the script and the commit, so the check runs without
the history. Its ``--check`` option compares the files, with the prefix
removed, against the RTL of a commit. Against 1c7546b every module is the
same except for the new ``clock_gate`` and the ``scan_en`` ports of
``sts_ptr``, ``tsi_ctl``, ``egr_if`` and ``regs``, which those modules
never read. Against b328167 itself the check fails on ``regs``, which
lacks the alarm change there.

.. code-block:: text

   same  regs         line 11: input  logic        scan_en,
   same  mayfly_core  line 147: .scan_en        (scan_en),  line 342: ...
   skip  clock_gate   rtl/clock_gate.sv is new in 1c7546b
   reference against 1c7546b: PASS, 24 modules, 0 differ

2. Harness
==========

``compare/lockstep.sv`` binds ``ref_mayfly_tsi`` into ``mayfly_tsi`` on the
same input ports, so the bench is not changed. The 13 output ports (21
bits) are compared with ``!==`` at every edge of the three clocks, before
the edge acts, so each sample holds what the edges before it settled. The
first 10 mismatches are printed with port, time, edge and both values, and
the run is then stopped (``+compare_limit=N`` changes the limit). At the
end the run prints its cycle counts and ``COMPARE PASS`` or
``COMPARE FAIL``. ``compare/kit_cells.sv`` holds two-state models of the
pads and ``sg13g2_mux2_2``, since the kit's pad models have inout pins and
its cell models are UDPs.

Verilator 5.046 builds the bench as sign-off does (``--binary --timing``,
``-DFUNCTIONAL``, the kit's SRAM models, no ``--x-initial-edge``), with
``-DCLOCK_GATE_MODEL`` in addition. Each run of ``design.json`` takes
``+period_ns=8.5734`` last, has a time-out of 300 s, and passes only with
``BENCH PASS``, no ``BENCH FAIL`` or failed assertion, ``COMPARE PASS``
and a nonzero count of compared core cycles. The command is
``make compare-1.0``, which builds into ``build/compare/`` and runs four
at a time.

A reset that is low from time zero has no edge in this two-state build,
so a flop behind a gate that stays closed through reset keeps its initial
zero. A gate on the ``sts_ptr`` byte position whose enable was its own
load condition, ``pop``, failed every run on ``alarm_lof`` and
``alarm_lomf`` from 5,847 ns in this way, since ``column`` and
``envelope`` kept 0 instead of their reset values. The sign-off bench is
built the same way. Every gate of release 1.1 is therefore also open
while the core reset is asserted, and the comparison, built as the
bench is, fails on a gate that is not.

3. Gated RTL
============

On commit 4b32b6e, with its 180 clock gates, all eight runs pass. The
table gives the compared cycles of each clock and the run's wall time.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk``
     - ``line_clk``
     - ``spi_sclk``
     - Time (s)
   * - ``test=vt15``
     - 1,175,253
     - 195,891
     - 73,968
     - 48.6
   * - ``test=tu12``
     - 952,651
     - 158,788
     - 72,888
     - 40.5
   * - ``test=resets``
     - 822,421
     - 137,081
     - 10,672
     - 31.7
   * - ``test=spi``
     - 245,494
     - 40,919
     - 2,403
     - 9.2
   * - ``test=idle_bist``
     - 631,916
     - 105,328
     - 5,080
     - 25.3
   * - ``test=drift``
     - 778,997
     - 130,216
     - 73,816
     - 35.3
   * - ``test=workload``
     - 369,496
     - 61,588
     - 64,704
     - 16.6
   * - ``test=lomf_sticky``
     - 682,661
     - 113,786
     - 18,637
     - 29.6

Before the gates, on commit 1c7546b, where the two designs differ only in
unused ports, all eight runs passed with the same checks, which shows
that the harness is consistent. The whole target took about 10 to 12
minutes of wall time with 4 jobs, of which the build takes about
9.5 minutes. Nearly all of the build is the C++ compile of the bench's
main process, one function that cannot be split, as in the sign-off bench
build. Other builds shared the 15-core machine at the time.

4. Failing cases
================

Each case is a scratch copy of the gated ``rtl/`` of commit 4b32b6e in the
build folder, with one more register of ``sts_ptr`` behind a
``clock_gate`` instance on a wrong enable, run as below.

.. code-block:: text

   cp -r rtl build/scratch_idle/rtl     # then idle_count gated on ing_valid
   make compare-1.0 COMPARE_RTL=build/scratch_idle/rtl COMPARE_OUT=build/compare_idle

The idle counter gated on ``ing_valid`` no longer counts in cycles
without a byte, so loss of signal is not raised after initialization.
Every run fails on ``alarm_los``, first at 3,240.720 ns. In the same case
on the ungated main line, run again with ``+compare_limit=2000000000``,
every run of the locked bench still ended ``BENCH PASS``, so only the
comparison sees this fault.

.. code-block:: text

   [3240.720 ns] COMPARE MISMATCH alarm_los at line_clk fall: design 1'b0, reference 1'b1
   [3240.972 ns] COMPARE MISMATCH alarm_los at core_clk fall: design 1'b0, reference 1'b1
   [3245.259 ns] COMPARE MISMATCH alarm_los at core_clk rise: design 1'b0, reference 1'b1
   FAIL  test=vt15       0.0 s  no BENCH PASS, 10 mismatches printed, no COMPARE PASS
   compare-1.0: 0 of 8 runs passed

The slot timer ``busy`` gated on ``pop_load``, the case of review row
R11-4, sticks after the first tributary byte. Built with the default
options, a run stops on the assertion ``a_slot_spacing`` of ``sts_ptr``
before any port differs (seen on the main line). Built with
``COMPARE_VFLAGS=--no-assert``, every run fails on a mismatch.

.. code-block:: text

   [250480.000 ns] COMPARE MISMATCH alarm_los at spi_sclk fall: design 1'b1, reference 1'b0
   [250480.836 ns] COMPARE MISMATCH alarm_los at core_clk fall: design 1'b1, reference 1'b0
   FAIL  test=vt15       1.7 s  no BENCH PASS, 10 mismatches printed, no COMPARE PASS
   compare-1.0: 0 of 8 runs passed

A run cut to 5 s by the time-out fails as ``timed out after 5 s``.

5. What the check cannot see
============================

- Verilator is a two-state simulator, so no X or Z reaches a port, and
  ``!==`` compares two-state values. Unknown outputs after reset, and a
  gate latch that is unknown until the first low phase of its clock, are
  left to the four-state reset simulation.
- State that starts without a reset starts at zero in both designs,
  memories included, so a difference that only random or unknown start
  values would show is not seen.
- Only the stimulus of the eight runs is compared. The bench never
  raises ``scan_en`` and holds ``test_mode`` high for 200 ns in one run,
  so scan shift and the gates' test enables are not compared, and a
  register that these runs never load, or whose difference never reaches
  a port before the run ends, is not seen.
- The pads and ``sg13g2_mux2_2`` are the same two-state models in both
  designs, so a change of pad type or of a kit cell's connection is not
  seen. RTL has no delays, so gating setup and hold, glitches and clock
  skew are outside the check.
- A difference that lasts less than half a core period between two clock
  edges is not sampled, and the last edge of a run is not compared.
- The port guard, which checks that the compared ports are exactly the
  outputs of both tops, was not shown failing.
- The reference check is textual, line by line after the prefix is
  removed, and needs the git history. It was run against 1c7546b only.
