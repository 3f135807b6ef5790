=====================================================
B08 Repair ECO, GDS and whole sign-off of run B07
=====================================================

The ECO stage ran its three rounds on the finished layout of run B07,
each on parasitics extracted from its input at the slow and fast corners
in a session of its own, at 8 threads. The GDS was streamed from the
last round's database with the seal ring and fill, and the whole
sign-off ran on it with ``--record`` at 10 jobs.

.. list-table::
   :header-rows: 1

   * - Round
     - Constraints
     - Changes
     - Nets routed again
     - Time (s)
   * - ``eco1``
     - functional
     - 7 drivers sized and 2 SRAM outputs buffered for slew and
       capacitance, pins swapped on 1 instance for 1 setup endpoint,
       7 hold buffers
     - 95
     - 945
   * - ``eco2``
     - scan shift
     - 3 hold buffers for 53 endpoints
     - 270
     - 1,822
   * - ``eco``
     - functional
     - pins swapped on 1 instance for 1 setup endpoint
     - 2
     - 925

The flow's extraction of the repaired database reads +0.042 ns of setup
and +0.051 ns of hold, the same as sign-off's figures below. One slew miss
remains because its driver, the address register ``u_dm_a0.addr_q[5]``,
which synthesis shares between the four upper data memories, is already
the largest scan flop, ``sg13g2_sdfrbpq_2``. The round on the shift
constraints mended the SPI-to-core crossings but left the two scan-in
heads from ``rx_data[0]``, whose pad drives the scan input of its first
flop directly.

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.039746 ns, rx_data[0] to
        u_core.u_frm_ctx.din_q[9]$_DFF_PN0_/SCD; 2 of 11983 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_dm_a1.u_sram/A_ADDR[5]
        0.6248 ns (at most 0.5952)

The project's own checks on the ECO's database gave these results.

.. code-block:: text

   ok    utilization 56.5%, at most 70.0%
   ok    decap in 70.6% of the empty row sites, at least 60.0% required
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   SCAN SHIFT PASS   (8 chains, 3730 of 3730 cells, 0 wrong, on eco_sim.v)
   RESET SIM PASS    (synthesized netlist)
   MBIST SIM PASS    (eco_sim.v, and the stuck-bit run fails as it must)
   SRAM clock at slow: mean 1.856 ns (1.647 to 1.970), 0.773 ns ahead of the registers
   FAIL  u_core.u_cm2.u_sram/A_CLK 0.923 ns ahead, planned 0.50 to 0.90
   FAIL  u_core.u_cm3.u_sram/A_CLK 0.910 ns ahead, planned 0.50 to 0.90
   FAIL  u_core.u_egr_ctx.u_sram/A_CLK 0.982 ns ahead, planned 0.50 to 0.90

The register trees now arrive 0.1 ns later than the clock-tree stage
estimated and the north row's SRAM tree earlier, so the north macros
overshoot the plan's window by up to 0.08 ns while the lower spine, which
missed it in run B04, sits inside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at slow (ns)
     - Spread at slow (ns)
     - Insertion at fast (ns)
   * - ``clk_core``
     - 3,407
     - 2.630
     - 0.271
     - 0.985
   * - ``clk_line``
     - 245
     - 1.660
     - 0.115
     - 0.606
   * - ``clk_spi``
     - 75
     - 1.386
     - 0.014
     - 0.506

Sign-off of this layout (``signoff run signoff/mayfly_tsi.toml -j 10
--record``) took 70 minutes, 42 of them in the DRC deck's extra rules on
one core. It passed 25 checks: lock, design, size, structure,
equivalence, rtl, crossings, gatesim, bench, coverage, mutants (26 of 30,
19 of 20), placement, macros, grid, antenna, power (48.1 mW), IR drop
(0.56% on VDD, 0.54% on VSS), DRC, LVS, corners, clocks, constrained,
exceptions, sdc and goals. DRC counts nothing but the 845 bond-pad
markers that it leaves out.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4194 s
   OPEN  routing      5 of 6 items passed (top_layer: the 40 bond pads on TopMetal2)
   OPEN  parasitics   spare_00_08_tie1_lo partly extracted
   OPEN  electrical   slew/func/slow: u_core.u_dm_a1.u_sram/A_ADDR[5] 0.6248 ns (at most 0.5952)
   OPEN  slack        hold/shift/slow: -0.039746 ns on 2 endpoints
   figures: setup_slack_ns=0.042099 hold_slack_ns=-0.039746 power_mw=48.064
            die_area_um2=4.8049e+06 core_area_um2=2.1584e+06 cell_area_um2=4.8866e+05

Setup slack is +0.042 ns at the slow corner in func and mbist, +0.123 ns
in shift. The run wrote ``runs/signoff.csv``, and its record check failed
only because the pending row that had stood for the missing file was
still listed. That row is removed.
