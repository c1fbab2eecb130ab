Wheatear-DPD verification
=========================

``wheatear_dpd`` is verified by one self-checking testbench,
``tb_wheatear_dpd``, that drives the block only at its ports. The capture
sources play the model's case files, the coefficient receiver compares every
beat with the model, and the ring driver reads and writes the registers
through frames of the specification's form. Everything the testbench checks
comes from the specification and the interface document. It never looks
inside the design.

Each run is selected by ``+test`` and ``+seed`` (the seed sets the phase of
``ring_clk`` against ``clk`` and the random traffic). All runs pass in both
simulators.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - three updates back to back (lags 3, 19 and 26) with the capture
       sources never idle, and the throughput figures
   * - ``backpressure``, seed 2
     - the saturating case, a capture source stalled for 1,500 cycles, a
       coefficient receiver stalled for 3,000 cycles and then random, a START
       while BUSY and the START_IGNORED flag it leaves
   * - ``ring``, seed 3
     - framing, forwarding, every register address read and written, frames
       for other nodes, short and long runs (runs of 9 and 14 bytes end in
       a frame for this node, which must be forwarded), gaps in valid, and
       ``ring_rst_n`` released in each byte of a frame
   * - ``reset_core``, seed 4
     - ``rst_n`` in each ``clk`` cycle of the START handshake, a START
       during ``rst_n``, ``rst_n`` in each phase of an update, across LAG
       reads, 24 cycles after the last coefficient (the new copy must be
       taken) and 8 to 15 cycles after it, by seed (no DONE, the old copy
       stands)
   * - ``reset_ring``, seed 5
     - ``ring_rst_n`` in each ring cycle of the START handshake, during an
       update and after DONE
   * - ``reset_min``, seed 6
     - both resets at their 4-cycle minimum, alone, together and
       overlapping, then a packet held for 2,000 cycles before its first
       beat is taken, whose waiting beats must leave back to back
   * - ``lags,singular``, seed 8
     - the lag search at lags 0, 12, 30 and 31, an exact tie, two lags
       within 1%, the ``cancel`` case and two lags closer than one product
       (``near_tie``), then the all-zero capture with STATUS and LAG polled
       back to back
   * - ``handshake``, seed 9
     - 185 lost starts, each a START whose request meets ``rst_n``, with
       STATUS polled back to back until BUSY falls
   * - every run, in the project's own simulator runs
     - the enables of the lanes' clock gates and of the FMA's four, as the
       gate cell takes them (``GATE`` or ``SCE``), low from each reset to
       the end of the captures and from the first coefficient or DONE to the
       next captures' end, one lane gate found for each lane that LANES
       reads, and four FMA gates found

Every update that completes is checked for BUILD_CYCLES of exactly
``ceil(152 / LANES)`` x 512 plus the specification's tail, 13 cycles at one
lane and 15 at two, with LANES as the ring reads it. The bench prints one line
for each such update (``BENCH UPDATE``, with the case, LAG, SINGULAR and the
coefficient words taken at the ports). It prints one as well for each update
that a reset cuts once its captures have opened, with ``CUT`` and the place
of the cut, the coefficient words taken before it, and the STATUS read back
after it, with LAG where the run reads it. BUILD_CYCLES is left out of these
lines because its copy differs between the lane counts. For example, the
``mid-output`` cut of ``reset_core`` gives

.. code-block:: text

   BENCH UPDATE peak_elsewhere CUT mid-output STATUS 00 LAG 0 COEF ed3e46d6 ff10fd6f 00c8003e 00040002 fd160681

One lane and two
----------------

The two-lane macro ``wheatear_dpd_2lane`` runs the same bench with
``DUT=wheatear_dpd_2lane``, which ``tools/sim.mk`` takes from the bench's
defines in its design description. Three checks tie it to release 1.0.

- ``make lane-equality`` runs every run of the bench on both tops and
  compares their ``BENCH UPDATE`` lines, completed and cut updates alike, run
  by run. It fails on any difference, on no lines, on a missing log and on a
  reset run with no line on either top. It is seen to fail on a copy of the
  two-lane side with one line changed, and on one with the ``reset_core``
  lines taken off. The model test
  ``test_one_and_two_lanes_give_the_same_outputs`` makes the same comparison
  for every case file.
