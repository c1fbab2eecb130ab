Pin-load ECO (release 1.2)
==========================

Both released macros presented long internal wires at some input pins. The
ECO puts a buffer beside each input pin whose load is over the bound of the
specification's "Pin loads" (0.015 pF for a data input, 0.025 pF for
``clk`` and ``ring_clk``), on each released final database, and signs off
the result as revision ``eco1`` of each macro: ``wheatear_dpd_eco1`` and
``wheatear_dpd_2lane_eco1``.

Runs
----

- ``eco1-1`` and ``d2-eco1-1``: ``make pin-eco`` and ``make pin-eco
  DESIGN=wheatear_dpd_2lane`` at commit ``9b18382``, on the released final
  databases rebuilt to their MD5s (``1dbf459aadbc180d575b48cd4e849ff0`` and
  ``a1af39bdfb5dc9badbaa3f777aff5541``). Each took about 10 s, most of it
  detailed routing. The ECO DEFs have MD5 ``f4878343fce2dcff60aacba2d96bd603``
  (one lane) and ``3aba9e46eb0cfef9fe998e2333367cee`` (two lanes), the same
  in a second run of each.
- ``eco1-chip-view-1`` and ``d2-eco1-chip-view-1``: ``make chip-view
  ECO=eco1`` for each design, with ``chip-view-3`` and ``d2-chip-view-3``
  on the released databases for the before columns.
- ``eco1-port-slacks-1`` and ``d2-eco1-port-slacks-1``: ``make
  port-slacks`` with and without ``ECO=eco1`` for each design, at commit
  ``7c5f234``.
- ``eco1-signoff-try-1``: ``signoff run signoff/wheatear_dpd_eco1.toml`` on
  ``eco1-1`` (18 min). Every check passed but ``record``, which has no row
  for a configuration before its first ``--record`` run.
- ``signoff-8`` and ``d2-signoff-6``: ``make signoff SIGNOFF_FLAGS=--record``
  for each design, which rebuild, check the released DEFs, sign off the
  released and the ECO layout, and run the own checks on both. Their
  results are below.

Cause of each overloaded pin
----------------------------

Read in the released databases (``flow/pin_eco.tcl`` writes what each pin
drove, ``BUILD/eco1/reports/causes.txt``):

- Data pins (``wheatear_dpd``: ``fb_tdata[0]``, ``[3]`` to ``[29]``,
  ``scan_in[0]``; ``wheatear_dpd_2lane``: ``tx_tdata[3]``, ``[6]``,
  ``[11]`` to ``[15]``, ``scan_in[3]``). Each pin drove one hold buffer or
  delay cell (``sg13g2_buf_1`` or ``_2``, ``sg13g2_dlygate4sd1_1``) beside
  its capture register, through a wire of 0.02 to 0.09 pF: 205 to 365 um
  from a south-edge feedback pin, 335 um from ``scan_in[0]`` on the west
  edge, and 425 to 545 um from the derivative's notch and west-edge pins. Hold
  repair places its cells at the register whose hold it mends. The flow's
  port buffers come after it: the global-route stage gives an input a
  ``sg13g2_buf_4`` at its pin only if one of its loads is not a buffer, and
  these pins drove nothing but a hold buffer, so they got none. In the
  derivative the routed stage's hold repair also put delay cells between the
  pin and such a hold buffer (``hold11765`` on ``tx_tdata[12]``). The other
  pins of the same buses have their port buffer and present 0.006 pF.
- ``ring_rst_n`` (derivative): the pin drove ``rebuffer319``, an
  ``sg13g2_buf_8`` that the placement's design repair put 146 um south on
  the long reset net; the same rule took it for a port buffer.
- ``clk`` (``wheatear_dpd``) and ``ring_clk`` (derivative): the pin drove
  the tree's root buffer (``clkbuf_0_clk`` at 1,027 um, ``clkbuf_0_ring_clk``
  at 739 um), which the tree builder places at the middle of the sinks. The
  derivative's settings put a root buffer beside the ``clk`` pin after the
  tree (``clk_root_buffer``), but not beside ``ring_clk``, and 1.0 has none.

The fix
-------

``flow/pin_eco.tcl`` reads each released final database, extracts it as the
layout reports do, and finds by query every input port whose net's total
capacitance at either corner is over its bound: 30 in ``wheatear_dpd``, 10
in the derivative, exactly the pins above. For each it takes the smallest
buffer whose drive resistance times the load that it takes over is at most
0.1 ns and whose input is at most two thirds of the bound, finds the nearest
run of filler cells to the pin that is wide enough, takes out the fillers
under it, and inserts the buffer there, driving every load of the pin but
its antenna diode. The clock tree's cells and nets are held against change,
so the hold is lifted for the insertion and put back on them and on the new
buffer and net. The start cells are locked while the placement is
legalized, which moved none of the buffers. The port nets and the new nets
lose their wires and are routed again incrementally, the result is extracted
and checked, and the gaps are refilled. Nothing was broken, so the repair
step changed nothing.

