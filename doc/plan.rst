Wheatear-DPD specification
==========================

Wheatear-DPD is the adaptation engine of the digital predistortion loop. It
takes a transmit capture of 512 complex samples from the actuator and a
feedback capture of 512 samples from the observation receiver, finds the lag
between them, builds the normal equations of a 16-term memory polynomial
(orders 1, 3, 5 and 7, taps 0 to 3) by indirect learning, and solves them for
the actuator's coefficients. It is hardened as one flat IHP SG13G2 macro,
``wheatear_dpd``, clocked at 115 MHz. There is one level and no partition, so
there is no hierarchy to time flat.

The RTL is frozen at commit ``8fef429``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

The Python reference model (``model/``) follows this document bit for bit.
Ports, registers and what is seen at them are given in the interface
document.

Update sequence
---------------

A START written over the register ring runs one update. The sequencer steps
through the phases below and returns to idle with DONE set.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles at two lanes
   * - Capture
     - Both capture ports open together. Each takes exactly 512 beats into
       its own SRAM (transmit into TX, feedback into B1).
     - 512 or more, set by the sources
   * - Alignment
     - The lanes correlate lags 0 to 31, ``LANES`` lags a pass. The sums are
       converted to binary32 and stored. The FMA forms the lag metric, and
       the largest metric gives the lag.
     - 16 x 513, plus 417 for the search
   * - Basis
     - B1 is read in address order. The orders 3, 5 and 7 are formed and
       written to B3, B5 and B7 at the same address.
     - about 1,030
   * - Build
     - 152 terms, ``LANES`` a pass. Each pass streams all 512 samples once.
     - 76 x 512, plus a short tail
   * - Solve
     - LDL^H factorization in place, forward substitution, diagonal scaling
       and back substitution, on one FMA.
     - 9,703
   * - Output
     - 16 coefficients as Q2.14 on the coefficient stream.
     - 61 or more
   * - Finish
     - Results are loaded two cycles after the last coefficient is taken
       (or as a singular solve ends), DONE rises 16 cycles later, and the
       engine is READY again 16 cycles after DONE.
     - 33

``LANES`` is the sizing parameter of the top level (1 to 3). Release 1.0 is
built at one lane, the count chosen by the first synthesis (see the run record
of that synthesis), and the two-lane derivative at two. Each lane retires one
complex multiply-accumulate a cycle.

Number formats
--------------

Samples are Q1.15, packed as ``tdata[15:0]`` = I and ``tdata[31:16]`` = Q on
every stream and in every SRAM word. "Rounded half-up" below means
``floor(x + 1/2)`` at the kept precision, which for a two's complement value
is: add half of the last kept bit, then shift right arithmetically.

Basis generator
~~~~~~~~~~~~~~~

For a feedback sample ``y = I + jQ`` (integers in -32768..32767):

.. list-table::
   :header-rows: 1

   * - Value
     - Formula
     - Width
   * - ``m2`` (abs(y)^2, Q2.15)
     - ``(I*I + Q*Q + 2^14) >> 15``
     - 17 bits unsigned, at most 65,536
   * - ``m4`` (abs(y)^4, Q3.15)
     - ``(m2*m2 + 2^14) >> 15``
     - 18 bits unsigned, at most 131,072
   * - ``m6`` (abs(y)^6, Q4.15)
     - ``(m4*m2 + 2^14) >> 15``
     - 19 bits unsigned, at most 262,144
   * - basis of order k (k = 3, 5, 7)
     - ``sat16((I*m + 2^14) >> 15)`` and the same for Q, with ``m`` =
       ``m2``, ``m4``, ``m6``
     - 16 bits signed

``sat16`` clamps to -32768..32767, and the shift is arithmetic. The basis of
order 1 is the feedback sample itself. B3, B5 and B7 hold the orders 3, 5 and
7 at the address of their sample in B1.

Lanes
~~~~~

A lane forms ``conj(a) * b`` from two complex 16-bit operands:
``re = ar*br + ai*bi`` and ``im = ar*bi - ai*br``, each exact in 33 bits.
Each is rounded half-up to 30 bits, ``(re + 4) >> 3``, and added into a 40-bit
signed accumulator. Over 512 samples the sum stays below 2^38 in magnitude,
so it never wraps.

Converter
~~~~~~~~~

A 40-bit sum leaves the lanes as the binary32 of its integer value, rounded
to nearest even. Zero becomes +0. No scaling is applied, since the solution
does not depend on the scale of the equations.

Binary32 fused multiply-add
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fma(a, b, c)`` returns ``a*b + c`` rounded once, to nearest even, with
these rules:

- An input with a zero exponent field is taken as a zero of its own sign.
- A NaN input, ``inf * 0``, and the sum of opposite infinities give the
  canonical NaN ``0x7FC00000``. Otherwise an infinite product or addend gives
  that infinity.
- The exact sum is rounded to a 24-bit significand with an unbounded
  exponent. A rounded magnitude of 2^128 or more gives an infinity of the
  sum's sign. A rounded magnitude below 2^-126 gives a zero of the sum's
  sign.
- An exact zero sum is +0, except that ``(-0) + (-0)`` (a product of zero
  with negative sign plus a negative zero) is -0.

The operations below write ``-x`` for ``x`` with its sign bit inverted, and
``mul(a, b)`` for ``fma(a, b, +0)``.

Reciprocal
~~~~~~~~~~

The reciprocal of a positive normal ``d`` with biased exponent ``E`` and
fraction ``f`` starts from a seed table of 128 entries indexed by the top
seven fraction bits, ``k = f[22:16]``:

``T[k] = floor((262144 + 257 + 2k) / (2 * (257 + 2k)))``

which is ``512 / (1 + (k + 0.5)/128)`` rounded half-up, and lies in
257..510. The seed ``x0`` has sign 0, biased exponent ``253 - E`` and fraction
``(T[k] - 256) << 15``. A seed exponent of 0 or less gives ``x0 = +0``. Two
Newton steps follow, each two FMAs:

``e0 = fma(-d, x0, 1.0)``, ``x1 = fma(x0, e0, x0)``,
``e1 = fma(-d, x1, 1.0)``, ``r = fma(x1, e1, x1)``.

``model/seed_table.py`` writes the table into ``rtl/dpd_recip_seed.sv``.

Coefficient output
~~~~~~~~~~~~~~~~~~

Each binary32 component ``x`` leaves as ``round(x * 2^14)``, rounded to
nearest even and clamped to -32768..32767. An exponent field of 255
(infinity or NaN) clamps by its sign bit.

A coefficient passes three stages on its way out: a conversion register, a
skid register and the output registers that drive the port. The conversion
stage takes a coefficient from the solver whenever it is empty, or when the
skid register is empty, so that it empties on the next cycle. Up to three
beats therefore wait while ``coef_tready`` is low, one in each stage, and
they leave back to back once it is high again: ``coef_tvalid`` does not fall
while a beat waits in the skid or the conversion stage and ``coef_tready`` is
high. The solver offers a coefficient every fourth cycle.

Alignment
---------

Lane ``l`` of a pass whose lowest lag is ``L`` correlates lag ``L + l``:

``c[lag] = sum over n = 0..511 of conj(TX[n]) * B1[n + lag]``

with ``B1[a] = 0`` for ``a > 511``. The window is not cleared between
passes. B1 is read from address ``L`` for ``512 + LANES - 1`` cycles,
``LANES - 1`` cycles ahead of TX, so that lane ``l`` finds ``B1[n + L + l]``
in tap ``LANES - 1 - l`` of order 1 when ``TX[n]`` is in the target entry.
``ceil(32 / LANES)`` passes cover the lags, and a lag slot past 31 (at three
lanes) is masked and writes nothing. Sum ``c[lag]`` is stored at matrix word
``152 + lag``.

