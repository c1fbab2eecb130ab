Power recovery ECO eco2
=======================

``wheatear_dpd_eco1`` draws 30.69 mW at the testbench's workload, and 41% of
it goes to the five sample memories. In the build the sequencer enables
every sample memory in every pass, while a pass's term reads one or two of
them. The ECO eco2 masks each memory's enable with the memories that the
pass reads (specification, "Power recovery ECO"). This record gives eco1's
split and read counts before the change, how the ECO was built and timed,
and the split and figures after it.

Runs
----

- The power table is that of eco1's sign-off in
  ``build/signoff/wheatear_dpd_eco1`` (``power/instances.tsv``). Its report
  gives ``release: true``, so it was written by ``eco1-release-1`` at the
  commit of ``v1.2`` (``15481c0``), on the build of ``signoff-8``. The report
  names the layout ``build/eco1/final/wheatear_dpd.def``, whose MD5 is the
  released ``f4878343fce2dcff60aacba2d96bd603``. The table's total is
  30.6875 mW, the ``power_mw`` that ``signoff-8`` recorded for
  ``wheatear_dpd_eco1`` in ``signoff.csv``, so no new power run was made.
- The activity comes from ``test=workload`` in the same sign-off
  (``bench/run.test=workload.log``): three updates, ``workload_a`` at LAG 3,
  ``workload_b`` at LAG 19 and ``workload_c`` at LAG 26, each 105,984 cycles
  from START to the last beat. The power step's window is 2,772,359 ns, or
  318,808 ``clk`` cycles at 8.696 ns.
- ``python3 scripts/power_split.py TABLE --clocks CLOCKS`` on that table, with
  sign-off's ``power/clocks.log``, and the same on the grade's table in
  ``build/signoff/wheatear_dpd_125mhz`` (33.545 mW, the figure that
  ``g125-signoff-2`` recorded). On both, and on the tables of 1.0, the
  derivative and its eco1, the clock buffers and clock gates of the split
  are exactly the cells that sign-off lists on the clock network, and the
  flip-flops and memories are exactly its registers (717 and 3,794 cells for
  eco1). The script's outputs are in ``build/power_split``.
- The script's failing run on a real table: a copy of eco1's table with its
  last 200 bytes cut ends with
  ``power_split: build/power_split/eco1_cut.tsv:102068: unparsed line``,
  exit 1.

Split before the change
-----------------------

.. list-table:: eco1 at the workload, typical corner
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Share
   * - memory ``u_mem_tx``
     - 1
     - 3.103
     - 10.1%
   * - memory ``u_mem_b1``
     - 1
     - 3.134
     - 10.2%
   * - memory ``u_mem_b3``
     - 1
     - 2.128
     - 6.9%
   * - memory ``u_mem_b5``
     - 1
     - 2.128
     - 6.9%
   * - memory ``u_mem_b7``
     - 1
     - 2.126
     - 6.9%
   * - memory ``u_mem_mat``
     - 1
     - 0.019
     - 0.1%
   * - flip-flops, register file
     - 578
     - 3.707
     - 12.1%
   * - flip-flops, lane
     - 501
     - 2.531
     - 8.2%
   * - flip-flops, solver
     - 852
     - 2.016
     - 6.6%
   * - flip-flops, sequencer
     - 239
     - 0.964
     - 3.1%
   * - flip-flops, basis generator
     - 942
     - 0.327
     - 1.1%
   * - flip-flops, capture
     - 108
     - 0.203
     - 0.7%
   * - flip-flops, ring
     - 95
     - 0.097
     - 0.3%
   * - flip-flops, memory read registers
     - 230
     - 1.230
     - 4.0%
   * - flip-flops, others
     - 243
     - 0.212
     - 0.7%
   * - clock buffers
     - 694
     - 3.888
     - 12.7%
   * - clock gates
     - 23
     - 0.055
     - 0.2%
   * - other logic
     - 29,542
     - 2.819
     - 9.2%
   * - fill, tap and antenna
     - 68,015
     - 0.000
     - 0.0%
   * - total
     - 102,068
     - 30.687
     - 100.0%

The flip-flops add up to sign-off's sequential figure (11.287 mW), the clock
buffers and gates to its clock figure (3.943 mW) and the other logic to its
combinational figure (2.819 mW). The memory read registers are the 32 data
flops and ``read_pending`` of each wrapper. The others are the coefficient
output, the converter and the two reset synchronizers.