.. list-table::
   :header-rows: 1

   * - Macro
     - Buffers
     - Fillers taken out, added
     - Nets routed again (ECO, sign-off's count)
   * - ``wheatear_dpd``
     - ``clk``: ``sg13g2_buf_8`` 23 um from the pin; 17 ``sg13g2_buf_4``
       and 12 ``sg13g2_buf_2`` 7 to 10 um from their pins
     - 100, 59
     - 60, 63
   * - ``wheatear_dpd_2lane``
     - ``ring_clk``: ``sg13g2_buf_8`` 27 um from the pin; six
       ``sg13g2_buf_8``, two ``sg13g2_buf_4`` and one ``sg13g2_buf_2`` 8 to
       14 um from their pins
     - 21, 23
     - 20, 22

Before and after, each pin group
--------------------------------

Loads are the chip view's largest pin capacitance in the group (slow, fast,
pF). Slacks are the worst of the group's paths in func mode (setup slow,
hold slow, setup fast, hold fast, ns), from ``make port-slacks``. A clock
pin's slack is that of the whole block, below.

.. list-table:: ``wheatear_dpd``
   :header-rows: 1

   * - Group
     - Load before
     - Load after
     - Slack before
     - Slack after
   * - ``clk``
     - 0.1247, 0.1040
     - 0.0126, 0.0130
     - see below
     - see below
   * - ``fb_tdata``, ``fb_tvalid``
     - 0.0493, 0.0397
     - 0.0060, 0.0062
     - 1.500, 0.410, 3.093, 0.141
     - 1.490, 0.412, 3.088, 0.143
   * - ``scan_in[6:0]``
     - 0.0362, 0.0294
     - 0.0069, 0.0068
     - 3.451, 0.431, 4.104, 0.146
     - 3.441, 0.432, 4.099, 0.151
   * - ``tx_tdata``, ``tx_tvalid`` (no buffer)
     - 0.0061, 0.0062
     - 0.0061, 0.0062
     - 2.481, 0.451, 3.957, 0.155
     - 2.471, 0.441, 3.953, 0.151

.. list-table:: ``wheatear_dpd_2lane``
   :header-rows: 1

   * - Group
     - Load before
     - Load after
     - Slack before
     - Slack after
   * - ``ring_clk``
     - 0.1080, 0.0909
     - 0.0134, 0.0137
     - see below
     - see below
   * - ``tx_tdata``, ``tx_tvalid``
     - 0.0880, 0.0702
     - 0.0118, 0.0124
     - 1.945, 0.471, 3.766, 0.151
     - 1.945, 0.457, 3.766, 0.154
   * - ``scan_in[6:0]``
     - 0.0489, 0.0395
     - 0.0087, 0.0083
     - 3.233, 0.456, 4.006, 0.151
     - 3.233, 0.456, 4.006, 0.151
   * - ``ring_rst_n``
     - 0.0254, 0.0230
     - 0.0071, 0.0066
     - 1.024, -, 2.781, - (no hold check)
     - 0.921, -, 2.737, -
   * - ``ring_in_data``, ``ring_in_valid`` (no buffer, on ``ring_clk``)
     - 0.0108, 0.0099
     - 0.0108, 0.0099
     - 18.187, 0.386, 20.449, 0.116
     - 18.177, 0.377, 20.445, 0.112

Every other group is unchanged within 0.01 ns; the largest data load left
is ``test_mode`` of the derivative, 0.0146 pF at both corners, which had no
buffer to take and is under its bound. The port budgets count from the mean
clock arrival, so the later tree of ``clk`` (one lane) and ``ring_clk``
(two lanes) moves them with it, and the slacks of the other pins of those
clocks change by 0.01 ns or less.