The lag search reads the 32 words in order and computes
``metric = fma(im, im, mul(re, re))``. Lag 0 starts as the best, and a later
lag replaces the best only with a strictly larger metric, so the smaller lag
wins a tie. Metrics are never negative, so they are compared as unsigned
integers.

Build
-----

Term index ``i = 4 * order_index + tap`` numbers the 16 basis functions
(``order_index`` 0 to 3 for orders 1, 3, 5, 7). For sample ``n`` (0 to 511)
of a pass, function ``i`` is

``phi_i[n] = B(order)[n + lag - tap]``

and the target is ``x[n] = TX[n]``. Only the rows whose four taps all lie
inside the capture are summed, which is ``n`` from 3 to ``511 - lag``. A row
with a tap outside the capture would pair the target with a regressor that
was never captured, and at a lag of 7 that alone pulled the memory
coefficients from about 1 to over 5. The build forms the 136 entries of the
upper triangle and the 16 cross terms, with the sums over those rows:

- ``R[i][j] = sum of conj(phi_i[n]) * phi_j[n]`` for ``i <= j``, at
  matrix word ``idx(i, j) = 16i - i(i-1)/2 + (j - i)`` (0 to 135),
- ``p[i] = sum of conj(phi_i[n]) * x[n]`` at word ``136 + i``.

The pass still streams all 512 samples, and the lanes add only the products
of the summed rows. The first summed product of a pass loads the
accumulator.

Term ``t`` (0 to 151) is the word address itself: terms 0 to 135 are the
``R`` entries in row order and 136 to 151 are ``p``. Pass ``k`` gives lane
``l`` term ``k * LANES + l``, and a lane whose term would be 152 or more is
masked. ``ceil(152 / LANES)`` passes of 512 cycles run back to back with no
bubble.

Matrix words hold binary32 pairs, real part in bits 31:0 and imaginary part in
bits 63:32. Words 184 to 199 are the solver's scratch vector ``v``.

Solver
------

The solver factors ``R = U^H D U`` in place, with ``U`` unit upper
triangular and ``D`` real, then solves ``U^H z = p``, ``y = D^-1 z`` and
``U w = y``. Every complex step below is written as its real FMAs, and the
order given is the order of each real chain. The real and imaginary chains of
one element are independent, so the hardware may interleave them.

Factorization, for ``j`` from 0 to 15:

#. For ``k`` from 0 to ``j-1``: ``d = Re M[idx(k,k)]``, ``u = M[idx(k,j)]``,
   ``v[k] = (mul(d, u.re), mul(d, u.im))``, stored at word ``184 + k``.
#. ``a = Re M[idx(j,j)]``. For ``k`` from 0 to ``j-1``, with ``u = M[idx(k,j)]``:
   ``a = fma(-v.re, u.re, a)`` then ``a = fma(-v.im, u.im, a)``. This is
   ``D[j]``.
#. If ``D[j]`` is not a positive normal number (sign set, or exponent field 0
   or 255), the solve stops with SINGULAR and no coefficients are sent.
#. ``r[j]`` is the reciprocal of ``D[j]``. Word ``idx(j,j)`` becomes
   ``(D[j], r[j])``.
#. For ``i`` from ``j+1`` to 15: ``e = M[idx(j,i)]``, and for ``k`` from 0 to
   ``j-1``, with ``u = M[idx(k,i)]``:
   ``e.re = fma(-v.re, u.re, e.re)``, ``e.re = fma(-v.im, u.im, e.re)``,
   ``e.im = fma(-v.re, u.im, e.im)``, ``e.im = fma(v.im, u.re, e.im)``.
   Then ``M[idx(j,i)] = (mul(e.re, r[j]), mul(e.im, r[j]))``.

Forward substitution, for ``i`` from 0 to 15: ``z = M[136+i]``, and for ``k``
from 0 to ``i-1``, with ``u = M[idx(k,i)]`` and ``q = M[136+k]``:
``z.re = fma(-u.re, q.re, z.re)``, ``z.re = fma(-u.im, q.im, z.re)``,
``z.im = fma(-u.re, q.im, z.im)``, ``z.im = fma(u.im, q.re, z.im)``. Then
``M[136+i] = z``.

Diagonal scaling, for ``i`` from 0 to 15: ``M[136+i] = (mul(z.re, r[i]),
mul(z.im, r[i]))``.

Back substitution, for ``i`` from 15 down to 0: ``w = M[136+i]``, and for
``k`` from ``i+1`` to 15, with ``u = M[idx(i,k)]`` and ``q = M[136+k]``:
``w.re = fma(-u.re, q.re, w.re)``, ``w.re = fma(u.im, q.im, w.re)``,
``w.im = fma(-u.re, q.im, w.im)``, ``w.im = fma(-u.im, q.re, w.im)``. Then
``M[136+i] = w``.

Coefficient ``i`` is ``w[i]``, sent as beat ``i`` of the coefficient packet
with ``coef_tlast`` on beat 15. It belongs to order ``2 * (i / 4) + 1`` and
tap ``i mod 4``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.695 ns (115 MHz)
     - everything but the ring node
   * - ``ring_clk``
     - 40 to 100 ns (25 to 10 MHz), asynchronous to ``clk``
     - ring node, its registers and its side of the crossings

The timing modes are ``func`` and ``shift``. In ``shift`` both clocks run at
40 ns with ``scan_en`` high. Uncertainty is 0.26 ns for setup and 0.05 ns for
hold, with 5% on-chip variation, early and late.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each
is taken through a two-flop reset synchronizer in its own clock, for the
assertion as well as the release, so every register of the domain, port
registers included, changes only after a clock edge. ``test_mode`` bypasses
the synchronizers for scan test.

Minimum reset lengths:

- ``rst_n``: 4 cycles of ``clk``. The synchronizer needs two edges to assert
  the domain's reset, and the remaining edges cover a first stage that went
  metastable.
- ``ring_rst_n``: 4 cycles of ``ring_clk``, for the same reason.

Every handshake between the domains recovers from either reset alone, as set
out under Crossings.

Crossings
---------

The ring node talks to the sequencer over four crossings:

- READY (the ``clk`` domain is out of reset and idle) is synchronized into
  ``ring_clk``.
- START is a four-phase handshake. The ring side raises its request, waits
  for the acknowledge, drops the request and waits for the acknowledge to
  fall. The ``clk`` side's acknowledge is its synchronized request, delayed
  by one register. The ``clk`` side starts an update on a synchronized
  request only when it is idle and has seen the request low since its reset
  ended, so a request left over from before a ``rst_n`` never starts an
  update.
- DONE is synchronized into ``ring_clk``. On its rising edge the ring side
  copies SINGULAR, LAG and BUILD_CYCLES, which are held in ``clk`` registers
  that are loaded 16 cycles before DONE rises and are not reset by
  ``rst_n``. A ``rst_n`` between the end of an update and the copy therefore
  still gives a consistent copy.
- BUSY is read from the ring side: it is set while the START handshake is
  under way or the synchronized READY is low. READY rises 16 ``clk`` cycles
  after DONE, so BUSY falls only after the copy has been taken. The argument
  rests on the ``ring_clk`` period of 100 ns at most: a ``ring_clk`` edge
  then falls between DONE's rise and READY's (16 ``clk`` cycles, 139 ns at
  115 MHz and 128 ns at 125 MHz), so DONE's synchronizer and edge register
  set DONE no later than READY's synchronizer clears BUSY. A slower
  ``ring_clk`` can show BUSY 0 without DONE after an update, and one slower
  than a whole update can miss its DONE.

Register ring
-------------

