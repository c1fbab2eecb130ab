Update time and feedback level
==============================

Two runs give figures that the interface document states: the update time
at the ports and the feedback level below which the solve becomes singular.
Neither changes the design, the testbench or a layout.

Update time at the ports (``update-cycles-1``)
----------------------------------------------

The figures that stood in the documents had no common starting point. The
testbench counts from the ``ring_clk`` edge on which it drives the last byte
of the START frame, which is not seen at the ports. The interface document
now counts from the ``ring_clk`` edge that samples the frame's closing idle
cycle, the edge on which the ring node accepts the START, to the ``clk``
edge that takes the last coefficient.

``make update-cycles DESIGN=NAME`` (commit ``392c726``) runs the bench's
workload test (three updates, sources and receiver never stalling) at seeds
1 to 7, which set the phase of ``ring_clk`` against ``clk``, at the design's
``clk`` period, with a value dump of the bench's top level.
``scripts/update_cycles.py`` reads the ports from the dump. Every run ended
``BENCH PASS``, and every one of the 21 updates of each macro gave the same
count:

.. list-table::
   :header-rows: 1

   * - Macro (RTL)
     - ``clk`` period
     - Cycles from the START frame's closing idle cycle
     - From the capture ``tready`` edge
     - Time
   * - ``wheatear_dpd``, ``wheatear_dpd_eco2``, ``wheatear_dpd_eco4``
     - 8.695 ns
     - 105,975
     - 105,970
     - 921.45 us
   * - ``wheatear_dpd_2lane``, ``wheatear_dpd_2lane_eco2``
     - 8.695 ns
     - 58,891
     - 58,886
     - 512.06 us
   * - ``wheatear_dpd_125mhz``, ``wheatear_dpd_125mhz_eco2``
     - 8.000 ns
     - 105,975
     - 105,970
     - 847.80 us

The eco1 and eco3 revisions have the RTL of their bases (1.0 and eco2), so
the rows cover every released revision. The sign-off bench's
``update_cycles`` figures (105,984 at 8.695 ns and 105,985 at 8.000 ns) are
9 or 10 cycles longer: they start 80 ns earlier, at the drive of the frame's
last byte, and 80 ns hold 9 or 10 edges of ``clk`` at 8.695 ns by phase and
exactly 10 at 8.000 ns. In the simulator, which has no delays, the first
``clk`` edge after the request is set always catches it, so the count from
the closing idle cycle does not change with the phase. In the block the
request can meet a ``clk`` edge too closely to be caught on it, and the
count is then one cycle longer. The grade's goal ``update_time_us`` is
judged by sign-off on the bench's own count (847.88 us in
``g125-signoff-2``).

The script was seen to fail on bad inputs: a dump read in a scope without
the ports (``--scope tb_wheatear_pkg``), a dump cut before the first
update's last beat ("no whole update in the dump"), a dump cut in the
middle of a line, and a dump with an unknown time unit. Each ended with
``FAIL`` and exit 1. A first try that ran the ``eco2`` macros' targets side
by side rebuilt eco2's patched RTL copy in both at once and failed on the
copy; the two were run again one after the other.

Feedback level of a singular solve (``singular-level-1``)
---------------------------------------------------------

The basis of orders 5 and 7 is rounded to 16 bits, so small feedback samples
give zero basis values, and with too few non-zero values the factorization
meets a diagonal entry that is not a positive normal number. ``make
singular-level`` (commit ``1e620b9``) runs the reference model on 200
captures a level from -30 to -3 dBFS in steps of 0.5 dB. Each feedback
capture is 512 complex Gaussian samples with the given rms magnitude
against a full scale of 1.0 (32,768 on I and on Q), rounded and clipped to
Q1.15, either white or band-limited by the test cases' low-pass at a cutoff
of 0.35. The transmit capture is the same signal earlier by a lag drawn from
0 to 31, and the lag search found the lag in every trial. Every trial has a
seed of its own, so the table repeats exactly.

.. list-table::
   :header-rows: 1

   * - Feedback level (dBFS rms)
     - Singular, white
     - Singular, band-limited
   * - -23.5 and below
     - 200 of 200
     - 200 of 200
   * - -22
     - 196
     - 193
   * - -20
     - 178
     - 184
   * - -18
     - 183
     - 192
   * - -17
     - 170
     - 168
   * - -16.5
     - 132
     - 152
   * - -16
     - 88
     - 100
   * - -15.5
     - 49
     - 57
   * - -15
     - 16
     - 18
   * - -14.5
     - 2
     - 2
   * - -14 to -3
     - 0
     - 0

Between -22 and -17 dBFS the share stays between 84% and 98% without
rising steadily, since a diagonal entry near zero can still round to a
positive value. The script lists the term at which each singular solve
stopped. From -19.5 dBFS up every one stopped at an order-7 term (12 to 15).
Below about -21 dBFS more and more stopped at an order-5 term (8 to 11), as
order 5 rounds to zero too, and from -28 dBFS down all stopped at term 8. The interface document (Capture ports) gives the level
below which a singular solve is to be expected, -14 dBFS rms.