- ``make unit-lag-sums`` (``tests/unit/datapath/tb_lag_sums.sv``) runs one
  update of four cases at one and at two lanes and checks the alignment
  inside the block. Each lane must be handed exactly 512 products a pass,
  ``a = TX[n]`` and ``b = B1[n + L + l]``, on consecutive cycles, with the
  first marked, and the passes must start 512 + LANES - 1 cycles apart, so
  that a product taken in the first cycle of a pass, where B1 leads TX at
  two lanes, fails. At each write of matrix word 152 + lag, the 40-bit dump
  of the lane that correlated the lag must equal the model's sum, and the
  word its binary32 pair. The bench fails on a trace with one product too
  many in lag 12 and in lag 13 (lanes 0 and 1 at two lanes), and, at two lanes, when
  ``lane_valid`` is forced high in the first cycle of pass 7. That product is
  ``conj(TX[511]) * B1[14]``, added to lag 13.
- The ``near_tie`` case makes such a product visible at the ports. Lags 13
  and 14 hold the two largest metrics, and they differ by less than one
  product: taking the first or the last product out of lag 13's sum, counting
  the first or the last product of lag 14 twice, or adding to lag 13 the
  product of the first cycle of its own pass or the next, each makes the
  search return 14 (``test_near_tie_one_product_flips_lag``). The older
  ``close_lags`` case does not have this property: lag 10 without its first
  product still wins. In the forced run above, the block's LAG reads 14.

The comparison covers 60 updates, the same on both tops. The reset runs
give 46 of them, and a reset cuts 44 (one of them in ``backpressure``).

.. list-table::
   :header-rows: 1

   * - Run
     - Completed
     - Cut
   * - ``workload``
     - 3
     - 0
   * - ``backpressure``, seed 2
     - 1
     - 1
   * - ``reset_core``, seed 4
     - 1
     - 34 (28 in the START handshake, five in the phases of an update, one
       11 cycles after the last beat)
   * - ``reset_ring``, seed 5
     - 1
     - 9 (``ring_rst_n`` in the START handshake, then ``rst_n``)
   * - ``reset_min``, seed 6
     - 1
     - 0
   * - ``lags,singular``, seed 8
     - 9
     - 0

``make lane-gate DESIGN=wheatear_dpd_2lane`` runs the bench at two lanes with
the gate checker, which must find two lane gates and the FMA's four.
``lane-gate-negative`` holds every lane's gate open, and the run stops at its
first failure, in lane 0. It then holds lane 1's gate alone open and
requires failures in lane 1 and no other, so each lane is seen caught.
``fma-gate-negative`` ties ``scan_en`` of the FMA's ``u_gate_out`` to 1 in
a copy of the FMA, the change of the derivative's mutant 13, and the run
must fail at that gate and no other. Both negatives run at either design.

Fault runs
----------

