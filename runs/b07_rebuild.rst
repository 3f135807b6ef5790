==================================================
B07 Layout of the frozen RTL on the derived core
==================================================

The whole layout was built again from synthesis, with the frozen RTL of
commit 6d2c111 on a core of 1,472 um, sized for 53% utilization
(specification section 11). The flow is that of commit 2b18a8a: setup
repair aims 0.3 ns past the flow's own estimate, the register clock trees
start behind a delay cell, and the finished layout is extracted at the
slow and fast corners as sign-off extracts it. Stages ran at 8 threads,
scan stitching at 4.

Global placement gave 1,147,548 um2 of cells and macros, 53.2% of the
core. The clock-tree stage moved the registers' mean clock arrival at the
slow corner from 2.225 ns to 2.525 ns, so the SRAMs, whose own tree ends
at 1.690 ns, lead by 0.835 ns on average. Delay cells on the SRAM tree
then brought every macro to between 0.749 and 0.849 ns ahead.

.. code-block:: text

   Register clock mean 2.525 ns, SRAM clock mean 1.690 ns
   u_core.u_dm_b0.u_sram        step 2 offset 0.843 ns
   u_core.u_egr_ctx.u_sram      step 3 offset 0.841 ns

Global routing read -1.814 ns of setup before repair, +0.383 ns after it,
with hold at +0.052 ns and no overflow on any layer. Detailed routing
ended with 0 violations after two antenna rounds, in 42 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold (ns)
     - Parasitics
   * - detailed placement
     - +0.554
     - -0.698
     - placement estimate, ideal clocks
   * - clock tree
     - +0.565
     - +0.026
     - placement estimate
   * - global route, after repair
     - +0.383
     - +0.052
     - global-route estimate
   * - finished layout
     - +0.032
     - +0.007
     - flow's extraction, capacitance times 1.12 and 0.88
   * - finished layout, sign-off timing
     - +0.032
     - -0.290 (shift, slow)
     - sign-off's extraction

The flow's extraction now agrees with sign-off's to within 1 ps of setup
slack. Sign-off's timing of the finished layout (``--only timing`` with
``-D stage=final``) met setup and functional hold in every mode and
corner, and left these misses:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.29036 ns, u_core.u_spi_if.done_spi to
        u_core.u_spi_if.u_done_sync.meta; 41 of 11983 endpoints miss
   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core.u_dm_b0.u_sram/A_DIN[12] 0.7 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_frm_ctx.u_sram/A_DOUT[44] 72.04 fF (at most 64)
   fail slow_1p08V_125C: 1 of 27054 loaded nets have no or partial parasitics: spare_00_08_tie1_lo

The shift-mode misses are the SPI-to-core crossings, whose two sides
hang on different trees that only scan shift clocks from one pin. Moving
the register trees later widened them from 3 endpoints (run B06) to 41.
The ECO therefore gained a round that repairs hold on the shift
constraints (run B08).

A first ECO round on this layout, with repair_design as before, read
+0.015 ns of setup at sign-off but raised the SRAM input slews to 35 pins
over the limit, worst 1.333 ns. repair_design had buffered 420 um wires
to the SRAM inputs with sg13g2_buf_1, since the nets that it adds carry no
parasitics in the ECO's session. The ECO now repairs slew and capacitance
by sizing drivers on the extraction, and buffers a missed macro output
beside its pin. On this layout's extraction that cleared all 12 misses
with 7 swaps and 2 buffers in a trial.

The spare tie net ``spare_00_08_tie1_lo`` is routed on Metal1 to Metal3
in one piece, yet its extracted network falls into two parts, one with
the tie cell and one pin, the other with the remaining seven pins. The
same net was one of the three partly extracted nets of run B04.

The stamps of the stages through detailed routing were renewed by hand
after a change to the make files that touched only the extraction and
ECO settings, which those stages do not use. The floorplan, scan and
power-grid stages ran a second time in that step and wrote their
databases again from the same inputs.