The ring is an 8-bit link with a valid bit, on ``ring_clk``. Every byte that
arrives on ``ring_in`` leaves on ``ring_out`` exactly two cycles later
(registered at both pins). A frame is exactly four consecutive valid bytes
with an idle cycle before and after them:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - node number
   * - 1
     - bit 7 write, bits 6:0 register address
   * - 2
     - write data (any value on a read)
   * - 3
     - response slot

A frame whose byte 0 equals the node number (the top-level parameter
``NODE_ID``, 5 by default) is answered by replacing byte 3 on ``ring_out``:
a read returns the register's value, and a write returns byte 2 and takes
effect. Every other byte, a frame for another node, a shorter or longer run
of valid bytes, and a frame with a gap in valid are forwarded unchanged and
never decoded. After ``ring_rst_n`` the node decodes nothing until it has
seen an idle cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
   * - ``u_mem_b1``, ``u_mem_b3``, ``u_mem_b5``, ``u_mem_b7``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - basis of one order each, at the sample's address; B1 takes the
       feedback capture
   * - ``u_mem_tx``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - transmit capture
   * - ``u_mem_mat``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - words 0 to 135 ``R``, 136 to 151 ``p``, 152 to 183 the lag sums, 184
       to 199 the solver's scratch

Each macro sits in ``dpd_sram_512x32`` or ``dpd_sram_256x64`` with its read
register, so a word addressed in cycle 0 is in the read register in cycle 2.
The BIST ports are tied off, ``A_DLY`` is tied high as the macro's datasheet
asks, and the access enables are held off while ``scan_en`` is high.

Build pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - addresses issued to the five SRAMs
   * - 1
     - read registers beside each macro
   * - 2
     - register file: tap 0 of each order and the target written, taps 1 to 3
       shift
   * - 3
     - read muxes into each lane's operand registers, ``b`` recoded into
       radix-4 Booth digits on the way
   * - 4
     - partial products of 16 x 8 bits, with the rounding half added to the
       low ones
   * - 5
     - final add and complex combine, whose top 30 bits are the rounded
       product
   * - 6
     - 40-bit accumulate

The register file's write to the operands (cycles 2 to 3) and the accumulate
are single-cycle paths with no timing exception. On the first summed product of
a pass a lane loads its accumulator instead of adding, and the finished sum
moves to a dump register. After the last sample of a phase the sequencer
issues an explicit dump, so that the last pass is stored too.

BUILD_CYCLES counts ``clk`` cycles from the one in which the first build read
is issued to the one in which the last term is written, both included. The
tail after the last pass is 13 cycles at one lane and 15 at two, so
BUILD_CYCLES is 152 x 512 + 13 = 77,837 at one lane and 76 x 512 + 15 =
38,927 at two.

Throughput
----------

The workload run of the testbench prints ``FIGURE lanes N``,
``FIGURE build_cycles N`` (the largest over its updates) and
``FIGURE update_cycles N``. The goal holds ``build_cycles * lanes / 152`` to
520 cycles or fewer. Back-to-back passes give 512.1 a term at one lane and
512.2 at two.

Timing budget
-------------

Every figure below is at the slow corner (1.08 V, 125 C) with 5% on-chip
variation on cells and nets, early and late.

Register to register. The period is 8.695 ns. Setup uncertainty takes
0.26 ns, and a scan flop's clock to output (about 0.41 ns) and setup (about
0.15 ns) leave about 7.9 ns, of which the late derate takes 5%. We therefore
pipeline for about 7 ns of logic and wire a stage, which is a 24 x 24
partial-product tree, a 48-bit add with the addend alignment, or a 16 x 16
multiply with its final add.

SRAM read path. A 512 x 32 macro gives data 6.38 to 6.69 ns after its clock
at the slow corner, depending on the clock slew and the load, and the read
register beside its pins needs its setup. With the derate the read path is
about 7.0 ns, which leaves about 1.4 ns in the period. The clock tree takes
the SRAM clock pins from the tree about 0.5 ns ahead of the register leaves,
which adds that much to the read path and takes it from the paths into the
SRAM, whose address and data have about 5 ns to spare. The 256 x 64 macro
gives data after 5.15 to 5.29 ns.

SRAM input hold. The macros ask for 0.85 to 1.07 ns of hold on their data,
address and enables at the slow corner. A flop's clock to output gives about
0.4 ns, and the early SRAM clock gives 0.5 ns more, so each input needs a
delay cell or two, which the hold repair adds after the clock tree.

Ports. Budgets count from the mean clock arrival at the port registers.
Every input is registered at the pin with at most a little logic ahead of
the register, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Inside (ns)
   * - ``tx_*``, ``coef_*``
     - ``clk``
     - 3.5
     - 4.93
   * - ``fb_*``
     - ``clk``
     - 4.3
     - 4.13
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18
     - 21.74
   * - ``scan_in``, ``scan_out`` in shift
     - both, 40 ns
     - 18
     - 21.74
   * - ``scan_in``, ``scan_out`` in func (chains 0 to 6)
     - ``clk``
     - 3.9
     - 4.53

The inside figure is the period less the outside delay and the setup
uncertainty. The scan ports sit beside the ring on the west edge and are
routed by the chip in the same way, so they get the ring's share of the
period (45%) in both modes.

Resets and crossings. ``rst_n`` and ``ring_rst_n`` reach only the first flop
of their synchronizers in func mode, and each path is bounded to 4 ns. In
shift mode ``test_mode`` hands them to every register's clear pin, and the
bound is 20 ns. Every path between ``clk`` and ``ring_clk`` is bounded to one
``clk`` period (8.695 ns) without clock latency, with no hold check, so the
ring's copy of the results sees a settled word.

Floorplan
---------

The die is an L around the actuator's coefficient-table block, which holds
the northeast corner. Its bounding box is 2,300 x 1,126.44 um
(2,590,812 um2) with a 1,350 x 540 um notch, so the west arm is 950 um wide
and the south arm 586.44 um tall. The core keeps 10.08 um to the die on the
east and west and 7.56 um on the north and south, and holds 294 rows.

The basis row sets the south arm's length. The four 512 x 32 macros
(416.64 x 191.34 um each) sit along the south edge from x = 349.92 um, flipped
so that their pins face north, with 10 um between their pinless sides. The
row ends at 2,046.48 um, which leaves the feedback pins and their input
registers about 340 um west of it. TX sits at the east end of the south arm
under the notch with its pins facing south into the datapath, and the
transmit pins are on the notch's floor just west of it. The matrix SRAM
(784.48 x 118.78 um) sits on the west arm's north edge with its pins facing
south. The solver, the converter and the coefficient output fill the west
arm below it, with the coefficient pins on the notch's wall, and the ring
node stays by the west edge.

Above the basis row, the read registers sit along each macro's pin edge.
The register file takes the middle of the row at half density, so that its
ports and the lane's operand registers have room to route. The basis
generator takes the foot of the west arm above B1, between the lane band and
the matrix SRAM. The lane is left to the timing-driven placer, which puts it
east of the register file, above B7 and below TX, where its multipliers have
room. Rows stop 5 um from every
macro side, a 20 um placement blockage covers each pin edge, and row pieces
under 14 um are dropped.

Area. The six macros take 491,780 um2. The frozen netlist has 428,781 um2
of cells, and the scan flops bring it to 484,033 um2. The outline was set
from these figures at RTL freeze: 54% over the L-shaped core needs
1,807,000 um2, and the width is held by the basis row, TX and the feedback
pins, so the south arm's height takes up the difference. A south arm of 294
rows gives a core of 1,804,276 um2 and a starting utilization of 54.1%.
Placement repair, the clock tree and hold repair then bring the cells to
528,957 um2, or 56.6% (routed layout at commit ``0d05b05``).

