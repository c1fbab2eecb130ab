Two-lane derivative, first layout and sign-off
==============================================

``wheatear_dpd_2lane`` is release 1.0's engine at two lanes, under its own
top and cell name. This record covers its first synthesis, the outline, the
first routed layout and its whole sign-off, and the freeze. Every run here
was made with ``make ... DESIGN=wheatear_dpd_2lane`` and the thread counts
of the make files (synthesis 4, layout 8). The layout is repeatable: a
rebuild of every stage after an edit of the layout's make include gave the
same final DEF (MD5 ``a1af39bdfb5dc9badbaa3f777aff5541``).

Release 1.0 did not change. The shared stage scripts now read a settings
file when the design names one, and 1.0 names none. ``make
release-def-check`` rebuilt 1.0 from synthesis to the final DEF after each
change to a shared script, and the DEF kept its MD5
``1dbf459aadbc180d575b48cd4e849ff0``. Its synthesized netlist came out
byte for byte the same as before the synthesis script took the top's name
from the make settings.

Synthesis (d2-synth-1, 0c8aa60)
-------------------------------

.. code-block:: text

   wheatear_dpd_2lane synthesis, LANES = 2, func.sdc
   cells                                     36208
   cells without buffers and inverters        31622
   registers                                  4339
   macros                                        6
   worst setup slack (ns, ideal)            -0.923

Sign-off counts 36,202 logic cells (the 36,208 less the six SRAMs), against
35,479 at the trial synthesis of two lanes and 29,259 for 1.0. The cell area
is 520,076 um2 before scan. The worst ideal path is the FMA's addend
alignment, as in 1.0, and synthesis's layout estimate meets the clock with
0.07 ns to spare.

Outline and placement (d2-place-1, 0c8aa60)
-------------------------------------------

After the scan flop swap the cells take 583,141 um2. The south arm is the
only dimension that moves, and 315 rows give 54.1% over the L-shaped core
(the derivation is in the specification's section on the derivative). The
outline is 2,300 x 1,205.82 um with the 1,350 x 540 um notch, a south arm of
665.82 um, 79.38 um taller than 1.0's.

Placement met the clock before the tree with +0.481 ns and no negative
slack. The lane guides held 503 registers each, lane 0 west and lane 1 east
of the register file's 614. The floorplan check passed on the placed DEF:

.. code-block:: text

   die 2300.00 x 1205.82 um, notch 1350.00 x 540.00 um, west arm 950.00 um, south arm 665.82 um
   core 1985397 um2 (L), cells 623343 um2, SRAMs 491780 um2, utilization 56.2%
   scan: 8 chains, lengths [606, 606, 606, 606, 606, 606, 607, 90]
   PASSED: 0 problems

Routing (d2-route-1, 0c8aa60)
-----------------------------

The clock tree, global route, detailed route, ECO and final stages ran
without a change of settings. ``clk_root_buffer`` (``sg13g2_buf_16``) sits
at (10.08, 306.18) um beside the ``clk`` pin and drives the 909.6 um of wire
to the tree's first buffer, which the pin drove in 1.0. Global routing ended
with no overflow and +0.612 ns of setup on its estimates. The ECO touched
554 nets and lifted fast-corner hold from +0.066 to +0.116 ns:

.. code-block:: text

   router_violations 69
   antenna_violations 0
   setup slow wns 0.333 tns 0.000
   hold fast wns 0.116 tns 0.000
   clk slow mean_arrival_ns 1.408

The 69 router markers are the pins on the notch's two edges, whose shapes
touch the outline, as in 1.0. Sign-off's routing check and the kit's DRC
deck pass them.

Whole sign-off
--------------

The first whole run, ``d2-signoff-1`` (821f4b6), passed every layout check,
but the bench, coverage, mutants and gatesim failed. The testbench was being
edited in the same tree while the run read it (the new ``near_tie`` case was
named before its file existed), and ``record`` had no row yet. The run also
showed two faults of the project's own checks. The pin table of the
integration notes was still empty. The negative equivalence case found no
port buffer on ``coef_tvalid``, because hold repair had put a buffer between
the port buffer and the pin, with its pins written in the other order. The
case now inverts whatever buffer drives ``coef_tvalid`` and ends
NOT-EQUIVALENT (exit 1), as it must.

``d2-signoff-2`` ran with ``--record`` on 6609428, after the new tests
landed, and ended::

   SIGNOFF PASS wheatear_dpd_2lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``release-def-check`` passed before it and every own check passed after
it: scan shift through all eight chains, the four-state check, their
negative cases, the final netlist's equivalence and its negative, the layout
figures, the floorplan check and the pin order.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``signoff-5``)
     - Two lanes (``d2-signoff-2``)
   * - setup slack, func, slow (ns)
     - +0.697
     - +0.375
   * - hold slack, fast (ns)
     - +0.109
     - +0.121
   * - power at the workload (mW)
     - 30.64
     - 35.36
   * - cell area, routed (um2)
     - 527,709
     - 644,288
   * - wire length (um)
     - 1,843,380
     - 2,987,040
   * - build_cycles x lanes / 152
     - 512.09
     - 512.20
   * - clk insertion, slow, mean (ns)
     - 1.348
     - 1.479
   * - clock skew (ns)
     - 0.327
     - 0.221
   * - static IR drop, worst rail
     - 0.074%
     - 0.066%

