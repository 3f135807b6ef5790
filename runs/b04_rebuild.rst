=======================================
B04 Layout rebuilt from the current RTL
=======================================

The whole layout was built again from synthesis, with the RTL and
constraints of commit 6d2c111: the pointer-lock fix, the registered decode
of the read-complete strobe, the renamed spare nets and the bound on the
scan-in paths. The stages ran back to back at 8 threads in 62 minutes,
detailed routing 37 minutes of it with two antenna rounds.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8654.     (0th pass)
   [INFO DRT-0199]   Number of violations = 1839.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.

Global route showed -2.13 ns from the line-clock lockup latch into the
first SPI flop of chain 7, an unbounded crossing on a link that carries
nothing outside shift. The constraints now bound those links (commit
782a6bc). The layout itself was routed before that commit, so its repair
saw these paths.

The project's own checks on the finished database gave the results below.

.. code-block:: text

   ok    utilization 56.8%, at most 70.0%
   ok    decap in 70.4% of the empty row sites, at least 60.0% required
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   check_strobe_net: PASS
   SRAM clock at slow: mean 1.490 ns (1.214 to 1.613), 0.592 ns ahead of the registers
   FAIL  u_core.u_dm_b0.u_sram/A_CLK 0.470 ns ahead, planned 0.50 to 0.90   (b1 to b3 alike)

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at slow (ns)
     - Spread at slow (ns)
     - Insertion at fast (ns)
   * - ``clk_core``
     - 3,407
     - 2.082
     - 0.202
     - 0.855
   * - ``clk_line``
     - 245
     - 1.665
     - 0.126
     - 0.643
   * - ``clk_spi``
     - 75
     - 1.296
     - 0.021
     - 0.497

The lower spine's four data-memory macros are clocked 0.47 ns ahead of
their registers, below the plan's window of 0.5 to 0.9 ns, because their
row buffer is routed on lower metal than it was estimated on. Hold at
their inputs is judged by sign-off. The flow's own extraction after
finishing read +0.046 ns of setup and -0.090 ns of hold.