Against the grade. The 125 MHz grade has the same RTL and workload, so its
split scaled by 115/125 should be close to eco1's. Every memory and every
register unit on ``clk`` comes within 1.5%. The ring runs on ``ring_clk`` at
the same 40 ns in both, so it does not scale. The clock tree and the other
logic are those of another layout, and come 1.6% and 3.1% below the scaled
grade.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Grade, 125 MHz
     - Grade x 115/125
     - eco1, 115 MHz
   * - Memories TX, B1, B3, B5, B7
     - 13.714
     - 12.617
     - 12.619
   * - Flip-flops on ``clk``
     - 12.196
     - 11.220
     - 11.190
   * - Flip-flops of the ring
     - 0.095
     - 0.087
     - 0.097
   * - Clock buffers and gates
     - 4.356
     - 4.008
     - 3.943
   * - Other logic
     - 3.161
     - 2.908
     - 2.819
   * - Matrix memory
     - 0.021
     - 0.019
     - 0.019
   * - Total
     - 33.545
     - 30.861
     - 30.687

Read counts
~~~~~~~~~~~

These counts are derived from the sequencer's rule in the specification
("Power recovery ECO"). The read-enable check measured the same figures in
its workload runs of the released and the patched RTL and of eco2's netlist
(``make read-enable-check`` and ``read-enable-check-netlist``, run
``eco2-own-1``), count for count. One update at one lane reads TX
16,384 times and B1 16,400 times outside the build, and the build reads TX
on 509 - LAG and B1 to B7 on 512 - LAG cycles of each pass that enables
them. In eco1 every pass enables every memory. In eco2 TX is enabled in 16
passes and each of B1, B3, B5 and B7 in 62. The writes (512 to each memory,
in capture or in basis generation) do not change.

.. list-table:: Reads per update, derived and measured
   :header-rows: 1

   * - Memory
     - eco1, LAG 3 / 19 / 26
     - eco2, LAG 3 / 19 / 26
     - Workload, eco1
     - Workload, eco2
     - eco2 / eco1
   * - TX
     - 93,296 / 90,864 / 89,800
     - 24,480 / 24,224 / 24,112
     - 273,960
     - 72,816
     - 0.266
   * - B1
     - 93,768 / 91,336 / 90,272
     - 47,958 / 46,966 / 46,532
     - 275,376
     - 141,456
     - 0.514
   * - B3, B5, B7 (each)
     - 77,368 / 74,936 / 73,872
     - 31,558 / 30,566 / 30,132
     - 226,176
     - 92,256
     - 0.408

Over the workload's 318,808 cycles the read duty falls from 0.859 to 0.228
for TX, from 0.864 to 0.444 for B1 and from 0.709 to 0.289 for each of B3,
B5 and B7. The figures of eco1 show how sign-off weights a read. TX is read
1.21 times as often as B3 and draws 1.46 times as much, which is the square
of the read ratio (1.47) and not the ratio itself. The specification derives
the expected saving from these counts: about 22.4 mW in proportion to the
reads and about 19.4 mW as sign-off computes it.

The ECO
-------

The patch (``eco/eco2.patch``) masks each memory's enable in the sequencer.
On the layout, ``make eco2`` (``flow/eco2.tcl``) starts from eco1's final
database and does the same with cells on free sites:

- the mask logic, synthesized alone at one lane (``make eco2-mask``): 65
  cells from the state register and the pass's first term (``base``);
- a ``sg13g2_buf_2`` beside each of its 12 input registers, which also takes
  the register's scan-chain load;
- a ``sg13g2_buf_4`` on each of the five masks, beside the mask logic;
- 15 ``sg13g2_and2_1`` enable gates, one for each net that a memory's
  ``A_MEN``, ``A_REN``, ``A_WEN`` and ``read_pending`` pins share. B5 and B7
  shared all their enable nets with each other, and B3 part of them.

