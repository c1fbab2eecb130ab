Spare cells and the metal-only ECO
==================================

The chip takes ``wheatear_dpd_eco2``, which has no spare cells. Revision
``eco3`` adds 44 spare groups to eco2's routed database, and revision
``eco4`` makes the first metal-only change on them, STATUS bit 4
(LAG_LIMIT). The specification's section "Spare cells and a metal-only
change" gives the groups, the rules and the figures they were sized by. This
record gives the trial that decided the spare flops' clocks, each run that
decided something, what failed, and the figures before and after.

Trial: a spare flop with tied pins at sign-off
----------------------------------------------

Before the grid was placed, ``make eco3 SPARE_GROUPS=1
ECO3_DIR=build/eco3_trial`` put one group (g00, 21 cells) on eco2's database
with every input tied, the flops' clocks included, and ``signoff run
signoff/wheatear_dpd_eco3.toml -D eco=build/eco3_trial --only timing,logic``
judged it (``eco3-trial-1``, at ``e85e496`` with the eco3 script not yet
committed; it placed the group's cells and ties as the script committed in
``1c46a06`` does). All 14 checks
passed. The lines that decided:

::

    PASS  constrained  19 of 19 items passed
        clock/func   0 register clock pins have no clock
        endpoints/func   0 endpoints are unconstrained
        registers   0 registers are clocked in no mode
    PASS  structure    6 of 6 items passed
        constant_output   0 unlisted constant outputs
        undriven   0 unlisted undriven nets and pins
    PASS  electrical   19 of 19 items passed
        fanout/func/slow_1p08V_125C   0 pins over; worst _25746_/Y 8 (at most 8)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       7 of 7 items passed
        note: clock_tree: frozen.except allows 2 changes

So a spare flop whose clock is tied low is neither an unclocked register nor
an unconstrained endpoint to sign-off, the open outputs are no constant
output, and the equivalence checks leave the unpaired spare flops out
(the equivalence checker lists them as registers without a partner). The spare flops
therefore keep their clocks tied, no clock leaf takes a load, and the clock
tree is the same net by net. ``clock_tree`` still lists both spare flops as
added, which the ``spare_*`` exception allows. The trial's setup slack at
the slow corner was +0.696 ns and its hold slack at the fast corner
+0.109 ns, eco2's own.

eco3
----

