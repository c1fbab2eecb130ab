Releases
========

Release 1.5
-----------

Release 1.5 is the commit tagged ``v1.5``, ``0646e5b``. It adds the power
recovery ECO on two more released layouts: ``wheatear_dpd_2lane_eco2`` on
the derivative's eco1 (final DEF MD5 ``7725c1dbfe06600312fc9d8126ba6731``),
for the place of ``wheatear_dpd_2lane_eco1``, and
``wheatear_dpd_125mhz_eco2`` on the 125 MHz grade
(``5f92638c79b2d01fe161ef5bf313b0a9``), for the place of the grade. Every
earlier revision rebuilds to its released DEF, and ``make signoff`` now
checks the grade's own final DEF (``0c8f84be589cbffd29493bb1d7dd0c31``) as
well. Since 1.4 the ECO script, the mask module and its constraints, the
read-enable check and the ECO's equivalence checks were made general over
the three designs, and the project gained the mask check of the build
passes (``scripts/build_mask.py``), the pin comparison that lets listed
figures pass, the two sign-off configurations with their locked limits, the
derivative's placement settings for the mask logic, the specification's
section, the design review's DR-27 to DR-32, the integration notes'
sections and the run record (Power recovery ECO on the two-lane macro and
the grade). The released RTL and the patch did not change. The figures of
the README come from ``d2-eco2-signoff-1`` and ``g125-eco2-signoff-1``
(``make DESIGN=... ECO=eco2 signoff-layout-run SIGNOFF_FLAGS=--record`` at
``738f87a``), whose layouts are those of the tag.

Closed for both: the power goals (24.83 mW against at most 28.0, and
19.85 mW against at most 22.0), every target of the specification at the
base's clock, the base's ports, pins, pin order, outline, placement and
clock tree (``frozen``), every pin figure within 0.05 ns of the base's and
the mean clock arrivals within 0.02 ns, the block's worst setup slack within
0.02 ns of the base's (the same paths, within 0.2 ps), the mask check before
insertion, equivalence with the patched RTL and its synthesis netlist, the
base's netlist differing at the enable pins, and the read-enable check on
the two-lane patched RTL and on both ECO netlists.

