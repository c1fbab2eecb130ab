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
judged it (``eco3-trial-1``, on the working tree that became ``1c46a06``; the
group's cells and ties were placed as in the final script). All 14 checks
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
(eqcheck lists them as registers without partner). The spare flops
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
