Wheatear-DPD design review
==========================

The plan was reviewed before design work against the requirements alone,
with concrete cases worked through it. A second reading added three cases on
resets and the ring crossing (R2-1 to R2-3), and a reading of the signed-off
block's constraints, flow and records before hand-off added four more (R3-1
to R3-4). The review of the two-lane derivative added DR-15 to DR-17, that of the
125 MHz speed grade DR-18 to DR-21, that of the power recovery ECO
DR-22 to DR-26, that of the same ECO on the two-lane macro and the grade
DR-27 to DR-32, and that of the spare cells and the metal-only change DR-33
to DR-40. Each
row gives the failing case, its severity, the fix now in the specification or
the flow (or the reason for none) and the run that covers it. Bench runs are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The sum of a pass moved to the dump register only on the first
       product of the next pass, so alignment pass 15 (lags 30, 31) and build
       pass 75 (``p[14]``, ``p[15]``) were never stored.
     - serious
     - The first pass of a phase loads without dumping, and an explicit dump
       follows the phase's last sample.
     - ``test=lags`` (peak at lag 12, then 30, then 31) and every
       coefficient check, which includes ``p[14]`` and ``p[15]``
   * - DR-2
     - With ``coef_tready`` registered at the pin, ready 1, 0, 1 lost or
       repeated a beat.
     - serious
     - ``coef_tready`` drives the output registers' load enable, with the
       next beat staged behind them.
     - ``test=backpressure`` and the bench's hold assertion on valid, data
       and last
   * - DR-3
     - The build-cycle figure could not be measured at the ports.
     - serious
     - BUILD_CYCLES counter, readable over the ring.
     - ``test=workload`` prints the FIGURE lines and checks the count
   * - DR-4
     - Counting valid bytes left a node released in mid-frame off by two
       bytes for good, able to answer payload bytes or run a write never
       sent.
     - serious
     - A frame is exactly four valid bytes between idle cycles, anything else
       is forwarded and never decoded, and nothing is decoded after reset
       until an idle cycle.
     - ``test=ring``
   * - DR-5
     - A START written during ``rst_n`` started an update at release, and a
       short ``rst_n`` after the acknowledge reran the aborted update.
     - serious
     - READY crosses to the ring, START is a four-phase handshake accepted
       only while BUSY is 0, and the ``clk`` side starts only after it has
       seen the request low since its reset.
     - ``test=reset_core``, ``test=reset_min``
   * - DR-6
     - SINGULAR and DONE crossed through separate synchronizers, so one read
       could see DONE without SINGULAR.
     - serious
     - The results settle 16 ``clk`` cycles before DONE, and the ring copies
       them on the synchronized DONE. The crossing is listed as qualified.
     - ``test=singular`` (STATUS polled every ring cycle), sign-off
       crossings check
   * - DR-7
     - Four 416.64 um macros from x = 370 um did not fit a 2,100 um arm with
       gaps, halo and margin.
     - serious
     - The row length is a floor on the south arm, and the first outline is
       2,300 x 1,160 um.
     - the first placed floorplan and the floorplan check in CI
   * - DR-8
     - The cell ceiling of 64,000 was read as relaxing the 32,000 estimate.
     - not accepted
     - The ceiling is twice the estimate because synthesis settings alone
       move the count by half. ``LANES`` is set to come nearest to the
       estimate.
     - run record of the first synthesis
   * - DR-9
     - Clearing the window at each alignment pass dropped one product of the
       lower lags and biased the choice.
     - minor
     - In alignment B1 is read ``LANES`` - 1 cycles ahead and the window is
       not cleared.
     - ``test=lags`` with the close-lag case, and the model's own test of
       all 32 sums
   * - DR-10
     - Registers at both ring pins give two cycles of latency, not one.
     - minor
     - The specification states two cycles.
     - ``test=ring`` checks every forwarded byte
   * - DR-11
     - At three lanes a 33rd lag slot and a 153rd term would be written, and
       six read ports would need a new floorplan.
     - minor
     - Both are masked. Three lanes would get their own floorplan and review.
     - the model's lane-count test; ``LANES`` = 2 was chosen
   * - DR-12
     - 32,000 cells come to about 0.56 mm2 after scan, the tree and repair,
       not 0.43.
     - minor
     - The outline uses 0.56 mm2.
     - synthesis and placement records
   * - DR-13
     - A stalled source or receiver holds BUSY forever, and a ``rst_n`` in
       mid-output leaves a short packet.
     - minor
     - No change in hardware. The interface document states both, with
       ``rst_n`` as the way out.
     - ``test=reset_core`` (packet cut by ``rst_n``, then a whole one)
   * - DR-14
     - The phase cycles did not add up to the stated total.
     - minor
     - About 58,700 cycles an update.
     - ``test=workload`` prints ``update_cycles``
   * - R2-1
     - ``rst_n`` just after DONE cleared SINGULAR and LAG while the ring's
       synchronizer already held DONE, so the copy showed a clean update
       with lag 0.
     - serious
     - SINGULAR, LAG and BUILD_CYCLES are result registers with no reset,
       loaded 16 cycles before DONE. Only DONE is reset.
     - ``test=reset_core`` (``rst_n`` just after DONE and during a LAG read)
   * - R2-2
     - BUSY held in ring state stayed 1 for good after ``rst_n`` alone, and
       read 0 during an update after ``ring_rst_n`` alone.
     - serious
     - BUSY is the START handshake under way or the synchronized READY low,
       and READY rises 16 cycles after DONE.
     - ``test=reset_core``, ``test=reset_ring``
   * - R2-3
     - An asynchronously asserted ``rst_n`` cleared the coefficient
       registers at different times, so the actuator could take a beat with
       ``coef_tlast`` high and some data bits cleared.
     - serious
     - Both resets are asserted and released through two-flop
       synchronizers, so every register changes only after a clock edge.
       The minimum reset length covers the added cycles.
     - ``test=reset_core`` (reset in mid-output), ``test=reset_min``, and
       timing of the reset paths as clocked paths
   * - R3-1
     - ``scan_en`` was held by case analysis in both modes, so its paths to
       the scan mux selects, the clock gates' test enables and the SRAM
       access holds were timed nowhere. The flow built its tree by fanout
       repair alone, 19 levels and 6.7 ns deep.
     - serious
     - Shift mode times ``scan_en`` as an input with 18 ns outside on both
       clocks, and the flow times it at 3.9 ns, so that the tree is repaired
       for setup and hold.
     - the shift-mode slack items of sign-off, and the ``scan_en`` report of
       the final database (``make scan-enable-report``)
   * - R3-2
     - The netlist after the clock tree, repair, routing and the ECO, from
       which the hand-off netlist is written, was proved by no step.
     - serious
     - ``make signoff`` proves the hand-off netlist against the RTL with
       ``scan_en`` at 0, and the proof is seen to fail on a copy with one
       gate changed.
     - ``make equiv-final``, ``make equiv-final-negative``
   * - R3-3
     - Beats waiting in the coefficient output could leave with gaps, and
       the lane's clock gate could stay open while idle, and no stated rule
       forbade either (mutants 96 and 102 survived).
     - minor
     - The specification states both rules, and the interface document the
       first.
     - ``test=reset_min`` (coef_tready low for 2,000 cycles, then three
       beats on consecutive edges), and the lane gate checker of
       ``make lane-gate``
   * - R3-4
     - The hand-off lacked the shift-mode SDC and the pin order, and the
       integration notes lacked the chip's view of the block's timing.
     - minor
     - Both are written with the views, and the notes give the pin figures
       and insertion delays with their run.
     - ``make handoff``, ``make chip-view``
   * - DR-15
     - A fault that shows only at two lanes, fixed in the shared RTL, would
       change 1.0's frozen sources and its final DEF.
     - serious
     - 1.0's RTL is not edited. A two-lane fix is a patch in ``eco/``,
       applied to a copy of the RTL for the derivative's build alone, and the
       equivalence check proves the patched RTL at one lane equal to 1.0's
       synthesized netlist. A fault that 1.0 shares becomes a listed
       functional ECO on 1.0. Each ``make signoff`` of the derivative
       rebuilds 1.0 and compares the MD5 of its final DEF.
     - a unit testbench comparing all 32 lag sums with the model at two
       lanes (``make unit-lag-sums``), a top-level capture with two lags
       closer than one product, and the MD5 comparison in the derivative's
       run record
   * - DR-16
     - The plan claimed that a taller south arm cost half the bounding box
       of a wider west arm. Both add the same box to within 1%.
     - minor
     - The south arm is kept because its new rows land beside the register
       file and the lanes and only the west edge gets longer.
     - the derivative's floorplan derivation in the specification
   * - DR-17
     - The derivative's figures were estimates: a cell area of about
       587,000 um2 at the trial synthesis's ratio, about 83 um more south
       arm, and about 1,936 updates a second.
     - minor
     - The specification gives the measured figures (583,141 um2 after the
       scan flop swap, 79.38 um, 58,900 cycles from START to the last beat).
     - ``d2-synth-1`` and the workload run
   * - DR-18
     - The grade was called a drop-in while it added a root buffer at every
       clock pin and built a new ``clk`` tree. The port budgets count from
       the mean clock arrival inside the macro, so its own sign-off never
       sees a change of insertion delay, but the chip closed its paths to
       eco1's pins. A root buffer on 1.0's ``ring_clk`` would move it about
       0.11 ns later, and a new ``clk`` tree can move by 0.1 ns.
     - serious
     - A clock pin gets its tree's root beside it only where its load would
       be over 0.025 pF (``clk``; not ``ring_clk``). A scripted stage on the
       routed layout holds both clocks' mean arrivals within 0.05 ns of
       eco1's and trims each pin towards eco1's figures.
       ``scripts/pin_compare.py`` compares the grade's chip view with eco1's
       pin by pin and fails on a pin worse for the chip by more than
       0.05 ns. The pins left worse are listed in the integration notes.
     - ``make pin-compare-check DESIGN=wheatear_dpd_125mhz``, with its
       failing negative, in the grade's ``make signoff``; the mean arrivals
       in sign-off's ``clocks`` figures
   * - DR-19
     - The plan read 1.0's class slacks less 0.695 ns as bounds and named
       only the FMA and the accumulate. The derivative lost 1.08 ns on a
       multiply between the global route's estimate and extraction, in the
       band between B7's read registers and TX's pin edge where 1.0's lane
       sits too.
     - serious
     - Every class under about 1.1 ns at first order is closed and recorded
       at global route and from extracted parasitics, and setup repair runs
       on extracted parasitics in the flow's ECO stage. A multiplier region
       and a lighter band under TX were to be the first attempt if a class
       fell short.
     - the grade's run record, with the table of each class at global route
       and after extraction
   * - DR-20
     - The plan left the constraints unchanged, so the grade would have timed
       ``clk`` at 8.695 ns, or kept crossing bounds longer than one period
       and scan budgets of 45% of 8.695 ns.
     - serious
     - The grade has its own functional constraints with the period set once
       and the crossings' bounds (8.000 ns) and the scan ports' share
       (3.6 ns) derived from it. The shift mode's constraints are shared.
     - sign-off's ``sdc``, ``clocks`` and ``exceptions`` checks against the
       locked 8.0 ns period, and the run record's exception figures
   * - DR-21
     - The plan gave no power or static drop at the new clock.
     - minor
     - The plan gives about 33.4 mW and 0.08% of drop, and the run record
       the measured figures.
     - sign-off's ``power`` and ``ir`` figures of the grade
   * - DR-22
     - The plan's read-enable check expected every memory that a term reads
       to be enabled on all 512 issue cycles of its pass. B1 to B7 are read
       only while the address lies inside the capture (512 - LAG cycles) and
       TX only on product cycles (509 - LAG). At LAG 8 in pass 136 (term
       ``p[0]``) B1 is enabled on 504 cycles and TX on 501, so the check
       would fail a correct design in every cross pass.
     - serious
     - In every cycle the check compares each memory's enable with the
       released enable ANDed with the term's mask. Per pass it requires the
       released count for a memory that the term reads and none for one that
       it does not. The released RTL is its negative.
     - the read-enable check on the patched RTL in ``make test`` and on the
       ECO's netlist in ``make signoff``, and its failing run on the released
       RTL (all three as required in ``eco2-signoff-1``)
   * - DR-23
     - The plan estimated the memories' power in proportion to their reads.
       Sign-off's report weights a memory's read energy by the product of the
       probabilities of ``A_MEN`` and ``A_REN``, so it goes with the square of
       the read duty (in eco1 TX draws 1.46 times B3's power for 1.21 times
       its reads). Its figure for the five memories after the ECO is about
       2.1 mW, not 5.0, and for the block about 19.4 mW.
     - serious
     - The specification derives both estimates from eco1's figures (22.4
       and 19.4 mW). The goal of at most 24.0 mW stands, since both meet it.
       The run record gives the read counts beside sign-off's figures.
     - sign-off's ``power`` figures before (eco1, 30.69 mW) and after
       (eco2, 18.16 mW, memories 2.21 mW, ``eco2-signoff-1``), with the read
       counts of the read-enable check, which equal those derived from the
       sequencer's rule
   * - DR-24
     - B3, B5 and B7 share one enable in the RTL, and each wrapper's
       ``A_MEN``, ``A_WEN``, ``A_REN`` and ``read_pending`` input come from
       the same logic, so synthesis drives all three wrappers from one net. A
       mask on ``A_MEN`` alone leaves ``read_pending`` loading and fails
       equivalence at ``u_mem_b3.read_pending``. A netlist difference after a
       whole resynthesis covers most of the sequencer.
     - serious
     - The patch gives the sequencer three enable outputs. The ECO gives
       every net that a memory's enable pins share its own AND gate with
       that memory's mask, so the shared net is split at every wrapper pin
       that it reaches. The mask logic is synthesized alone as a small
       module.
     - equivalence of the ECO's netlist with the patched synthesis netlist
       and with the patched RTL, and the ``frozen`` check (all passed in
       ``eco2-signoff-1``)
   * - DR-25
     - The plan said that every register outside the enables is unchanged. A
       skipped memory's read register holds, and the window entries of its
       order shift that word, so those registers differ from eco1's. A
       comparison with eco1 or with the released synthesis would show it.
     - minor
     - The specification says so, and equivalence is proved against the
       patched RTL.
     - the same equivalence checks (passed in ``eco2-signoff-1``)
   * - DR-26
     - The plan let repair size the drivers of the new paths. The flow's ECO
       stage unlocks a resized start cell for detailed placement, so a grown
       sequencer driver could move and fail the ``placement`` keep.
     - minor
     - Repair sizes and buffers only the new cells.
     - the ``frozen`` check's ``cells_moved`` figure, which must be 0 (0 in
       ``eco2-signoff-1``, with 0 resized)
   * - DR-27
     - The plan said that the mask logic takes the union over every lane. The
       patched RTL does, but the module that the ECO synthesizes alone and
       inserts was fixed at one lane and constrained at 8.695 ns. At two lanes
       pass 9 issues ``R[1][3]`` (B1) and ``R[1][4]`` (B1 and B3), and a mask
       of the first term alone leaves B3 off, so entry 4 shifts a held word
       into ``R[1][4]``. Twelve of the 76 passes lose a memory.
     - serious
     - The mask module takes the design's lane count and clock period, and
       ``make eco2-mask-check`` evaluates its gates for every build pass
       before the ECO inserts it.
     - ``make eco2-mask-check`` at two lanes, with the one-lane mask failing
       it (B3 off in 2 passes, B5 in 4, B7 in 6), and the bench and
       equivalence on the ECO's netlist (``d2-eco2-signoff-1``)
   * - DR-28
     - The read-enable check refused a netlist at any lane count but one, its
       probe named instances without the ``u_core`` prefix of the derivative
       and the grade, and its released run was the one-lane macro's, so both
       ECOs would fail a check that can't run.
     - serious
     - The check takes the design's lane count, instance prefix and clock
       period, and compares with the same design's released RTL, which is
       also its negative.
     - the read-enable check on each ECO netlist and its failing run on each
       released RTL (``d2-eco2-signoff-1``, ``g125-eco2-signoff-1``), and on
       the two-lane patched RTL in ``make test``
   * - DR-29
     - The plan kept the grade's 26 listed pin figures unchanged, and several
       figures lie within 3 ps of the 0.05 ns bound, so a correct ECO that
       moves one by 1 ps fails.
     - minor
     - Every figure within 0.05 ns of the grade's, none outside the list more
       than 0.05 ns worse than eco1's, and the list generated again.
     - ``make pin-compare-check`` and ``make pin-compare-listed-check``
       on the grade's ECO (``g125-eco2-signoff-1``): every figure within
       0.007 ns of the grade's, and one figure outside the list,
       ``scan_out[1]``, 0.051 ns worse than eco1's where the grade had
       0.050, which fails the second check and is listed in ``tb/pending``
   * - DR-30
     - The proportional estimate at two lanes is about 28 to 29.5 mW, not
       27.5, since B3, B5 and B7 are enabled in 33, 35 and 37 passes, not 31.
     - minor
     - The specification says that the goal of 28.0 mW rests on sign-off's
       square-of-duty model, about 25.5 mW.
     - sign-off's ``power`` figure and the split before and after
       (``d2-eco2-signoff-1``)
   * - DR-31
     - The grade's estimate counted the clock tree's frequency scaling twice
       (0.35 mW where 0.07 is right), and the derivative's eco1 draws
       35.37 mW, not 35.36, with about 1.35 mW of register savings rather
       than 1.6.
     - minor
     - Figures corrected (grade about 19.9 mW, derivative about 25.5 mW).
     - the power splits (``d2-eco2-signoff-1``, ``g125-eco2-signoff-1``)
   * - DR-32
     - The derivative's worst path (lane 1's multiplier, +0.374 ns, half of
       its load in coupling) lies where the new mask wires can run, and the
       plan held only the new paths.
     - minor
     - The block's worst setup slack at the slow corner stays within 0.02 ns
       of its base's. The ECO script checks it by its own extraction, and
       the derivative starts its mask logic east of the multiplier.
     - the before-and-after table of sign-off's worst paths
       (``d2-eco2-signoff-1``)
   * - DR-33
     - The plan listed Metal1 to Metal5 and Via1 to Via4 under eco4's frozen
       layers. Sign-off compares each listed layer net by net, so every net
       that the change reconnects (a spare input moved from its tie onto a
       LAG copy bit, say) fails there.
     - serious
     - The layer list names what the change must not touch (TopVia1,
       TopMetal1; the DEF has no TopMetal2 wiring), base layers hold the
       cells and fill, the rerouted nets must equal the run record's list,
       and the GDS comparison allows differences on the signal metals and
       vias alone.
     - eco4's ``frozen`` (``eco4-signoff-1``), ``make gds-compare-check
       ECO=eco4`` with its shifted-stream negative
   * - DR-34
     - The plan put 88 spare scan flops on no chain, which the chain trace
       and the floorplan check fail.
     - serious
     - The spares stay off the chains with SCE and SCD tied, and both checks
       learn them by name: an unused spare flop may be off the chains only
       while its data, scan and reset pins are tied and its output is open.
     - the chain trace and the floorplan check on eco3 and eco4, each
       failing on a spare flop with SCE untied and on an ordinary flop taken
       off its chain
   * - DR-35
     - The plan dropped the clock tree from eco3's frozen list and let the
       clock arrival comparison stand in, but that comparison passed a row
       only when the sink set equalled the reference's, and compared no
       sink.
     - serious
     - eco3 keeps the clock tree with the spare cells excepted, eco4 keeps
       it with no exception, and the clock comparison matches sinks by name
       over the reference's sinks and reports the spares apart.
     - both ``frozen`` checks, ``make clock-compare-check`` with its
       moved-sink negative
   * - DR-36
     - The plan held eco3's pins to eco2's and eco4's to eco3's, so a pin
       could drift 0.045 ns at each step unlisted.
     - serious
     - Both chip views are held to eco1's (0.05 ns a pin figure, 0.02 ns a
       clock mean), with any figure beyond listed for the chip.
     - ``make pin-compare-check`` and ``make clock-compare-check`` with
       ``ECO=eco3`` and ``ECO=eco4``
   * - DR-37
     - LAG_LIMIT from DONE and the LAG copy alone reads 1 after the
       all-zero singular case (STATUS 0x16), and a host would step its delay
       line on a dead feedback path.
     - serious
     - LAG_LIMIT also needs SINGULAR at 0, so that case reads 0x06.
     - eco4's bench (the zero case and a singular case at lag 0), and its
       negative on a copy of eco4's RTL without the SINGULAR term
   * - DR-38
     - The group's area was given as about 255 um2 with ties.
     - minor
     - By the kit's LEF a group takes 312.1 um2 (82.6 um of row), so 44
       groups take 13,731 um2 and the design area moves from 56.6% to 57.3%
       of the core. The plan's count of 15 logic cells does not match its own
       table, which holds 13, and the 141.5 um2 it gives is that of the 13.
     - the spare-cell check's list and the run record's utilization
       (``eco3-signoff-1``)
   * - DR-39
     - ``spare_<group>_<cell>`` gave both cells of a kind in a group one
       name.
     - minor
     - ``spare_<group>_<cell>_<index>``.
     - the spare-cell check, which lists each cell
   * - DR-40
     - Choosing for each spare flop the nearest leaf with fewer than 8 pins
       can put both flops of a group on a 7-pin leaf.
     - minor
     - For n flops the leaf drives at most 8 - n pins, counted again after
       each connection. The trial passed with tied clocks, so eco3 connects
       no spare clock, and the rule stands for a later change (and in the
       eco3 script's leaf mode).
     - sign-off's electrical check (fanout 8) on eco3 (``eco3-signoff-1``)

Two-lane derivative
-------------------

The derivative's plan was read against the frozen release and the first
figures at two lanes (``d2-synth-1``, ``d2-place-1`` and the testbench on the
derivative, all at commit ``0c8aa60``). Its one serious case, DR-15, lies in
the shared sources. The derivative's top only sets ``LANES`` on 1.0's RTL, so
an edit to that RTL would reach 1.0 as well. The fix keeps two-lane repairs
in patches for the derivative's build and checks 1.0's final DEF at each
derivative sign-off. DR-16 and DR-17 correct the plan's reasoning on the
outline and its estimated figures. No RTL change has followed, since the
whole testbench passes at two lanes.

125 MHz speed grade
-------------------

The grade's plan was read against release 1.0's signed-off figures and the
derivative's run record. Its three serious cases concern what the chip sees
(DR-18), how the class slacks were estimated (DR-19) and the constraints
(DR-20). No target of the requirements is relaxed, and no RTL change has been
needed, since every class closed at 8.000 ns on the first layout of the
grade's own flow.

Power recovery ECO
------------------

The review of the ECO's plan gave DR-22 to DR-26. Its serious cases concern
the read-enable check (DR-22), the power estimate (DR-23) and the shared
enable net of the basis memories (DR-24). No target of the requirements is
relaxed, and the released RTL is not edited, since the change is a patch for
eco2's build. ``eco2-signoff-1`` covers DR-22 to DR-26, and the run record (Power
recovery ECO eco2) gives its figures.

Power recovery on the two-lane macro and the grade
--------------------------------------------------

The review of the plan for the two further ECOs gave DR-27 to DR-32. Its
serious cases concern the layout side of eco2, which had been written for the
one-lane macro alone: the inserted mask module (DR-27) and the read-enable
check on netlists (DR-28). A case found by reasoning is covered in the same
change. The ECO script took a register by name, and at two lanes synthesis may
remove the lowest bit of the base term as a constant. It also named the
one-lane macro's slack target and pin and clock references. It now takes all
of these from the base.

Spare cells and the metal-only change
-------------------------------------

The review of the plan for eco3 and eco4 gave DR-33 to DR-40. Its serious
cases concern what sign-off and the project's own checks make of a
metal-only change and of spare flops: the frozen layers (DR-33), the scan
checks (DR-34), the clock comparison (DR-35), the pin reference (DR-36) and
LAG_LIMIT in the all-zero case (DR-37). No target of the requirements is
relaxed, and the released RTL and bench are not edited, since eco4's RTL,
model and tests are patches for its build.