``make sim-faults`` shows that each check of the bench can fail. The top is
renamed ``wheatear_dpd_core`` and wrapped in a shell that takes the name the
bench instantiates and the design's LANES, and that changes one port
behaviour per fault. With ``DESIGN=wheatear_dpd_2lane`` the shell is
``wheatear_dpd_2lane`` around the core at two lanes. Every fault must make
its run fail, the clean workload run must pass, and LANES as the ring reads
it in the clean run must be the design's, which is seen to fail on a shell
built at one lane for the derivative. All 26 faults are caught at both
designs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - ``ring_latency``
     - ``ring``
     - ``ring_out_valid`` one cycle late
   * - ``ring_byte``
     - ``ring``
     - a read answered with a changed byte
   * - ``ring_in_reset``
     - ``ring``
     - bytes forwarded in ``ring_rst_n``, seen as a changed byte
   * - ``spurious_start``
     - ``ring``
     - an update started without a START
   * - ``write_lag``
     - ``ring``
     - LAG changed by a write
   * - ``lost_start``
     - ``workload``
     - the START byte changed on its way into the node, seen in
       forwarding
   * - ``status_done``, ``status_busy``
     - ``workload``
     - STATUS after an accepted START
   * - ``lag``
     - ``workload``
     - LAG against the model
   * - ``build_cycles``, ``build_cycles_tail``
     - ``workload``
     - BUILD_CYCLES against ``ceil(152 / LANES)`` x 512 plus the tail
   * - ``tready_late``, ``tready_apart``
     - ``workload``
     - capture ports opened apart
   * - ``coef_data``, ``coef_last``
     - ``workload``
     - coefficient 7 against the model, ``coef_tlast`` on beat 14
   * - ``no_capture``
     - ``workload``
     - START opened no capture
   * - ``capture_stuck``
     - ``backpressure``
     - watchdog
   * - ``coef_hold``
     - ``backpressure``
     - a beat changed before its handshake
   * - ``coef_stuck``
     - ``backpressure``
     - coefficient 1 against the model
   * - ``tready_in_reset``
     - ``reset_core``
     - ``tx_tready`` high in ``rst_n``
   * - ``status_ignored``
     - ``backpressure``
     - STATUS after a START while BUSY
   * - ``singular_early``, ``singular_stale``, ``lag_stale``
     - ``singular``
     - SINGULAR before DONE, DONE with a stale SINGULAR, a stale LAG
   * - ``missing_cases``
     - ``workload``
     - case file missing