Power rose by 15% at the workload. The plan's estimate of 20 to 30% was for
the build alone, and the workload's figure also covers the capture and the
solve.

Two tests came after ``d2-signoff-2``: a reset before DONE rises and ring
runs of 9 and 14 bytes, which catch the derivative's mutants 27 and 29. No
design file changed. ``d2-signoff-3`` is ``make signoff
DESIGN=wheatear_dpd_2lane`` in a clean clone of ``4fa3984`` with an empty
build folder. It rebuilt 1.0 (MD5 ``1dbf459aadbc180d575b48cd4e849ff0``) and
the derivative (MD5 ``a1af39bdfb5dc9badbaa3f777aff5541``) and ended::

   SIGNOFF PASS wheatear_dpd_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing 19 of 19 figures against ``d2-signoff-2``'s. The
mutants check caught 29 of 30 and 18 of 20 (survivors 13, 107 and 109, whose
reasons are in the verification document), coverage stayed at 98.1% of lines
and 96.8% of branches, and the bench took 19.0 s of simulation.

CI on a clean clone of the same commit, with an empty home folder, passed its
15 checks in 817 s while the sign-off above ran beside it. The derivative's
synthesis, placement, equivalence, early sign-off and floorplan check took
94 s of that. 1.0's bench took 32.7 s of simulation there and its mutants
check caught 28 of 30 and 17 of 20, with the survivors of release 1.0.

Worst path of each class
------------------------

``make path-classes`` times the final database with the parasitics of a
sign-off run, setup at the slow corner and hold at both. The derivative's
figures come from ``d2-signoff-2``'s parasitics. 1.0's come from its
rebuilt final database with the parasitics of a ``--only slack,parasitics``
run, whose worst setup and hold (+0.697 and +0.109 ns) equal those of
``signoff-5``. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 setup
     - 1.0 hold (fast)
     - Two lanes setup
     - Two lanes hold (fast)
   * - register file entry to operands, lane 0
     - +4.165
     - +0.159
     - +2.467
     - +0.250
   * - register file entry to operands, lane 1
     -
     -
     - +3.527
     - +0.206
   * - multiply, lane 0
     - +1.107
     - +0.169
     - +1.023
     - +0.170
   * - multiply, lane 1
     -
     -
     - +0.374
     - +0.204
   * - 40-bit accumulate, lane 0
     - +0.857
     - +0.134
     - +0.836
     - +0.164
   * - 40-bit accumulate, lane 1
     -
     -
     - +0.705
     - +0.146
   * - solver FMA
     - +0.696
     - +0.138
     - +0.674
     - +0.131
   * - SRAM read to its register
     - +1.564
     - +1.566
     - +1.510
     - +1.503
   * - registers to SRAM inputs
     - +1.426
     - +0.131
     - +1.411
     - +0.121
   * - transmit capture inputs
     - +2.488
     - +0.155
     - +1.983
     - +0.119
   * - feedback capture inputs
     - +1.497
     - +0.138
     - +1.324
     - +0.121
   * - coefficient outputs
     - +4.005
     - +0.147
     - +3.912
     - +0.153
   * - ring inputs
     - +19.465
     - +0.140
     - +18.152
     - +0.121

