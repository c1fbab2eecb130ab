Power recovery ECO on the two-lane macro and the grade
======================================================

Release 1.4's power recovery ECO was applied to two more released layouts:
``wheatear_dpd_2lane_eco2`` on ``wheatear_dpd_2lane_eco1`` and
``wheatear_dpd_125mhz_eco2`` on ``wheatear_dpd_125mhz``. The patched RTL is
eco2's (``eco/eco2.patch``). The layout side was made general first: one
ECO script (``flow/eco2.tcl``) for all three eco2 layouts, the mask module
synthesized at the design's lane count and period, a check of the mask
against the build passes before insertion, and the read-enable check at the
design's lane count and instance prefix. The one-lane eco2 rebuilt to its
released DEF after the change (MD5 ``c3f5038c737b600e5248969ecd53793e``).

Runs
----

- ``d2-eco2-1`` and ``g125-eco2-1`` (commit ``06287c1`` before the
  derivative's placement settings): ``make DESIGN=wheatear_dpd_2lane eco2``
  and ``make DESIGN=wheatear_dpd_125mhz eco2``.
- ``d2-eco2-2`` (``f269f05``): the derivative's ECO with its mask logic
  started east of lane 1's multiplier. Its final DEF has MD5
  ``7725c1dbfe06600312fc9d8126ba6731``. The grade's ECO, rebuilt at the same
  commit, has ``5f92638c79b2d01fe161ef5bf313b0a9``.
- ``d2-eco2-signoff-1`` and ``g125-eco2-signoff-1`` (``738f87a``): ``make
  DESIGN=... ECO=eco2 signoff-layout-run SIGNOFF_FLAGS=--record``, the whole
  sign-off of each ECO with ``--record`` and every own check of its layout.

Split before the change
-----------------------

The bases' power tables are those of their release runs
(``d2-eco1-release-1`` at ``15481c0`` and ``g125-release-1`` at
``518721e``, each ``release: true`` in its report, on the released DEFs),
split by ``python3 scripts/power_split.py TABLE --clocks CLOCKS``. In both
the clock network cells and the registers of the split are exactly those of
sign-off's ``clocks.log``.

.. list-table:: Bases at the workload, typical corner, mW
   :header-rows: 1

   * - Group
     - 2lane eco1
     - Grade
   * - memory TX
     - 2.525
     - 3.376
   * - memory B1
     - 2.576
     - 3.405
   * - memory B3
     - 1.734
     - 2.312
   * - memory B5
     - 1.733
     - 2.312
   * - memory B7
     - 1.732
     - 2.309
   * - matrix memory
     - 0.040
     - 0.021
   * - flip-flops, register file
     - 3.920
     - 4.046
   * - flip-flops, lanes
     - 4.987
     - 2.750
   * - flip-flops, memory read registers
     - 1.172
     - 1.350
   * - other flip-flops
     - 3.987
     - 4.145
   * - clock buffers and gates
     - 5.123
     - 4.356
   * - other logic
     - 5.846
     - 3.161
   * - total
     - 35.374
     - 33.545

The read-enable check counts the reads per update of the workload's three
updates (LAG 3, 19 and 26). At two lanes eco1 reads TX 46,648, 45,432 and
44,900 times and each of B3, B5 and B7 38,684, 37,468 and 36,936 times; the
patched RTL reads TX 12,240, 12,112 and 12,056 times, B1 24,243, 23,747 and
23,530, and B3, B5 and B7 16,797, 17,815 and 18,833 in the first update.
The grade's counts are those of the one-lane eco2 (Power recovery ECO
eco2).

Before any cell was inserted the ECO script timed the select logic on each
base by its own extraction:

.. list-table:: Select logic of the bases, ns
   :header-rows: 1

   * - Paths
     - 2lane eco1, setup slow
     - 2lane eco1, hold fast
     - Grade, setup slow
     - Grade, hold fast
   * - to the select registers
     - +1.632
     - +0.403
     - +1.655
     - +0.290
   * - to the memory enable pins
     - +3.161
     - +0.410
     - +1.848
     - +0.270

