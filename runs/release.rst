Releases
========

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3``, ``518721e``. It adds the 125 MHz
speed grade of the one-lane macro, ``wheatear_dpd_125mhz`` (final DEF MD5
``0c8f84be589cbffd29493bb1d7dd0c31``), for the place of
``wheatear_dpd_eco1``. The four revisions of release 1.2 stay as they were
and rebuild to their released DEFs; the grade's sign-off checks 1.0's
(``1dbf459aadbc180d575b48cd4e849ff0``) and 1.0 eco1's
(``f4878343fce2dcff60aacba2d96bd603``), and the derivative's and its eco1's
were rebuilt to theirs after the last change to the shared ECO script. Since
1.2 the project gained the grade's top, design description, functional
constraints, layout settings and sign-off configuration, the ports' buffers,
clock root and pin load checks of its flow, the clock and pin trims of its
ECO stage with the pin figures of a reference layout, the pin-by-pin
comparison of chip views, the outline and pin comparison that stands in for
sign-off's ``frozen`` check, the specification's section, the design review's
DR-18 to DR-21, the integration notes' section and the run record (125 MHz
speed grade). No RTL changed. The figures of the README come from
``g125-signoff-2`` at ``1fb3e39``, whose layout is that of the tag.

Release run on the tagged commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g125-release-1`` ran on the build of ``g125-signoff-2``, and its report
gives ``release: true`` with nothing left unrun.

