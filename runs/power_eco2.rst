Power recovery ECO eco2
=======================

``wheatear_dpd_eco1`` draws 30.69 mW at the testbench's workload, and 41% of
it goes to the five sample memories. In the build the sequencer enables
every sample memory in every pass, while a pass's term reads one or two of
them. The ECO eco2 masks each memory's enable with the memories that the
pass reads (specification, "Power recovery ECO"). This record gives eco1's
split and read counts before the change. The figures after the change are
not measured yet.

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
("Power recovery ECO"), not measured. The read-enable check prints the
measured counts, and they are pending. One update at one lane reads TX
16,384 times and B1 16,400 times outside the build, and the build reads TX
on 509 - LAG and B1 to B7 on 512 - LAG cycles of each pass that enables
them. In eco1 every pass enables every memory. In eco2 TX is enabled in 16
passes and each of B1, B3, B5 and B7 in 62. The writes (512 to each memory,
in capture or in basis generation) do not change.

.. list-table:: Reads per update, derived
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

Split after the change
----------------------

Pending. The sign-off power step of eco2 has not been run, so there is no
figure or table yet. Once there is, ``python3 scripts/power_split.py
ECO1_TABLE ECO2_TABLE --rst`` gives the split before and after with the
difference, and the read-enable check gives the measured read counts of both
designs. Both belong here beside the derived counts above.

Not checked
-----------

- The read counts are derived, not measured.
- No power figure of eco2 exists yet, so neither estimate has been compared
  with sign-off.
- The grade's power table was not rerun. It is the one left in
  ``build/signoff/wheatear_dpd_125mhz``, whose total matches
  ``g125-signoff-2``'s recorded figure.