Before the shell took the design's name, the derivative's fault runs built
1.0's shell around the one-lane core, so they checked 1.0 a second time
(``BUILD_CYCLES ... at 1 lanes`` in the derivative's log). Now the
``build_cycles`` fault reads ``expected 76 x 512 + 15 = 38927 at 2 lanes``.

Lost starts
-----------

A START accepted just before ``rst_n`` raises a request that the ``clk``
side may never act on, since it has not seen the request low since its
reset. The handshake still runs its four phases once the reset ends, and BUSY
must stay up until the ring side has seen the acknowledge fall. The
``handshake`` run checks this edge by edge.

The earliest fall follows from the synchronizers in the specification
(Crossings, and Clocks, resets and modes). With ``rst_n`` released after
``clk`` edge c0, the core leaves reset after edge c0 + 2 and the
acknowledge rises after edge c0 + 5 (the two flops of the request
synchronizer, then the acknowledge register). The ring side sees it at the second ring edge
after that, and drops the request on the next one. The acknowledge falls at
the third ``clk`` edge after the request does, and the ring side sees the
fall at the second ring edge after that. BUSY clears one ring edge later. A
STATUS answer sent on ring edge A carries BUSY as it was after edge A - 1,
so every answer up to one edge past the fall must read BUSY. For example,
with the acknowledge seen at ring edge k, the request drops at k + 1, the
fall is seen at k + 3, and answers up to edge k + 4 must still read BUSY.

The run computes these edges from the clock edges it has driven. A case in
which a ``clk`` edge and a ring edge lie within 5 ps of each other is left out,
because their order is then up to the simulator. At most two of the 185 cases
were left out on the seeds we tried. The reset length steps through
37 values and the polls through five phases, so about 75 answers fall on the
last two edges that read BUSY. The run fails if fewer than 40 do.

Coverage and mutants
--------------------

The figures below come from the sign-off's function checks on the eight
runs above, in its Verilator build, in the whole sign-off ``signoff-5`` at
commit ``f567346`` (see the run records).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - all 8 runs pass, 34.5 s of simulation together when the bench ran
       alone (48 s on the loaded machine during the whole sign-off), close
       to the limit of 40 s
   * - coverage
     - 98.1% of lines, 96.8% of branches
   * - mutants, all modules
     - 28 of 30 caught (bar 85%), 22 set aside by rule and redrawn
   * - mutants, control logic
     - 17 of 20 caught (bar 70%)
   * - gate simulation
     - all 8 runs pass on the synthesized and the final netlist, from three
       random starts and from all ones (16 items)
   * - gate checker (``make lane-gate``, not part of sign-off)
     - all 8 runs pass at both designs with the checker on the lanes' and
       the FMA's gates, and the held-open lane gates and the FMA gate of the
       derivative's mutant 13 fail

Before the ``handshake`` run was added, nine mutants survived (26 of 30
and 15 of 20 caught). The run catches two of them. The ``cancel`` case of
the ``lags,singular`` run catches a third. Two more survived because the
specification stated no rule that they break. It now states both (the
coefficient output's waiting beats, and when the lane's clock gate may be
open), and the testbench checks them, which catches mutant 96 at the ports.
Mutant 102 can only be seen at the gate's enable inside the block. The
sign-off bench may not reach inside the design, and the mutated designs that
sign-off simulates carry no RTL assertions, so our checker of that enable is
bound into the gate cell by the project's own simulator runs alone. It
catches the mutant there (``make lane-gate-negative``), and the mutant stays a
survivor of sign-off's draw. Four survivors remain that no input can show.
One of them, mutant 90, breaks the FMA's clock gating rule, which the
specification has stated since the derivative's mutant 13, and the checker
catches it in the same way.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 9
     - first flop of the request synchronizer in ``clk`` never reset
     - caught by ``handshake``
   * - 100
     - ring side leaves the release phase without waiting for the
       acknowledge to fall
     - caught by ``handshake``
   * - 5
     - ``s1_valid`` of the FMA never reset
     - no input shows it
   * - 29
     - the register file's advance flags never reset
     - no input shows it
   * - 90
     - the solver's FMA issue for LAG_WAIT also used in other states
     - no input shows it, caught by the gate checker of ``make lane-gate``
       outside sign-off
   * - 92
     - ``row_last`` loaded in BASIS_TAIL while ``basis_count`` is not 512
     - no input shows it
   * - 96
     - conversion stage of the coefficient output refuses a beat while the
       skid register is full
     - caught by ``reset_min`` (long stall, then three beats back to back)
   * - 102
     - clock gate of lane 0 held open
     - caught by the lane gate checker of ``make lane-gate``, which
       sign-off's runs cannot include, so it survives there
   * - 26
     - bit 5 of the FMA's leading-zero count stuck at 1 for results whose
       leading one is in bits 0 to 32 of the sum
     - caught by ``lags,singular`` (``cancel`` case)

Caught
~~~~~~

**Mutant 100.** The ring side drops its release phase one edge after it drops
the request, so BUSY falls while the acknowledge is still high. After a lost
start BUSY falls two ring edges early, and a START written in those edges
would be accepted against a stale acknowledge. The ``handshake`` run sees
BUSY low on an answer that must read BUSY.

**Mutant 26.** The mutant adds 32 to the leading-zero count when the
leading one of the sum is in bits 0 to 11 of the 76-bit window (bits 12 to
32 already have that bit set), so the result comes out about 2^32 too small,
with a zero fraction. Such a sum needs a cancellation of about 37 bits, and
none of the power-amplifier cases has one. Only one operation of the ``tie``
case gets there, and its remainder is rounded away in either form.

The ``cancel`` case was built for it. Its feedback is zero except for four
samples, 8 apart, and its TX is the same four samples scaled by 2566/4096.
Three of the samples have abs(y)^2 within 2^14 of 2^30, where orders 3, 5
and 7 equal order 1 exactly. The fourth (32516 + 5496j) is 1.3% stronger,
so the higher orders differ from order 1 at that sample alone. Since the
samples are further apart than the taps, the system splits into four
identical blocks of four orders, each badly conditioned. One step
of the forward substitution, ``fma(0xBF804401, 0x4DA0E348, 0x4DA138C2)`` =
``0xBB520000``, cancels 38 bits and leaves its leading one at bit 10. The
remainder reaches coefficients 4, 8 and 12 and moves them by up to 3.5
units of Q2.14 (the real part of coefficient 8 is ``0x5523`` and becomes
``0x5526``), which the coefficient receiver sees. We found the case by
replaying every FMA of an update through a copy of the datapath and
searching over sparse captures of this kind. Only a few captures in a
thousand reached bit 11 or lower, and most of those were singular or lost
the change in the Q2.14 rounding.

**Mutant 9.** During ``rst_n`` the first flop of the request synchronizer
keeps sampling the request, so after the reset the acknowledge rises one
``clk`` cycle early. When a ring edge falls in that cycle, the whole
handshake and the fall of BUSY move one ring edge earlier, which the
``handshake`` run sees on the last answer that must read BUSY.

No input shows it
~~~~~~~~~~~~~~~~~

**Mutant 5.** The flag follows the solver's FMA issue, which is low while
the core is in reset, so it is cleared at the first ``clk`` edge of the
reset. Stage 2 is held in reset on that edge, and a reset lasts at least
four edges in the core, so nothing it feeds sees the difference.

**Mutant 29.** The flags are fed by the issue flag, which is low in reset,
so they are zero two edges into the reset. The register file they clock is
itself held in reset meanwhile.

**Mutant 90.** The forced match adds FMA operations in HEAD at count 3 and,
after the last coefficient, in OUT_HOLD and IDLE whenever the count is 3 or 7.
Their results reach the FMA's result register only in cycles where nothing
reads it. After HEAD the first operation takes its addend from the
accumulator, and the genuine result of each chain arrives before the chain
reads the register. After the last coefficient nothing reads it before the
next update, whose first operations all take explicit addends.

The extra operations do break the FMA's clock gating rule. We built
sign-off's own mutated model of 1.0 with the gate checker added and ran it
with the mutant on. ``workload`` fails at the first beat of its first packet,
when the FMA's ``u_gate_s2`` is open (``FMA clock gate enable 1 (GATE 1, SCE
0)``), so the operations also come while the packet leaves and not only after
its last coefficient. With no mutant on, all 8 runs of that model pass with the
checker, as they do for mutants 5, 29 and 92.