``make eco3`` (``flow/eco3.tcl``) read eco2's final database, whose DEF is the
released ``c3f5038c737b600e5248969ecd53793e``. ``scripts/spare_grid.py``
found the first pitch from 180 um up that puts 40 points on the free rows,
196 um. The 40 grid groups and four more beside the ring node (g40, g41) and
the sequencer's state register (g42, g43) went in with every placed cell
locked, and the legalizer moved no cell of eco2 (``start cells moved: 0``,
``check_placement`` clean, sign-off's ``placement`` item ``0 changes``).
The 264 tie nets were routed and the fill put back. The router touched 198
other nets beside them, which sign-off counts in ``nets_rerouted`` (462);
eco3 keeps placement, not the wires.

.. figure:: ../doc/layout_eco3_spares.png
   :width: 700

   eco3's spare cells and their tie wires, with the macros; every other cell
   is left out of the drawing (``make eco3-picture``).

The flow's own timing before and after the change (``reports/slacks.txt``):

::

    base         setup slow 0.6278
    base         hold  fast 0.1286
    final        setup slow 0.6257
    final        hold  fast 0.1286

``eco3-signoff-1`` at ``1c46a06`` (working tree with the Makefile's eco3
rules) passed every check but ``record``, which had no row yet.
``eco3-signoff-2``, run with ``--record`` at ``6d41d2b``, ended
``SIGNOFF PASS wheatear_dpd_eco3: 30 passed; not applicable: rebuilt,
levels, faults, record``. Its DEF's MD5 is
``6bbe37686ddecde2d31355292c9fdf1c``, and two builds gave the same file.

The project's own checks of eco3:

::

    make spare-cell-check ECO=eco3
      tie nets: 264, the largest drives 8 pins (at most 8)
      spare flops: 88 with CLK tied low, 0 on clock nets
      inv_2 worst 194.5 um _33269_; nand2_2 201.7 um port_diode_45; sdfrbpq_1 208.6 um _51132_
      pass spare_cells: 44 groups of 21 cells in build/eco3/final/wheatear_dpd.def, every spare tied within its group and open
      pass spare_cells: a copy with spare_g00_sdfrbpq_1_0 RESET_B floating fails
      pass spare_cells: a copy without group g07 fails
    make clock-compare-check ECO=eco3
      pass clock_compare clk fast mean: 0.5969 ns against 0.5967 ns (+0.0002) over 3698 of 3698 reference sinks
      pass clock_compare: every sink and mean arrival of build/chip_view_eco3 is within 0.02 ns of build/chip_view_eco1's, with 0 spare flop sinks besides
      pass clock_compare: a sink file with u_basis.b3_i[5][0]$_DFF_PP0_/CLK 0.03 ns late fails on it
    make pin-compare-check ECO=eco3
      slow    max        +0.030  scan_out[0]
      pass pin_compare: none of the 143 pins of build/chip_view_eco3 is worse than build/chip_view_eco1 by more than 0.05 ns at either corner

eco4
----

``make eco4`` (``flow/eco4.tcl``) read eco3's final database and found the
change's nets by query: the five LAG copy registers, DONE and SINGULAR by
their register names, the STATUS address decode as the one net that the
read mux ANDs with DONE, SINGULAR and START_IGNORED alike (``_03753_``), and
bit 4's read cell as the one AND-OR-invert cell that takes LAG bit 4
(``_29225_``, an ``sg13g2_a221oi_1`` driving ``_03785_``). It took ten
spares from the two groups beside the ring node that eco3's list names,
nearest the read cell first (g41, then g40):

::

    spare_g41_nor3_1_0         sg13g2_nor3_1      at (170.64, 277.83)
    spare_g41_nor2_2_0         sg13g2_nor2_2      at (162.72, 277.83)
    spare_g41_nand3_1_0        sg13g2_nand3_1     at (168.24, 277.83)
    spare_g41_nand2_2_0        sg13g2_nand2_2     at (156.48, 281.61)
    spare_g41_nor2_2_1         sg13g2_nor2_2      at (165.60, 277.83)
    spare_g41_a21oi_1_0        sg13g2_a21oi_1     at (173.04, 277.83)
    spare_g41_inv_2_0          sg13g2_inv_2       at (152.64, 281.61)
    spare_g40_nor3_1_0         sg13g2_nor3_1      at (90.96, 270.27)
    spare_g41_inv_2_1          sg13g2_inv_2       at (150.72, 281.61)
    spare_g40_a21oi_1_0        sg13g2_a21oi_1     at (102.96, 292.95)

Their inputs moved from the tie nets to the change's nets, their outputs got
new nets (``eco4_<cell>``), and ``_03785_`` was cut at its one load, which
now takes the last AOI21. That changed 24 nets: the ten new ones, the seven
source nets that gained a load (``u_ring.copy_lag[0]`` to ``[4]``,
``u_ring.status_done``, ``u_ring.copy_singular``), the decode ``_03753_``,
the cut ``_03785_`` and five tie nets that gave up inputs. Every source net
stays within the fanout limit of 8.

The first try held the wires of every other net within 100 um of the
change (1,845 nets then) by copying them as special wires, which the router
keeps as they are, but left their own wires in place. The router reported
14,572 faults in its rounds, nearly all cut shorts on Via1 to Via4, which
were gone once the held nets' own wires were set aside, and it left one new
Metal1 spacing fault between two new nets. That try also took its cells
from the groups nearest the read cell, which put grid group g04, 30 um from
the ring node, first. The script now sets the held nets' own wires aside
for the route and puts them back after, and takes the groups that eco3's
list names as beside the ring node. It held 1,907 nets, and the route closed
with no new fault (the 69 left are the released layout's markers between
port pins and the die's notch, which sign-off's routing check passes). A
comparison of eco3's and eco4's DEFs shows the components, the special
nets and every net but the 24 unchanged. No fill was removed or put back,
so antenna repair was not needed, and ``check_antennas`` finds none.

The new paths were timed at both corners before the route (placement
estimates) and after it (the flow's extraction):

::

    new paths, placed      setup slow 36.4884
    new paths, placed      hold  fast 0.5085
    new paths, routed      setup slow 36.4933
    new paths, routed      hold  slow 1.276
    new paths, routed      setup fast 38.495
    new paths, routed      hold  fast 0.4539

The latest new path runs from ``u_ring.frame_bytes[12]`` through the
address decode, ``_29225_`` and two spares to ``u_ring.ring_out_data[4]``,
3.6 ns of the 40 ns ``ring_clk`` period. The whole block's worst paths are
eco3's.

.. figure:: ../doc/layout_eco4_close.png
   :width: 700

   The two groups beside the ring node, 130 x 60 um, with only the 24
   changed nets' wires drawn (``make eco4-picture``).

Sign-off of eco4
----------------

``eco4-partial-1`` (``--only logic,timing,layout,decks`` at ``e0804bc``)
passed 23 checks before the bench was ready, and ``eco4-signoff-1``, run
with ``--record`` at ``88a62d7``, ended ``SIGNOFF PASS wheatear_dpd_eco4:
30 passed; not applicable: rebuilt, levels, faults, record``. Its
``frozen`` check against eco3's final DEF:

::

    ports | 0 changes
    base_layers | 0 changes
    clock_tree | 0 changes
    layer/TopVia1 | 0 changes
    layer/TopMetal1 | 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24

The 24 rerouted nets are the 24 of ``build/eco4/reports/changed_nets.txt``.
The bench's nine runs, ``lag_limit,lag_limit_reset`` among them, pass on the
RTL, and ``gatesim`` passes all nine on the synthesis netlist of eco4's RTL
and on eco4's final netlist from four start states each. ``equiv`` and
``rtl`` prove eco4's netlist against the synthesis netlist of eco4's patched
RTL and against that RTL. The final DEF's MD5 is
``00bbcd6784c4b87da3a6e6a11eab8e69``, the same from eco3 built at 4 and at 8
threads.

The project's own checks of eco4 (``make ECO=eco4 signoff-own``, every one
passed):

::

    pass spare_cells: 44 groups of 21 cells in build/eco4/final/wheatear_dpd.def, 10 used by the ECO, the rest tied within its group and open
    pass gds_compare: build/eco4/final/wheatear_dpd.gds differs from build/eco3/final/wheatear_dpd.gds on Metal1-Metal5 and Via1-Via4 at most, 35 layers compared in 151 s
    pass gds_compare: a copy with every cell moved by 0.48 um fails on Activ
    pass: the base's netlist differs from eco4's RTL at the ring's output register bit 4 (STATUS bit 4), with no trace (exit 2)
    pass clock_compare: every sink and mean arrival of build/chip_view_eco4 is within 0.02 ns of build/chip_view_eco1's, with 0 spare flop sinks besides
    pass pin_compare: none of the 143 pins of build/chip_view_eco4 is worse than build/chip_view_eco1 by more than 0.05 ns at either corner
    PASS trace 3788 of 3876 scan flops on a chain, unused spare flops off them: 88, listed as not scanned: 0

The GDS comparison found differences on Metal1 to Metal4 and Via1 to Via3
alone (Metal2 69.7 um2, Metal3 194.3 um2 of XOR). eco3's netlist against
eco4's RTL ends as the equivalence checker's inconclusive difference, as
eco2's base did: one point differs, ``ring_out_data[4]``'s data, with
``_29225_`` and its net ``_03785_`` named as the suspects, and no trace,
because the difference needs a completed update. The check accepts exit 2
only with that suspect named.

Before and after
----------------

Sign-off figures of ``eco2-signoff-1``, ``eco3-signoff-2`` and
``eco4-signoff-1``; pins and clocks from the chip views against 1.0 eco1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2
     - eco3
     - eco4
   * - Setup slack, func, slow corner
     - +0.69623 ns
     - +0.69167 ns
     - +0.69167 ns
   * - Hold slack, func, fast corner
     - +0.10893 ns
     - +0.10891 ns
     - +0.10891 ns
   * - Power at the workload, typical
     - 18.158 mW
     - 18.163 mW
     - 18.163 mW
   * - Static drop, worse rail
     - 0.064% (0.77 mV)
     - 0.064% (0.77 mV)
     - 0.064% (0.77 mV)
   * - Standard-cell area
     - 528,983 um2
     - 542,714 um2
     - 542,714 um2
   * - Design area over the core
     - 56.6%
     - 57.3%
     - 57.3%
   * - ``frozen`` against the base
     - 98 added, 154 nets rerouted (eco1)
     - 924 added, none moved, 462 nets rerouted (eco2)
     - none added, removed, moved or resized, 24 nets rerouted (eco3)
   * - Largest pin change against eco1
     - +0.007 ns
     - +0.030 ns (``scan_out[0]`` latest, slow)
     - +0.030 ns (the same)
   * - Largest clock sink change against eco1
     - +0.015 ns
     - +0.015 ns (``u_ctrl.base[5]``, clk, slow)
     - +0.015 ns (the same)
   * - Clock means against eco1
     - within 0.001 ns
     - within 0.0003 ns
     - within 0.0006 ns
   * - Mutants, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - DRC, LVS
     - pass
     - pass
     - pass

Both limits of the plan hold: eco3's worst setup and hold paths are within
0.005 ns of eco2's and its power 0.005 mW above eco2's 18.16 mW (at most
0.5), and eco4's are within 0.00001 ns and 0.0001 mW of eco3's (at most 0.02
ns and 0.1 mW). The spare cells add leakage alone, since every input is
tied. ``scan_out[0]``'s latest output moved by 0.030 ns at the slow corner
in eco3, inside the 0.05 ns the chip allows; the route of the tie nets moved
198 neighbouring nets, and that output's path is among them.

What failed or was not checked
------------------------------

- The trial's eco3 was routed without holding neighbouring wires, so eco3
  moved 198 nets beside its tie nets, which its ``frozen`` list allows.
- eco4's first route, described above, left one spacing fault and was not
  used.
- Sign-off's mutant draws put no mutant into the LAG_LIMIT logic. The
  survivors are in unchanged RTL: 30, 90, 92 and 102 on eco2's RTL in
  ``eco3-signoff-2``, and 5, 24, 30, 90 and 92 on eco4's in
  ``eco4-signoff-1``, within both bars. The released bench is locked, so no
  test was added for them here. Changes to LAG_LIMIT made by hand in a
  scratch copy (no DONE term, the bit a cycle late or early, lag 0 alone)
  each failed the new run, and one taken from the core's live lag passed
  (see the verification document).
- The base-netlist negatives of eco4 end inconclusive with the difference
  named, not with a trace.
- eco4's new paths are timed by the flow's extraction and by sign-off,
  which reads them among all ``ring_clk`` paths; no separate extraction
  was made.
- The SRAMs are black boxes in DRC and LVS, as in every release.
- The spare flops are on no scan chain and are not tested by the scan
  flush; their ties are checked by the spare-cell check alone.