The worst setup path of the block is in lane 1's multiplier, from the Booth
operand ``b_im_booth[15]`` to the partial product ``ri_high[22]``. The two
risk paths are met with room in both lanes and have no timing exception.
The entry-to-operand paths differ by about 1 ns between the lanes. The
read selects (``onehot_b``) are the tighter start of the same muxes, at
+0.789 ns into lane 0 and +1.979 ns into lane 1 in ``d2-signoff-1``'s
parasitics, so lane 0's read port is the one to watch if the register file
moves.

Sign-off for release 1.1 (d2-signoff-4, 39ea06c)
-------------------------------------------------

The locked limits now hold the outline as a goal (``die_area_um2`` at most
2,774,000). ``make signoff DESIGN=wheatear_dpd_2lane SIGNOFF_FLAGS=--record``
ran at ``39ea06c``, which adds the fault runs on the two-lane core, the
reset-run updates in the lane equality and the FMA gate rule to the frozen
design. It took 24 minutes 29 seconds. It rebuilt 1.0 to MD5
``1dbf459aadbc180d575b48cd4e849ff0`` (the changed copy failed), kept the
derivative's final DEF at ``a1af39bdfb5dc9badbaa3f777aff5541`` and ended:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=2.7734e+06 ... power_mw=35.357 period_ns=8.695 setup_slack_ns=0.37488 hold_slack_ns=0.12096 ...
   SIGNOFF PASS wheatear_dpd_2lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal reads ``die_area_um2: 2.7734e+06 (at most 2.774e+06)``. The 17
figures it wrote equal ``d2-signoff-2``'s, so ``runs/signoff.csv`` did not
change. The mutants check caught 29 of 30 and 18 of 20, with the survivors
13, 107 and 109, and coverage stayed at 98.1% of lines and 96.8% of
branches. Every own check passed: scan shift (17), four-state (26), the DFT
negatives (5), the final-netlist equivalence and its negative (the proof of
``d2-signoff-2``, up to date for the same netlist), the layout figures (5,
57.2% routed), the floorplan check, and the pin order and pin timing tables
with their changed copies failing.

Tests and checks after the freeze
---------------------------------

No design file changed. The checks added for release 1.1:

- ``make sim-faults DESIGN=wheatear_dpd_2lane`` now wraps the two-lane core
  (the clean run reads LANES 2 over the ring). All 26 faults are caught and
  the clean pair passes, at either design.
- ``make lane-equality`` compares 60 updates, 46 of them from the reset runs
  and 44 cut by a reset. It fails with one line changed and with the
  ``reset_core`` lines taken off.
- The gate checker of ``make lane-gate`` covers the FMA's four gates on
  ``GATE`` or ``SCE``, and its new negative, mutant 13's change in a copy of
  the FMA, fails at ``u_gate_out`` alone at either design.
- ``make mutant-equiv DESIGN=wheatear_dpd_2lane`` (run ``d2-mutant-equiv-1``
  at ``5a5359f``, 27 minutes) compares mutants 107 and 109 with the RTL after
  a reset in the sequencer with its converter. The equivalence checker gave
  no answer on either (exit 2 after 1,339 and 1,294 s), and the k-induction
  stand-in proved both equal (17 s each). The negatives were found not
  equivalent (9 and 1,590 s), and the identity passed in both.

Lane 1's multiplier (d2-path-detail-1)
--------------------------------------

The block's worst setup path runs from lane 1's Booth operand
``b_im_booth[15]`` to the partial product ``ri_high[22]``. ``make path-detail
DESIGN=wheatear_dpd_2lane PATH_SPEF=build/signoff/wheatear_dpd_2lane/parasitics``
reads it stage by stage in both lanes on the frozen final database, with
``d2-signoff-2``'s slow parasitics (run ``d2-path-detail-1``, commit
``e7f4034``). ``PATH_STAGE=5_route/global`` reads the same path on the
global-route database with the router's estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 0
     - Lane 1
   * - slack at sign-off (ns)
     - +1.457
     - +0.374
   * - slack at global route, estimated (ns)
     - +1.771
     - +1.455
   * - gates
     - 27
     - 30
   * - cell delay, launch clock to D (ns)
     - 6.514
     - 7.490
   * - of it in stages that drive 0.03 pF or more (ns)
     - 1.169
     - 2.611
   * - wire delay (ns)
     - 0.047
     - 0.062
   * - routed length of the driven nets (um)
     - 1,642
     - 1,615
   * - capacitance of the driven nets in the SPEF (pF)
     - 0.206
     - 0.308
   * - coupling share of that capacitance
     - 10%
     - 51%
   * - where the gates lie (um)
     - x 509 to 731, y 482 to 883
     - x 1,837 to 2,029, y 308 to 418
   * - clock at launch and capture (ns)
     - 1.518 / 1.550
     - 1.518 / 1.512