Pins, in order along each edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
   * - South, west to east
     - ``fb_tdata[0..31]``, ``fb_tvalid``, ``fb_tready``
   * - Notch floor, west to east
     - ``tx_tdata[0..31]``, ``tx_tvalid``, ``tx_tready``
   * - Notch wall, south to north
     - ``coef_tdata[0..31]``, ``coef_tvalid``, ``coef_tlast``, ``coef_tready``
   * - West, south to north
     - ``scan_in[0..7]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
       ``scan_out[0..7]``, ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``,
       ``ring_in_data[0..7]``, ``ring_out_valid``, ``ring_out_data[0..7]``

Power grid
----------

Signals use Metal1 to Metal5. The grid has Metal1 rails under the rows and
TopMetal1 straps 2.2 um wide every 75.6 um, which are also the block's supply
pins. Each SRAM gets its own Metal5 straps (2 um every 10 um) over its
Metal4 supply pins, joined to the TopMetal1 straps above. Outside the SRAMs
Metal5 is left to signals. TopMetal2 belongs to the chip. The static drop
must stay within 3% on each rail.

Scan and clock gating
---------------------

Every flop is replaced by its scan twin after the floorplan, and eight chains
are stitched by location after the first global placement. Chains 0 to 6 run
on ``clk`` and hold about 525 flops each, and chain 7 holds the 90 flops of
the ring domain. No chain crosses between the clocks or ends on the first
flop of a synchronizer. Register banks with an enable sit behind the kit's
clock gate ``sg13g2_slgcp_1``, whose test enable ``scan_en`` opens it during
shift. ``scan_en`` also holds every SRAM access off.

The gates save the power of registers that hold. Each lane's operand,
partial-product and product registers sit behind one gate (``u_gate`` of the
lane), whose enable is high only while a sample is in flight in the lane: in
the cycle in which the sequencer hands the lane a sample, and while a sample
is in the operand, partial-product or product stage. Samples enter the lanes
only in the alignment and build phases. So the enable is low from the end of
a reset until both capture ports have taken their 512th beat, and from the
start of the solve until the next update's captures have ended, in
particular while the coefficient packet leaves and while the engine is idle.

The FMA's four stages sit behind a gate each (``u_gate_s1``, ``u_gate_s2``,
``u_gate_s3`` and ``u_gate_out`` of ``u_solver.u_fma``). Each enable is the
valid flag of the stage that feeds the gated one, so it is high only while an
operation is in flight: for ``u_gate_s1`` in the cycle in which the solver
issues an operation, and for the others in the cycles in which that operation
is in stage 1, 2 or 3. The solver issues operations only in the lag search,
which follows the alignment, and in the solve. The last operation of a solve
is in the result register before the first coefficient leaves the solver,
or before the solver reports a singular end. So the enables are low outside
those two phases, and in particular from the end of a reset until both
capture ports have taken their 512th beat, and from the end of the solve
until the next update's captures have ended.

Both rules apply to the enable that the cell acts on, ``GATE`` or its test
enable ``SCE``, so a ``scan_en`` that is high at a gate outside shift breaks
them too.

Two-lane derivative
-------------------

``wheatear_dpd_2lane`` is the engine of release 1.0 built at two lanes and
hardened as a second flat macro, with its own cell name and outline. It will
be released beside 1.0 once it is signed off. Two lanes halve the passes of
the alignment and the build, which take most of an update at one lane. The
top level instantiates ``wheatear_dpd`` as ``u_core`` with ``LANES`` = 2, and
has the ports of 1.0 and no logic of its own. It is built with ``make
<target> DESIGN=wheatear_dpd_2lane`` in ``build/wheatear_dpd_2lane``. The
figures in this section come from runs at commit ``0c8aa60``: the synthesis
``d2-synth-1``, the placement ``d2-place-1`` and the testbench at two lanes.

1.0's RTL, constraints and layout stay as released. A fault that shows only
at two lanes is fixed by a patch in ``eco/``, which is applied to a copy of
the RTL for the derivative's build alone. The equivalence check then proves
the patched RTL at one lane equal to 1.0's synthesized netlist. A fault that
1.0 shares is listed as a functional ECO on 1.0 instead. The derivative's
``make signoff`` first rebuilds 1.0 and compares the MD5 of its final DEF
with the released ``1dbf459aadbc180d575b48cd4e849ff0``. No patch has been
needed so far, since the whole top-level testbench passes at two lanes.

Behaviour at two lanes
~~~~~~~~~~~~~~~~~~~~~~

Each lag sum and each term is the same sum of the same products at any lane
count, formed only in another lane or pass. LAG, SINGULAR and the
coefficients therefore come out bit for bit as at one lane. Two registers
read differently:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Two lanes
   * - LANES (0x04)
     - 1
     - 2
   * - BUILD_CYCLES (0x05 to 0x07)
     - 77,837
     - 38,927

In the workload run at two lanes an update takes 58,891 cycles at the ports
(interface document, Update time), and ``build_cycles * lanes / 152`` is
512.2. The sign-off testbench passes all 8 runs on the derivative, with 98.1%
of lines and 96.8% of branches covered, and catches 27 of 30 mutants (18 of 20
in the control logic).

Size
~~~~

Synthesis (``d2-synth-1``) gives 36,202 logic cells and the six SRAMs, which
it counts as 36,208 instances, with 4,339 registers. The trial synthesis at
two lanes had 35,479 logic cells (``synth-l2``). The worst slack with ideal
wires is -0.923 ns, and synthesis's own layout estimate meets the clock with
0.07 ns to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Two lanes
   * - logic cells after synthesis
     - 29,259
     - 36,202
   * - cell area after synthesis (um2)
     - 428,781
     - 520,076
   * - cell area after the scan flop swap (um2)
     - 483,895
     - 583,141
   * - SRAMs (um2)
     - 491,780
     - 491,780
   * - rows
     - 294
     - 315
   * - south arm (um)
     - 586.44
     - 665.82
   * - bounding box (um)
     - 2,300 x 1,126.44
     - 2,300 x 1,205.82
   * - bounding box (um2)
     - 2,590,812
     - 2,773,386
   * - starting utilization
     - 54.1%
     - 54.1%

The derivative's figures are those of ``d2-synth-1``. 1.0's area after the
scan flop swap is measured here the same way as the derivative's, which gives
483,895 um2 against the 484,033 um2 given under Floorplan.

Floorplan
~~~~~~~~~

The notch stays 1,350 x 540 um, since the actuator's coefficient table fills
it. The width stays 2,300 um and the west arm 950 um, because the basis row,
TX and the feedback pins hold them as in 1.0. The second lane's area
therefore goes into the south arm, and its height is derived as 1.0's was.

The core keeps 10.08 um (21 sites) inside the vertical edges and 7.56 um
(2 rows) inside the horizontal ones, the notch's edges included, so the
core's notch is the die's 1,350 x 540 um and the core is 2,279.84 um wide.
With r rows of 3.78 um:

- box height = 2 x 7.56 + 3.78 x r
- L-shaped core = 2,279.84 x 3.78 x r - 1,350 x 540

At 315 rows the box is 15.12 + 1,190.70 = 1,205.82 um tall, and the south arm
is 1,205.82 - 540 = 665.82 um, 79.38 um taller than 1.0's. The core is
2,279.84 x 1,190.70 - 1,350 x 540 = 1,985,606 um2, and the starting
utilization is (583,141 + 491,780) / 1,985,606 = 54.1%. A 316th row would
give 53.9%, below the 54% that set 1.0's outline too. The bounding box is
2,300 x 1,205.82 um, or 2,773,386 um2. An estimate scaled from the trial
synthesis had given about 83 um more south arm and a 2,300 x 1,210 um box.