.. code-block:: text

   g125-release-1: signoff run signoff/wheatear_dpd_125mhz.toml --release (9 min 8 s)
   ERROR frozen       0 of 1 items passed, 141 s
           error run: yosys exited with 1: ERROR: Module `wheatear_dpd_125mhz' not found! [open: tool: ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL wheatear_dpd_125mhz (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Every check passed but ``frozen``. In release mode no item may stay open,
so the ``tool:`` row of ``tb/pending`` does not carry it, and the verdict is
``SIGNOFF FAIL``. The check reads its start, 1.0's final DEF, under the
grade's cell name and stops before it compares anything; ``make
frozen-outline-check`` compares the die area, rows, ports, pins and pin
order with that DEF in its place and passes. The grade is therefore
released with this item open and not signed off by the sign-off command.

Figures compared before the tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's status and its grade column, the integration
notes' grade section and the run record was compared with the reports of
``g125-signoff-2``, the final layout's own reports and both chip views. The
notes' clock table gives the flow's extraction, as eco1's section does,
while the README gives sign-off's mean arrivals, so the notes now give both.
The run record claimed that no tree setting could hold the insertion delay,
which was not tried, and gave the flow's pin figures' match to the chip
views from another layout; both were corrected before the tag.

Clean clone of v1.3
~~~~~~~~~~~~~~~~~~~

``g125-signoff-3``: ``make signoff DESIGN=wheatear_dpd_125mhz`` in a clone of
``v1.3`` with no build folder and an empty home folder (32 min 44 s). It
rebuilt 1.0 and 1.0 eco1 and found their released MD5s, built the grade to
the DEF of ``g125-1`` and signed it off with the figures of
``g125-signoff-2``:

.. code-block:: text

   pass release-def: wheatear_dpd rebuilds to its released DEF, and the changed copy fails
   pass release-def: wheatear_dpd_eco1 rebuilds to its released DEF, and the changed copy fails
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN wheatear_dpd_125mhz (not signed off): 29 passed; open: frozen; not applicable: lock, rebuilt, levels, faults
   pass frozen_outline: ... keeps the units, die area, 379 rows and 145 pins ... of build/flow/final/wheatear_dpd.def
   pass pin_load: all 12 input groups and clock pins within their bounds at both corners
   pass pin_compare: the wheatear_dpd_125mhz pins worse than eco1 table in doc/integration.rst lists the 26 worse figures
   FAIL pin_compare: 26 of 552 figures worse than build/chip_view_eco1 by more than 0.05 ns
   pass pin_compare: a view with one pin 0.051 ns worse fails

The final DEFs' MD5s were ``1dbf459aadbc180d575b48cd4e849ff0`` (1.0),
``f4878343fce2dcff60aacba2d96bd603`` (1.0 eco1) and
``0c8f84be589cbffd29493bb1d7dd0c31`` (the grade), those of the README. The
lock check was not applicable in the clone, which lies outside the project's
parent folder; it passed in ``g125-signoff-2`` and ``g125-release-1``. Every
own check passed but the pin comparison, so the target ended with an error,
as in ``g125-signoff-2``.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``, ``15481c0``. It hands chip
integration four macro revisions, of which the chip should take the two
``eco1`` ones:

- ``wheatear_dpd``, release 1.0, unchanged (final DEF MD5
  ``1dbf459aadbc180d575b48cd4e849ff0``);
- ``wheatear_dpd_2lane``, release 1.1's derivative, unchanged (final DEF MD5
  ``a1af39bdfb5dc9badbaa3f777aff5541``);
- ``wheatear_dpd`` revision ``eco1``, the pin-load ECO on 1.0 (final DEF MD5
  ``f4878343fce2dcff60aacba2d96bd603``), signed off as ``wheatear_dpd_eco1``;
- ``wheatear_dpd_2lane`` revision ``eco1``, the pin-load ECO on the
  derivative (final DEF MD5 ``3aba9e46eb0cfef9fe998e2333367cee``), signed
  off as ``wheatear_dpd_2lane_eco1``.

Since 1.1 the project gained the ECO's script, make include and sign-off
configurations, the specification's pin loads, the pin-load check, the port
slack and port register reports, the integration notes of both ``eco1``
revisions and the run record (Pin-load ECO). No RTL, constraint, layout
script or setting of the bases changed; the bases' sign-off configurations
now take their shared part from an included file, with the same content.
The figures of the README come from ``signoff-8`` and ``d2-signoff-6``.

Release runs on the tagged commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ran on the build of ``signoff-8`` and ``d2-signoff-6``, which the tag
rebuilds, and both reports give ``release: true`` with nothing left unrun.
A first start of both at commit ``0a9e51e`` was stopped after two minutes
when the figure comparison below found a wrong sentence in the integration
notes; they ran again at the tagged commit.

.. code-block:: text

   eco1-release-1: signoff run signoff/wheatear_dpd_eco1.toml --release (9 min 24 s)
   PASS  frozen       8 of 8 items passed, 171 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wheatear_dpd_eco1: 31 passed; not applicable: rebuilt, levels, faults

   d2-eco1-release-1: signoff run signoff/wheatear_dpd_2lane_eco1.toml --release (10 min 29 s)
   PASS  frozen       8 of 8 items passed, 214 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wheatear_dpd_2lane_eco1: 31 passed; not applicable: rebuilt, levels, faults

Figures compared before the tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's status, its table of the release 1.2
revisions, and the integration notes' ``eco1`` sections was compared with
the reports of ``signoff-8``, ``d2-signoff-6``, the ECO runs and their chip
views. Two were wrong and were corrected before the tag: the notes gave the
move of the ``clk`` inputs' setup and hold figures in the one-lane ``eco1``
views as the 0.10 ns of the insertion delay, where the views show 0.18 ns
at the slow corner (they have no driver on the clock pin, so the new root
buffer's whole delay counts), and the run record gave the hold cells'
distances from the south-edge pins as 290 to 365 um, where they are 205 to
365 um. The README's table gave sign-off's port register figure, which is
its worst over the modes, under a label that did not say so; the label now
does.

Clean clone of v1.2
~~~~~~~~~~~~~~~~~~~

A clone of ``v1.2`` with no ``build/`` and ``HOME`` set to an empty folder
ran ``make signoff`` (``signoff-9``, 52 min) and then ``make signoff
DESIGN=wheatear_dpd_2lane`` (``d2-signoff-7``, 57 min), each without
``--record``, so that the ``record`` check compared every recorded figure
with the run's. Both exited 0. The clone lies outside the project's
parent folder, so ``lock`` had nothing to compare there (N/A); it passed in
the release runs above.

.. code-block:: text

   signoff-9:    pass release-def: wheatear_dpd rebuilds to its released DEF, and the changed copy fails
   signoff-9:    SIGNOFF PASS wheatear_dpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-9:    SIGNOFF PASS wheatear_dpd_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   d2-signoff-7: pass release-def: wheatear_dpd_2lane rebuilds to its released DEF, and the changed copy fails
   d2-signoff-7: pass release-def: wheatear_dpd rebuilds to its released DEF, and the changed copy fails
   d2-signoff-7: SIGNOFF PASS wheatear_dpd_2lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   d2-signoff-7: SIGNOFF PASS wheatear_dpd_2lane_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The four final DEFs in the clone have the MD5s of the README:

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 in the clone
   * - ``wheatear_dpd``
     - ``1dbf459aadbc180d575b48cd4e849ff0``
   * - ``wheatear_dpd_eco1``
     - ``f4878343fce2dcff60aacba2d96bd603``
   * - ``wheatear_dpd_2lane``
     - ``a1af39bdfb5dc9badbaa3f777aff5541``
   * - ``wheatear_dpd_2lane_eco1``
     - ``3aba9e46eb0cfef9fe998e2333367cee``

The figures of both one-lane layouts equal those of ``signoff-8`` (setup
+0.697 ns, hold +0.109 ns, power 30.640 and 30.687 mW, cell area 527,709 and
528,088 um2, 30 cells added and 63 nets rerouted), and those of both two-lane layouts equal those of ``d2-signoff-6`` (setup +0.375 ns, hold +0.121 ns, power 35.357 and 35.374 mW, cell area 644,288 and 644,491 um2, 10 cells added and 22 nets rerouted, the outline goal met). Every own
check passed on all four layouts.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``. It hands two macros to chip
integration:

- ``wheatear_dpd``, release 1.0, unchanged. Its RTL, constraints and layout
  are those of ``60e0a6b``, and every build rebuilds its final DEF to MD5
  ``1dbf459aadbc180d575b48cd4e849ff0``. Its sign-off figures are those of
  ``signoff-5``.
- ``wheatear_dpd_2lane``, the two-lane derivative, frozen at ``6609428``
  with its final DEF at MD5 ``a1af39bdfb5dc9badbaa3f777aff5541``. Its
  sign-off figures are those of ``d2-signoff-4`` at ``39ea06c``, with the
  outline goal met.

Since 1.0 the project gained the derivative's top, description, settings
and sign-off configuration, hooks in the shared stage scripts that 1.0 does
not use, more checks (the derivative's fault runs, lane equality, the FMA
gate rule, the equivalence runs of two mutants, the pin timing tables) and
the documents. The tag is commit ``d0b28cb``.

Release runs on the tagged commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ran on the build of ``d2-signoff-4`` and ``make release-def-check``,
whose DEFs the tag rebuilds, and both reports give ``release: true`` with
nothing left unrun. At a release of over 10,000 cells the kit's extra DRC
rules are left out; the whole sign-offs ran them and passed.

.. code-block:: text

   d2-release-1: signoff run signoff/wheatear_dpd_2lane.toml --release (10 min 15 s)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wheatear_dpd_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release-2: signoff run signoff/wheatear_dpd.toml --release (7 min 8 s)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wheatear_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clean clone of v1.1
~~~~~~~~~~~~~~~~~~~

A clone of ``v1.1`` with no ``build/`` and ``HOME`` set to an empty folder
ran ``make signoff`` (``signoff-7``, 20 min), then ``make signoff
DESIGN=wheatear_dpd_2lane SIGNOFF_FLAGS=--record`` (``d2-signoff-5``, 23
min), then ``make handoff DESIGN=wheatear_dpd_2lane``, which found every
view up to date. All three exited 0. The clone lies outside the project's
parent folder, so ``lock`` had nothing to compare there (N/A); it passed in
the release runs above.

.. code-block:: text

   signoff-7:    SIGNOFF PASS wheatear_dpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   d2-signoff-5: pass release-def: 1.0 rebuilds to its DEF, and the changed copy fails
   d2-signoff-5: SIGNOFF PASS wheatear_dpd_2lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Both final DEFs came out with the README's MD5s
(``1dbf459aadbc180d575b48cd4e849ff0`` and
``a1af39bdfb5dc9badbaa3f777aff5541``). ``signoff-7``'s record check matched
all 19 figures of 1.0. ``d2-signoff-5`` wrote the derivative's 17 figures
and ``runs/signoff.csv`` in the clone was left unchanged, so every figure
equals ``d2-signoff-4``'s (setup +0.375 ns, hold +0.121 ns, 35.36 mW, die
2.7734e+06 um2 within its goal). Every own check passed in both, the
final-netlist equivalence proved again in each (EQUIVALENT, its negative
NOT-EQUIVALENT).

The comparison with the README found one stale figure: the README gave
1.0's cell count as 28,151, while every sign-off since ``signoff-5`` counts
29,259 (``synth_cells`` in ``runs/signoff.csv``). The README now gives
29,259. No other figure differed.

Release 1.0
-----------

Release 1.0 of ``wheatear_dpd`` is commit
``60e0a6bbecbea0112bfd403541b2dbeff3ed8ee0`` (``60e0a6b``). It holds the
design of ``f567346``, which ``signoff-5`` signed off, and adds that run's
record, the closure record and the documents. It changes no RTL,
constraint, flow script or setting, so it builds the same layout.

This record gives three runs, all on a clean clone of ``60e0a6b`` with
``build/`` empty and ``HOME`` set to an empty folder:

- ``signoff-6``: ``make signoff`` and then ``make handoff``.
- ``release-1``: ``signoff run signoff/wheatear_dpd.toml --release`` on what
  ``signoff-6`` had built.
- ``chip-view-2``: ``make chip-view`` on the same views.

signoff-6: make signoff from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` built everything from the committed files (synthesis,
layout stages, GDS, hand-off views, the ``scan_en`` report), ran the whole
sign-off and then the project's own checks. It took 20 minutes 2 seconds
and exited 0. ``make handoff`` afterwards found every view up to date and
exited 0.