The two paths have wires of the same length and the same clock, and
nearly the same gates, so neither the tree nor the distance that the guides
leave is the cause. Lane 1's
driven nets carry half again as much capacitance, and half of it is
coupling to neighbouring wires, against a tenth in lane 0. The heaviest
stages show it:

.. code-block:: text

   lane 1                   cell_ns fanout load_pf coupled routed_um
   b_im_booth[15]/Q  sdfrbpq_2  0.647    4  0.1094   47%   476.1
   _50708_/Y         nand2b_1   0.675    6  0.0630   68%   179.9
   _52883_/X         a21o_2     0.329    2  0.0433   70%   126.9
   _52934_/Y         xnor2_1    0.547    2  0.0409   36%   169.2
   _53045_/Y         xnor2_1    0.414    1  0.0326   62%   129.0
   lane 0
   b_im_booth[15]/Q  sdfrbpq_2  0.547    4  0.0713    6%   482.8
   _49335_/X         a21o_2     0.366    2  0.0509    1%   351.9

The lane guides hold each lane's registers beside the register file (lane 1
from x = 1,402 to 1,752 um). The multiplier gates have no guide. Lane 0's
went north into the foot of the west arm, where little else is routed. Lane
1's went east of its guide into the band between B7's read registers (up to
y = 259 um) and the transmit SRAM's pin edge (y = 467 um). That band also
carries B5's and B7's read data and register-file entries, and global
routing found 33 congested gcell edges on its west side (x = 1,714 to 1,764
um, y = 230 to 439 um), where lane 1's operands and products enter it. The
router's estimates leave the coupling out, so global route saw this path at
+1.455 ns, above the repair's 0.4 ns setup margin. Neither that repair nor
the ECO's touched the path, whose cells are the same in both databases. The
Booth select ``_50708_`` stayed a ``nand2b_1`` that drives 0.063 pF over 180
um. Extraction then took 1.08 ns off the estimate in lane 1 and 0.31 ns in
lane 0.

No change is made at the frozen layout. A later speed grade must give each
lane's multiplier gates their own region beside the lane's registers, with
lane 1's kept out of the band under the transmit SRAM, or lower the
placement density there as the register file's region does. Its repair must
also work from extracted parasitics, or with a setup margin that covers
the 1.08 ns that coupling took here.

Freeze
------

The derivative's configuration is frozen at 6609428, the commit of
``d2-signoff-2``: RTL (1.0's, unchanged, with the two-lane top), constraints,
layout settings and the outline. The outline's bounding box is 2,300 x
1,205.82 um, or 2,773,386 um2, with 54.1% starting utilization over the
L-shaped core and 57.2% routed. The tests added after the freeze change no
design file.

Not checked
-----------

- The SRAMs are black boxes in DRC and LVS, density was not checked, and
  the stricter antenna deck was not run, as for 1.0.
- Sign-off's RTL check leaves 497 of 14,106 compare points to random cycles.
  The equivalence proofs of the synthesized, placed and final netlists cover
  them.
- The chip view ``d2-chip-view-2`` (``make chip-view
  DESIGN=wheatear_dpd_2lane`` on the same final DEF) gives the pin timing
  table of the integration notes. It shows ``ring_clk`` at 0.108 pF, since
  that pin drives 745 um of wire to its tree's root, and seven transmit data
  pins at up to 0.088 pF behind hold buffers 450 to 550 um away. Sign-off
  passed with its driving cells on these pins, but the chip's drivers must
  take these loads. No change is made at the frozen layout.
- The stand-in proofs of mutants 107 and 109 model the clock gates as
  enables and the asynchronous reset as a synchronous one, and rest on
  invariants written for two lanes.
- ``make mutant-equiv`` takes about 27 minutes and is not among the CI
  checks.
