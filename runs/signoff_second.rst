Second whole sign-off
=====================

The second whole sign-off ran with ``--record`` on commit ``efb47f2``: the
frozen RTL, the outline of 54%, the port buffers on their own nets and the
bench's power-up guard. It took 18 minutes and ended ``SIGNOFF PASS``, with
29 checks passed and frozen, rebuilt, levels, faults and record not
applicable (record was written, not compared). It wrote the figures of
``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  crossings    6 of 6 items passed, 61 s
   PASS  bench        12 of 12 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  macros       11 of 11 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  corners      12 of 12 items passed, 75 s
   PASS  slack        39 of 39 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  clocks       16 of 16 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 128 s
   PASS  sdc          21 of 21 items passed, 128 s
   PASS  gatesim      16 of 16 items passed, 225 s
   PASS  power        4 of 4 items passed, 250 s
   PASS  routing      6 of 6 items passed, 284 s
   PASS  ir           2 of 2 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 437 s
   PASS  rtl          7 of 7 items passed, 500 s
   PASS  drc          3 of 3 items passed, 1083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=1 bench_build_cycles=77837 bench_update_cycles=1.0598e+05 synth_cells=29259 die_area_um2=2.5908e+06 core_area_um2=2.5333e+06 cell_area_um2=5.2896e+05 wire_length_um=1.8489e+06 power_mw=30.872 period_ns=8.695 setup_slack_ns=0.55028 hold_slack_ns=0.13086 timed_endpoints=23037 exceptions=16 excepted_endpoints=7664 max_delays_ns=32.695 build_cycles_per_term=512.09
   SIGNOFF PASS wheatear_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1`` (``c86de2d``)
     - ``signoff-2`` (``efb47f2``)
   * - Verdict
     - FAIL (7 checks)
     - PASS
   * - Setup slack, func, slow (ns)
     - +0.143
     - +0.550
   * - Hold slack, func, fast (ns)
     - +0.117
     - +0.131
   * - Die bounding box (um2)
     - 2,898,000
     - 2,590,812
   * - Cell area (um2)
     - 538,510
     - 528,957
   * - Wire length (m)
     - 2.469
     - 1.849
   * - Power at the workload (mW)
     - not reached
     - 30.87
   * - Static IR drop
     - not reached
     - 0.073% (0.88 mV)

The project's own checks of the routed block (``make signoff-own``) passed
on the same layout: the scan shift through all eight chains of the final
netlist (17 passed), the four-state reset check of the RTL and the final
netlist (26 passed), their negative checks (5 passed), the layout figures
(utilization 56.6% over the L core, clock arrivals per corner) and the
floorplan check (no problem).

What these runs did not check, as the notes say:

- The SRAMs are the kit's black boxes in DRC and LVS, and the density rules
  were not run. The kit's DRC script, run by hand on the first routed GDS,
  found only ``metal1_pin_Offgrid`` markers inside the kit's SRAM layout
  (cell ``RM_IHPSG13_1P_BLDRV``), none in ours.
- The static drop is fed over the block's TopMetal1 pins as ideal supplies,
  so it is the block's own share. The chip adds its own grid's drop.
- The RTL comparison proved 12,114 of 12,471 points; the other 357 (the
  basis multipliers and the matrix SRAM's address) rest on 20,000 random
  cycles.
- The shift-mode reset crossing is listed with its reason and taken as
  written.
- Glitch power is left out of the power figure.
- Seven mutants survive, each with its reason in the verification
  document. Mutant 26, deep cancellation in the FMA's leading-zero count, is
  reachable in principle and no case reaches it yet.

Clean rebuild
-------------

``make signoff`` then ran on a fresh clone of commit ``fb7a24e`` with an
empty ``build/`` and an empty home folder (run ``signoff-3``). It rebuilt
synthesis, the whole layout, the GDS and the views in about 3 minutes, gave
a final DEF and a synthesized netlist identical to those of ``signoff-2``,
and ended ``SIGNOFF PASS`` with 30 checks passed, the record check among
them (every figure within 2% of ``runs/signoff.csv``). The project's own
checks passed after it, and the whole target exited 0 after 26 minutes.

Last run
--------

After the cancellation case joined the bench, the whole sign-off ran again
on commit ``b5f174a`` (run ``signoff-4``, same layout). It ended
``SIGNOFF PASS`` with 30 checks passed, record among them, and mutants at
28 of 30 and 16 of 20, since the new case catches mutant 26. Six survivors
remain, each with its reason in the verification document: five cannot be
seen at the ports, and one changes only the spacing of coefficient beats,
which the interface does not promise.
