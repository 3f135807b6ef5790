==========================================
B02 First global and detailed route
==========================================

The first route ran on the stitched placement of 05:42, 8 threads, with
the global-route adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5 and tracks of 0.48 by 0.42 um.

The detailed router first stopped with the line below.

.. code-block:: text

   [ERROR DRT-0302] Unsupported multiple pins on bterm alarm_ais

Every port had a pin on its bond pad and a second one from
``place_io_terminals`` on the pad cell's edge. Global routing now keeps the
bond pad's pin only.

Global routing ended with no overflow.

.. code-block:: text

   Metal2   211175   57794   27.37%   0 / 0 / 0
   Metal3   385499   90396   23.45%   0 / 0 / 0
   Metal4   514789   48882    9.50%   0 / 0 / 0
   Metal5   555990   29551    5.32%   0 / 0 / 0

The worst setup path at global route (-1.142 ns) was the byte-mask
register of the SRAM wrappers. Synthesis had merged the 14 wrappers'
``bm_q`` flops into one, driving 324 ``A_BM`` pins across the die, and
placement repair had strung 13 ``buf_1`` behind it. Timing repair resized
them and brought the path to +0.089 ns. Repair of ``test_mode`` was
skipped because the net is under case analysis, which left a 3.77 ns slew.
The stage now runs one repair pass with the case analysis lifted.

Detailed routing converged to no violation in 22 min 49 s. Antenna repair
added 21 diodes in two more router rounds and left no antenna violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8452.     (0th pass)
   [INFO DRT-0199]   Number of violations = 1825.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:50:36, elapsed time = 00:22:49

Decap fills 70.4% of the empty row sites, and utilization after routing is
56.8% (cells 22.7%, macros 34.2%).