A wider west arm would have done as well for area. It adds a strip down the
whole height where a taller south arm adds one across the whole width, and
for the same core both grow the bounding box by the same amount to within
1%. The choice rests on the data flow. The basis row stays on the south edge,
while TX and the matrix SRAM rise with the notch floor and the north edge,
so the new rows open up in the band between the basis row and TX, beside the
register file and the lanes. Of the edges with pins only the west edge gets
longer. The south edge, the notch floor and the notch wall keep their
lengths.

The derivative's configuration was frozen at commit ``6609428``, whose whole
sign-off (``d2-signoff-2``) passed, with this outline: a bounding box of
2,300 x 1,205.82 um (2,773,386 um2), 54.1% starting utilization over the
L-shaped core and 57.2% routed. The macros, halos, blockages
and the power grid follow the rules of 1.0 given above.

Lane guides
~~~~~~~~~~~

The register file keeps 1.0's guide at the middle of the row, at half
density. Each lane's registers get a guide of their own, 350 x 300 um, lane 0
west of the register file and lane 1 east of it. Without them the placer
would pull both lanes onto the register file's middle, where they overlap.
The guides give both write-to-operand paths about the same length. Like the
other guides they hold through global placement and end at legalization.

.. list-table::
   :header-rows: 1

   * - Guide
     - x (um)
     - y (um)
     - Registers in ``d2-place-1``
   * - register file
     - 998.2 to 1,398.2
     - 258.9 to 518.9
     - 614
   * - lane 0
     - 648.2 to 998.2
     - 258.9 to 558.9
     - 503
   * - lane 1
     - 1,398.2 to 1,748.2
     - 258.9 to 558.9
     - 503

The placed setup WNS in ``d2-place-1`` is +0.481 ns at the slow corner with
TNS 0, with ideal clocks before the clock tree.

Two groups of paths carry the timing risk of the second lane. Both stay
single-cycle, with no multicycle exception:

- the register file's write to the operand registers of both lanes (cycles 2
  to 3 of the build pipeline),
- the 40-bit accumulates of both lanes.

Clocking and scan
~~~~~~~~~~~~~~~~~

The clocks, modes and port budgets are those of 1.0, and the ``clk`` pin stays
on the west edge level with the south arm. In 1.0 the chip's driver feeds
about a millimetre of wire from that pin to the tree's first buffer. In the
derivative a strong buffer (``sg13g2_buf_16``, instance ``clk_root_buffer``)
is placed beside the pin once the tree is built, and drives that wire
instead. The insertion delays and the pin's load follow from the routed runs.

Scan is stitched as in 1.0, eight chains by location after the first global
placement. In ``d2-place-1`` chains 0 to 6 on ``clk`` hold 606 or 607 flops
each, and chain 7 on ``ring_clk`` holds the ring domain's 90.

Pin loads
---------

Release 1.2 bounds the load that each input pin presents to the chip's
driver. The load of a pin is its net's total capacitance, wire and pins, as
extracted at each corner. It is the capacitance that the hand-off Liberty of
that corner gives the pin, and it is read there, from the chip view.

.. list-table::
   :header-rows: 1

   * - Pins
     - Load at the slow and at the fast corner
   * - every input but a clock
     - at most 0.015 pF
   * - ``clk``, ``ring_clk``
     - at most 0.025 pF

Derivation. A pin should present about one buffer input and a short wire,
so that the chip sizes its drivers for its own wires and not for the
block's. The data bound holds a ``sg13g2_buf_8`` input (0.0082 pF slow,
0.0094 pF fast), the pin's antenna diode (0.0011 pF) and about 30 um of
wire, at the 0.1 to 0.15 fF a micron that the routed blocks extract. The
clock bound holds a ``sg13g2_buf_16`` input (0.0162 pF slow, 0.0186 pF fast),
the diode and about 35 um of wire, since the chip's clock driver (an
``sg13g2_buf_8`` in the sign-off constraints) then sees one tree root. At
the bounds the chip's drivers of the specification see an RC of at most
0.05 ns on a data pin (``sg13g2_buf_2``, 3.1 kohm) and 0.02 ns on a clock
pin (``sg13g2_buf_8``, 0.78 kohm).

Nothing else is given up: every target of the release tables still holds,
and the outline, the pins and their order stay as released.

A released layout whose pins are over these bounds is mended by the pin-load
ECO on its routed database. Each input over its bound gets one buffer on the
nearest free sites to its pin, which takes over every load of the pin but its
antenna diode; a clock pin's buffer becomes the new root of that clock's
tree. The buffer is the smallest whose drive resistance times the load that
it takes over is at most 0.1 ns, and whose input at either corner is at most
two thirds of the bound, which leaves the rest for the diode and the wire.
The loads that release 1.2 buffers are 0.021 pF and more, for which the rule
gives at least an ``sg13g2_buf_2`` on a data pin and an ``sg13g2_buf_8`` on
a clock pin: the chip's drivers of the sign-off constraints (3.1 and
0.78 kohm). By drive resistance each new buffer therefore drives its load at
least as fast as the chip's driver did before, on the same wire.
The start's cells stay where they are: only the filler cells under a new
buffer are taken out, and only the nets whose pins changed are routed again.
The ECO's two revisions are ``wheatear_dpd_eco1`` and
``wheatear_dpd_2lane_eco1``; the macros keep their cell names.

125 MHz speed grade
-------------------

``wheatear_dpd_125mhz`` is the engine of release 1.0 at one lane, closed at
125 MHz (8.000 ns) for the same place in the chip as ``wheatear_dpd_eco1``.
Its top instantiates ``wheatear_dpd`` as ``u_core`` with the same ports and
no logic of its own, so that the grade has its own cell name. Every cycle
count stays as it is, so an update of 105,975 cycles (interface document,
Update time) takes 847.80 us instead of 921.45 us. It is built with ``make <target> DESIGN=wheatear_dpd_125mhz``
in ``build/wheatear_dpd_125mhz``. Releases 1.0 to 1.2 keep building to their
released DEFs, which every sign-off of the grade checks.

What stays the same: the RTL, the lanes and the cycle counts, ``ring_clk``
and the scan shift at 40 ns, the uncertainty (0.26 ns setup, 0.05 ns hold),
the 5% derates and the corners, the shift mode's constraints, and the
outline, pins, pin order, macro places, guides and grid of 1.0. The port
budgets are the chip's own delays outside the macro, so they stay in ns, and
the macro's share of the period shrinks by 0.695 ns. The functional mode has
its own constraints (``constraints/func_125mhz.sdc``), in which every figure
that follows the period is derived from it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Inside (ns)
   * - ``tx_*``, ``coef_*``
     - ``clk``
     - 3.5
     - 4.24
   * - ``fb_*``
     - ``clk``
     - 4.3
     - 3.44
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18
     - 21.74
   * - ``scan_in``, ``scan_out`` in shift
     - both, 40 ns
     - 18
     - 21.74
   * - ``scan_in``, ``scan_out`` in func (chains 0 to 6)
     - ``clk``
     - 3.6 (45% of 8.000)
     - 4.14

Both crossings between ``clk`` and ``ring_clk`` are bounded to one ``clk``
period, 8.000 ns, and each reset path to 4 ns, as in 1.0.

Ports and clock roots. The grade's flow takes the three causes that the
pin-load ECO found into its own settings, so that the layout meets the pin
loads of the section above without an ECO.

* Every port gets a buffer (``sg13g2_buf_4``) beside its pin after global
  placement, before any repair, and the buffer and the net from the pin are
  held against change. Hold cells then go behind an input's buffer and ahead
  of an output's.
* A clock pin that drives only its tree's root, with a load over 0.025 pF,
  gets that root moved beside it as an ``sg13g2_buf_16``, the buffer that the
  clock bound holds (``clk``). A clock pin that also drives clock gates
  (``ring_clk``) gets the global route's port buffer beside it, as in 1.0,
  and no root of its own, so that its insertion delay stays as the chip knows
  it.