The final DEF is byte for byte the one that ``signoff-5`` signed off (MD5
``1dbf459aadbc180d575b48cd4e849ff0``), and every figure of the run equals
``runs/signoff.csv``: the record check passed 19 of 19 items. Excerpt of the
sign-off's output:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        12 of 12 items passed, 52 s
   PASS  slack        39 of 39 items passed, 52 s
   PASS  gatesim      16 of 16 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 301 s
   PASS  lvs          11 of 11 items passed, 352 s
   PASS  rtl          7 of 7 items passed, 424 s
           note: not a full proof: 357 of 12471 compare points rest on 20000 random cycles ...
   PASS  drc          3 of 3 items passed, 855 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wheatear_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench's runs took 28.1 s together, under the 40 s budget. During
``signoff-5``, on a loaded machine, they took 48 s.

The project's own checks of the routed block, in the same target:

.. code-block:: text

   scan-shift            17 passed, 0 failed (8 chains, 3788 of 3788 scan flops)
   four-state            26 passed, 0 failed
   dft-negative           5 passed, 0 failed
   equiv-final           Verdict: EQUIVALENT (exit 0), scan_en=0
   equiv-final-negative  Verdict: NOT-EQUIVALENT (exit 1), as required
   layout-figures         5 passed, 0 failed (utilization 56.5%)
   floorplan check       PASSED: 0 problems
   pin-order-check       the table in doc/integration.rst matches the final DEF;
                         a changed table fails

