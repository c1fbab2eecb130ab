125 MHz speed grade (release 1.3)
=================================

``wheatear_dpd_125mhz`` is release 1.0's engine laid out anew at 8.000 ns
for the place of ``wheatear_dpd_eco1``. Every class of path closed on the
first layout of 1.0's flow at the new period, so the work went into what the
chip sees: the pin loads, the clock arrivals and the timing at each pin,
which the chip closed to eco1's.

Runs
----

- ``g125-plain-1``: release 1.0's flow at 8.000 ns, with a settings file
  that holds only the grade's instance prefix and no pin reference:
  ``make DESIGN=wheatear_dpd_125mhz BUILD=build/grade_plain
  FLOW_SETTINGS=FILE PIN_REFERENCE= final``, then ``make path-classes`` with
  and without ``PATH_STAGE=5_route/global``, at commit ``ea7e591`` (the same
  figures as in the working tree before the grade's first commit). Final DEF
  MD5 ``e24eee958bfa25e690586304bb2a23be``.
- ``g125-1``: the grade's own flow, ``make DESIGN=wheatear_dpd_125mhz
  final`` and the same two ``path-classes`` runs at commit ``c26e489``.
  Final DEF MD5 ``0c8f84be589cbffd29493bb1d7dd0c31``, the same in a second
  run from the floorplan on. At commit ``ea7e591`` the same flow without
  the pin buffers' sizes among the trims and with two trim rounds gave DEF
  ``626b53ced5c4dbc9050fee34aa5a2f3d``, signed off as ``g125-signoff-1``.
- ``g125-chip-view-1``: ``make chip-view pin-compare-doc
  DESIGN=wheatear_dpd_125mhz`` on ``g125-1``, against ``make chip-view
  ECO=eco1``.
- ``g125-signoff-1``: ``make signoff DESIGN=wheatear_dpd_125mhz
  SIGNOFF_FLAGS=--record`` at commit ``ea7e591``, on the layout before the
  last trim change; ``SIGNOFF OPEN`` as below, with 36 pin figures worse
  than eco1's.
- ``g125-signoff-2``: the same at commit ``1fb3e39``, on ``g125-1``.

The runs between them are described under what failed, with the flow's own
figures (the routed layout's extraction, ``BUILD/flow/final/reports``).

Classes at 8.000 ns
-------------------

Worst setup slack of each class at the slow corner, in ns, from the flow's
global-route estimates and from its own extraction of the final layout
(``flow/path_classes.tcl``). The first-order column is 1.0's sign-off slack
less 0.695 ns, from the plan.

.. list-table::
   :header-rows: 1

   * - Class
     - First order
     - ``g125-plain-1``, global route
     - ``g125-plain-1``, extracted
     - ``g125-1``, global route
     - ``g125-1``, extracted
   * - Solver FMA
     - +0.001
     - +0.843
     - +0.555
     - +0.757
     - +0.424
   * - Basis products
     - not given
     - +0.776
     - +0.515
     - +0.683
     - +0.483
   * - Multiply, lane 0
     - +0.412
     - +0.890
     - +0.573
     - +0.766
     - +0.516
   * - 40-bit accumulate, lane 0
     - +0.162
     - +1.272
     - +0.929
     - +1.298
     - +1.065
   * - Registers to SRAM inputs
     - +0.731
     - +1.085
     - +0.848
     - +1.067
     - +0.669
   * - SRAM read to its register
     - +0.869
     - +0.978
     - +0.890
     - +0.819
     - +0.756
   * - Feedback inputs
     - +0.802
     - +1.133
     - +1.079
     - +0.851
     - +0.764
   * - Transmit inputs
     - +1.793
     - +1.295
     - +1.235
     - +1.381
     - +1.476
   * - Coefficient outputs
     - +3.310
     - +3.410
     - +3.353
     - +3.509
     - +3.271
   * - Register file entry to operands
     - +3.470
     - +3.967
     - +2.707
     - +3.928
     - +2.718

The whole block's worst setup slack was +0.810 ns at global route and
+0.515 ns extracted in ``g125-plain-1``, and +0.722 and +0.424 ns in
``g125-1``. Synthesis at 8.000 ns built faster logic than at 8.695 ns: its
estimate of the worst path (-0.943 ns, wires by fan-out) was that of 1.0's
synthesis at the longer period (-0.932 ns), for 302 more cells. The plan's
first-order figures were therefore far too low for the FMA and the
accumulate, and about right for the SRAM paths.

The worst path of ``g125-1`` is the one that the plan named, from the
solver's step counter into the FMA's first stage::

    solver FMA             setup   0.424  hold_fast   0.139  hold_slow   0.418
      setup u_core.u_solver.count[0]$_DFF_PP0_ -> u_core.u_solver.u_fma.s1_addend[0]$_DFF_PP0_
    basis products         setup   0.483  hold_fast   0.170  hold_slow   0.491
      setup u_core.u_basis.op2_a[2]$_DFF_PP0_ -> u_core.u_basis.prod2[32]$_DFF_PP0_

Of the classes under 1.1 ns, none lost more than 0.40 ns between the global
route and extraction in ``g125-1`` (SRAM inputs 0.398, the FMA 0.333 ns),
against the 1.08 ns of the derivative's lane 1. The flow's ECO stage repairs
setup on the extracted routes of every run, and found no endpoint under its
0.1 ns margin (``RSZ-0098``).
Since every class closed with 0.42 ns or more, the plan's later attempts (a
region for the multiplier's gates and a lighter band under TX, the solver's
placement, and a rebalance between register stages) were not needed and were
not made, and no RTL patch was written.

Pin loads and clock roots
-------------------------

The grade's settings (``flow/wheatear_dpd_125mhz.tcl``) take up the three
causes of the pin-load ECO. Every port gets an ``sg13g2_buf_4`` beside its
pin after global placement, held with the net from the pin. The ``clk``
tree's root, which the tree builder puts at the sinks' centre 1 mm from the
pin, is moved beside the pin as an ``sg13g2_buf_16``. The pin trim below may
size an input's buffer up to an ``sg13g2_buf_8``. ``ring_clk`` drives two
clock gates as well as its root, so it gets the global route's port buffer
beside it, as in 1.0, and no root of its own. The loads are checked after
global routing and on the final layout (``BUILD/flow/final/reports/
pin_loads.txt``), and at the chip view: every data input presents at most
0.0119 pF (the transmit inputs, fast corner) and ``clk`` 0.0061 pF, against
the bounds of 0.015 and 0.025 pF.

Clock arrivals
--------------

Mean arrival at the registers, ns, slow and fast.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk``
     - ``ring_clk``
     - Source
   * - ``wheatear_dpd_eco1``
     - 1.447, 0.596
     - 0.714, 0.287
     - flow's extraction
   * - ``g125-plain-1``
     - 1.389, 0.569
     - 0.707, 0.283
     - flow's extraction
   * - ``g125-1``, before the clock trim
     - 1.301, 0.559
     - 0.702, 0.282
     - flow's extraction
   * - ``g125-1``
     - 1.442, 0.618
     - 0.703, 0.282
     - flow's extraction
   * - ``wheatear_dpd_eco1``
     - 1.492, 0.655
     - 0.716, 0.293
     - ``signoff-8``
   * - ``g125-1``
     - 1.498, 0.673
     - 0.703, 0.288
     - ``g125-signoff-2``

The tree builder's insertion delay moved by 0.15 ns at the slow corner
between layouts that differ only in placement, and no setting of the tree
builder was tried to hold it. The ECO stage therefore measures both clocks on the routed
layout and puts one buffer of the size that fits best between a pin and its
root where the mean is more than 0.02 ns early: an ``sg13g2_buf_2`` on
``clk`` in ``g125-1`` (+0.140 ns slow, +0.059 ns fast). Every register and
SRAM of the clock moves alike, so no path inside the block changes.

Pin timing against eco1
-----------------------

``make pin-compare-check`` compares the grade's chip view with eco1's at
every pin and corner: setup at 86 inputs, hold at 84 of them, and the
latest and earliest output at 53 outputs, 552 figures in all. The ECO
stage trims the pins towards eco1's figures. ``flow/pin_figures.tcl`` gives
the flow's own pin figures; on the layout of ``g125-signoff-1`` their
differences from eco1's matched those of the chip views to within 0.01 ns
for most pins, and ``scan_in[7]``'s by 0.7 ns, where the flat layout and the
views time different paths. For each pin worse than eco1's by more than 0.02 ns it tries
another size of the buffer beside the pin, another size or kind of a hold
cell behind an input's buffer, or takes it out, adds a buffer or delay cell,
and the same ahead of an output's buffer, and keeps the change that leaves
the pin least worse, with 0.05 ns of hold slack and 0.3 ns of setup slack
kept inside the block. It makes a second and a third round, each on the
extracted routes of the round before.

.. list-table::
   :header-rows: 1

   * - Layout
     - Figures more than 0.05 ns worse than eco1's
     - Worst
   * - grade's flow before any trim (ports buffered, clock root)
     - 136
     - ``scan_in[0]`` setup +0.755 ns slow
   * - first trim, inputs only
     - 59
     - ``scan_out[2]`` latest +0.679 ns slow
   * - outputs buffered too, clock trim and one trim round
     - 39
     - ``scan_out[2]`` latest +0.559 ns slow
   * - two rounds (``g125-signoff-1``)
     - 36
     - ``scan_out[2]`` latest +0.560 ns slow
   * - ``g125-1``: pin buffer sizes, three rounds
     - 26
     - ``scan_out[2]`` latest +0.560 ns slow

The 26 figures that are left are listed in the integration notes for the
chip to re-time. They fall into three groups.

- ``tx_tvalid`` (setup +0.305 and hold +0.175 ns slow, +0.108 and +0.079 ns
  fast) and ``fb_tvalid`` (setup +0.058 ns slow): the synthesis at 8.000 ns
  built the capture counters' increment differently, and these inputs now
  pass six to eight gates, so ``tx_tvalid``'s setup came out 0.49 ns larger
  than eco1's. The trim traded part of that for hold, which keeps the
  larger of the two lowest.
- 12 transmit data figures at the slow corner (+0.051 to +0.082 ns): the
  setup and hold windows of these pins are within 0.03 ns of eco1's, but
  the nearest delay step overshoots or falls short by more than the
  tolerance, and each round's new routes move the pin again.
- Nine scan figures: ``scan_out[2]`` (+0.56 ns slow), ``scan_out[6]``,
  ``scan_out[0]``, ``scan_in[0]`` and ``scan_in[3]``. The chains are
  stitched by location, so their first and last flops differ from eco1's and
  some end far from their pins. The chip uses them in shift mode, at 40 ns.

What failed on the way
----------------------

- A new ``sg13g2_buf_8`` beside each clock pin after the tree, as the
  derivative has, added a stage: ``clk`` arrived 0.245 ns later at the slow
  corner (1.634 ns). ``ring_clk``, whose pin drove 0.104 pF when the tree was
  built, got one too, against DR-18. The root is now the tree's own, moved,
  and a pin that also drives clock gates is left to the global route's port
  buffer.
- The tree's own root moved beside the pin as it came (``sg13g2_buf_8``)
  left ``clk`` 0.080 ns late (1.527 ns slow); as an ``sg13g2_buf_16`` it was
  within 0.01 ns, until the output buffers changed the placement and the
  tree came out 0.15 ns early. That led to the clock trim on the routed
  layout.
- With only the input buffers held, hold repair put a cell between
  ``tx_tvalid``'s pin and its buffer. The net from the pin is now held too,
  and the global route's port diodes connect through that hold.
- A trim tolerance of 0 ns in place of 0.02 ns left 42 figures worse
  instead of 39, and was not kept.
- Without the buffer sizes among the trims, the steps of delay were too
  coarse for the transmit inputs: adding an ``sg13g2_buf_2`` after the pin
  buffer moved ``tx_tdata[25]``'s setup by 0.23 ns, where 0.1 ns was wanted.
- The second trim round first stopped with ODB-0440: a trial's new net got
  no name, since an undone trial had used it in the same session. Every
  trial cell now has a name of its own.

Against 1.0 eco1
----------------

Sign-off figures of ``signoff-8`` for eco1 and ``g125-signoff-2`` for the
grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wheatear_dpd_eco1``
     - ``wheatear_dpd_125mhz``
   * - Period (ns)
     - 8.695
     - 8.000
   * - Setup slack, func, slow / fast (ns)
     - +0.697 / +3.106
     - +0.476 / +2.403
   * - Hold slack, func, slow / fast (ns)
     - +0.365 / +0.109
     - +0.356 / +0.120
   * - Setup slack, shift, slow (ns)
     - +7.547
     - +7.530
   * - ``clk`` mean arrival, slow / fast (ns)
     - 1.492 / 0.655
     - 1.498 / 0.673
   * - ``ring_clk`` mean arrival, slow / fast (ns)
     - 0.716 / 0.293
     - 0.703 / 0.288
   * - Clock skew; port registers from the mean (ns)
     - 0.327, 0.191
     - 0.340, 0.208
   * - Power at the workload, typical (mW)
     - 30.687
     - 33.545
   * - Static drop, worst rail
     - 0.074%
     - 0.082%
   * - Synthesis cells; placed cells
     - 29,259; 34,137
     - 29,561; 35,844
   * - Cell area (um2)
     - 528,088
     - 543,533
   * - Die area (um2)
     - 2,590,812
     - 2,590,812
   * - Wire length (um)
     - 1,843,494
     - 1,913,676
   * - DRC markers
     - 0
     - 0
   * - Update time (us)
     - 921.53
     - 847.88

Sign-off
--------

``g125-signoff-2`` rebuilt 1.0 and 1.0 eco1 to their released DEFs, built
the grade and ended as ``g125-signoff-1`` had (22 min)::

    OPEN  frozen       0 of 1 items passed, 125 s
            error run: yosys exited with 1: ERROR: Module `wheatear_dpd_125mhz' not found!; ...
    PASS  drc          3 of 3 items passed, 1149 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN wheatear_dpd_125mhz (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The goals are the die area (2,590,812 um2, at most 2,591,000), the build
cycles a term (512.09, at most 520) and the update time (847.88 us, at most
850). ``frozen`` reads its start, 1.0's final DEF, under the grade's cell
name and stops, so it stays open with a ``tool:`` row in ``tb/pending``;
``make frozen-outline-check`` stands in for it and passed. The exceptions
figures are 19 exceptions over 23,004 endpoints, with the functional
crossings bounded to 8.000 ns and the resets to 4 ns; the shift mode's
constraints are 1.0's and keep their own bounds (40, 20 and 8.695 ns), each
within the 40 ns shift period. Sign-off's mutant draw left survivors 13,
106 and 108, within both bars (29 of 30 and 18 of 20 caught).

Own checks of the routed grade, each with its failing case: the scan shift
of all eight chains (528 or 529 flops on ``clk``, 90 on ``ring_clk``) and its
two broken netlists, the four-state check and its lost reset, the hand-off
netlist's equivalence (``EQUIVALENT``) and its changed gate
(``NOT-EQUIVALENT``), the floorplan and scan targets, the pin order against
1.0's table, the pin timing table, ``frozen-outline-check`` and the pin
loads passed. ``make pin-compare-check`` failed on the 26 figures above, as
it must while they stand; its list in the integration notes was current and
its negative failed, so the target ended with an error and ``make signoff``
with it. ``g125-signoff-1`` ended the same way, with 36 figures.

CI
--

``.ci/run`` on a clean clone of commit ``1fb3e39`` with an empty home folder
ended ``20 passed, 0 failed`` in 18 min 25 s, while ``g125-signoff-2`` ran
beside it. The grade's five checks took 77 s of that (synthesis 10 s,
placement 13 s, equivalence 20 s, early sign-off 30 s, floorplan check 4 s).