* Every input's load is measured at both corners after global routing and
  again on the final layout, and the flow stops on a load over its bound.

Pin timing. The chip closed its paths to the pin timing of
``wheatear_dpd_eco1``, while the port budgets count from the mean clock
arrival inside the macro, so the macro's own sign-off can't see a change of
insertion delay. The grade holds the mean arrivals of both clocks within
0.05 ns of eco1's (``clk`` 1.492 ns slow and 0.655 ns fast, ``ring_clk``
0.716 and 0.293 ns, by sign-off), and compares its chip view with eco1's pin
by pin: setup and hold at every input, and the latest and earliest clock to
output at every output, at both corners. A pin that is worse for the chip by
more than 0.05 ns fails the comparison and is listed in the integration notes
for the chip to re-time. To get there, the flow's ECO stage on the routed
layout puts one buffer between a clock pin and its root where the mean
arrival is more than 0.02 ns early, and gives each pin that is worse than
eco1's the delay-cell change behind or ahead of its buffer that brings it
nearest, keeping 0.05 ns of hold slack and 0.3 ns of setup slack inside the
block. Every register of a clock moves alike, so the clock's buffer changes
no path inside the block.

Power recovery ECO
------------------

``wheatear_dpd_eco2`` is a functional ECO on the routed database of
``wheatear_dpd_eco1`` that lowers the power at the testbench's workload from
30.69 mW to at most 24.0 mW. In a build pass each sample memory is enabled
only if a term of the pass reads it. The cell name, ports, pins, pin order,
outline, clock tree and scan chains stay those of eco1, and so do every cycle
count and every result. The RTL change is the patch ``eco/eco2.patch``, which
``make eco2-rtl`` applies to a copy of the RTL in ``build/eco2/rtl``. The
released RTL is not edited.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power report of eco1 at the workload (typical corner, 115 MHz)
splits as below. The table is that of ``eco1-release-1`` at commit
``15481c0``, split by ``scripts/power_split.py``, and the run record of eco2
gives it group by group.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Sample memories TX, B1, B3, B5, B7 (3.10, 3.13, 2.13, 2.13, 2.13)
     - 12.62
     - 41%
   * - Flip-flops (register file 3.71, lane 2.53, solver 2.02, memory read
       registers 1.23, sequencer 0.96, the rest 0.84)
     - 11.29
     - 37%
   * - Clock buffers and clock gates
     - 3.94
     - 13%
   * - Other logic
     - 2.82
     - 9%
   * - Matrix memory
     - 0.02
     - 0%
   * - Total
     - 30.69
     - 100%

A memory draws its read energy on a clock edge with ``A_MEN`` high. In the
build the sequencer enables B1 to B7 on each issue cycle whose address lies
inside the capture, which is 512 - LAG cycles of every pass, and TX on each
product cycle, 509 - LAG of every pass. It does so in all 152 passes, while
the term of a pass reads at most two orders, and the target only in the 16
cross terms. B3, B5 and B7 share one enable (``basis_en``).

Build masks
~~~~~~~~~~~

A select below 16 is window entry 4 x order index + tap and reads the memory
of that order, and select 16 is the target, which reads TX. The terms of the
build therefore need these memories:

.. list-table::
   :header-rows: 1

   * - Term kind
     - Passes
     - Memories read
     - Example
   * - ``R[i][j]``, both functions of one order
     - 40
     - that order's
     - ``R[0][3]`` reads B1
   * - ``R[i][j]``, two orders
     - 96
     - both orders'
     - ``R[1][6]`` reads B1 and B3
   * - ``p[i]``, a function against the target
     - 16
     - the order of ``i`` and TX
     - ``p[9]`` reads B5 and TX

Each of B1, B3, B5 and B7 is read in 62 of the 152 passes (10 of its own
order, 48 with another order and 4 cross terms), and TX in 16. The mask of a
memory is 1 in a pass if either select of any lane of the pass reads it, so
the masks hold at any lane count. Outside the build every mask is 1, so
capture, alignment and basis generation read and write as before.

One update at one lane reads TX 16,384 times and B1 16,400 times outside the
build (32 alignment passes of 512 TX reads and 512 - p B1 reads in pass p,
and 512 B1 reads in basis generation). With the masks a build pass reads only
its term's memories, on the same cycles as before:

.. list-table::
   :header-rows: 1

   * - Memory
     - Reads per update, eco1
     - Reads per update, eco2
   * - TX
     - 16,384 + 152 (509 - LAG)
     - 16,384 + 16 (509 - LAG)
   * - B1
     - 16,400 + 152 (512 - LAG)
     - 16,400 + 62 (512 - LAG)
   * - B3, B5, B7 (each)
     - 152 (512 - LAG)
     - 62 (512 - LAG)

For example, at LAG 19 TX falls from 90,864 to 24,224 reads and B3 from
74,936 to 30,566. The writes (512 to each memory in capture or in basis
generation) do not change.

Expected saving
~~~~~~~~~~~~~~~

The workload runs three updates at LAG 3, 19 and 26 in 318,808 cycles. Over
it the reads fall to 0.266 of eco1's for TX, 0.514 for B1 and 0.408 for each
of B3, B5 and B7. We derive the saving in two ways from eco1's figures at
115 MHz.

In proportion to the reads, the five memories fall from 12.62 to 5.04 mW.

Sign-off's power report weights a memory's read energy by the product of
the probabilities of ``A_MEN`` and ``A_REN``. Both are close to the read
duty, since writes take 0.5% of the cycles, so the report's memory figure
goes with the square of the duty. The figures of eco1 follow that rule. TX is
read 1.21 times as often as B3 and draws 1.46 times as much, where the square
gives 1.47. By the square, the five memories fall to 2.11 mW.

The read registers load only after a read, because their clock gate opens on
``read_pending``, so they fall in proportion to the reads in both estimates,
from 1.21 to 0.48 mW.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Memories TX to B7 (mW)
     - Their read registers (mW)
     - Block (mW)
   * - eco1, sign-off
     - 12.62
     - 1.21
     - 30.69
   * - eco2, in proportion to the reads
     - 5.04
     - 0.48
     - 22.4
   * - eco2, with the square of the duty
     - 2.11
     - 0.48
     - 19.4

Both meet the goal of 24.0 mW. Sign-off's figure should come near the second
estimate, since that is how its report counts. Neither estimate counts the
new gates or the switching saved in the register file, whose window entries
of a skipped order hold one word through the pass.

The change
~~~~~~~~~~

The patch gives the sequencer an enable output for each of B3, B5 and B7 in
place of ``basis_en`` and rewires the top. A new module ``dpd_build_mask``
forms the five masks from the term index of the pass being issued, through
the same term decode that feeds the select registers. The select registers
take those selects one cycle later, so a pass's masks already hold on its
first issue cycle, when the three reads that fill the taps are issued. Each
memory's enable becomes the released enable ANDed with its mask. The patch
adds no register and no clock gate.