**Mutant 92.** The sequencer always spends some cycles in BASIS_TAIL waiting
for the basis generator's pipeline, with ``basis_count`` below 512. In those
cycles the mutant loads ``511 - lag`` into ``row_last``, the value the design
loads on the last cycle, and the lag cannot change after the search.

**Mutant 102.** The lane's operand, partial-product and product registers
are clocked in every cycle instead of only while a sample is in flight.
Whenever a valid sample is in the pipeline the gate is open anyway, and the
accumulator and dump register load only on valid flags, so at the ports the
extra loads cost power and nothing else. The specification's clock gating
rule forbids them, and the lane gate checker sees the enable high in the
first cycle after reset in every run. Sign-off's runs do not include the
checker, as described above.

Beats that wait
~~~~~~~~~~~~~~~

**Mutant 96.** The coefficient output does not take a beat into its
conversion stage while the skid register is full. The design does, which
lets that beat follow the two buffered ones back to back once the receiver
takes them again. The mutant leaves a one-cycle gap in ``coef_tvalid`` there.
No beat is lost, repeated, reordered or changed, so the old checks of
content, order, hold and completion all passed. The specification now states
that three beats wait while ``coef_tready`` is low and leave on consecutive
edges. The bench counts edges with a beat on the port and ``coef_tready``
low, and after 2,000 of them requires each waiting beat to be taken on the
next edges with ``coef_tready`` high. ``reset_min`` holds ``coef_tready`` low
from before its last packet until 2,000 edges after ``coef_tvalid`` rises,
and the mutant fails there (beat 2 not taken on edge 3). The 3,000-cycle
stall of ``backpressure`` is judged the same way, but there the receiver's
ready stays random after the stall and the mutant's gap falls on an edge
with ``coef_tready`` low. The 2,000 edges rest on the solver filling the
three places in that time, which the specification bounds only from below
(a coefficient at most every fourth cycle).

Two-lane macro
~~~~~~~~~~~~~~

