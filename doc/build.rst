Building and checking Wheatear-DPD
==================================

Every result of the project is built by make from the committed files into
``build/``. ``DESIGN`` picks the macro: release 1.0's ``wheatear_dpd`` by
default, ``wheatear_dpd_2lane`` for the two-lane derivative (in
``build/wheatear_dpd_2lane``) and ``wheatear_dpd_125mhz`` for the 125 MHz
grade (in ``build/wheatear_dpd_125mhz``). ``ECO`` picks a revision of the
macro's routed layout (``eco1`` to ``eco4``), and the hand-off views, the
chip view, the own checks and the sign-off configuration then take that
revision's layout in place of the flow's final one, each in a folder of its
own. A revision that changes the logic has its own design description
(``DESIGN=wheatear_dpd_eco2``, ``wheatear_dpd_2lane_eco2``,
``wheatear_dpd_125mhz_eco2`` or ``wheatear_dpd_eco4``), which runs synthesis
and the bench on its patched RTL.

Each stage depends on a hash of its inputs' content, so a new checkout
reuses the results already in ``build/``. The tools behind each target are
listed in ``tools/README.rst``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make``
     - synthesis and placement, with equivalence, the early sign-off and the
       bench on them
   * - ``make test``
     - the test command that CI runs (``.ci/run``), whose checks the README
       lists
   * - ``make synth``
     - the synthesis netlist and its report, in ``build/flow/1_synth``
   * - ``make floorplan``, ``make place``
     - floorplan, scan swap, power grid, placement and scan stitch
   * - ``make cts``, ``make global-route``, ``make route``, ``make eco``
     - clock tree, routing and the flow's own ECO stage, each stage's
       database and DEF under ``build/flow``
   * - ``make final``
     - the final database, DEF and netlist, in ``build/flow/final``
   * - ``make gds``
     - the final layout's GDS with the SRAMs merged
   * - ``make handoff``
     - the views in ``build/handoff/``: GDS, LEF, Liberty at both corners,
       netlist, SPEF per corner, SDC of both modes and the pin order.
       ``ECO=eco1`` writes those of the ECO's layout into
       ``build/handoff_eco1/``, and ``ECO=eco2`` into ``build/handoff_eco2/``
   * - ``make layout-picture``, ``make layout-routed-picture``
     - the pictures of the placed and the final layout in ``doc/``

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make pin-eco``
     - the pin-load ECO on the final database, a buffer beside every input
       pin over its bound, into ``build/eco1/``
   * - ``make eco2-mask-check``
     - eco2's mask logic, synthesized at the design's lanes and period and
       evaluated for every build pass, with a mask of the other lane count
       as the failing case
   * - ``make eco2``
     - the power recovery ECO on eco1's database (the grade's final one for
       the grade), into ``build/eco2/`` of the design, after
       ``make eco2-mask-check``
   * - ``make eco2-rtl``
     - eco2's patched RTL, in ``build/eco2/rtl/``
   * - ``make eco3``
     - the spare-cell layout on eco2's routed database: 44 spare groups,
       40 on a grid over the rows and four beside the ring node and the
       sequencer, every input tied and every output open, no placed cell
       moved. The database, DEF, netlist and GDS go to ``build/eco3/``.
       ``SPARE_GROUPS=N`` places the first N groups alone (for a trial, with
       ``ECO3_DIR`` set to a folder of its own), and ``SPARE_CLOCK=leaf``
       puts the spare flops' clocks on clock leaves in place of tying them
       low
   * - ``make eco4``
     - the metal-only change on eco3's routed database: STATUS bit 4
       (LAG_LIMIT) from spare cells beside the ring node, with only the
       changed nets routed and every other wire held. The database, DEF,
       netlist and GDS go to ``build/eco4/``
   * - ``make eco4-src``
     - eco4's patched RTL, model and bench in ``build/eco4/src``: eco2's RTL,
       ``model/`` and ``tb/`` with ``eco/eco4.patch`` (bit 4 in the RTL and
       the model) and ``eco/eco4_bench.patch`` (the bench's tests of it)
       applied

Sign-off
--------

Every target here ends with the verdict of the sign-off command, and only
``SIGNOFF PASS`` is signed off. ``SIGNOFF_FLAGS=--record`` has a whole run
write its figures to ``runs/signoff.csv``, which later runs compare against.

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make signoff``
     - rebuilds release 1.0, its eco1 and its eco2 and checks each final
       DEF's MD5 against the released one (with eco3's and eco4's once they
       are released), then builds eco3 and eco4 to GDS and signs each off
       whole, followed by the own checks of its routed block: the scan
       shift, the chain trace and the four-state check, the equivalence of
       the hand-off netlist, the floorplan, the pin order, pin timing and
       pin-load tables, the pin and clock comparison with 1.0 eco1, the
       equivalence with the synthesis netlist of its RTL (eco2's for eco3,
       eco4's patched RTL for eco4), the read-enable check, the spare-cell
       check, and for eco4 eco3's netlist failing against eco4's RTL and the
       GDS comparison with eco3's, each with its failing case. The sign-offs
       of 1.0, eco1 and eco2 themselves are in the release record
   * - ``make signoff DESIGN=wheatear_dpd_2lane``
     - the same for the two-lane derivative, its eco1 and its eco2, and
       checks 1.0's final DEF as well
   * - ``make signoff DESIGN=wheatear_dpd_125mhz``
     - checks the final DEFs of the grade, of release 1.0 and of 1.0 eco1,
       builds the grade to GDS and signs it off, then runs the same own
       checks, the pin-load check, ``make frozen-outline-check`` and ``make
       pin-compare-check``, each with its failing case. It then applies eco2
       to the grade's layout and signs that off with eco2's checks against
       the grade, and ``make pin-compare-listed-check``
   * - ``make signoff-layout-run``
     - the whole sign-off and the own checks of one layout, for instance
       ``make DESIGN=wheatear_dpd_2lane ECO=eco2 signoff-layout-run``
   * - ``make release-def-check``
     - rebuilds the layout (with ``ECO``, that revision's) and compares its
       final DEF's MD5 with the released one. A copy with one line added
       must fail
   * - ``make early``, ``make early-synth``
     - sign-off's early checks of the placed DEF or of the synthesis
       netlist
   * - ``make bench``
     - sign-off's bench, coverage and mutant checks

Checks
------

Most checks are also run on a damaged copy of their input, which must fail,
so that a check that passes everything is caught.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make scan-shift``, ``make four-state``, ``make dft-negative``
     - the scan shift through every chain and the four-state reset of a
       netlist, and both checks on bad netlists
   * - ``make equiv-synth``, ``make equiv-place``
     - the RTL against the synthesized and the placed netlist
   * - ``make equiv-final``, ``make equiv-final-negative``
     - the RTL against the hand-off netlist with ``scan_en`` at 0, and the
       same proof on a copy with one gate changed
   * - ``make equiv-eco-synth``, ``make equiv-eco-base-negative``
     - an ECO of the logic against the synthesis netlist of its patched RTL,
       and its base's netlist against the patched RTL, which must differ
   * - ``make floorplan-check``
     - the placed layout and the flow's settings against the floorplan and
       scan targets
   * - ``make pin-order-check``, ``make pin-timing-check``
     - the integration notes' pin order table against the final DEF, and
       their pin timing tables against the chip view. A changed table must
       fail
   * - ``make pin-load-check``
     - every input's load against its bound at both corners, from the chip
       view. It takes ``ECO=eco1``
   * - ``make frozen-outline-check``
     - the outline, rows, ports, pins and pin order against 1.0's final DEF
   * - ``make pin-compare-check``
     - the chip view against the revision the chip closed to (an ECO's
       base, or 1.0 eco1 for the grade), pin by pin at both corners. No
       figure may be more than 0.05 ns worse, and the integration notes'
       list of worse figures must be current
   * - ``make pin-compare-listed-check``
     - the grade's eco2 against 1.0 eco1, where only the grade's listed
       figures may be more than 0.05 ns worse
   * - ``make clock-compare-check``
     - the clock arrivals of the chip view against the same reference,
       within 0.02 ns at both corners
   * - ``make read-enable-check``
     - the sample memory enables of eco2's patched RTL against the same
       design's released RTL, masked by each build pass's terms
   * - ``make spare-cell-check ECO=eco3``
     - the spare groups of eco3's final DEF: every group with its cells,
       every spare input tied within its group, every output open, and every
       core cell within 250 um of a spare inverter, NAND2 and flop. A copy
       with one spare input untied and one with a group removed must fail
   * - ``make spare-cell-check ECO=eco4``
     - the same on eco4's DEF against eco3's, listing the spares used with
       their nets, no spare added or removed
   * - ``make spare-table-doc``, ``make spare-table-check``
     - writes, or checks against eco3's group list, the integration notes'
       table of spare groups; a list with one group moved must fail the
       check
   * - ``make gds-compare-check ECO=eco4``
     - eco4's GDS against eco3's, layer by layer over the die, where only
       Metal1 to Metal5 and Via1 to Via4 may differ. A copy with the cells
       moved by one site must fail
   * - ``make eco4-bench-negative``
     - eco4's new STATUS tests on eco2's patched RTL and on a copy of eco4's
       RTL without the SINGULAR term, passing only when both fail
   * - ``make lane-gate``
     - the clock gate rules of the lanes and the FMA in every bench run
   * - ``make lane-equality``, ``make unit-lag-sums``
     - the derivative's results against the one-lane macro's, and its lag
       sums against the model
   * - ``make mutant-equiv DESIGN=wheatear_dpd_2lane``
     - the derivative's mutants 107 and 109 against the RTL after a reset
       (about 27 minutes)

Reports
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it writes
   * - ``make chip-view``
     - the views timed as the chip sees them, at both corners. It takes
       ``ECO=eco1``
   * - ``make pin-timing-doc``
     - the integration notes' pin timing table, from the chip view. It
       takes ``ECO=eco1``
   * - ``make pin-compare-doc DESIGN=wheatear_dpd_125mhz``
     - the integration notes' list of the grade's pin figures worse than
       eco1's
   * - ``make pin-reference DESIGN=wheatear_dpd ECO=eco1``
     - the pin figures of eco1 that the grade's flow trims to
   * - ``make port-slacks``
     - the worst slack through each port
   * - ``make path-classes``
     - the worst path of each class on the final database, or with
       ``PATH_STAGE=5_route/global`` on the global route's estimates
   * - ``make path-detail``
     - one path class stage by stage in every lane
   * - ``make scan-enable-report``
     - the ``scan_en`` tree and its arrivals in shift mode
   * - ``make update-cycles``
     - the clk cycles of each update at the ports, from the START frame's
       closing idle cycle and from the capture ``tready`` edge to the last
       coefficient, in the bench's workload run at seeds 1 to 7 (set
       ``UC_SEEDS``) and the design's clk period. It takes ``DESIGN``
   * - ``make singular-level``
     - the model's share of singular solves against the feedback level,
       for white and band-limited Gaussian captures, in
       ``build/singular_level/``