The ECO script works on eco1's routed database. It synthesizes the mask
logic alone as a small module (``eco/eco2_mask.sv``, the state decode and
``dpd_build_mask`` at one lane) with the released script and settings,
because a whole resynthesis changes most of the sequencer's gates. The
module gets constraints of its own place (``constraints/eco2_mask.sdc``):
the arrival of the state and base registers, the share of the period left
after the wire, the enable gate and the macro's setup, and the load of the
wire to the farthest memory. Built for area without them, the logic was 19
gates deep. Each input of the mask logic comes through a buffer beside its
register, which also takes over the register's scan-chain load, because the
base register's outputs already drive the library's fanout limit of 8. In eco1 each wrapper's
``A_MEN``, ``A_REN``, ``A_WEN`` and ``read_pending`` input come from the same
enable, and synthesis drives the three basis wrappers from the same nets. For
each memory, every net that these pins of its wrapper share gets its own AND
gate with the memory's mask, which splits the nets of B3, B5 and B7. A mask on
``A_MEN`` alone would leave the read register loading. Each mask gets a
buffer beside the mask logic, since it crosses the memory strip to its
gates. The new cells are placed on free sites beside their loads, no placed
cell moves, only the changed nets are routed, and the fill is restored.
Repair sizes and buffers only the new cells, because a resized start cell can be moved by detailed
placement and would fail the ``placement`` keep.

What stays the same
~~~~~~~~~~~~~~~~~~~

Sign-off's frozen check keeps the ports, pins, pin order, outline, placement
and clock tree of eco1's final DEF. The scan chains are unchanged, since no
register is added. LAG, SINGULAR, BUILD_CYCLES and the coefficients are
unchanged, because a mask drops only reads that no lane of the pass uses. A
reset or ``scan_en`` in the middle of a pass needs nothing new, since the
masks follow the sequencer's state and ``scan_en`` already holds every
access off.

Some registers do change. In a pass that does not read a memory, that
memory's read register holds its last word, and the window entries of its
order shift that word in place of the samples. Those registers therefore
differ from eco1's, but no lane selects them in that pass. Equivalence is
proved against the patched RTL and its synthesis for that reason, and not
against eco1.

Verification
~~~~~~~~~~~~

The testbench passes unchanged on the patched RTL, on its synthesis netlist
and on the ECO's netlist, and at two lanes on the patched RTL. Because the
masks change no result, a read that the patch drops by mistake is caught by
the bench's comparison with the model, while a read that it leaves on shows
only as power. The read-enable check covers the second case. In every cycle
of a workload simulation it compares each memory's enable with the released
enable ANDed with the term's mask, and per pass it requires the released
count for a memory that the term reads (512 - LAG for B1 to B7, 509 - LAG
for TX) and no read for one that it does not. It runs on the patched RTL in
``make test`` and on the ECO's netlist in ``make signoff``, and it must fail
on the released RTL. Equivalence is checked between the ECO's netlist and
the patched synthesis netlist and between the ECO's netlist and the patched
RTL. Sign-off's power check gives the figure for the goal, and the run record
gives the split before and after.

Power recovery on the two-lane macro and the grade
--------------------------------------------------

The same patch goes on two more released layouts as functional ECOs:
``wheatear_dpd_2lane_eco2`` on the routed database of
``wheatear_dpd_2lane_eco1`` (35.37 mW at the workload, goal at most
28.0 mW), and ``wheatear_dpd_125mhz_eco2`` on that of ``wheatear_dpd_125mhz``
(33.55 mW, goal at most 22.0 mW). Both tops wrap ``wheatear_dpd`` as
``u_core``, so ``eco/eco2.patch`` applies unchanged, and the patched RTL's
masks already take every lane of a pass. Ports, pin timing, clock trees,
placement, cycle counts and results stay those of each base.

Reads at two lanes
~~~~~~~~~~~~~~~~~~

At two lanes pass p issues terms 2p and 2p + 1, and since 136 is even no
pass mixes a matrix term with a cross term. A memory's mask in a pass is the
union of both terms' reads. ``python3 scripts/build_mask.py passes --lanes 1
2`` counts the passes from the term selects:

.. list-table::
   :header-rows: 1

   * - Memory
     - Passes enabled, one lane (of 152)
     - Passes enabled, two lanes (of 76)
   * - TX
     - 16
     - 8
   * - B1
     - 62
     - 31
   * - B3
     - 62
     - 33
   * - B5
     - 62
     - 35
   * - B7
     - 62
     - 37

Alignment and basis generation are unchanged. Over the three updates of the
workload the read-enable check counts 136,980 TX reads in eco1 and 36,408
with the masks (0.266 of eco1's), 138,480 and 71,520 for B1 (0.516), and
113,088 for each of B3, B5 and B7 against 49,104, 52,080 and 55,056 (0.434,
0.461 and 0.487).

Expected power
~~~~~~~~~~~~~~

The one-lane ECO showed that sign-off weights a memory's read energy by the
square of its read duty (18.16 mW measured, against 19.4 mW estimated that
way and 22.4 mW in proportion to the reads). Applied to the derivative's
eco1 split (memories TX to B7 10.30 mW, their read registers 1.17 mW), the
square of the ratios above takes the five memories to 1.97 mW, and the read
registers fall in proportion to 0.50 mW. That gives about 26.4 mW before
the register file's saving, which at two lanes is smaller than at one lane
because fewer order slots of a pass are skipped, so about 25.5 to 26 mW. In
proportion to the reads the memories fall only to 4.40 mW and the block to
about 28 to 29 mW. The goal of 28.0 mW therefore rests on sign-off's own
model, the square of the duty.

The grade runs eco2's RTL and workload at 125 MHz. Eco2's groups scaled by
125/115, with the ring clock's part unscaled, give 19.73 mW, and the grade's
own clock tree and logic add about 0.07 and 0.10 mW, so about 19.9 mW
against the goal of 22.0 mW. The run record gives each base's split from its
released sign-off report and the split after the ECO.

Layout
~~~~~~

One script (``flow/eco2.tcl``) makes all three eco2 layouts. It finds the
registers, memories and pins under the design's instance prefix, and its
base is eco1 or, for the grade, the flow's final layout. The mask module is
synthesized at the design's lane count and clock period (8.695 ns for the
derivative, 8.000 ns for the grade). Before it is inserted, ``make
eco2-mask-check`` evaluates its gates for every build pass and requires
each mask to be on in exactly the passes of the table above, and every mask
on outside the build. A mask synthesized at the other lane count must fail
the same check. At two lanes the one-lane mask leaves a memory off in 12 of
the 76 passes (B3 in two, B5 in four and B7 in six), for example pass 9,
whose second term ``R[1][4]`` reads B3. An input register that synthesis
removed as a constant (it can happen to ``base[0]`` at two lanes, since the
first term of a pass is even) is tied low.

The new paths must keep above the base's released worst setup slack at the
slow corner (+0.375 ns for the derivative, +0.476 ns for the grade, +0.697
ns for the one-lane macro) by the flow's own extraction, or above the worst
that the extraction reads on the base, whichever is higher. The block's
worst setup slack at the slow corner must also stay within 0.02 ns of its
base's, because the derivative's worst path, in lane 1's multiplier, carries
half of its load in coupling. In the derivative the multiplier lies between
the base-term registers and the place where the mask logic would balance its
inputs and loads, and a first ECO placed there ran the base registers' wires
across it and cost that path 0.035 ns. The derivative's settings therefore
start the mask logic in the free row under TX, east of the multiplier, and
the strip memories' mask buffers at the strip's east end, so that the mask
wires reach the gates along the strip below the multiplier.

Pins and checks
~~~~~~~~~~~~~~~

Each ECO's chip view must match its base's at every pin within 0.05 ns, and
the mean clock arrivals within 0.02 ns. The grade's figures were already
compared with 1.0 eco1's, and 26 of them were more than 0.05 ns worse and
listed for the chip to re-time. For the grade's ECO no figure outside those
26 may become more than 0.05 ns worse than eco1's, and the list of worse
figures is generated again from the ECO's chip view, since several figures
lie within a few picoseconds of the bound.

The testbench passes unchanged on each patched RTL, patched synthesis netlist
and ECO netlist. The read-enable check runs at the design's lane count
under its instance prefix, on the patched RTL and on the ECO's netlist,
against the same design's released RTL, which is also its negative.
Equivalence is proved against the patched RTL and the patched synthesis
netlist, and the base's netlist must differ from the patched RTL at the
memory enable pins.