release-1: the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` took 6 minutes 50 seconds and exited 0. Its report
gives ``release: true`` and an empty list of checks not run. Excerpt:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 340 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 407 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=2.5908e+06 ... power_mw=30.64 period_ns=8.695 setup_slack_ns=0.69661 hold_slack_ns=0.10869 ...
   SIGNOFF PASS wheatear_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

chip-view-2: the views as the chip sees them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make chip-view`` on the views of ``signoff-6`` reproduced every figure
that the integration notes quote from ``chip-view-1``: for example, at the
slow corner, setup 1.064 ns and hold 0.730 ns at the transmit inputs, a
``clk`` pin capacitance of 0.1247 pF, and a mean ``clk`` insertion delay of
1.348 ns (0.554 ns fast).

Views
~~~~~

``make handoff`` writes the views into ``build/handoff/``; none is
committed:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS with the SRAMs merged
     - ``wheatear_dpd.gds``
   * - LEF abstract of the L, obstructions cut to the L, TopMetal2 free
     - ``wheatear_dpd.lef``
   * - Netlist without fill, the one that ``equiv-final`` proves
     - ``wheatear_dpd.v``
   * - Liberty, slow and fast, each written in a session of its own
     - ``wheatear_dpd_slow.lib``, ``wheatear_dpd_fast.lib``
   * - SPEF per corner
     - ``wheatear_dpd_slow.spef``, ``wheatear_dpd_fast.spef``
   * - SDC, func and shift modes, written the same way
     - ``wheatear_dpd_func.sdc``, ``wheatear_dpd_shift.sdc``
   * - Pin order, written from the final DEF by ``scripts/pin_order.py``
     - ``wheatear_dpd_pins.csv``

What the release leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant 102 (the lane's clock gate held open) survives sign-off's draw.
  Only the gate's enable inside the block shows it, and sign-off's bench may
  not reach inside the design. The project's own lane gate checker catches
  it (``make lane-gate``). Mutants 5, 29, 90 and 92 survive as well, with
  the reasons given in the verification document. Both mutant bars are met.
- At a release of over 10,000 cells, sign-off does not run the kit's extra
  DRC rules, and no run checked density. ``signoff-6``'s whole sign-off ran
  the DRC check without that limit and passed.
- The flow's own router check marks the 69 pins on the notch's two edges,
  where each pin shape meets the outline (a zero-width contact with the
  notch, which the router counts as an obstruction). Sign-off's routing
  check counts no violation there, and the kit's deck passes them. The
  integration notes ask for the deck to run on the chip's GDS along the
  notch.
- The SRAMs are the kit's black boxes in DRC and LVS, the static drop is fed
  ideally at the TopMetal1 straps, glitch power is left out, and the
  stricter antenna deck was not run.