The grade's figures are the one-lane macro's select logic at 8.000 ns (eco1
read +2.468 and +2.489 at 8.695 ns).

Mask check
----------

``make eco2-mask-check`` evaluates the synthesized mask with the cells'
Liberty functions for every build pass and for every state other than
BUILD. The two-lane mask (79 cells) is on in exactly 8, 31, 33, 35 and 37 of
the 76 passes for TX, B1, B3, B5 and B7. The one-lane mask at two lanes
fails as required:

::

  FAIL b3: on in 31 of 76 passes, the terms read it in 33, off in 2 passes whose terms read it, first pass 9 (terms 18, 19)
  FAIL b5: on in 31 of 76 passes, the terms read it in 35, off in 4 passes whose terms read it, first pass 11 (terms 22, 23)
  FAIL b7: on in 31 of 76 passes, the terms read it in 37, off in 6 passes whose terms read it, first pass 13 (terms 26, 27)
  pass eco2 mask: a mask of 1 lanes fails at 2

The grade's mask (66 cells at 8.000 ns) passes at one lane, and a two-lane
mask fails it (TX and B1 on in one extra pass, B3 in 6, B5 in 10 and B7 in
13).

Layout
------

In ``d2-eco2-1`` the mask logic started where its inputs and the enable
gates balance, at about (1,690, 340) um. That lies inside lane 1's multiplier,
between the base-term registers (about (2,060, 380)) and the memory strip.
The new paths had +2.658 ns at the slow corner, but the script stopped on
the block's worst slack:

::

  Error: eco2.tcl, 423 eco2: the block's worst setup slack at the slow corner fell from 0.333173 to 0.298059 ns

The worst path, lane 1's ``b_im_booth[15]`` to ``ri_high[22]``, had gained
35 ps at net ``_21098_`` (the output of ``_52934_``, an ``xnor2_1``), whose
delay rose from 0.458 to 0.552 ns. Its extracted coupling showed 3.3 fF to
``eco2_input_base_1__buffered``, the wire from base[1]'s buffer to the mask
logic, which crossed the multiplier. The clock branch of the capturing
register also coupled to three of the mask logic's nets.

``d2-eco2-2`` started the mask logic in the free row under TX, at
(2,200, 410) um, east of the multiplier, and the mask buffers of B1 to B7
at the strip's east end, (2,200, 245) um, so that those masks run down the
east side and then along the strip below the multiplier
(``flow/wheatear_dpd_2lane.tcl``). The base registers' wires then stay out
of the multiplier, and the block's worst slack by the script's extraction
stayed at +0.333 ns. Repair changed no cell.

The grade's first layout passed every check of the script, and repair added
two fan-out buffers and resized two input buffers.