Open: the grade's ECO has one figure outside the grade's 26 listed ones that
is more than 0.05 ns worse than 1.0 eco1's (``scan_out[1]``'s latest output
at the fast corner, 0.051 ns, 0.050 at the grade), listed in ``tb/pending``
and in the integration notes' regenerated list, so ``make signoff
DESIGN=wheatear_dpd_125mhz`` ends with make's exit 2 on that check. The base's
netlists differ from the patched RTL only as the equivalence checker's
inconclusive difference at the 20 enable pins, with no trace. The new paths
are timed apart by the flow's extraction alone. Sign-off's mutant draws
leave survivors 15, 107 and 109 at two lanes and 15, 106 and 108 in the
grade, none in the mask logic, within both bars. The grade's ``frozen``
against 1.0 and its 26 pin figures stay open as in 1.3. The ``tool:`` row
was tried again after the release with sign-off 1.6d
(``g125-frozen-retry-2``, ``signoff run signoff/wheatear_dpd_125mhz.toml
--only frozen`` at ``cfc4035``): the same stop, ``Module
`wheatear_dpd_125mhz' not found``, so the row stays.

CI (``ci-1.5``): ``.ci/run`` on a clean clone of ``738f87a`` with an empty
home folder gave 25 passed, 0 failed in 1,356 s, with a sign-off running
beside it. It now adds the two-lane patched RTL's synthesis and its
read-enable check.

Release runs
~~~~~~~~~~~~

On the tag ``v1.5``:

- ``d2-eco2-release-1``, ``signoff run signoff/wheatear_dpd_2lane_eco2.toml
  --release``, 585 s: ``SIGNOFF PASS wheatear_dpd_2lane_eco2: 31 passed; not
  applicable: rebuilt, levels, faults`` (``frozen`` 6 of 6, goals 5 of 5,
  ``record`` 19 of 19).
- ``g125-eco2-release-1``, ``signoff run
  signoff/wheatear_dpd_125mhz_eco2.toml --release``, 548 s: ``SIGNOFF PASS
  wheatear_dpd_125mhz_eco2: 31 passed; not applicable: rebuilt, levels,
  faults`` (``frozen`` 6 of 6, ``record`` 20 of 20).

``record`` passed in both, so their figures equal those of the recorded
runs, and every figure of the README and the integration notes taken from
those runs stands for the tag.

Clean clone
~~~~~~~~~~~

In a clean clone of ``v1.5`` with an empty build folder and an empty home
folder:

- ``d2-eco2-signoff-2``, ``make signoff DESIGN=wheatear_dpd_2lane`` (94 min,
  make's exit 0). It rebuilt the derivative, its eco1, its eco2 and 1.0 to
  their released DEFs and checked each (``a1af39bdfb5dc9badbaa3f777aff5541``,
  ``3aba9e46eb0cfef9fe998e2333367cee``,
  ``7725c1dbfe06600312fc9d8126ba6731`` and
  ``1dbf459aadbc180d575b48cd4e849ff0``, each changed copy failing), then
  ended ``SIGNOFF PASS wheatear_dpd_2lane: 29 passed``, ``SIGNOFF PASS
  wheatear_dpd_2lane_eco1: 30 passed`` and ``SIGNOFF PASS
  wheatear_dpd_2lane_eco2: 30 passed; not applicable: lock, rebuilt, levels,
  faults``, with every own check of the three layouts passed. ``record``
  passed for all three (eco2: power 24.826 mW, setup +0.37488 ns, hold
  +0.12095 ns).
- ``g125-eco2-signoff-2``, ``make signoff DESIGN=wheatear_dpd_125mhz``
  (52 min, make's exit 2). It rebuilt the grade, its eco2, 1.0 and 1.0 eco1
  to their released DEFs and checked each
  (``0c8f84be589cbffd29493bb1d7dd0c31``,
  ``5f92638c79b2d01fe161ef5bf313b0a9``, and 1.0's and eco1's as above), then
  ended ``SIGNOFF OPEN wheatear_dpd_125mhz (not signed off): 29 passed;
  open: frozen`` (the grade's tool row, as in 1.3) and ``SIGNOFF PASS
  wheatear_dpd_125mhz_eco2: 30 passed; not applicable: lock, rebuilt,
  levels, faults``, with ``record`` passed for both (eco2: power 19.849 mW,
  setup +0.4763 ns, hold +0.12067 ns). Every own check passed but the two
  listed in ``tb/pending``: the grade's ``pin-compare-check`` (its 26
  figures) and eco2's ``pin-compare-listed-check`` (``scan_out[1]``).

The README's and the integration notes' figures were compared with these
runs and are equal. ``lock`` is not applicable in the clone only because it
lies outside the project's parent folder; it passed in the recorded and
release runs.

Release 1.4
-----------

Release 1.4 is the commit tagged ``v1.4``. It adds
``wheatear_dpd_eco2``, the power recovery ECO of the one-lane macro on
``eco1``'s routed database (final DEF MD5 ``c3f5038c737b600e5248969ecd53793e``), for the place of
``wheatear_dpd_eco1``. In a build pass each sample memory is now enabled
only if the pass's term reads it, and the power at the workload falls from
30.69 to 18.16 mW. Release 1.0 and 1.0 eco1 rebuild to their released
DEFs (``1dbf459aadbc180d575b48cd4e849ff0`` and
``f4878343fce2dcff60aacba2d96bd603``), and ``make signoff`` checks both
before it builds eco2. Since 1.3 the project gained the patch
``eco/eco2.patch`` with eco2's design descriptions, the mask module's
source and constraints, the ECO script and its make include, eco2's
sign-off configuration with its locked limits, the read-enable check, the
clock arrival comparison, eco2's equivalence checks, the power split script,
the specification's section, the design review's DR-22 to DR-26, the
integration notes' section and the run record (Power recovery ECO eco2).
The released RTL did not change. The figures of the README come from
``eco2-signoff-1`` (``make signoff SIGNOFF_FLAGS=--record`` at
``1ed6471``), whose eco2 layout is that of the tag.

``eco2-signoff-1`` ended ``SIGNOFF PASS wheatear_dpd: 29 passed``,
``SIGNOFF PASS wheatear_dpd_eco1: 30 passed`` and ``SIGNOFF PASS
wheatear_dpd_eco2: 30 passed; not applicable: rebuilt, levels, faults,
record``, with the power goal met (18.158 mW against at most 24.0), and
every own check of the three layouts passed. It rebuilt 1.0 to its released
DEF and checked it; eco1's final DEF was rebuilt with the same MD5, checked
by hand after the run, since the run's make files missed eco1's check
(mended in ``1d4d6f2``, so that ``make signoff`` now checks 1.0, eco1 and
eco2 first).

Closed for eco2: the power goal, every target of the specification, eco1's
ports, pins, pin order, outline, placement and clock tree (``frozen``),
every pin figure within 0.05 ns of eco1's and the mean clock arrivals within
0.02 ns, equivalence with the patched RTL and its synthesis netlist, the
read-enable check on the patched RTL and the ECO's netlist, and the bench
at one and two lanes on the patched RTL.

Open for eco2: eco1's netlist fails against the patched RTL only as the
equivalence checker's inconclusive difference at the 20 enable pins, with
no trace; the new paths' slack comes from the flow's own extraction;
sign-off's mutant draw leaves six survivors in unchanged RTL, within both
bars. The grade keeps its two open items (``frozen``, tried again in
``g125-frozen-retry-1`` with the same stop, and the 26 pin figures now named
in ``tb/pending``).

The bench also ran at two lanes on the patched RTL at ``dcde214``, under
Verilator and under the four-state simulator, with ``DESIGN`` set to
``wheatear_dpd_2lane_eco2``. All eight runs passed in both. The make target
of each simulator is listed with the tools.

Release run
~~~~~~~~~~~

``eco2-release-1``, ``signoff run signoff/wheatear_dpd_eco2.toml --release``
on the tag ``v1.4`` (``dcde214``), 581 s: ``SIGNOFF PASS wheatear_dpd_eco2:
31 passed; not applicable: rebuilt, levels, faults``. Its figures equal
``eco2-signoff-1``'s (power 18.158 mW, setup +0.69623 ns, hold +0.10892 ns,
``record`` passed), so every figure of the README and the integration notes
taken from ``eco2-signoff-1`` stands for the tag.

Clean clone
~~~~~~~~~~~

``eco2-signoff-2``, ``make signoff`` in a clean clone of ``v1.4`` with an
empty build folder and an empty home folder (91 min). It rebuilt 1.0, eco1
and eco2 to their released DEFs and checked each
(``1dbf459aadbc180d575b48cd4e849ff0``,
``f4878343fce2dcff60aacba2d96bd603`` and
``c3f5038c737b600e5248969ecd53793e``, each changed copy failing), then
ended ``SIGNOFF PASS wheatear_dpd: 29 passed``, ``SIGNOFF PASS
wheatear_dpd_eco1: 30 passed`` and ``SIGNOFF PASS wheatear_dpd_eco2: 30
passed; not applicable: lock, rebuilt, levels, faults``, with every own
check of the three layouts passed and make's exit 0. eco2's figures equal
``eco2-signoff-1``'s (``record`` passed against ``runs/signoff.csv``: power
18.158 mW, setup +0.69623 ns, hold +0.10892 ns), so every figure of the
README and the integration notes holds for the tag. ``lock`` is not
applicable in the clone only because it lies outside the project's parent
folder; it passed in ``eco2-signoff-1`` and ``eco2-release-1``.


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

The grade as released
~~~~~~~~~~~~~~~~~~~~~

The grade is release 1.0's RTL laid out anew at 8.000 ns, with the same
ports, outline, pins and pin order under its own cell name. Its flow
buffers every port beside its pin, moves the ``clk`` tree's root beside its
pin, checks the pin loads, and on the routed layout trims the clock arrival
and each pin towards eco1's pin timing. ``make signoff
DESIGN=wheatear_dpd_125mhz`` checks the final DEFs of release 1.0 and of 1.0
eco1, builds the grade and signs it off with every own check.

The grade's whole sign-off ``g125-signoff-2`` (``make signoff
DESIGN=wheatear_dpd_125mhz SIGNOFF_FLAGS=--record`` at commit ``1fb3e39``)
ended ``SIGNOFF OPEN wheatear_dpd_125mhz (not signed off): 29 passed; open:
frozen``, with setup slack +0.476 ns at 8.000 ns, hold slack +0.120 ns and
all three goals met. An update takes 105,985 cycles, or 847.88 us against
the goal of at most 850 us, and the other two goals are the die area and
the build cycles a term. By sign-off's mean arrivals ``clk`` arrives
0.006 ns later than in eco1 at the slow corner and 0.018 ns later at the
fast one, and ``ring_clk`` 0.013 and 0.005 ns earlier. Every input presents
at most 0.0119 pF.

Closed for the grade: every target of the README's table at 8.000 ns, the
three goals, the pin loads, the mean clock arrivals within 0.05 ns of
eco1's, and every own check but the pin comparison.

Open for the grade:

- 26 of the 552 pin figures of its chip view are worse for the chip than
  eco1's by more than 0.05 ns, so ``make pin-compare-check`` fails. The
  integration notes list them for the chip to re-time. The worst is
  ``scan_out[2]``, 0.56 ns later at the slow corner, and the worst
  functional ones are ``tx_tvalid``'s, whose setup and hold are 0.31 and
  0.18 ns larger at the slow corner.
- ``frozen`` stays open, because sign-off's check reads the start, release
  1.0's final DEF of cell ``wheatear_dpd``, under the grade's cell name and
  stops. The row in ``tb/pending`` gives the reason, and ``make
  frozen-outline-check`` compares the die area, rows, ports, pins and pin
  order with 1.0's in its place, and passes.
- Sign-off's mutant draw leaves three survivors (13, 106 and 108) in the
  unchanged RTL, within both bars.

The run record (125 MHz speed grade) gives the causes and how far each trim
went.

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
``0c8f84be589cbffd29493bb1d7dd0c31`` (the grade), the released ones. The
lock check was not applicable in the clone, which lies outside the project's
parent folder; it passed in ``g125-signoff-2`` and ``g125-release-1``. Every
own check passed but the pin comparison, so the target ended with an error,
as in ``g125-signoff-2``.

Update cycles of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The README gave the grade's update as 105,984 cycles at 8.000 ns, which is
1.0's count. The grade's sign-off bench counts 105,985
(``bench_update_cycles`` of ``g125-signoff-2`` in ``runs/signoff.csv``), and
105,985 cycles of 8.000 ns are the 847.88 us of its goal, so the README, the
integration notes and this record now give 105,985. The update time and the goal's verdict don't
change.

The RTL and the testbench are the same for both, and the cycle comes from
the START crossing. The testbench takes the clk cycle count at the
``ring_clk`` edge that drives the START frame's last byte and stops at the
last coefficient beat. The ring node sees that byte one ``ring_clk`` edge
later and sets its request on the next (``start_accepted`` into
``request``), 80 ns after the drive, and the request reaches clk through a
two-flop synchronizer. Everything after that runs on clk in a fixed number
of cycles, so the count holds a constant plus every clk edge of those 80 ns.
At 8.000 ns the 80 ns are exactly ten clk cycles, so there are always ten.
At 8.695 ns they are 9.2 cycles, so there are ten when the first clk edge
comes within 1.745 ns of the drive and nine otherwise. The synchronizers
back into ``ring_clk`` (the acknowledge, READY and DONE) don't enter the
count.

To check this, ``bench-phase-1`` ran the workload test of the two
testbenches that the sign-off command had compiled in ``build/signoff/``,
that of ``wheatear_dpd`` (built by ``signoff-8`` at ``f5722f4``) and that of
the grade (built by ``g125-release-1`` at ``518721e``), at both periods. The
RTL and the testbench have not changed since either build (commit
``93731da``). The seed sets the phase of ``ring_clk``, and every run ended
``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Period (ns)
     - Seed, ``ring_clk`` from (ns)
     - Cycles from START to the last beat, three updates
   * - ``wheatear_dpd``
     - 8.000
     - 1, 10.97
     - 105,985 each
   * - ``wheatear_dpd``
     - 8.695
     - 1, 10.97
     - 105,984 each, as in sign-off
   * - ``wheatear_dpd_125mhz``
     - 8.000
     - 1 to 7
     - 105,985 each, as in sign-off for seed 1
   * - ``wheatear_dpd_125mhz``
     - 8.695
     - 1, 2, 4, 5, 6 (10.97, 28.77, 29.69, 19.71, 19.30)
     - 105,984 each
   * - ``wheatear_dpd_125mhz``
     - 8.695
     - 3, 25.21
     - 105,985, 105,985, 105,984
   * - ``wheatear_dpd_125mhz``
     - 8.695
     - 7, 7.04
     - 105,985, 105,984, 105,984

At 8.695 ns, 3 of the 18 updates counted 105,985, close to the fifth of
the cycle (1.745 of 8.695 ns) in which ten edges fit. Sign-off runs the
workload test at seed 1, so 1.0 and eco1 record 105,984 and the grade
105,985.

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

The eco1 revisions as released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``eco1`` revision is the routed layout of its base with a buffer beside
every input pin whose load was over its bound (the specification's "Pin
loads": 0.015 pF for a data input, 0.025 pF for a clock pin). The cell
names, outlines, pins, pin order and logic are those of the bases, which
are unchanged and still build to their released final DEFs. ``make
signoff`` for either design rebuilds the base, checks its DEF's MD5, applies
the ECO (``make pin-eco``) and signs off both layouts, so two runs cover the
configurations ``wheatear_dpd``, ``wheatear_dpd_eco1``,
``wheatear_dpd_2lane`` and ``wheatear_dpd_2lane_eco1``.

``wheatear_dpd_eco1`` adds 30 buffers to release 1.0's layout, beside
``clk``, ``fb_tdata[0]``, ``fb_tdata[3]`` to ``fb_tdata[29]`` and
``scan_in[0]`` (``make pin-eco``, run ``eco1-1`` at commit ``9b18382``).
``clk`` now presents 0.0126 pF at the slow corner and 0.0130 pF at the fast
one (0.125 and 0.104 pF before), and no other input more than 0.0119 pF
(0.049 pF before). Its whole sign-off in ``signoff-8`` (``make signoff
SIGNOFF_FLAGS=--record`` at commit ``f5722f4``) ended ``SIGNOFF PASS
wheatear_dpd_eco1: 30 passed``. ``frozen`` passed (30 cells added, none
moved, removed or resized, 63 nets rerouted), and so did both equivalence
checks, against the released synthesis netlist and against the RTL. Every
own check passed on its layout, the pin-load check and its negative
included. The new root buffer makes ``clk`` 0.106 ns later at the slow
corner and 0.052 ns later at the fast one by sign-off's mean arrival. The
slacks moved by 6 ps or less and the power by 0.05 mW.

``wheatear_dpd_2lane_eco1`` adds ten buffers to release 1.1's derivative,
beside ``ring_clk``, ``ring_rst_n``, ``scan_in[3]`` and ``tx_tdata[3]``,
``[6]`` and ``[11]`` to ``[15]`` (run ``d2-eco1-1``). ``ring_clk`` now
presents 0.0134 and 0.0137 pF (0.108 and 0.091 pF before), and no data
input more than 0.0146 pF (``test_mode``, unchanged), against 0.088 pF
before. ``d2-signoff-6`` (``make signoff DESIGN=wheatear_dpd_2lane
SIGNOFF_FLAGS=--record`` at ``f7fb691``) ended ``SIGNOFF PASS
wheatear_dpd_2lane_eco1: 30 passed``, with ``frozen`` passing (10 cells
added, 22 nets rerouted), the outline goal met (2,773,386 um2 against at
most 2,774,000) and every own check passed. ``ring_clk`` is 0.108 ns later
at the slow corner, and hold slack at the slow corner fell by 3 ps.

Both runs signed off the bases again with their released DEFs and the same
figures (``SIGNOFF PASS``, 29 passed each). The run record (Pin-load ECO)
tables the sign-off figures of all four layouts under "Before and after,
each macro", and gives the cause of each overloaded pin and what the layout
scripts must change so that a later layout needs no such ECO.

Closed for both ``eco1`` revisions: every target of the README's table (as
for the bases), the pin loads of the specification at both corners, the
outline, pins and pin order unchanged, the frozen placement and clock tree,
equivalence with the released netlist and the RTL, and the hand-off views
and integration notes of the ECO layouts.

Open for both:

- The survivors of sign-off's mutant draw listed for the bases under
  release 1.1 below, unchanged since the RTL is.
- The outputs whose drivers sit far from their pins, a scan output of each
  macro at 160 to 263 um, listed in the run record and not changed.
- The layout scripts' own fix of the causes, which is written down for a
  later layout and not made in the frozen scripts.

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
365 um. The README's table of the four revisions, whose copy is in the run
record (Pin-load ECO), gave sign-off's port register figure, which is its
worst over the modes, under a label that did not say so, and the label now
says so in both.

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

The four final DEFs in the clone have the released MD5s:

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

The two macros as released
~~~~~~~~~~~~~~~~~~~~~~~~~~

``wheatear_dpd`` is as released in 1.0 (commit ``60e0a6b``). Its RTL has
been frozen since commit ``8fef429``. Its whole sign-off ``signoff-5`` at
commit ``f567346`` ended ``SIGNOFF PASS`` and wrote ``runs/signoff.csv``,
and every build since rebuilds its final DEF to MD5
``1dbf459aadbc180d575b48cd4e849ff0``.

``wheatear_dpd_2lane`` is the same engine at two lanes, a second macro with
its own cell name and a taller south arm (2,300 x 1,205.82 um). Both macros
are built from the same RTL and constraints by the same make targets, the
derivative with ``DESIGN=wheatear_dpd_2lane``, and its ``make signoff``
first rebuilds 1.0 and checks the MD5 of 1.0's final DEF. It is frozen at
commit ``6609428``. Its whole sign-off ``d2-signoff-4``, ``make signoff
DESIGN=wheatear_dpd_2lane`` with ``--record`` at commit ``39ea06c``, ended
``SIGNOFF PASS`` with the outline goal met (2,773,386 um2 against at most
2,774,000), and every own check of the routed layout passed. It rebuilt 1.0
to the MD5 above and the derivative to its final DEF of the freeze (MD5
``a1af39bdfb5dc9badbaa3f777aff5541``), and the figures it recorded equal
those of ``d2-signoff-2``. No fault showed only at two lanes, so no patch of
the RTL was needed.

Closed for 1.0: every target of the README's table, the equivalence proof of
the hand-off netlist, the timing of ``scan_en`` in shift mode, the hand-off
views, the integration notes and their pin timing table, which is now
generated from the chip view.

Closed for the derivative: every target of the README's table, the outline
goal, its pin timing from the chip view, its hand-off views, the fault runs
on its own two-lane core, the lane equality of its results with the
one-lane macro's in every run (the updates that a reset cuts included), and
a cause for lane 1's slower multiplier path (in the run record, Two-lane
derivative).

Open for 1.0: sign-off's mutant draw leaves five survivors, within both
bars. Mutants 90 and 102 break the clock gating rules of the specification,
which only the enables inside the block show. Sign-off's bench may not reach
inside the design, and the project's own gate checker catches both (``make
lane-gate``). The other three change nothing that an input can show. The
reasons are in the verification document.

Open for the derivative: three survivors of sign-off's mutant draw, within
both bars. Mutant 13 breaks the FMA's clock gating rule and is caught by
the project's gate checker. Mutants 107 and 109 change no output of the
sequencer with its converter, which ``make mutant-equiv`` proves after a
reset (the reasons are in the verification document). Its ``ring_clk`` pin
presents 0.108 pF and seven transmit data pins up to 0.088 pF (integration
notes), which a later revision should buffer at the pins. Release 1.2's
``eco1`` revision does.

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

Both final DEFs came out with the released MD5s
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

Not checked
-----------

These hold for every release so far.

- The six SRAMs are the kit's black boxes in DRC and LVS, which check only
  their edges.
- The density rules and the stricter antenna deck were not run.
- The static drop is fed ideally at the block's TopMetal1 straps, so it is
  the block's own share of the chip's 3%.
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
- The flow's own router check marks the 69 pins on the notch's two edges,
  where each pin shape touches the outline. Sign-off's routing check and
  the kit's DRC deck pass them, and the integration notes ask for the deck
  to run along the notch in the chip's GDS.
- Sign-off's ``frozen`` check of the 125 MHz grade can't read its start,
  whose cell name differs, and stays open with a ``tool:`` row in
  ``tb/pending``. ``make frozen-outline-check`` stands in for it.
- Sign-off's RTL check leaves 357 of 12,471 compare points to random cycles
  for 1.0, and 340 for the 125 MHz grade (497 of 14,106 for the derivative,
  in the run record, Two-lane derivative). The equivalence proofs of the
  synthesized, placed and hand-off netlists cover them.