Sign-off draws its own mutants for ``wheatear_dpd_2lane``, and their numbers
have nothing to do with those above. Five survived the bench as it stood
(27 of 30 and 18 of 20 caught). Two of them are now caught, which brings the
derivative's bench check to 29 of 30 and 18 of 20. The other three change
nothing that any input can show. One of them, mutant 13, breaks the FMA's
clock gating rule, and the gate checker catches it outside sign-off as it
catches 1.0's mutant 102. Release 1.0's draw is unchanged by the new checks
(28 of 30 and 17 of 20, with the survivors above).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 29
     - bit 2 of the ring node's byte position flipped in every cycle that
       does not advance it
     - caught by ``ring`` (a run of 9 bytes)
   * - 27
     - DONE set in the first cycle of Finish, 15 cycles early
     - caught by ``reset_core`` (``rst_n`` 11 cycles after the last
       coefficient)
   * - 13
     - clock gate of the FMA's result register held open
     - caught by the gate checker of ``make lane-gate``
       (``fma-gate-negative``), which sign-off's runs cannot include, so it
       survives there
   * - 107
     - matrix word written whenever ``result_index[0]`` is set, without the
       converter's valid
     - no input shows it, proved equal to the RTL after the reset in the
       sequencer with its converter (``make mutant-equiv``)
   * - 109
     - build counter also running outside the build while the dump writer's
       pass count is short of its end
     - no input shows it, proved equal to the RTL after the reset in the
       sequencer with its converter (``make mutant-equiv``)

**Mutant 29.** The position of a byte in its run stops at 4. The mutant
flips bit 2 of the held value, so the position goes back to 0 after the
fifth byte and counts again, and the last four bytes of a run of 9 or 14
bytes are decoded as a frame. The longest run the ``ring`` run sent had eight
bytes. It now sends a 9-byte run that ends in a read of ID for this node, and
9- and 14-byte runs that end in a START, all of which must be forwarded
unchanged. The mutant answers the read (``ring byte changed in forwarding:
in 00, out d5``).

**Mutant 27.** DONE rises in the ``clk`` domain one cycle after the results
are loaded instead of 16. The specification gave those 16 cycles but not when
the load comes after the last coefficient, so the old check of a ``rst_n``
soon after the last coefficient took the run with or without a copy. It now
states that the load comes two cycles after the last coefficient, and the
interface document gives what a ``rst_n`` before and after DONE leaves.
``reset_core`` asserts ``rst_n`` 8 to 15 cycles after the last coefficient,
set by the seed, which must end the update without DONE. The mutant has
held DONE long enough by then for the ring side to take the copy, and the
run fails with STATUS 02 and the new LAG. The update before it gets its
``rst_n`` 24 cycles after the last coefficient and must keep the new copy,
the case the old check happened to cover at seed 4.

**Mutant 13.** The result register of the FMA loads in every cycle, because
``scan_en`` is stuck at 1 on the test enable of its gate. Its input is the
rounded stage-3 value, and the stage-3 registers load only with a valid
operation and reset to a value that packs to 0, so the register reloads what
it already holds. At the ports only the power changes. The specification now
gives the FMA's gates a rule like the lane gate's, and the checker judges
every gate on the enable that its cell takes, ``GATE`` or ``SCE``. Before,
it read ``GATE`` alone, and a copy of the FMA with the change passed the
``ring`` and ``workload`` runs with the checker. Now ``fma-gate-negative``
fails in the first cycle of the window after the bring-up reset, at either
design (``FMA clock gate enable 1 (GATE 0, SCE 1) while the FMA can hold no
operation (tb_wheatear_dpd.dut.u_core.u_solver.u_fma.u_gate_out.u_cell...)``
at two lanes). Sign-off's own mutated model of the derivative, built with the
checker, fails in the same way with mutant 13 on and passes all 8 runs with
no mutant on.

**Mutant 107.** The matrix writer no longer waits for the converter's valid.
The converter returns the four results of a dump on consecutive cycles, and
the result index counts them from 0 and is 0 between dumps, so the index is
odd only in cycles that carry a result, and every write is the design's own.