.. list-table:: New paths and the block by the flow's extraction, ns
   :header-rows: 1

   * - Figure
     - ``d2-eco2-1``
     - ``d2-eco2-2``
     - Grade
   * - new paths, setup slow
     - +2.658
     - +2.847
     - +1.714
   * - new paths, hold slow
     - +1.162
     - +1.162
     - +0.883
   * - new paths, setup fast
     - +6.235
     - +6.293
     - +5.468
   * - new paths, hold fast
     - +0.431
     - +0.432
     - +0.301
   * - floor (the base's released worst)
     - +0.375
     - +0.375
     - +0.476
   * - block, setup slow, base and final
     - +0.333, +0.298
     - +0.333, +0.333
     - +0.424, +0.424

.. figure:: ../doc/layout_2lane_eco2_close.png
   :width: 500

   ``d2-eco2-2``: the mask logic under TX, the mask wire down the east side
   to the strip's buffers and the masks along the strip, the new nets' wires
   alone (260 x 260 um).

.. figure:: ../doc/layout_125mhz_eco2_close.png
   :width: 500

   The grade's ECO: the mask logic above B3 and B3's enable gates, the new
   nets' wires alone (220 x 120 um).

Sign-off
--------

``d2-eco2-signoff-1`` (26 min) ended ``SIGNOFF PASS
wheatear_dpd_2lane_eco2: 30 passed; not applicable: rebuilt, levels,
faults, record``, with every own check passed (make exit 0).
``g125-eco2-signoff-1`` (21 min) ended ``SIGNOFF PASS
wheatear_dpd_125mhz_eco2: 30 passed; not applicable: rebuilt, levels,
faults, record``, and every own check passed but ``make
pin-compare-listed-check`` (below), so make exited 2. ``record`` was not
applicable because these were the first records of both names, which
``--record`` wrote into ``runs/signoff.csv``.

.. list-table:: Sign-off before and after, slow corner unless named
   :header-rows: 1

   * - Figure
     - 2lane eco1
     - 2lane eco2
     - Grade
     - Grade eco2
   * - verdict
     - ``SIGNOFF PASS`` (release)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF FAIL`` (release, frozen)
     - ``SIGNOFF PASS``, 30 passed
   * - power at the workload, typical corner (mW)
     - 35.374
     - 24.826 (goal 28.0)
     - 33.545
     - 19.849 (goal 22.0)
   * - setup slack (ns)
     - +0.375
     - +0.375
     - +0.476
     - +0.476
   * - hold slack, fast corner (ns)
     - +0.121
     - +0.121
     - +0.120
     - +0.121
   * - static drop
     - 0.066%
     - 0.066% (0.80 mV)
     - 0.082%
     - 0.070% (0.84 mV)
   * - frozen: cells added, moved, resized; nets rerouted
     - n/a
     - 111, 0, 0; 155
     - n/a
     - 101, 0, 0; 156

The worst paths at the slow corner are the same paths before and after in
both ECOs:

::

  2lane eco1   clk +0.3749 u_core.u_lane[1].u_lane.b_im_booth[15]$_DFF_PP0_ -> u_core.u_lane[1].u_lane.ri_high[22]$_DFF_PP0_
  2lane eco1   clk +0.3990 u_core.u_lane[1].u_lane.b_im_booth[15]$_DFF_PP0_ -> u_core.u_lane[1].u_lane.ii_high[22]$_DFF_PP0_
  2lane eco2   clk +0.3749 u_core.u_lane[1].u_lane.b_im_booth[15]$_DFF_PP0_ -> u_core.u_lane[1].u_lane.ri_high[22]$_DFF_PP0_
  2lane eco2   clk +0.4027 u_core.u_lane[1].u_lane.b_im_booth[15]$_DFF_PP0_ -> u_core.u_lane[1].u_lane.ii_high[22]$_DFF_PP0_
  grade        clk +0.4764 u_core.u_solver.count[0]$_DFF_PP0_ -> u_core.u_solver.u_fma.s1_addend[0]$_DFF_PP0_
  grade        clk +0.5006 u_core.u_solver.count[0]$_DFF_PP0_ -> u_core.u_solver.u_fma.s1_addend[30]$_DFF_PP0_
  grade eco2   clk +0.4763 u_core.u_solver.count[0]$_DFF_PP0_ -> u_core.u_solver.u_fma.s1_addend[0]$_DFF_PP0_
  grade eco2   clk +0.5004 u_core.u_solver.count[0]$_DFF_PP0_ -> u_core.u_solver.u_fma.s1_addend[30]$_DFF_PP0_

The worst hold paths at the fast corner are also the same (2lane:
``u_capture.u_fb.wdata[15]`` into B1, +0.1210 ns before and after; grade:
``tx_tdata[9]`` into ``u_capture.u_tx.wdata[9]``, +0.1204 ns before and
+0.1207 after).

Split after the change
----------------------

.. list-table:: After the ECO at the workload, typical corner, mW
   :header-rows: 1

   * - Group
     - 2lane eco1
     - 2lane eco2
     - Grade
     - Grade eco2
   * - memory TX
     - 2.525
     - 0.202
     - 3.376
     - 0.259
   * - memory B1
     - 2.576
     - 0.715
     - 3.405
     - 0.923
   * - memories B3, B5, B7
     - 5.199
     - 1.177
     - 6.933
     - 1.215
   * - flip-flops, register file
     - 3.920
     - 2.823
     - 4.046
     - 3.039
   * - flip-flops, memory read registers
     - 1.172
     - 0.546
     - 1.350
     - 0.589
   * - clock buffers and gates
     - 5.123
     - 4.983
     - 4.356
     - 4.152
   * - other logic
     - 5.846
     - 5.466
     - 3.161
     - 2.873
   * - the rest (flip-flops elsewhere, matrix memory)
     - 9.014
     - 8.914
     - 6.916
     - 6.797
   * - total
     - 35.374
     - 24.826
     - 33.545
     - 19.849

At two lanes the five memories fall from 10.30 to 2.09 mW, close to the
1.97 mW that the square of the read ratios gives, and the read registers
from 1.17 to 0.55 mW, in proportion to the reads. The register file saves
1.10 mW. The block's 24.83 mW lies below the plan's estimate of about 25.5
to 26 mW, because the register file saved more than the plan assumed.

The grade's memories fall from 13.71 to 2.40 mW and its read registers from
1.35 to 0.59 mW. The block's 19.85 mW meets the plan's estimate of about
19.9 mW, which scaled the one-lane eco2's groups to 125 MHz.

Checks
------

Every own check of each ECO's layout ran in its sign-off run, each with its
failing case: scan shift through every chain, the four-state check, the DFT
negatives, equivalence of the hand-off netlist with the patched RTL (a
changed gate fails), equivalence with the patched synthesis netlist, the
base's netlist differing from the patched RTL at the 20 memory enable pins
(the equivalence checker's inconclusive difference, as for the one-lane
eco2), the floorplan check, the pin order and pin timing tables, the pin
loads, the pin comparison with the base, the clock comparison with the base
and the read-enable check on the ECO's netlist against the same design's
released RTL, which fails as its negative.

.. list-table:: Pins and clocks against the base
   :header-rows: 1

   * - Figure
     - 2lane eco2
     - Grade eco2
   * - largest pin difference
     - +0.030 ns, ``tx_tdata[21]`` setup, slow
     - +0.007 ns, ``scan_in[1]`` setup, slow
   * - clk mean arrival, slow and fast
     - +0.000, +0.000 ns (4,243 sinks)
     - +0.001, +0.001 ns (3,698 sinks)
   * - ring_clk mean arrival
     - +0.000 ns
     - +0.000 ns

The grade's ECO against 1.0 eco1 (``make pin-compare-listed-check``)
regenerated the list of worse figures, 26 figures: 25 of the grade's 26, and
``scan_out[1]``'s latest output at the fast corner, which fails the check:

::

  pin_compare: 25 worse figures are among the 26 that wheatear_dpd_125mhz pins worse than eco1 lists
  FAIL pin_compare fast max scan_out[1]: 1.297 ns against 1.246 ns, 0.051 ns worse

The grade reads 1.296 ns there, exactly 0.050 ns worse than eco1. The ECO
adds no wire beside that path. Its clock leaf and pin buffer nets couple to
no new net, and the path's delay moves by about 0.2 ps, from the rerouted
nets near the clock tree, which carries the figure across the third
decimal. The figure is listed in ``tb/pending`` and in the integration
notes' regenerated list for the chip to re-time. No layout fix was tried,
since no new wire lies on the path. One of the grade's figures moved the
other way, ``tx_tdata[30]``'s hold at the slow corner, and drops out of the
list.

What failed
-----------

- ``d2-eco2-1``: the balanced place of the mask logic cost the derivative's
  worst path 35 ps by the flow's extraction. The script's own check of the
  block's slack stopped it before any database was written.
- The grade's ``pin-compare-listed-check`` fails on one figure, as above.

Not checked
-----------

- The new paths' slack is given by the flow's extraction alone. Sign-off
  times the whole block, and its worst paths and figures did not move.
- The equivalence checker gives no trace for the base's netlist against the
  patched RTL, since the difference shows only in the build. The negative
  passes on the 20 enable pins that it names as points that differ.
- The branch of the ECO script that ties a missing input register low was
  not exercised: ``base[0]`` is kept at two lanes.
- The read-enable check runs the workload test at seed 1 alone.