The legalizer moved only new cells, 121 nets were routed again, and the
repair, with every other cell and net held, added one fan-out buffer inside
the mask logic (``fanout9433``) and sized one input buffer down. The ECO
layout of commit ``d99822c`` is the final one (DEF MD5
``c3f5038c737b600e5248969ecd53793e``), and ``make signoff`` rebuilt it
unchanged for ``eco2-signoff-1``. Sign-off's ``frozen`` check counts 98
cells added, none removed, resized or moved, and 154 nets rerouted.

.. figure:: ../doc/layout_eco2_close.png
   :width: 600

   The mask logic (right) and B3's enable gates, with only the new nets'
   wires drawn, 200 x 110 um above the memory strip (``make eco2-picture``).

New paths
~~~~~~~~~

The new paths start at the state and base registers and end at the memory
pins. The select logic's own paths, which end at the select registers, had
+2.468 ns at the slow corner on eco1, and the memory enable pins +2.489 ns.
A macro's clock arrives about 0.5 ns before the registers' and its
``A_WEN`` needs 0.51 ns of setup, so the selects leave about 1.4 ns for the
mask logic, its wire and the enable gate.

.. list-table:: Worst slack, ns, own extraction (``build/eco2/reports/slacks.txt``)
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - eco1, to the select registers
     - +2.468
     - +6.065
     - +0.851
     - +0.314
   * - eco1, to the memory enable pins
     - +2.489
     - +6.287
     - +0.854
     - +0.293
   * - eco2, to the memory enable pins
     - +2.390
     - +6.215
     - +0.968
     - +0.337

What failed on the way:

- ``eco2-1``: the mask logic fed from the select registers' D pins, built
  for area and placed between them and the enable gates. ``u_mem_tx``'s
  ``A_WEN`` missed by 0.448 ns after routing. The selects settle at 7.48 ns
  at the slow corner, and a ``sg13g2_nand2b_1`` drove 0.146 pF to TX, about
  1,200 um away, in 1.13 ns.
- ``eco2-2``: the masks taken from the term index through the same decode
  (the patch now keeps the decode in ``dpd_terms``, shared by the select
  registers and the masks). +0.867 ns, with the logic 19 gates deep and a
  1.33 ns stage on the wire to B7.
- ``eco2-3``: the mask logic synthesized against constraints of its own
  place (``constraints/eco2_mask.sdc``), 10 gates deep, and a buffer on each
  mask. +1.854 ns. Its whole sign-off, ``eco2-whole-1``, failed
  ``electrical`` on fan-out: the base register's outputs had 8 loads, the
  library's limit, and the mask logic added up to 7 (``u_ctrl.base[3]``
  drove 15).
- ``eco2-4`` (commit ``d99822c``): an input buffer beside each register,
  taking its scan load too. +2.390 ns, and ``electrical`` passes
  (``eco2-e2``, ``--only electrical,frozen,equiv,slack``).

Split after the change
----------------------

Sign-off's power at the workload is 18.158 mW against eco1's 30.687
(``eco2-signoff-1``, ``make signoff SIGNOFF_FLAGS=--record`` at ``1ed6471``,
both tables from that run). ``python3 scripts/power_split.py`` on both
tables gives the split:

.. list-table:: eco1 and eco2 at the workload, typical corner, mW
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
     - Difference (mW)
   * - memory ``u_mem_tx``
     - 3.103
     - 0.238
     - -2.865
   * - memory ``u_mem_b1``
     - 3.134
     - 0.850
     - -2.284
   * - memory ``u_mem_b3``
     - 2.128
     - 0.373
     - -1.755
   * - memory ``u_mem_b5``
     - 2.128
     - 0.373
     - -1.754
   * - memory ``u_mem_b7``
     - 2.126
     - 0.373
     - -1.753
   * - memory ``u_mem_mat``
     - 0.019
     - 0.019
     - +0.000
   * - flip-flops, register file
     - 3.707
     - 2.790
     - -0.916
   * - flip-flops, lane
     - 2.531
     - 2.527
     - -0.003
   * - flip-flops, solver
     - 2.016
     - 2.016
     - +0.000
   * - flip-flops, sequencer
     - 0.964
     - 0.961
     - -0.002
   * - flip-flops, basis generator
     - 0.327
     - 0.230
     - -0.097
   * - flip-flops, capture
     - 0.203
     - 0.199
     - -0.004
   * - flip-flops, ring
     - 0.097
     - 0.097
     - +0.000
   * - flip-flops, memory read registers
     - 1.230
     - 0.535
     - -0.695
   * - flip-flops, others
     - 0.212
     - 0.212
     - +0.000
   * - clock buffers
     - 3.888
     - 3.756
     - -0.132
   * - clock gates
     - 0.055
     - 0.049
     - -0.006
   * - other logic
     - 2.819
     - 2.559
     - -0.261
   * - fill, tap and antenna
     - 0.000
     - 0.000
     - +0.000
   * - total
     - 30.687
     - 18.158
     - -12.530

