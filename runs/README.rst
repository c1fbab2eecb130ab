Wheatear-DPD runs
=================

One row for each run that decided something. WNS and TNS are setup figures
at the slow corner in the func mode, as the stage's own timer reports them
(ideal clocks before the clock tree). Hold is the worst hold slack where the
stage reports it. Area is the standard-cell area without the SRAMs. A record
of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-l2``
     - ``0e50557``
     - synthesis, two lanes
     - -1.116 ideal, +0.20 estimated
     - -106.0
     - not reported
     - n/a
     - n/a
     - 520,685
   * - ``place-l2``
     - ``0e50557``
     - placement, two lanes
     - +0.742
     - 0
     - -0.454 (TX inputs, slow)
     - none predicted
     - n/a
     - 615,231
   * - ``synth-l1``
     - ``9f2bad5``
     - synthesis, one lane
     - -1.172 ideal, +0.11 estimated
     - -96.6
     - not reported
     - n/a
     - n/a
     - 428,733
   * - ``place-l1``
     - ``9f2bad5``
     - placement, one lane
     - +0.433
     - 0
     - not reported
     - none predicted
     - n/a
     - 518,559

   * - ``route-1``
     - ``c86de2d``
     - routed, GDS, first outline
     - +0.143 (sign-off)
     - 0
     - +0.117 (sign-off, fast)
     - none
     - 0 router markers
     - 538,510
   * - ``signoff-1``
     - ``c86de2d``
     - whole sign-off of ``route-1``
     - +0.143
     - 0
     - +0.117
     - none
     - drc and lvs pass
     - 538,510
   * - ``place-2``
     - ``0d05b05``
     - placement at the outline of 54%, lane unguided
     - +0.646
     - 0
     - not reported
     - none predicted
     - n/a
     - 510,982
   * - ``route-2``
     - ``0d05b05``
     - routed, GDS, outline of 54%
     - +0.502 (flow's extraction)
     - 0
     - +0.130 (fast)
     - none
     - 0 router markers by sign-off's check
     - 528,957

   * - ``signoff-2``
     - ``efb47f2``
     - whole sign-off of ``route-2``, ``SIGNOFF PASS``
     - +0.550
     - 0
     - +0.131 (fast)
     - none
     - drc and lvs pass, 0 router markers by sign-off's check
     - 528,957

   * - ``signoff-3``
     - ``fb7a24e``
     - ``make signoff`` from a clean clone, ``SIGNOFF PASS``
     - +0.550
     - 0
     - +0.131 (fast)
     - none
     - drc and lvs pass, 0 router markers by sign-off's check
     - 528,957

   * - ``signoff-4``
     - ``b5f174a``
     - whole sign-off with the cancellation case, ``SIGNOFF PASS``
     - +0.550
     - 0
     - +0.131 (fast)
     - none
     - drc and lvs pass, 0 router markers by sign-off's check
     - 528,957

   * - ``signoff-5``
     - ``f567346``
     - whole sign-off with ``scan_en`` timed in shift mode, ``SIGNOFF PASS``
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass, 0 router markers by sign-off's check
     - 527,709

   * - ``signoff-6``
     - ``60e0a6b``
     - ``make signoff`` from a clean clone of release 1.0, ``SIGNOFF PASS``,
       own checks passed, same DEF as ``signoff-5``
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass, 0 router markers by sign-off's check
     - 527,709

   * - ``release-1``
     - ``60e0a6b``
     - ``signoff run --release`` on ``signoff-6``'s build, ``SIGNOFF PASS``
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 527,709

   * - ``d2-synth-1``
     - ``0c8aa60``
     - synthesis, two-lane derivative
     - -0.923 ideal, +0.07 estimated
     - -99.3
     - not reported
     - n/a
     - n/a
     - 520,076
   * - ``d2-place-1``
     - ``0c8aa60``
     - placement, derivative at 54.1%, lanes guided
     - +0.481
     - 0
     - not reported
     - none predicted
     - n/a
     - 623,343
   * - ``d2-route-1``
     - ``0c8aa60``
     - routed, GDS, derivative
     - +0.333 (flow's extraction)
     - 0
     - +0.116 (fast)
     - none
     - 69 notch pin markers by the flow's check
     - 644,288
   * - ``d2-signoff-1``
     - ``821f4b6``
     - whole sign-off of ``d2-route-1``, ``SIGNOFF FAIL`` (bench edited during
       the run, no record row)
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,288
   * - ``d2-signoff-2``
     - ``6609428``
     - whole sign-off with ``--record``, ``SIGNOFF PASS``, own checks passed
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,288

   * - ``d2-signoff-3``
     - ``4fa3984``
     - ``make signoff`` of the derivative from a clean clone, ``SIGNOFF PASS``
       with the record compared, 1.0 and the derivative rebuilt to the same
       DEFs
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,288
   * - ``d2-signoff-4``
     - ``39ea06c``
     - ``make signoff`` of the derivative with ``--record`` for release 1.1,
       ``SIGNOFF PASS`` with the outline goal met, own checks passed
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,288

   * - ``d2-release-1``
     - ``d0b28cb``
     - ``signoff run --release`` of the derivative for release 1.1,
       ``SIGNOFF PASS``
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,288

   * - ``release-2``
     - ``d0b28cb``
     - ``signoff run --release`` of 1.0 for release 1.1, ``SIGNOFF PASS``
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 527,709

   * - ``signoff-7``
     - ``d0b28cb``
     - ``make signoff`` from a clean clone of ``v1.1``, ``SIGNOFF PASS``, own
       checks passed, 1.0's DEF
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 527,709

   * - ``d2-signoff-5``
     - ``d0b28cb``
     - ``make signoff DESIGN=wheatear_dpd_2lane`` with ``--record`` from the
       same clone, ``SIGNOFF PASS``, own checks passed, the freeze's DEF
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,288

   * - ``eco1-1``
     - ``9b18382``
     - pin-load ECO on 1.0's final database (``make pin-eco``), 30 buffers,
       nothing broken
     - +0.628 (routed report)
     - 0
     - +0.129 (fast)
     - none
     - 69 router markers, as 1.0's (notch pins)
     - 528,088

   * - ``d2-eco1-1``
     - ``9b18382``
     - pin-load ECO on the derivative's final database, ten buffers,
       nothing broken
     - +0.333 (routed report)
     - 0
     - +0.112 (fast)
     - none
     - 69 router markers, as the base's (notch pins)
     - 644,491

   * - ``eco1-signoff-try-1``
     - ``9b18382``
     - whole sign-off of ``wheatear_dpd_eco1`` before its first record,
       every check passed but ``record``
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 528,088

   * - ``signoff-8``
     - ``f5722f4``
     - ``make signoff`` with ``--record``: 1.0's DEF checked, ``SIGNOFF
       PASS`` for ``wheatear_dpd`` and ``wheatear_dpd_eco1`` (``frozen``
       passed), own checks passed on both layouts
     - +0.697, +0.697
     - 0
     - +0.109, +0.109 (fast)
     - none
     - drc and lvs pass on both
     - 527,709, 528,088

   * - ``d2-signoff-6``
     - ``f7fb691``
     - ``make signoff DESIGN=wheatear_dpd_2lane`` with ``--record``: both
       released DEFs checked, ``SIGNOFF PASS`` for ``wheatear_dpd_2lane``
       and ``wheatear_dpd_2lane_eco1`` (``frozen`` and the outline goal
       passed), own checks passed on both layouts
     - +0.375, +0.375
     - 0
     - +0.121, +0.121 (fast)
     - none
     - drc and lvs pass on both
     - 644,288, 644,491

   * - ``eco1-release-1``
     - ``15481c0``
     - ``signoff run --release`` of ``wheatear_dpd_eco1`` for release 1.2,
       ``SIGNOFF PASS``
     - +0.697
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 528,088

   * - ``d2-eco1-release-1``
     - ``15481c0``
     - ``signoff run --release`` of ``wheatear_dpd_2lane_eco1`` for release
       1.2, ``SIGNOFF PASS``
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 644,491

   * - ``signoff-9``
     - ``15481c0``
     - ``make signoff`` from a clean clone of ``v1.2``, ``SIGNOFF PASS`` for
       the base and ``eco1``, own checks passed, both DEFs as released
     - +0.697, +0.697
     - 0
     - +0.109, +0.109 (fast)
     - none
     - drc and lvs pass on both
     - 527,709, 528,088

   * - ``d2-signoff-7``
     - ``15481c0``
     - ``make signoff DESIGN=wheatear_dpd_2lane`` from the same clone,
       ``SIGNOFF PASS`` for the base and ``eco1``, own checks passed, all
       three DEFs as released
     - +0.375, +0.375
     - 0
     - +0.121, +0.121 (fast)
     - none
     - drc and lvs pass on both
     - 644,288, 644,491
   * - ``g125-plain-1``
     - ``ea7e591``
     - final layout of the 125 MHz grade with 1.0's flow (no port buffers,
       clock root or trims), 8.000 ns
     - +0.515 (flow's extraction; +0.810 at global route)
     - 0
     - +0.130 (fast)
     - none
     - not run
     - 538,998
   * - ``g125-1``
     - ``c26e489``
     - final layout of the 125 MHz grade with its own flow, 8.000 ns
     - +0.424 (flow's extraction; +0.722 at global route)
     - 0
     - +0.130 (fast)
     - none
     - not run
     - 543,533
   * - ``g125-signoff-1``
     - ``ea7e591``
     - ``make signoff DESIGN=wheatear_dpd_125mhz SIGNOFF_FLAGS=--record``,
       ``SIGNOFF OPEN`` (``frozen`` open, a ``tool:`` row), own checks passed
       but the pin comparison
     - +0.477
     - 0
     - +0.097 (fast)
     - none
     - drc and lvs pass
     - 543,424
   * - ``g125-signoff-2``
     - ``1fb3e39``
     - the same on ``g125-1``, ``SIGNOFF OPEN`` (``frozen`` open, a
       ``tool:`` row), own checks passed but the pin comparison (26 figures)
     - +0.476
     - 0
     - +0.120 (fast)
     - none
     - drc and lvs pass
     - 543,533
   * - ``g125-release-1``
     - ``518721e``
     - ``signoff run --release`` of ``wheatear_dpd_125mhz`` for release 1.3,
       ``SIGNOFF FAIL`` on ``frozen`` alone (a ``tool:`` row, which release
       mode doesn't allow)
     - +0.476
     - 0
     - +0.120 (fast)
     - none
     - drc and lvs pass
     - 543,533
   * - ``g125-signoff-3``
     - ``518721e``
     - ``make signoff DESIGN=wheatear_dpd_125mhz`` from a clean clone of
       ``v1.3``, ``SIGNOFF OPEN`` as ``g125-signoff-2``, same DEFs and
       figures
     - +0.476
     - 0
     - +0.120 (fast)
     - none
     - drc and lvs pass
     - 543,533
   * - ``bench-phase-1``
     - ``93731da``
     - workload test of the testbenches that sign-off compiled for
       ``wheatear_dpd`` and the grade, at 8.000 and 8.695 ns and seeds 1 to
       7: 105,985 cycles an update at 8.000 ns, 105,984 or 105,985 at
       8.695 ns by the phase of ``ring_clk``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco2-1``
     - not committed
     - eco2 on eco1's final database, masks from the select registers' D pins, built for area
     - -0.448 (new path, routed, own extraction)
     - n/a
     - +0.336 (new paths, fast)
     - none
     - 69 router markers, as eco1
     - n/a
   * - ``eco2-2``
     - not committed
     - eco2, masks from the term index (base), built for area
     - +0.867 (new paths)
     - 0
     - +0.336 (new paths, fast)
     - none
     - as eco1
     - n/a
   * - ``eco2-3``
     - ``3a12512``
     - eco2, mask logic against its own constraints, a buffer on each mask
     - +1.854 (new paths)
     - 0
     - +0.337 (new paths, fast)
     - none
     - as eco1
     - n/a
   * - ``eco2-whole-1``
     - ``3a12512``
     - whole sign-off of ``eco2-3``, ``SIGNOFF FAIL``: ``electrical`` (fan-out of ``u_ctrl.base`` up to 15, limit 8) and ``record``; power 18.157 mW
     - +0.696
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 528,870
   * - ``eco2-4``
     - ``d99822c``
     - eco2 with an input buffer beside each mask input register
     - +2.390 (new paths)
     - 0
     - +0.337 (new paths, fast)
     - none
     - as eco1
     - n/a
   * - ``eco2-e2``
     - ``d99822c``
     - ``--only electrical,frozen,equiv,slack`` on ``eco2-4``, all pass
     - +0.696
     - 0
     - +0.109 (fast)
     - n/a
     - n/a
     - n/a
   * - ``eco2-own-1``
     - ``d99822c``
     - every own check of eco2's layout (``make ECO=eco2 signoff-own``), all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``g125-frozen-retry-1``
     - ``1ed6471``
     - ``--only frozen`` of the grade, the ``tool:`` row tried again: the same stop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco2-signoff-1``
     - ``1ed6471``
     - ``make signoff SIGNOFF_FLAGS=--record``: 1.0 ``SIGNOFF PASS`` (29), eco1 ``SIGNOFF PASS`` (30), eco2 ``SIGNOFF PASS wheatear_dpd_eco2: 30 passed``, power 18.158 mW, every own check passed
     - +0.696
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 528,983
   * - ``eco2-release-1``
     - ``dcde214``
     - ``signoff run --release`` of ``wheatear_dpd_eco2`` for release 1.4,
       ``SIGNOFF PASS``, 31 passed
     - +0.696
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 528,983
   * - ``eco2-signoff-2``
     - ``dcde214``
     - ``make signoff`` from a clean clone of ``v1.4``: three DEF MD5s
       reproduced, 1.0, eco1 and eco2 ``SIGNOFF PASS``, own checks passed,
       figures as ``eco2-signoff-1``
     - +0.696
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 528,983

   * - ``d2-eco2-1``
     - ``06287c1``
     - ``make DESIGN=wheatear_dpd_2lane eco2``, mask logic at its balanced
       place inside lane 1's multiplier: new paths +2.658 by own
       extraction, stopped on the block's slack (0.333 to 0.298)
     - +0.298 own extraction
     - n/a
     - +0.431 new paths (fast)
     - none
     - not routed to the end (no database written)
     - n/a
   * - ``g125-eco2-1``
     - ``06287c1``
     - ``make DESIGN=wheatear_dpd_125mhz eco2``: new paths +1.714, block
       +0.424 before and after by own extraction
     - +0.424 own extraction
     - n/a
     - +0.301 new paths (fast)
     - none
     - router clean
     - n/a
   * - ``d2-eco2-2``
     - ``f269f05``
     - the derivative's ECO with its mask logic under TX and the strip's
       mask buffers at its east end: new paths +2.847, block +0.333 before
       and after, final DEF ``7725c1db``
     - +0.333 own extraction
     - n/a
     - +0.432 new paths (fast)
     - none
     - router clean
     - n/a
   * - ``d2-eco2-signoff-1``
     - ``738f87a``
     - ``make DESIGN=wheatear_dpd_2lane ECO=eco2 signoff-layout-run
       SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS wheatear_dpd_2lane_eco2: 30
       passed``, power 24.826 mW, every own check passed
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 645,510
   * - ``g125-eco2-signoff-1``
     - ``738f87a``
     - ``make DESIGN=wheatear_dpd_125mhz ECO=eco2 signoff-layout-run
       SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS wheatear_dpd_125mhz_eco2: 30
       passed``, power 19.849 mW, every own check passed but
       ``pin-compare-listed-check`` (``scan_out[1]``, listed in
       ``tb/pending``)
     - +0.476
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 544,456
   * - ``d2-eco2-release-1``
     - ``0646e5b``
     - ``signoff run --release`` of ``wheatear_dpd_2lane_eco2`` for release
       1.5, ``SIGNOFF PASS``, 31 passed, same figures as
       ``d2-eco2-signoff-1``
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 645,510
   * - ``g125-eco2-release-1``
     - ``0646e5b``
     - ``signoff run --release`` of ``wheatear_dpd_125mhz_eco2`` for release
       1.5, ``SIGNOFF PASS``, 31 passed, same figures as
       ``g125-eco2-signoff-1``
     - +0.476
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 544,456
   * - ``d2-eco2-signoff-2``
     - ``0646e5b``
     - ``make signoff DESIGN=wheatear_dpd_2lane`` in a clean clone of
       ``v1.5``: the four released DEFs rebuilt, derivative, eco1 and eco2
       ``SIGNOFF PASS``, every own check passed, exit 0, 94 min
     - +0.375
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 645,510
   * - ``g125-eco2-signoff-2``
     - ``0646e5b``
     - ``make signoff DESIGN=wheatear_dpd_125mhz`` in a clean clone of
       ``v1.5``: the four released DEFs rebuilt, grade ``SIGNOFF OPEN``
       (``frozen``, tool row), eco2 ``SIGNOFF PASS``, own checks passed but
       the two listed pin comparisons, exit 2, 52 min
     - +0.476
     - 0
     - +0.121 (fast)
     - none
     - drc and lvs pass
     - 544,456
   * - ``g125-frozen-retry-2``
     - ``cfc4035``
     - ``--only frozen`` of the grade with sign-off 1.6d, the ``tool:`` row
       tried again: the same stop (``Module `wheatear_dpd_125mhz' not
       found``), row kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco3-trial-1``
     - ``e85e496``, scripts uncommitted
     - one spare group on eco2, flop clocks tied, ``signoff run
       signoff/wheatear_dpd_eco3.toml --only timing,logic``: 14 passed,
       ``constrained`` among them, so the spare flops keep tied clocks
     - +0.696
     - 0
     - +0.109 (fast)
     - n/a
     - n/a
     - 529,295
   * - ``eco3-1``
     - ``e85e496``, scripts uncommitted
     - ``make eco3``: 44 groups, no cell moved, 264 tie nets routed,
       final DEF ``6bbe3768``
     - +0.626 own extraction
     - 0
     - +0.129 (fast)
     - n/a
     - router clean
     - 542,714
   * - ``eco4-1``
     - ``e85e496``, scripts uncommitted
     - ``make eco4``, first try: other nets' wires copied as special wires
       but left in place, one new Metal1 spacing fault; groups by distance
       (g04 first). Not used
     - +36.49 new paths
     - 0
     - +0.454 new paths (fast)
     - n/a
     - 1 fault
     - 542,714
   * - ``eco4-2``
     - ``c573d35``
     - ``make eco4``: held nets' own wires set aside, eco3's ring-node
       groups, 24 nets changed and rerouted, final DEF ``00bbcd67``
     - +36.49 new paths
     - 0
     - +0.454 new paths (fast)
     - n/a
     - router clean
     - 542,714
   * - ``eco3-signoff-1``
     - ``1c46a06``
     - whole sign-off of eco3: 30 passed, ``record`` failed (no row yet)
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``eco3-signoff-2``
     - ``6d41d2b``
     - ``signoff run signoff/wheatear_dpd_eco3.toml --record``: ``SIGNOFF
       PASS wheatear_dpd_eco3: 30 passed``, power 18.163 mW; own checks
       (``make ECO=eco3 signoff-own``) all passed
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``eco4-partial-1``
     - ``e0804bc``
     - ``--only logic,timing,layout,decks`` of eco4: 23 passed, ``frozen``
       with no cell changed and 24 nets rerouted
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``eco4-signoff-1``
     - ``88a62d7``
     - ``signoff run signoff/wheatear_dpd_eco4.toml --record``: ``SIGNOFF
       PASS wheatear_dpd_eco4: 30 passed``, power 18.163 mW; own checks
       (``make ECO=eco4 signoff-own``) all passed
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``eco3-release-1``
     - ``7541ee6``
     - ``signoff run --release`` of ``wheatear_dpd_eco3`` for release 1.6,
       ``SIGNOFF PASS``, 31 passed, same figures as ``eco3-signoff-2``
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``eco4-release-1``
     - ``7541ee6``
     - ``signoff run --release`` of ``wheatear_dpd_eco4`` for release 1.6,
       ``SIGNOFF PASS``, 31 passed, same figures as ``eco4-signoff-1``
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``signoff-10``
     - ``7541ee6``
     - ``make signoff`` in a clean clone of ``v1.6``: 1.0, eco1, eco2, eco3
       and eco4 rebuilt to their released DEFs, eco3 and eco4 ``SIGNOFF
       PASS``, every own check passed, exit 0, 82 min
     - +0.692
     - 0
     - +0.109 (fast)
     - none
     - drc and lvs pass
     - 542,714
   * - ``update-cycles-1``
     - ``392c726``
     - ``make update-cycles`` on the RTL of all seven macros, seeds 1 to 7:
       105,975 cycles from the START frame's closing idle cycle to the last
       coefficient at one lane (921.45 us at 8.695 ns, 847.80 us at
       8.000 ns), 58,891 at two, in every update
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``singular-level-1``
     - ``1e620b9``
     - ``make singular-level``: the model's singular solves against the
       feedback level, none from -14 to -3 dBFS rms, about half at -16 dBFS,
       all from -23.5 dBFS down
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

``signoff.csv`` holds the figures of ``signoff-5`` for 1.0, of
``d2-signoff-4`` for the derivative, of ``signoff-8`` and
``d2-signoff-6`` for their ``eco1`` revisions, of ``g125-signoff-2``
for the 125 MHz grade, of ``eco2-signoff-1`` for eco2 and of ``d2-eco2-signoff-1``
and ``g125-eco2-signoff-1`` for the two-lane macro's and the grade's eco2, and of
``eco3-signoff-2`` and ``eco4-signoff-1`` for eco3 and eco4, written by the sign-off
command's ``--record``, which later runs compare against. ``d2-signoff-4``
wrote the same 17 values as ``d2-signoff-2``, and ``signoff-8`` and
``d2-signoff-6`` the same values for the bases, so those rows did not
change.

Records:

- `First synthesis and the lane count <synth_lanes.rst>`_ (``synth-l2``,
  ``synth-l1``)
- `First placement <place_first.rst>`_ (``place-l2``, ``place-l1``)
- `First whole sign-off <signoff_first.rst>`_ (``route-1``, ``signoff-1``)
- `Outline at RTL freeze <outline_freeze.rst>`_ (``place-2``, ``route-2``)
- `Second whole sign-off <signoff_second.rst>`_ (``signoff-2``)
- `Closure at the frozen outline <closure.rst>`_ (``signoff-5``)
- `Two-lane derivative <derivative.rst>`_ (``d2-synth-1`` to
  ``d2-signoff-4``, ``d2-path-detail-1``, ``d2-mutant-equiv-1``)
- `Pin-load ECO <pin_eco.rst>`_ (``eco1-1``, ``d2-eco1-1``,
  ``eco1-signoff-try-1``, ``signoff-8``, ``d2-signoff-6``)
- `125 MHz speed grade <speed_grade.rst>`_ (``g125-plain-1``, ``g125-1``,
  ``g125-chip-view-1``, ``g125-signoff-1``, ``g125-signoff-2``)
- `Power recovery ECO eco2 <power_eco2.rst>`_ (``eco2-1`` to ``eco2-4``,
  ``eco2-whole-1``, ``eco2-e2``, ``eco2-own-1``, ``eco2-signoff-1``)
- `Power recovery ECO on the two-lane macro and the grade
  <power_eco2_2lane_grade.rst>`_ (``d2-eco2-1``, ``g125-eco2-1``,
  ``d2-eco2-2``, ``d2-eco2-signoff-1``, ``g125-eco2-signoff-1``)
- `Spare cells and the metal-only ECO <spare_cells.rst>`_
  (``eco3-trial-1``, ``eco3-1``, ``eco4-1``, ``eco4-2``, ``eco3-signoff-1``,
  ``eco3-signoff-2``, ``eco4-partial-1``, ``eco4-signoff-1``)
- `Releases <release.rst>`_: 1.0 (``signoff-6``, ``release-1``,
  ``chip-view-2``), 1.1 (``d2-release-1``, ``release-2``, ``signoff-7``,
  ``d2-signoff-5``), 1.2 (``eco1-release-1``, ``d2-eco1-release-1``,
  ``signoff-9``, ``d2-signoff-7``), 1.3 (``g125-release-1``,
  ``g125-signoff-3``, ``bench-phase-1``), 1.4 (``eco2-release-1``,
  ``eco2-signoff-2``, ``g125-frozen-retry-1``) and 1.5
  (``d2-eco2-release-1``, ``g125-eco2-release-1``, ``d2-eco2-signoff-2``,
  ``g125-eco2-signoff-2``, ``ci-1.5``, ``g125-frozen-retry-2``) and 1.6
  (``eco3-release-1``, ``eco4-release-1``, ``signoff-10``, ``ci-1.6``,
  ``ci-1.6b``), with
  what each release closed, left open and did not check
- `Update time and feedback level <interface_figures.rst>`_
  (``update-cycles-1``, ``singular-level-1``)

Pictures
--------

The layout pictures are in ``doc/``, 800 pixels across the die. Each is
drawn from a placed, final or ECO layout by the make target beside it, with
``DESIGN`` set for the derivative and the grade.

.. list-table::
   :header-rows: 1

   * - Picture
     - Layout
     - Make target
     - Committed at
   * - ``layout_placed.png``
     - placement of release 1.0, whose routed layout ``signoff-5`` signed
       off at ``f567346``
     - ``layout-picture``
     - ``60e0a6b``
   * - ``layout_routed.png``
     - release 1.0's final layout, as ``signoff-5`` signed it off
     - ``layout-routed-picture``
     - ``60e0a6b``
   * - ``layout_2lane_placed.png``
     - placement of the derivative as frozen at ``6609428``
     - ``layout-picture``
     - ``f3eb951``
   * - ``layout_2lane_routed.png``
     - the derivative's final layout as frozen at ``6609428``
     - ``layout-routed-picture``
     - ``f3eb951``
   * - ``layout_eco1_routed.png``
     - ECO layout of ``eco1-1`` (``wheatear_dpd_eco1``)
     - ``pin-eco-picture``
     - ``0a9e51e``
   * - ``layout_2lane_eco1_routed.png``
     - ECO layout of ``d2-eco1-1`` (``wheatear_dpd_2lane_eco1``)
     - ``pin-eco-picture``
     - ``0a9e51e``
   * - ``layout_125mhz_routed.png``
     - final layout of ``g125-1`` at ``c26e489``
     - ``layout-routed-picture``
     - ``1fb3e39``
   * - ``layout_eco2_routed.png``
     - ECO layout of ``eco2-4`` (``wheatear_dpd_eco2``), as ``eco2-signoff-1``
       signed it off
     - ``eco2-picture``
     - tag ``v1.4``
   * - ``layout_eco2_close.png``
     - the same, 200 x 110 um above B3 with the mask logic, the new nets'
       wires alone
     - ``eco2-picture``
     - tag ``v1.4``

   * - ``layout_2lane_eco2_routed.png``
     - ECO layout of ``d2-eco2-2`` (``wheatear_dpd_2lane_eco2``), as
       ``d2-eco2-signoff-1`` signed it off
     - ``eco2-picture``
     - tag ``v1.5``
   * - ``layout_2lane_eco2_close.png``
     - the same, 260 x 260 um at the east end of the strip with the mask
       logic under TX, the new nets' wires alone
     - ``eco2-picture``
     - tag ``v1.5``
   * - ``layout_125mhz_eco2_routed.png``
     - the grade's ECO layout (``wheatear_dpd_125mhz_eco2``), as
       ``g125-eco2-signoff-1`` signed it off
     - ``eco2-picture``
     - tag ``v1.5``
   * - ``layout_125mhz_eco2_close.png``
     - the same, 220 x 120 um above B3 with the mask logic, the new nets'
       wires alone
     - ``eco2-picture``
     - tag ``v1.5``

The README shows ``layout_routed.png``, and the integration notes show the
routed pictures of the derivative, both ``eco1`` revisions and the 125 MHz
grade.
