Closure at the frozen outline
=============================

This record covers the last changes before hand-off: ``scan_en`` timed in
shift mode, the final netlist proved against the RTL, two rules stated and
tested for the coefficient output and the lane's clock gate, and the
outline goal taken into the locked limits. The RTL did not change. The
whole sign-off ``signoff-5`` ran with ``--record`` on commit ``f567346`` and
ended ``SIGNOFF PASS``.

scan_en
-------

Both modes used to hold ``scan_en`` by case analysis, so nothing timed it,
and the flow left it free but without a budget. Fanout repair alone built
its tree: 848 buffers and inverters in 19 levels, mostly 1x, and 6.7 ns from
the pin to the last select at the slow corner. That met the 40 ns shift
period, but only by chance.

Shift mode now gives ``scan_en`` 18 ns outside on both clocks, the scan
pins' share of the period, so its paths to the selects, the clock gates' SCE
pins and the SRAM access holds are timed in shift and in capture. Each
clock's copy is bounded by the shift period at the other clock's registers,
since the functional crossing bound does not fit it. The flow times
``scan_en`` at 3.9 ns (45% of the clk period), which makes repair build and
hold-fix the tree with room to spare. The report of the final database
(``make scan-enable-report``):

.. code-block:: text

   scan_en buffer tree (level: cells), 17 levels, 733 cells
   sinks (kind: count, deepest level)
     scan mux select           3788  18
     clock gate test enable      23  14
     logic input                  8  13
   latest arrival at a select, slow: 2.506 ns at u_solver.scale\[28\]$_DFFE_PP0P_/SCE, slew 0.145 ns
   largest slew at a select, slow: 0.483 ns at u_int2float.normal2\[24\]$_DFF_PP0_/SCE
   earliest arrival at a select, fast: 0.237 ns at u_solver.u_fma.s1_addend\[7\]$_DFF_PP0_/SCE

The worst shift-mode path from ``scan_en`` is to the access hold of B5, with
18.6 ns of setup slack, and its worst hold slack is 0.276 ns at the fast
corner. The tree's top levels are a chain of 8x inverters that timing repair
left, so it is deeper than a fanout tree needs to be. It meets its budget
eight times over, so we left it.

Final netlist
-------------

``make equiv-final`` proves the hand-off netlist view, written from the
final database without fill, against the RTL with ``scan_en`` at 0 and the
scan outputs taken off both sides:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 6; cells of the candidate that only load a net let off: 90

The 90 cells let off are the antenna diodes. ``make equiv-final-negative``
runs the same proof with the port buffer of ``coef_tvalid`` made an inverter
and ends NOT-EQUIVALENT (exit 1), as it must. A first try changed a NAND
deep in the datapath into a NOR instead. That proof ended INCONCLUSIVE
(exit 2) after 6 minutes, which the step also fails on, but a changed gate
behind several register stages can thus cost a long undecided run rather
than a quick counterexample.

Two rules
---------

Mutants 96 and 102 survived because the specification stated no rule that
they broke. It now states that up to three coefficient beats wait while
``coef_tready`` is low and leave on consecutive edges, and that the lane's
clock gate is open only while a sample is in flight. The bench checks the
first at the ports (``reset_min`` holds ``coef_tready`` low for 2,000 cycles
before its last packet), and sign-off's mutant draw now catches 96. The
second can only be seen at the gate's enable inside the block. Sign-off
refused a bench that binds a checker into the gate cell (``bench/inside``),
and it simulates its mutants without RTL assertions. The checker is
therefore compiled by the project's own simulator runs alone
(``make lane-gate``, in CI), where all eight runs pass and the held-open gate
fails every run. Mutant 102 stays a survivor of sign-off's draw.

Whole sign-off
--------------

``signoff-5`` took 17 minutes and wrote the figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 74 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 375 s
           note: survivor 102 (control): rtl/dpd_lane.sv:117: u_lane[0].u_lane.sample_valid stuck at 1 ...
   PASS  rtl          7 of 7 items passed, 478 s
           note: not a full proof: 357 of 12471 compare points rest on 20000 random cycles ...
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=2.5908e+06 ... power_mw=30.64 period_ns=8.695 setup_slack_ns=0.69661 hold_slack_ns=0.10869 ...
   SIGNOFF PASS wheatear_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-4`` (``b5f174a``)
     - ``signoff-5`` (``f567346``)
   * - Setup slack, func, slow (ns)
     - +0.550
     - +0.697
   * - Hold slack, func, fast (ns)
     - +0.131
     - +0.109
   * - Setup slack, shift, slow (ns)
     - +7.66
     - +7.55
   * - Clock skew (ns)
     - 0.230
     - 0.327
   * - Port skew (ns)
     - 0.046
     - 0.191
   * - Power, workload, typical (mW)
     - 30.87
     - 30.64
   * - Static drop, VDD
     - 0.073%
     - 0.074% (0.89 mV)
   * - Cell area (um2)
     - 528,957
     - 527,709
   * - Timed endpoints, excepted endpoints
     - 23,037, 7,664
     - 27,149, 23,004
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - Die area goal (at most 2,591,000 um2)
     - not a goal yet
     - 2,590,812 um2, passed

The new layout comes from the flow's new ``scan_en`` budget, which moved
the tree and the placement around it. Setup gained 0.15 ns. The worst hold
path is still a feedback input at its capture register (``fb_tdata[9]``,
0.109 ns at the fast corner), where the flow repairs to a margin of 0.1 ns
and sign-off's reference pin and extraction move the result by a few tens of
picoseconds. The port skew of shift mode now counts every register behind
``scan_en`` (3,698 on clk), so it measures the whole tree's spread (0.191 ns
against a bound of 1.2). In func mode it is 0.102 ns at the transmit
capture registers (bound 0.5). The clock tree was rebuilt around the new
placement and spreads 0.1 ns wider. The excepted endpoints grew because
the ``scan_en`` bounds at the other clock's registers are exceptions too. No
figure moved to a limit, so nothing was repaired for it.

The project's own checks of the routed block (``make signoff-own``) passed
on the same layout. See the table for the clean-clone run that followed.

Not checked
-----------

The SRAMs are the kit's black boxes in DRC and LVS. The density rules and
the stricter antenna deck were not run. The static drop is fed ideally at
the TopMetal1 straps. Glitch power is left out, since the activity comes
from a simulation without cell delays. Sign-off's RTL check leaves 357 of
12,471 compare points to random cycles, which ``equiv-final`` now covers by
proof. The flow's port budgets use a reference register 0.042 ns (slow)
behind the mean that sign-off finds after extraction, because the flow reads
its SDC before the parasitics. The bench's 40 s budget read 48 s on the
loaded machine during this run (34.5 s when the bench ran alone).