Outputs. No output changed. The drivers farthest from their pins are scan
outputs, each an ``sg13g2_buf_1``: in ``wheatear_dpd`` ``scan_out[4]`` at
263 um (0.033 pF on the net with the constraints' 0.010 pF load) and
``scan_out[5]`` at 47 um; in the derivative ``scan_out[3]`` at 160 um
(0.027 pF) and ``scan_out[7]`` at 130 um (0.024 pF). Every other output's
driver is within 30 um of its pin. A far output driver loads only the
block's own cell, which sign-off times and holds within its slew limit; the
chip's driver sizing, the reason for the input ECO, does not arise, so they
are listed and not changed.

Before and after, each macro
----------------------------

Sign-off's figures, from ``signoff-8`` (both one-lane layouts, at commit
``f5722f4``) and ``d2-signoff-6`` (both two-lane layouts, at ``f7fb691``,
whose design files are those of ``f5722f4``). The mean arrival is sign-off's,
with the constraints' driving cell on the clock port; the port register skew
is sign-off's farthest arrival of a port register from that mean, worst
over the modes and corners (in shift mode every register counts).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wheatear_dpd``, base
     - ``wheatear_dpd_eco1``
     - ``wheatear_dpd_2lane``, base
     - ``wheatear_dpd_2lane_eco1``
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed, ``frozen`` included
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed, ``frozen`` included
   * - Setup slack, func, slow / fast (ns)
     - +0.697 / +3.112
     - +0.697 / +3.106
     - +0.375 / +2.984
     - +0.375 / +2.984
   * - Hold slack, func, slow / fast (ns)
     - +0.365 / +0.109
     - +0.365 / +0.109
     - +0.387 / +0.121
     - +0.383 / +0.121
   * - Setup slack, shift, slow (ns)
     - +7.547
     - +7.547
     - +6.676
     - +6.676
   * - ``clk`` mean arrival, slow / fast (ns)
     - 1.386 / 0.604
     - 1.492 / 0.655
     - 1.451 / 0.636
     - 1.451 / 0.636
   * - ``ring_clk`` mean arrival, slow / fast (ns)
     - 0.716 / 0.293
     - 0.716 / 0.293
     - 0.726 / 0.308
     - 0.834 / 0.362
   * - Clock skew; port registers' farthest arrival from the mean, worst
       over the modes and corners (ns)
     - 0.327, 0.191
     - 0.327, 0.191
     - 0.221, 0.113
     - 0.221, 0.113
   * - Power at the workload, typical (mW)
     - 30.640
     - 30.687
     - 35.357
     - 35.374
   * - Static drop, worst rail
     - 0.074%
     - 0.074%
     - 0.066%
     - 0.066%
   * - Cell area (um2), placed cells
     - 527,709, 34,107
     - 528,088, 34,137
     - 644,288, 41,980
     - 644,491, 41,990
   * - Cells added, moved, removed, resized; nets rerouted (``frozen``)
     - -
     - 30, 0, 0, 0; 63
     - -
     - 10, 0, 0, 0; 22
   * - DRC, LVS, routing, antenna
     - pass (0 DRC markers)
     - pass (0 DRC markers)
     - pass (0 DRC markers)
     - pass (0 DRC markers)
   * - Die area (um2)
     - 2,590,812
     - 2,590,812
     - 2,773,386
     - 2,773,386, goal met

The ECO's own report of the port registers (``BUILD/eco1/reports/
port_clocks_*.txt``, rising edge from the clock port, extracted as the
layout reports do) gives the same picture: the whole tree of the clock whose
pin got a buffer moves by the buffer's delay, and its spread at the port
registers grows by 10 ps.

.. list-table::
   :header-rows: 1

   * - Macro, clock
     - Port registers
     - Arrival before, slow (min, mean, max, spread)
     - After
     - Arrival before, fast
     - After
   * - ``wheatear_dpd``, ``clk``
     - 138
     - 1.204, 1.347, 1.520, 0.316
     - 1.298, 1.446, 1.623, 0.326
     - 0.492, 0.553, 0.630, 0.138
     - 0.533, 0.596, 0.675, 0.142
   * - ``wheatear_dpd_2lane``, ``ring_clk``
     - 29
     - 0.637, 0.704, 0.760, 0.123
     - 0.732, 0.805, 0.865, 0.133
     - 0.263, 0.283, 0.308, 0.045
     - 0.304, 0.327, 0.354, 0.050

The other clock of each macro is unchanged. Every own check passed on all
four layouts in the same runs: scan shift through all eight chains, the
four-state check, the DFT negatives, the equivalence of the hand-off
netlist with its changed-gate negative, the layout figures, the floorplan
and scan targets, the pin order, the pin timing tables and, on the ECO
layouts, the pin-load check with its negative.

What failed on the way
----------------------

- The first runs of the script stopped on three faults of its own: a pin
  object passed where a Liberty pin was needed (STA-0100), the clock tree's
  root held against change (RSZ-3017, so ``insert_buffer`` refused to move
  ``clkbuf_0_clk/A``), and a filler taken out for one pin still listed for
  the next. Each was mended in the script before ``eco1-1``.
- The first sizing rule, a stage effort against the buffer's input
  capacitance, chose ``sg13g2_buf_8`` for 0.04 pF data loads: the kit's
  ``sg13g2_buf_2`` has hardly more input than ``sg13g2_buf_1``, so input
  capacitance does not follow drive. The rule now uses drive resistance.
- The make include of the ECO was first named so that it was read before
  the layout's own include, whose variables it uses; its stamp then missed
  the shared scripts, and it ran on a database that was out of date. It was
  renamed so that it is read after.
- The frozen check's ``clock_tree`` item failed on ``clkbuf_0_clk`` in a
  first ``--only frozen`` run, since the old root is now driven by the new
  buffer; the old roots are listed under ``except`` with that reason. Filler
  cells are not counted as cells by that check, so no filler is listed.
- ``eco1-signoff-try-1`` failed ``record`` only, as above.

What the layout scripts must change
-----------------------------------

The frozen scripts are not changed now. A later layout that needs no such
ECO should:

1. Buffer the input ports before the first hold repair (at placement, after
   the design repair), with the buffer beside the pin and held against
   change, so that hold cells go after it. The global-route rule that takes
   any buffer among a pin's loads as its port buffer must instead require
   one buffer within a few microns of the pin as the pin's only load besides
   its diode.
2. Put a root buffer beside every clock pin once the tree is built, as the
   derivative's settings do for ``clk``, for ``ring_clk`` too and in 1.0.
3. Report every input's load at global route and after the final stage
   against the bounds of the specification, and stop the flow on a miss, as
   the global-route stage already stops on timing.