Spare cells and a metal-only change
-----------------------------------

The chip takes ``wheatear_dpd_eco2``. Once its base layers are made, a change
to the block can only be made in metal, and eco2 has no spare cells. Revision
``wheatear_dpd_eco3`` adds groups of unconnected cells to eco2's routed
database, and the chip takes it in eco2's place. Revision
``wheatear_dpd_eco4`` then makes the first metal-only change on it, STATUS
bit 4 (LAG_LIMIT, see the interface specification). Both keep eco2's targets
and its goal on power at the workload (at most 24.0 mW).

Spare groups
~~~~~~~~~~~~

A group holds the cells that most small fixes need:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - two-input logic
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - decodes
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR terms
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - selects, compares
   * - ``sg13g2_buf_4``
     - 1
     - a drive or a delay
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - state, as the design's own scan flop
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1
     - input ties

That is 13 logic cells and two flops. By the kit's LEF the logic cells take
141.5 um2, the flops 127.0 um2 and the six ties 43.5 um2, so a group takes
312.1 um2, or 82.6 um of a 3.78 um row. The 13 logic cells have 28 inputs
and the flops six more (D, SCD and SCE), and the flops' clocks are tied low
too (see below), so 36 inputs go to the five TIELO cells at no more than 8
each, the kit's fanout limit that sign-off holds on every net. The flops'
two resets go to the TIEHI. Every output is left open. Cells are named
``spare_<group>_<cell>_<index>`` (``spare_g41_nor2_2_1``), their ties
``spare_<group>_tie_lo_<k>`` and ``spare_<group>_tie_hi``, so scripts and
checks find them by name.

Count and places
~~~~~~~~~~~~~~~~

The standard-cell rows of the L cover 1,289,594 um2. Less the placement
blockages beside the macros, 1,245,403 um2 is free for cells, and one group
per 31,000 um2 or so gives 40 groups. With the four below, the 44 groups
hold 572 logic cells and 88 flops.
They lie on a square grid over the rows. A grid point that falls on a macro
or a blockage moves to the nearest free row within half a pitch, or is
dropped. The L and the memory strips lose so many points at their edges
that 40 points need a pitch of 196 um (``scripts/spare_grid.py`` tries from
180 um in 1 um steps and takes the first pitch that gives 40). Four more
groups lie 40 um either side of the ring node's cells and of the sequencer's
state register, where the control logic that host-visible changes touch
lies. Each group starts from its point in two lines of cells and the
legalizer moves it onto the nearest free sites, with every placed cell
locked, so no cell of eco2 moves. Fill is removed where the groups go and
put back after (the layout has no decap cells). The run record gives every
group's place, and the integration notes list them for the chip.

The 44 groups take 13,731 um2. With the macros (491,781 um2) the design area
is 1,020,763 um2 before and 1,034,494 um2 after, 56.6% and 57.3% of the
1,804,276 um2 core, or 42.5% and 43.6% of the free rows.

Every standard cell must lie within 250 um (Manhattan) of some group's
inverter, NAND2 and flop, so that a fix can reach a spare without a long
wire. At a 196 um pitch a cell midway between four points is 196 um from
each.

Spare flops
~~~~~~~~~~~

A spare flop is the design's scan flop with D, SCD and SCE tied low and its
reset tied high. Before the grid was placed, a trial with one group and the
flop clocks tied low was signed off for timing and logic, to see whether a
register with a tied clock fails ``constrained``. It passed (see the run
record), so the spare flops keep their clocks tied. A later change that uses
a spare flop connects its clock to the nearest leaf of its clock's tree that
is not behind a clock gate, choosing for n flops a leaf that drives at most
8 - n pins and counting again after each connection. The four groups beside
the ring node and the sequencer are meant for ``ring_clk`` logic, the rest
for ``clk``.

The spare flops are on no scan chain, so the chains keep 528 to 529 and 90
flops, and neither the ``scan_en`` tree nor any chain's nets change in the
chip's revision. Stitching all 88 spares in now would put 88 more loads on
the released ``scan_en`` tree and reroute the chains for flops that may never
be used. The chain trace and the floorplan check learn the spare flops by
name: an unused spare flop may be off the chains only while its data, scan
and reset pins are tied and its output is open, and a used one must be on a
chain, stitched by metal (SCE to a ``scan_en`` net with room, SCD and Q into
its chain beside a neighbour), or listed as not scanned.

LAG_LIMIT
~~~~~~~~~

STATUS bit 4 reads 1 exactly when DONE reads 1, SINGULAR reads 0 and the LAG
copy is 0 or 31, the first or the last lag of the search window, where the
true lag may lie outside it. The host reads STATUS after every update for
DONE and SINGULAR, so the bit saves it the LAG read and lets its delay-line
step follow in the same frame. DONE qualifies it because the LAG copy is 0
after ``ring_rst_n`` and keeps the last update's value after an accepted
START. SINGULAR qualifies it because captures with no signal (all zero)
leave every lag metric at 0, so the search keeps lag 0 and the solve is
singular. None of these has found a lag at the window's edge, and the
all-zero case reads STATUS 0x06 on eco4 as on every other revision.

In the netlist the change takes ten spare cells from the two groups beside
the ring node: a NOR3 and a NOR2 on the five LAG copy bits (all zero), a
NAND3, a NAND2 and a NOR2 (all one), an AOI21 that combines the two into the
inverse of "at an edge", an inverter on DONE and a NOR3 with SINGULAR for
LAG_LIMIT itself, and an inverter and an AOI21 that AND LAG_LIMIT with the
existing STATUS address decode into bit 4's read value. The read mux takes
bit 4's value inverted from the AND-OR-invert cell that also takes LAG bit 4,
so the new term is ANDed into that cell's output net ahead of the response
select. The ECO script finds the decode as the one net that the read mux
ANDs with DONE, SINGULAR and START_IGNORED alike, and the cell as the one
inverting AND-OR cell that reads LAG bit 4. Every new path lies in
``ring_clk`` at 40 ns and ends at the response register.

Frozen rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Start
     - Kept
   * - ``wheatear_dpd_eco3``
     - eco2's final DEF
     - ports, pins, pin order, outline, placement, clock tree (the spare
       cells excepted)
   * - ``wheatear_dpd_eco4``
     - eco3's final DEF
     - ports, pins, pin order, outline, base layers, clock tree, and the
       TopVia1 and TopMetal1 wiring net by net

Sign-off's clock tree list holds every cell with a clock pin, so the spare
flops show as added there although their clocks are tied, and eco3 excepts
the ``spare_*`` cells alone. eco4 starts from eco3, so it has no exception.
Its layer list names what the change must not touch: the supply straps and
their vias on TopVia1 and TopMetal1 (the DEF has no TopMetal2 wiring). The
signal metals and their vias are left out, because every net that the change
reconnects is routed again on them. Sign-off must count no cell added,
removed, moved or resized, and as many nets rerouted as the run record lists
as changed. The project also compares eco4's GDS with eco3's layer by layer
over the whole die, where only Metal1 to Metal5 and Via1 to Via4 may differ.
Nothing may be added to eco4, fill included, so antenna repair can only
change layers in the route, never add a diode, and a hold or slew fix can
only use a spare buffer.

The chip closed its paths to eco1's pin timing, so the chip views of eco3
and eco4 are each compared with eco1's, not with their bases': every pin
figure within 0.05 ns and each clock's mean arrival within 0.02 ns, with any
figure beyond that listed for the chip to re-time. The clock comparison
matches the sinks by name over eco1's sinks and reports the spare sinks
apart, so that a spare flop hung on a leaf later does not hide a moved sink.
