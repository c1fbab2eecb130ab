Wheatear-DPD interface
======================

This document gives everything that is seen at the ports and registers of
``wheatear_dpd``, fully enough to verify the block from. Number formats, the
update sequence and the arithmetic are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 to 25 MHz (40 to 100 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``tx_tdata``
     - in
     - 32
     - ``clk``
     - transmit capture sample, Q in 31:16, I in 15:0
   * - ``tx_tvalid``
     - in
     - 1
     - ``clk``
     - transmit capture valid
   * - ``tx_tready``
     - out
     - 1
     - ``clk``
     - transmit capture ready
   * - ``fb_tdata``
     - in
     - 32
     - ``clk``
     - feedback capture sample, Q in 31:16, I in 15:0
   * - ``fb_tvalid``
     - in
     - 1
     - ``clk``
     - feedback capture valid
   * - ``fb_tready``
     - out
     - 1
     - ``clk``
     - feedback capture ready
   * - ``coef_tdata``
     - out
     - 32
     - ``clk``
     - coefficient, Q2.14, imaginary part in 31:16, real part in 15:0
   * - ``coef_tvalid``
     - out
     - 1
     - ``clk``
     - coefficient valid
   * - ``coef_tlast``
     - out
     - 1
     - ``clk``
     - last (16th) beat of a packet
   * - ``coef_tready``
     - in
     - 1
     - ``clk``
     - coefficient ready
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid in
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte out
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid out
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs, low until the chains are stitched

Every output is driven by a register. While its domain is in reset, every
``tready`` and ``tvalid`` output and ``ring_out_valid`` is low. Because both
resets are synchronized on assertion too, the outputs are defined from
power-up only once each reset has been held for its minimum length (4 cycles
of its clock). Before that they may take any value.

Capture ports
-------------

Both capture ports are AXI4-Stream slaves. ``tx_tready`` and ``fb_tready``
rise together on the cycle after an update starts, and each port then takes
exactly 512 beats. A beat is taken on a rising edge of ``clk`` with ``tvalid``
and ``tready`` both high, and beat ``n`` becomes sample ``n``. After its
512th beat a port's ``tready`` is low in the next cycle and stays low until the
next update. The two ports are independent: either may finish first, and
alignment starts when both have finished. Outside the capture phase both
``tready`` outputs are low, and ``tvalid`` and ``tdata`` are ignored.

The feedback capture must not be too small: the 16-bit basis rounds orders 5
and 7 to zero for small samples, and the solve then becomes singular. Expect
singular solves below -14 dBFS rms feedback. In the reference model, with
200 Gaussian feedback captures a level (rms magnitude against a full scale of
32,768 on I and on Q, white or band-limited), none was singular from -14 to
-3 dBFS, 8 to 9% were at -15 dBFS, about half at -16 dBFS, 84 to 98% from
-17 to -22 dBFS, and all from -23.5 dBFS down (run ``singular-level-1``,
commit ``1e620b9``).

Coefficient port
----------------

After a solve that is not singular, the block sends one packet of 16 beats,
coefficient 0 first, with ``coef_tlast`` high on beat 15 only. ``coef_tvalid``,
``coef_tdata`` and ``coef_tlast`` hold their values from the cycle in which
``coef_tvalid`` rises until the beat is taken (``coef_tvalid`` and
``coef_tready`` high on a rising edge), whatever ``coef_tready`` does in
between. Each beat is sent exactly once. ``coef_tready`` may change in any
cycle, including single-cycle gaps, and a stall of any length only delays the
packet. A singular solve sends no packet.

Beats that wait in the block leave back to back. While ``coef_tready`` is
low, the block goes on taking coefficients from the solver until three beats
wait at the port: the one on ``coef_tdata`` and two behind it (fewer at the
end of a packet). From the edge on which ``coef_tready`` is high again,
``coef_tvalid`` stays high, and one waiting beat is taken on every edge with
``coef_tready`` high, until all that waited have left. So a receiver that
stalls for 12 ``clk`` cycles or more and then takes beats in every cycle
receives the next three beats on three consecutive edges.

A ``rst_n`` during the packet drops ``coef_tvalid`` at the clock edge on
which the synchronized reset asserts (the second or third edge after
``rst_n`` falls), so the receiver gets fewer than 16 beats and no
``coef_tlast``. The receiver must discard such a packet. The next update
sends a whole packet.

Register ring
-------------

The node forwards every byte from ``ring_in`` to ``ring_out`` two
``ring_clk`` cycles later, data and valid alike. It answers a frame of the
specification's form whose byte 0 equals ``NODE_ID`` (5) by replacing byte 3
with its response: a read returns the register's value, a write returns byte 2.
A read returns the register's value in its frame's closing idle cycle. A
write takes effect in the cycle after its frame's closing idle cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - 0x00
     - ID
     - read
     - 0xD5
   * - 0x01
     - CONTROL
     - write
     - bit 0 START; CONTROL reads 0
   * - 0x02
     - STATUS
     - read
     - bit 0 BUSY, bit 1 DONE, bit 2 SINGULAR, bit 3 START_IGNORED,
       bit 4 LAG_LIMIT (``eco4``)
   * - 0x03
     - LAG
     - read
     - bits 4:0 the lag found by the last update
   * - 0x04
     - LANES
     - read
     - the number of lanes
   * - 0x05
     - BUILD_CYCLES0
     - read
     - BUILD_CYCLES bits 7:0
   * - 0x06
     - BUILD_CYCLES1
     - read
     - BUILD_CYCLES bits 15:8
   * - 0x07
     - BUILD_CYCLES2
     - read
     - BUILD_CYCLES bits 23:16

Other addresses read 0 and ignore writes. Writes to read-only registers are
ignored, and their response is still byte 2.

STATUS bits:

- BUSY is 1 from an accepted START until the update has ended and its results
  have been copied, and also whenever the ``clk`` domain is in reset or busy,
  as the ring side sees it through the READY synchronizer. It is 1 for two
  ``ring_clk`` cycles after ``ring_rst_n`` ends.
- DONE is set when an update completes (the copy of the results is taken on
  it) and cleared by an accepted START and by ``ring_rst_n``. After
  ``ring_rst_n`` a DONE still high in the ``clk`` domain is copied again.
- SINGULAR, LAG and BUILD_CYCLES read the copy taken with DONE. They are 0
  after ``ring_rst_n`` until the next copy.
- START_IGNORED is set by a START write that is not accepted, and cleared by
  an accepted START and by ``ring_rst_n``.
- LAG_LIMIT (bit 4, revision ``eco4`` only) is 1 exactly when DONE is 1,
  SINGULAR is 0 and the LAG copy is 0 or 31, the first or last lag of the
  search window, where the true lag may lie outside it. It is combinational
  from those three, so it is valid in the first ``ring_clk`` cycle in which
  DONE reads 1 and reads 0 after ``ring_rst_n`` (the copy is then 0 but DONE
  is 0), after an accepted START (the copy keeps the last lag, but DONE is
  cleared), and after a singular solve, including one on all-zero captures,
  whose lag metrics are all 0 so that the search keeps lag 0. ``rst_n`` alone
  leaves it as it was until an update completes or START is accepted. In
  every other revision bit 4 reads 0, and bits 7:5 read 0 in all of them.

The all-zero capture case therefore reads STATUS 0x06 after DONE on every
revision. A host that uses LAG_LIMIT reads it with DONE in the STATUS read
that follows every update, and needs no LAG read to see that the search
reached an end of its window.

A START write (bit 0 of CONTROL set) is accepted when the ring side sees
READY and no START handshake is under way, which is exactly when BUSY is 0.
Otherwise it is ignored and sets START_IGNORED. A write to CONTROL with bit 0
clear does nothing.

Where requests meet
-------------------

- A START write and a status update in the same ``ring_clk`` cycle: the
  write is judged on BUSY as it was before that cycle, and the copy of the
  results is taken in the same cycle. An accepted START clears DONE even when
  the copy's DONE arrives in that cycle.
- A START against READY: a START seen by the ring side while the ``clk``
  domain is leaving reset is either accepted before READY falls or ignored.
  An accepted START whose request reaches a ``clk`` domain that is in reset,
  or has not seen the request low since its reset, starts no update. BUSY
  then falls without DONE, which the host reads as a lost start. No update
  ever starts without a START, and a request never starts two updates.
- A stalled capture source or coefficient receiver holds BUSY until it moves
  or ``rst_n`` is asserted.
- Coefficient back-pressure: see Coefficient port.
- Both capture ports: beats on the two ports in the same cycle are both
  taken.

Update time
-----------

An update's time is counted at the ports, from the ``ring_clk`` edge that
samples the closing idle cycle of the START write's frame to the ``clk`` edge
that takes the last coefficient. With capture sources and coefficient
receiver that never stall, it is:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``clk`` cycles
     - Time
   * - ``wheatear_dpd``, one lane, and its revisions
     - 105,975
     - 921.45 us at 8.695 ns
   * - ``wheatear_dpd_2lane``, two lanes, and its revisions
     - 58,891
     - 512.06 us at 8.695 ns
   * - ``wheatear_dpd_125mhz``, one lane, and its revision
     - 105,975
     - 847.80 us at 8.000 ns

The START request crosses into ``clk`` through a synchronizer, which may add
one cycle to these counts. The capture ``tready`` outputs rise on the fifth
``clk`` edge after the reference edge (the sixth with that cycle). A capture source or coefficient
receiver that stalls makes the update longer. (Run ``update-cycles-1`` at
commit ``392c726``: three updates at each of seven ``ring_clk`` phases on
every macro's RTL.)

Resets
------

``rst_n`` alone stops any update at once: the capture ports drop ``tready``,
the coefficient port drops ``coef_tvalid``, and the engine returns to idle,
READY once the reset has ended. The SRAM contents, SINGULAR, LAG and
BUILD_CYCLES are kept. DONE in the ``clk`` domain is cleared, but the ring's
copy is not. A START handshake that meets a ``rst_n`` ends as described
above.

DONE rises in the ``clk`` domain on the 18th ``clk`` edge after the edge that
takes the last coefficient. A ``rst_n`` that is low at the 16th of those edges
ends the update without DONE, and the ring keeps its old copy. A ``rst_n``
asserted once DONE has been high for longer than a ``ring_clk`` period leaves
DONE set and the new copy taken. In between, either outcome can occur, and
the copy is always that of one update.

``ring_rst_n`` alone clears the ring node's registers, its copy of the
results and its side of the handshakes. An update that is running goes on,
and BUSY reads 1 until the update is over. The ring forwards nothing while in reset,
and decodes nothing after it until an idle cycle.

Each reset must last at least 4 cycles of its own clock. Each reset needs
only its own clock running. At power-up, ``rst_n`` must be asserted no later
than ``ring_rst_n`` is released. After that, either reset may come alone at
any time.

A reset ends on the second edge of its own clock that samples its pin high,
when the synchronized release reaches the domain. Accesses in the first
cycle after a reset ends are served: a beat offered on a capture port is
taken once an update runs, and a ring byte is forwarded. So ``ring_in`` is
neither forwarded nor decoded on the first two ``ring_clk`` edges after
``ring_rst_n`` rises, and the idle cycle that enables decoding must come on
the third edge or later.

Power recovery ECO
------------------

Revision eco2 of ``wheatear_dpd``, of ``wheatear_dpd_2lane`` (made on its
eco1) and of ``wheatear_dpd_125mhz`` changes nothing that is seen at the
ports or in the registers that the ring reads. Each keeps its base's ports and
register map, every cycle count is the same, and an update gives the same
LAG, SINGULAR, BUILD_CYCLES and coefficients. Only the power at the workload
changes.
