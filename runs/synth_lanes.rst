First synthesis and the lane count
==================================

The requirements size the engine by its lane count, planned at two and
accepted from one to three, set to come nearest to the estimate of 32,000
cells. We synthesized the complete RTL at commit ``0e50557`` with the
project's synthesis script at each lane count (slow corner, func
constraints, registers kept for the sign-off's RTL comparison).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic cells (sign-off count)
     - Registers
     - Cell area (um2)
     - Worst slack, ideal (ns)
   * - 1
     - 29,599
     - 28,673
     - 3,772
     - 428,733
     - -1.172
   * - 2
     - 36,788
     - 35,479
     - 4,301
     - 520,685
     - -1.116
   * - 3
     - 44,085
     - 42,385
     - 4,830
     - 613,799
     - -0.87

The logic-cell column is the sign-off command's own figure (``signoff run
--only size``), which leaves buffers and tie cells aside. One lane is the
nearest to 32,000 by that count (3,327 under against 3,479 over) and by the
plain count (2,401 against 4,788), so ``LANES`` is 1 from commit
``9f2bad5`` on. A lane costs about 7,000 cells, most of it the four 16x16
multipliers and the 40-bit accumulators, and the register file keeps two read
ports.

One lane still meets the throughput goal. The build takes 152 passes of 512
cycles plus a 13-cycle tail, so BUILD_CYCLES is 77,837 and the figure
``build_cycles * lanes / 152`` is 512.1 against the limit of 520 (datapath
smoke run at each lane count: 77,837, 38,927 and 26,127 cycles). An update
takes about 98,000 cycles after the capture, or about 1,170 updates a second.

The ideal-clock report shows the same long paths at every lane count: the
coefficient output's binary32 to Q2.14 conversion behind the solver's output
register (depth 31), the lane's final add and rounding (depth 37), and the
basis generator's 19x18 multiply (depth 36). Synthesis sizes them to meet the
clock by its own wire estimate (+0.11 ns at one lane), so they are left for
the RTL to shorten before freeze.