``make mutant-equiv DESIGN=wheatear_dpd_2lane`` checks this on
``dpd_ctrl_convert``, the sequencer with its converter at two lanes. That is
the smallest unit in which the claim holds. In the sequencer alone the
converter's valid is a free input, and a single pulse of it leaves the index
odd with no result behind it. Both designs start from ``rst_n`` held low for
four cycles with ``scan_en`` at 0, and every input is free after that. The
equivalence checker, in its mode for two designs compared after a reset,
gave no answer within its budget (exit 2 after 1,339 s), so the target runs
its stand-in. That proof by k-induction shows the outputs of the patched and
the unpatched unit equal in every cycle (PASS in 17 s). Its invariants state,
among others, that a dump is issued only while no write is under way, and
that a nonzero result index comes with a valid result. The negative on the
same line, with ``result_index[0]`` stuck at 1, writes every result word. The
checker finds it not equivalent at the first dump of the alignment, about
580 cycles after the reset (9 s).

**Mutant 109.** The build counter also counts in states other than the build
while the dump writer's pass count is short of its end. That happens from
the start of the alignment to the start of the build, and also from a reset
to the first alignment, because the reset leaves the pass count at 0 against
an end of 76. The counter is cleared when the build starts, counts alike in
the build and its tail, and stands still from the end of the tail until the
next alignment. BUILD_CYCLES is loaded only after the tail, so it is loaded
with the same value.

The same target and unit check it, after the same reset. The equivalence
checker gave no answer (exit 2 after 1,294 s), and the stand-in proves the
outputs equal (PASS in 17 s), with the two counters required to agree from
the start of the build to the next alignment. The negative on the same line,
with ``write_pass != write_passes`` stuck at 1, also counts the last cycle of
the build tail. The checker finds it not equivalent on BUILD_CYCLES, which
reads 38,928 against 38,927 at the end of the first update, about 49,800
cycles after the reset (1,590 s).

STATUS bit 4 (eco4)
-------------------

Revision ``eco4`` adds LAG_LIMIT to STATUS. Its bench is the released one
with ``eco/eco4_bench.patch`` applied (``make eco4-src``), so the released
testbench stays as it is. In the patched copy every STATUS answer is
checked for bits 7:5 at 0 and for LAG_LIMIT never set without DONE or with
SINGULAR, the STATUS read after every update expects LAG_LIMIT from the
model's LAG and SINGULAR, and the singular run expects bits 4:1 at 0011.
Every released run passes on eco4's patched RTL in both simulators. One
run is added:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``lag_limit,lag_limit_reset``, seed 10
     - updates whose captures are built with lags 1, 0, 30 and 31 (the
       ``lag1`` case is written by the model's case generator at build
       time), each STATUS read in the first ``ring_clk`` cycle in which DONE
       reads 1 (lag 30 in the cycle before it, which checks the bench's own
       timing), in an order in which each value follows the opposite kind;
       then ``ring_rst_n`` and ``rst_n`` alone after DONE and during the
       captures, with STATUS read from the first frame the node can answer,
       an accepted START with the copy still at 31 (STATUS 01, LAG 31), and
       the all-zero singular solve at lag 0, which must read 06 or 07 from
       DONE on

``make eco4-bench-negative`` runs the new run on eco2's patched RTL, which
has no bit 4, and on eco4's RTL with the SINGULAR term taken out. Both must
fail at a STATUS check:

.. code-block:: text

   pass: eco2's RTL, without LAG_LIMIT fails test=lag_limit_lag_limit_reset_seed=10 at 1855037.8 ns: lag0: STATUS 03 in DONE's first ring_clk cycle, expected 12 (BUSY aside)
   pass: eco4's RTL without the SINGULAR term fails test=lag_limit_lag_limit_reset_seed=10 at 4565317.8 ns: STATUS 16: LAG_LIMIT without DONE, or with SINGULAR

Known limits of these tests: the prediction of DONE's first ring cycle
rests on the RTL's fixed crossing latencies (18 ``clk`` edges, 3 ring
edges), so a change of those would fail as a STATUS mismatch. The zero
case sends no coefficient beat, so its first DONE cycle can't be aimed at
and is read every five ring cycles. After an accepted START the fall of
LAG_LIMIT is seen five ring cycles later at the earliest. A LAG_LIMIT taken
from the core's live lag rather than the copy passes, since the core holds
its lag while DONE reads 1, and only a review of the crossing shows it.