The five memories fall from 12.619 to 2.207 mW, close to the 2.11 mW that
the square of the read duty gives and far below the 5.04 mW of the
proportional estimate, so the report does weigh a read by the square of the
duty. The read registers fall from 1.230 to 0.535 mW, about as their reads
(0.48 mW estimated). The register file saves 0.92 mW more, which neither
estimate counted: the window entries of a skipped order hold their word
through the pass. The 98 new cells draw 0.0002 mW by the same report, and the
other logic falls by 0.26 mW with the quieter windows. The block is 18.16 mW,
1.2 mW under the lower estimate and 5.8 mW under the goal of 24.0 mW.

Against eco1
------------

Both from ``eco2-signoff-1``. Slacks are sign-off's, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wheatear_dpd_eco1``
     - ``wheatear_dpd_eco2``
   * - Verdict
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - Setup, func, slow / fast
     - +0.697 / +3.106
     - +0.696 / +3.106
   * - Hold, func, slow / fast
     - +0.365 / +0.109
     - +0.365 / +0.109
   * - Setup, shift, slow
     - +7.547
     - +7.547
   * - ``clk`` mean arrival, slow / fast (ns)
     - 1.4922 / 0.6554
     - 1.4926 / 0.6556
   * - ``ring_clk`` mean arrival, slow / fast (ns)
     - 0.7164 / 0.2932
     - 0.7164 / 0.2932
   * - Power at the workload, typical
     - 30.687 mW
     - 18.158 mW
   * - Static drop, worse rail
     - 0.074% (0.89 mV)
     - 0.064% (0.77 mV)
   * - Cells added, against eco1 (``frozen``)
     - 30 against 1.0
     - 98 (0 removed, resized or moved)
   * - Nets rerouted (``frozen``)
     - 63 against 1.0
     - 154
   * - Standard-cell area
     - 528,088 um2
     - 528,983 um2
   * - DRC, LVS
     - pass
     - pass
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20

The worst setup path is the same solver path in both, 0.4 ps worse in eco2
from the new wires beside it.

Checks
------

Every own check of ``make signoff`` passed on eco2's layout in
``eco2-signoff-1``, each with its failing case: scan shift through all
chains, the four-state reset, the DFT negatives, equivalence of the hand-off
netlist with the patched RTL (and a changed gate failing), the floorplan and
scan targets, the pin order and pin timing tables, the pin loads, the pin
comparison with eco1 (none of the 552 figures worse by more than 0.05 ns,
the largest difference 0.007 ns, ``scan_in[1]`` setup at the slow corner),
the clock arrivals (``clk`` 0.001 ns later at the slow corner by the chip
view), equivalence with the patched synthesis netlist, eco1's netlist
differing from the patched RTL at the 20 memory enable pins, and the
read-enable check on eco2's netlist (the released RTL failing it).

Not checked
-----------

- The new paths' slack is given by the flow's own extraction, which reads
  the whole block about 0.07 ns worse than sign-off; sign-off times the
  whole block and does not report these paths apart.
- The equivalence checker gives no trace for eco1's netlist against the
  patched RTL, since the difference shows only in the build, about 100,000
  cycles after reset. The negative passes on the 20 enable pins that it
  names as points that differ (exit 2), not on a counterexample.
- The read-enable check runs the workload test at seed 1 alone, and at one
  lane on netlists.
- Sign-off's mutant draw on the patched RTL leaves 3 of 30 and 3 of 20
  survivors (5, 24, 30; 90, 92, 102), within both bars and none in the new
  logic. The bench can't see a read left on, so a mutant of the masks that
  only adds reads survives the bench: a copy of the patched RTL with TX's
  mask held at 1 passed the bench and failed the read-enable check (not
  committed).
- The grade's power table was not rerun.
