==========================================
B03 First sign-off of the routed chip
==========================================

The routed, filled and merged layout of B02 was run through the whole
sign-off. Its netlist is older than the RTL changes of commits 0e78829 and
6d2c111, so the check ``rtl`` compared it with newer RTL and failed as
expected.

The first start stopped at once, because the spare stage named each tie
cell and its net alike, which a Verilog netlist cannot hold.

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_00_tie0' because a signal with the
   same name was already created

The spare nets now carry a suffix. The full run then gave the result
below.

.. code-block:: text

   SIGNOFF FAIL mayfly_tsi (not signed off): 19 passed; failed: mutants,
   rtl, grid, routing, power, ir, drc, parasitics, slack, electrical, record

Structure, crossings, equivalence, LVS, antenna, placement, macros,
clocks, constraints, coverage and gate simulation passed. The failures and
what followed are given in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and action
   * - slack
     - -23.79 ns, ``rx_data[7]`` to a chain head's SCD, func and mbist
     - The timer keeps SCD checks under ``scan_en`` = 0. Bounded by one
       line period outside shift (commit 9428a26).
   * - slack
     - -0.283 ns, ``u_spi_if.host_addr[3]`` to ``u_regs.parity_count``
     - Decode of the held address in the crossing's cycle. Registered in
       the RTL (commit 6d2c111).
   * - slack
     - hold -0.028 ns func slow, -0.041 ns shift fast, 9 endpoints
     - Left for the ECO stage.
   * - electrical
     - 5 pins up to 39 ps over the slew limit, two SRAM outputs at 65.7 fF
       against 64 fF
     - Left for the ECO stage.
   * - grid
     - 2,296 spare supply pins on no net
     - ``global_connect`` skips dont_touch cells. Finishing ties them.
   * - parasitics
     - two spare tie nets partly extracted
     - Not found yet.
   * - routing
     - 40 port nets above Metal5
     - The ports' pins are the kit's bond pads on TopMetal2. Listed as a
       fault of the check.
   * - power, ir
     - the workload runs ``spi_sclk`` at 10 ns
     - The bench writes connection maps at 10 ns to save time.
   * - drc
     - GFil.j 14,172, GFil.d 5, M2Fil.h 4, M3Fil.h 1
     - The project's Activ and GatPoly fill crosses its own rasters, and
       Metal2 and Metal3 are under 25% over the SRAM spine.
   * - mutants
     - 17 of 30, 13 of 20
     - Tests are being added.

The whole run took 68 minutes at 6 cores, most of it in DRC.
