Wheatear-DPD integration notes
==============================

``wheatear_dpd`` is delivered as one flat hard macro for IHP SG13G2. It is
L-shaped and fits around the actuator's coefficient-table block, which takes
the northeast corner of its bounding box. The transmit capture and the
coefficient output sit on the notch's two inner edges, next to the actuator.
The feedback capture is on the south edge, and the ring, clocks, resets and
scan are on the west edge. Signals use Metal1 to Metal5, the supply straps
are on TopMetal1, and TopMetal2 is left free for the chip.

Unless a row names another, every figure below comes from the routed block of
commit ``f567346``: sign-off figures from run ``signoff-5``, the view timing from
``make chip-view`` on the same views (run ``chip-view-1``).

Revisions
---------

Release 1.2 mends the input pin loads of both macros by an ECO on their
routed databases, and release 1.4 lowers the one-lane macro's power by a
second ECO, ``eco2``, on ``eco1``'s routed database (section `Power recovery
revision of the one-lane macro`_). Release 1.5 adds the same ECO to the
two-lane macro and the 125 MHz grade. Release 1.6 adds spare cells to the
one-lane macro's ``eco2`` as ``eco3``, and the first metal-only change on
them as ``eco4`` (sections `Spare-cell revision of the one-lane macro`_ and
`Metal-only revision of the one-lane macro`_).

The chip should take ``eco3`` of the one-lane macro, or ``eco4`` where its
firmware uses STATUS bit 4 (LAG_LIMIT), and ``eco2`` of the two-lane macro.
Both one-lane revisions draw what ``eco2`` draws (18.16 mW at the workload
against eco1's 30.69) and keep eco1's pin timing. In place of the one-lane
macro it can take the 125 MHz grade's ``eco2`` (19.85 mW, with the grade's
pin timing). The two-lane ``eco2`` takes 24.83 mW against its eco1's 35.37,
with that eco1's pin timing.

An ``eco1`` revision keeps the cell name, outline, pins, pin order and logic
of the revision that it mends, and its views have the same names. What differs is a buffer
beside each input pin that was over its bound, the wires to it, and the
figures that follow: the pin loads, the timing at those pins and the
insertion delay of the clock whose pin got a buffer. A chip that balanced
its tree to an earlier revision must balance it to the figures of the one it
takes. The sections `Pin-load revision of the one-lane macro`_ and
`Pin-load revision of the two-lane macro`_ give them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Revision
     - Release
     - Input pins over the bounds of the specification's "Pin loads"
     - Status
   * - ``wheatear_dpd``
     - routed layout of release 1.0
     - 1.0
     - ``clk`` (0.125 pF), 28 ``fb_tdata`` pins and ``scan_in[0]`` (up to
       0.049 pF)
     - superseded by ``eco1``
   * - ``wheatear_dpd``
     - ``eco1``
     - 1.2
     - none
     - superseded by ``eco2``
   * - ``wheatear_dpd``
     - ``eco2``, the power recovery ECO on ``eco1``
     - 1.4
     - none
     - superseded by ``eco3``
   * - ``wheatear_dpd``
     - ``eco3``, spare cells on ``eco2``
     - 1.6
     - none
     - take this one, with eco1's pin timing
   * - ``wheatear_dpd``
     - ``eco4``, STATUS bit 4 in metal on ``eco3``
     - 1.6
     - none
     - take this one where the firmware reads LAG_LIMIT
   * - ``wheatear_dpd_2lane``
     - routed layout of release 1.1
     - 1.1
     - ``ring_clk`` (0.108 pF), seven ``tx_tdata`` pins, ``scan_in[3]`` and
       ``ring_rst_n`` (up to 0.088 pF)
     - superseded by ``eco1``
   * - ``wheatear_dpd_2lane``
     - ``eco1``
     - 1.2
     - none
     - superseded by ``eco2``
   * - ``wheatear_dpd_2lane``
     - ``eco2``, the power recovery ECO on ``eco1``
     - 1.5
     - none
     - take this one, with eco1's pin timing
   * - ``wheatear_dpd_125mhz``
     - routed layout of release 1.3
     - 1.3
     - none
     - superseded by ``eco2``
   * - ``wheatear_dpd_125mhz``
     - ``eco2``, the power recovery ECO on the grade
     - 1.5
     - none
     - the 125 MHz grade of ``wheatear_dpd``, in its place

The sections up to `Two-lane macro`_ describe the revisions of releases 1.0
and 1.1; what they say holds for ``eco1`` too, except where the ``eco1``
sections give other figures.

Views
-----

``make handoff`` writes the views from the final database into
``build/handoff/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``wheatear_dpd.gds``
     - layout with the six SRAMs merged
   * - ``wheatear_dpd.lef``
     - abstract of the L (2,300 x 1,126.44 um bounding box), 143 signal pins
       and the two supplies, obstructions cut to the L, TopMetal2 free
   * - ``wheatear_dpd_slow.lib``, ``wheatear_dpd_fast.lib``
     - timing at 1.08 V, 125 C and at 1.32 V, -40 C, each written in a
       session with only its corner loaded and with no driving cell on the
       ports
   * - ``wheatear_dpd.v``
     - netlist without fill cells, proved equal to the RTL with ``scan_en``
       at 0 (``make equiv-final``)
   * - ``wheatear_dpd_slow.spef``, ``wheatear_dpd_fast.spef``
     - parasitics at the maximum and minimum RC
   * - ``wheatear_dpd_func.sdc``, ``wheatear_dpd_shift.sdc``
     - the functional and the scan constraints as the routed block was
       timed, each written by its own session
   * - ``wheatear_dpd_pins.csv``
     - the pin order below

Outline and abutment
--------------------

The die is the L left when a 1,350 x 540 um notch is taken from the
northeast corner of the 2,300 x 1,126.44 um bounding box. The west arm is
950 um wide and the south arm 586.44 um tall, so the block covers
1,861,812 um2. The actuator's coefficient table fills the notch. The
transmit pins face it on the notch floor and the coefficient pins on the
notch wall, so both streams cross only the gap between the two blocks.

The LEF's obstructions follow the L exactly and cover Metal1 to TopMetal1
over the whole block, so the chip must not route through it below
TopMetal2. No keep-out beyond the outline is needed. The block's rows stay
10.08 um inside the vertical edges and 7.56 um inside the horizontal ones,
and every signal pin sits on the outline itself, as a 0.72 x 0.2 um shape
on Metal2 or Metal3. The router's own check of the block marks each of the
69 pins on the notch's two edges, where the pin shape meets the outline,
while the kit's DRC deck at sign-off passes them. Run the deck on the chip's
GDS along the notch once the actuator is placed.

Supplies
--------

``VDD`` and ``VSS`` are 30 TopMetal1 straps each, 2.2 um wide and 75.6 um
apart, running north to south across the L. They are the block's only
supply pins, and there is no ring. The chip's grid must join them from
TopMetal2, which is free over the whole block. Inside the block the straps
feed the Metal1 rails, and Metal5 straps over each SRAM carry its supply
pins.

Pins
----

Horizontal edges carry their pins on Metal2 and vertical edges on Metal3.
Positions are the pin centres, and each edge is listed in order of rising x
or y. The same order is written with the views as ``wheatear_dpd_pins.csv``.

.. pin order begin
.. generated by scripts/pin_order.py from the final DEF; rerun it rather than edit

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``scan_in[0]``
     - input
     - west
     - Metal3
     - 0.36
     - 120.12
   * - ``scan_in[1]``
     - input
     - west
     - Metal3
     - 0.36
     - 126.84
   * - ``scan_in[2]``
     - input
     - west
     - Metal3
     - 0.36
     - 133.56
   * - ``scan_in[3]``
     - input
     - west
     - Metal3
     - 0.36
     - 140.28
   * - ``scan_in[4]``
     - input
     - west
     - Metal3
     - 0.36
     - 147.00
   * - ``scan_in[5]``
     - input
     - west
     - Metal3
     - 0.36
     - 153.72
   * - ``scan_in[6]``
     - input
     - west
     - Metal3
     - 0.36
     - 160.44
   * - ``scan_in[7]``
     - input
     - west
     - Metal3
     - 0.36
     - 167.16
   * - ``scan_en``
     - input
     - west
     - Metal3
     - 0.36
     - 173.88
   * - ``test_mode``
     - input
     - west
     - Metal3
     - 0.36
     - 180.60
   * - ``rst_n``
     - input
     - west
     - Metal3
     - 0.36
     - 299.88
   * - ``clk``
     - input
     - west
     - Metal3
     - 0.36
     - 306.60
   * - ``scan_out[0]``
     - output
     - west
     - Metal3
     - 0.36
     - 380.10
   * - ``scan_out[1]``
     - output
     - west
     - Metal3
     - 0.36
     - 386.82
   * - ``scan_out[2]``
     - output
     - west
     - Metal3
     - 0.36
     - 393.54
   * - ``scan_out[3]``
     - output
     - west
     - Metal3
     - 0.36
     - 400.26
   * - ``scan_out[4]``
     - output
     - west
     - Metal3
     - 0.36
     - 406.98
   * - ``scan_out[5]``
     - output
     - west
     - Metal3
     - 0.36
     - 413.70
   * - ``scan_out[6]``
     - output
     - west
     - Metal3
     - 0.36
     - 420.42
   * - ``scan_out[7]``
     - output
     - west
     - Metal3
     - 0.36
     - 427.14
   * - ``ring_rst_n``
     - input
     - west
     - Metal3
     - 0.36
     - 760.20
   * - ``ring_clk``
     - input
     - west
     - Metal3
     - 0.36
     - 766.92
   * - ``ring_in_valid``
     - input
     - west
     - Metal3
     - 0.36
     - 773.64
   * - ``ring_in_data[0]``
     - input
     - west
     - Metal3
     - 0.36
     - 784.98
   * - ``ring_in_data[1]``
     - input
     - west
     - Metal3
     - 0.36
     - 791.70
   * - ``ring_in_data[2]``
     - input
     - west
     - Metal3
     - 0.36
     - 798.42
   * - ``ring_in_data[3]``
     - input
     - west
     - Metal3
     - 0.36
     - 805.14
   * - ``ring_in_data[4]``
     - input
     - west
     - Metal3
     - 0.36
     - 811.86
   * - ``ring_in_data[5]``
     - input
     - west
     - Metal3
     - 0.36
     - 818.58
   * - ``ring_in_data[6]``
     - input
     - west
     - Metal3
     - 0.36
     - 825.30
   * - ``ring_in_data[7]``
     - input
     - west
     - Metal3
     - 0.36
     - 832.02
   * - ``ring_out_valid``
     - output
     - west
     - Metal3
     - 0.36
     - 850.08
   * - ``ring_out_data[0]``
     - output
     - west
     - Metal3
     - 0.36
     - 856.80
   * - ``ring_out_data[1]``
     - output
     - west
     - Metal3
     - 0.36
     - 863.52
   * - ``ring_out_data[2]``
     - output
     - west
     - Metal3
     - 0.36
     - 870.24
   * - ``ring_out_data[3]``
     - output
     - west
     - Metal3
     - 0.36
     - 876.96
   * - ``ring_out_data[4]``
     - output
     - west
     - Metal3
     - 0.36
     - 883.68
   * - ``ring_out_data[5]``
     - output
     - west
     - Metal3
     - 0.36
     - 890.40
   * - ``ring_out_data[6]``
     - output
     - west
     - Metal3
     - 0.36
     - 897.12
   * - ``ring_out_data[7]``
     - output
     - west
     - Metal3
     - 0.36
     - 903.84
   * - ``coef_tdata[0]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 666.54
   * - ``coef_tdata[1]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 673.26
   * - ``coef_tdata[2]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 679.98
   * - ``coef_tdata[3]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 686.70
   * - ``coef_tdata[4]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 693.42
   * - ``coef_tdata[5]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 700.14
   * - ``coef_tdata[6]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 706.86
   * - ``coef_tdata[7]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 713.58
   * - ``coef_tdata[8]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 720.30
   * - ``coef_tdata[9]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 727.02
   * - ``coef_tdata[10]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 733.74
   * - ``coef_tdata[11]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 740.46
   * - ``coef_tdata[12]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 747.18
   * - ``coef_tdata[13]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 753.90
   * - ``coef_tdata[14]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 760.62
   * - ``coef_tdata[15]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 767.34
   * - ``coef_tdata[16]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 774.06
   * - ``coef_tdata[17]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 780.78
   * - ``coef_tdata[18]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 787.50
   * - ``coef_tdata[19]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 794.22
   * - ``coef_tdata[20]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 800.94
   * - ``coef_tdata[21]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 807.66
   * - ``coef_tdata[22]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 814.38
   * - ``coef_tdata[23]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 821.10
   * - ``coef_tdata[24]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 827.82
   * - ``coef_tdata[25]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 834.54
   * - ``coef_tdata[26]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 841.26
   * - ``coef_tdata[27]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 847.98
   * - ``coef_tdata[28]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 854.70
   * - ``coef_tdata[29]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 861.42
   * - ``coef_tdata[30]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 868.14
   * - ``coef_tdata[31]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 874.86
   * - ``coef_tvalid``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 881.58
   * - ``coef_tlast``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 888.30
   * - ``coef_tready``
     - input
     - notch facing east
     - Metal3
     - 949.64
     - 895.02
   * - ``tx_tdata[0]``
     - input
     - notch facing north
     - Metal2
     - 1694.40
     - 586.08
   * - ``tx_tdata[1]``
     - input
     - notch facing north
     - Metal2
     - 1699.20
     - 586.08
   * - ``tx_tdata[2]``
     - input
     - notch facing north
     - Metal2
     - 1704.00
     - 586.08
   * - ``tx_tdata[3]``
     - input
     - notch facing north
     - Metal2
     - 1708.80
     - 586.08
   * - ``tx_tdata[4]``
     - input
     - notch facing north
     - Metal2
     - 1713.60
     - 586.08
   * - ``tx_tdata[5]``
     - input
     - notch facing north
     - Metal2
     - 1718.40
     - 586.08
   * - ``tx_tdata[6]``
     - input
     - notch facing north
     - Metal2
     - 1723.20
     - 586.08
   * - ``tx_tdata[7]``
     - input
     - notch facing north
     - Metal2
     - 1728.00
     - 586.08
   * - ``tx_tdata[8]``
     - input
     - notch facing north
     - Metal2
     - 1732.80
     - 586.08
   * - ``tx_tdata[9]``
     - input
     - notch facing north
     - Metal2
     - 1737.60
     - 586.08
   * - ``tx_tdata[10]``
     - input
     - notch facing north
     - Metal2
     - 1742.40
     - 586.08
   * - ``tx_tdata[11]``
     - input
     - notch facing north
     - Metal2
     - 1747.20
     - 586.08
   * - ``tx_tdata[12]``
     - input
     - notch facing north
     - Metal2
     - 1752.00
     - 586.08
   * - ``tx_tdata[13]``
     - input
     - notch facing north
     - Metal2
     - 1756.80
     - 586.08
   * - ``tx_tdata[14]``
     - input
     - notch facing north
     - Metal2
     - 1761.60
     - 586.08
   * - ``tx_tdata[15]``
     - input
     - notch facing north
     - Metal2
     - 1766.40
     - 586.08
   * - ``tx_tdata[16]``
     - input
     - notch facing north
     - Metal2
     - 1771.20
     - 586.08
   * - ``tx_tdata[17]``
     - input
     - notch facing north
     - Metal2
     - 1776.00
     - 586.08
   * - ``tx_tdata[18]``
     - input
     - notch facing north
     - Metal2
     - 1780.80
     - 586.08
   * - ``tx_tdata[19]``
     - input
     - notch facing north
     - Metal2
     - 1785.60
     - 586.08
   * - ``tx_tdata[20]``
     - input
     - notch facing north
     - Metal2
     - 1790.40
     - 586.08
   * - ``tx_tdata[21]``
     - input
     - notch facing north
     - Metal2
     - 1795.20
     - 586.08
   * - ``tx_tdata[22]``
     - input
     - notch facing north
     - Metal2
     - 1800.00
     - 586.08
   * - ``tx_tdata[23]``
     - input
     - notch facing north
     - Metal2
     - 1804.80
     - 586.08
   * - ``tx_tdata[24]``
     - input
     - notch facing north
     - Metal2
     - 1809.60
     - 586.08
   * - ``tx_tdata[25]``
     - input
     - notch facing north
     - Metal2
     - 1814.40
     - 586.08
   * - ``tx_tdata[26]``
     - input
     - notch facing north
     - Metal2
     - 1819.20
     - 586.08
   * - ``tx_tdata[27]``
     - input
     - notch facing north
     - Metal2
     - 1824.00
     - 586.08
   * - ``tx_tdata[28]``
     - input
     - notch facing north
     - Metal2
     - 1828.80
     - 586.08
   * - ``tx_tdata[29]``
     - input
     - notch facing north
     - Metal2
     - 1833.60
     - 586.08
   * - ``tx_tdata[30]``
     - input
     - notch facing north
     - Metal2
     - 1838.40
     - 586.08
   * - ``tx_tdata[31]``
     - input
     - notch facing north
     - Metal2
     - 1843.20
     - 586.08
   * - ``tx_tvalid``
     - input
     - notch facing north
     - Metal2
     - 1848.00
     - 586.08
   * - ``tx_tready``
     - output
     - notch facing north
     - Metal2
     - 1852.80
     - 586.08
   * - ``fb_tdata[0]``
     - input
     - south
     - Metal2
     - 39.84
     - 0.36
   * - ``fb_tdata[1]``
     - input
     - south
     - Metal2
     - 48.48
     - 0.36
   * - ``fb_tdata[2]``
     - input
     - south
     - Metal2
     - 57.12
     - 0.36
   * - ``fb_tdata[3]``
     - input
     - south
     - Metal2
     - 65.76
     - 0.36
   * - ``fb_tdata[4]``
     - input
     - south
     - Metal2
     - 74.40
     - 0.36
   * - ``fb_tdata[5]``
     - input
     - south
     - Metal2
     - 83.04
     - 0.36
   * - ``fb_tdata[6]``
     - input
     - south
     - Metal2
     - 91.68
     - 0.36
   * - ``fb_tdata[7]``
     - input
     - south
     - Metal2
     - 100.32
     - 0.36
   * - ``fb_tdata[8]``
     - input
     - south
     - Metal2
     - 108.96
     - 0.36
   * - ``fb_tdata[9]``
     - input
     - south
     - Metal2
     - 117.60
     - 0.36
   * - ``fb_tdata[10]``
     - input
     - south
     - Metal2
     - 126.24
     - 0.36
   * - ``fb_tdata[11]``
     - input
     - south
     - Metal2
     - 134.88
     - 0.36
   * - ``fb_tdata[12]``
     - input
     - south
     - Metal2
     - 143.52
     - 0.36
   * - ``fb_tdata[13]``
     - input
     - south
     - Metal2
     - 152.16
     - 0.36
   * - ``fb_tdata[14]``
     - input
     - south
     - Metal2
     - 160.80
     - 0.36
   * - ``fb_tdata[15]``
     - input
     - south
     - Metal2
     - 169.44
     - 0.36
   * - ``fb_tdata[16]``
     - input
     - south
     - Metal2
     - 178.08
     - 0.36
   * - ``fb_tdata[17]``
     - input
     - south
     - Metal2
     - 186.72
     - 0.36
   * - ``fb_tdata[18]``
     - input
     - south
     - Metal2
     - 195.36
     - 0.36
   * - ``fb_tdata[19]``
     - input
     - south
     - Metal2
     - 204.00
     - 0.36
   * - ``fb_tdata[20]``
     - input
     - south
     - Metal2
     - 212.64
     - 0.36
   * - ``fb_tdata[21]``
     - input
     - south
     - Metal2
     - 221.28
     - 0.36
   * - ``fb_tdata[22]``
     - input
     - south
     - Metal2
     - 229.92
     - 0.36
   * - ``fb_tdata[23]``
     - input
     - south
     - Metal2
     - 238.56
     - 0.36
   * - ``fb_tdata[24]``
     - input
     - south
     - Metal2
     - 247.20
     - 0.36
   * - ``fb_tdata[25]``
     - input
     - south
     - Metal2
     - 255.84
     - 0.36
   * - ``fb_tdata[26]``
     - input
     - south
     - Metal2
     - 264.48
     - 0.36
   * - ``fb_tdata[27]``
     - input
     - south
     - Metal2
     - 273.12
     - 0.36
   * - ``fb_tdata[28]``
     - input
     - south
     - Metal2
     - 281.76
     - 0.36
   * - ``fb_tdata[29]``
     - input
     - south
     - Metal2
     - 290.40
     - 0.36
   * - ``fb_tdata[30]``
     - input
     - south
     - Metal2
     - 299.04
     - 0.36
   * - ``fb_tdata[31]``
     - input
     - south
     - Metal2
     - 307.68
     - 0.36
   * - ``fb_tvalid``
     - input
     - south
     - Metal2
     - 316.32
     - 0.36
   * - ``fb_tready``
     - output
     - south
     - Metal2
     - 324.96
     - 0.36
   * - ``VDD``
     - supply
     - 30 straps over the die
     - TopMetal1
     - 
     - 
   * - ``VSS``
     - supply
     - 30 straps over the die
     - TopMetal1
     - 
     - 

.. pin order end

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 115 MHz (8.695 ns)
   * - ``ring_clk``
     - 10 to 25 MHz (40 to 100 ns), asynchronous to ``clk``
   * - both in scan test
     - 25 MHz from the tester

The chip's tree must treat the block as a sink with the insertion delays
below. They run from the clock port to the registers' clock pins, with the
``sg13g2_buf_8`` driver that sign-off assumes on each clock port. Without a
driver they are 0.11 ns shorter at the slow corner and 0.03 ns at the fast
one. The block's six SRAMs sit on ``clk`` and are clocked 0.42 to 0.52 ns
ahead of the register mean at the slow corner (0.17 to 0.22 ns at the fast
one).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Mean
     - Latest register
     - SRAMs
   * - ``clk``
     - slow
     - 1.141 ns
     - 1.348 ns
     - 1.627 ns
     - 0.833 to 0.933 ns
   * - ``clk``
     - fast
     - 0.469 ns
     - 0.554 ns
     - 0.663 ns
     - 0.338 to 0.380 ns
   * - ``ring_clk``
     - slow
     - 0.670 ns
     - 0.714 ns
     - 0.757 ns
     -
   * - ``ring_clk``
     - fast
     - 0.267 ns
     - 0.287 ns
     - 0.305 ns
     -

The ``clk`` pin presents 0.125 pF at the slow corner and 0.104 pF at the
fast one, most of it the 1 mm of wire from the west edge to the root buffer
of the tree. ``ring_clk`` presents 0.0076 pF. In revision ``eco1`` a buffer
beside the pin drives that wire (`Pin-load revision of the one-lane macro`_).

Timing at the pins
------------------

The block was signed off against port budgets that count from the mean clock
arrival at its registers: 3.5 ns outside for the transmit and coefficient
ports, 4.3 ns for the feedback port and 18 ns for the ring, each with a hold
minimum of 0. These hold as written when the chip's tree delivers the edge
to ``clk`` and ``ring_clk`` earlier than to the chip's own registers by the
mean insertion delay above.

The Liberty views time the same ports against the edge at the block's own
clock pins. Their arcs already contain the block's clock tree and its port
and hold buffers, so the insertion delay must not be added to them. They
leave out the block's clock uncertainty (0.26 ns for setup, 0.05 ns for
hold), and their clock-to-output arcs are nominal, so the chip must apply
its own uncertainty and a cell delay derate of 0.95 early and 1.05 late to
reproduce the block's figures. Time the views with propagated clocks. With
ideal clocks at a macro the timer shifts each check by the model's own clock
tree path, which is optimistic.

The tables give the views at zero input slew, with the loads of the
functional constraints, in ns after the edge at the pin. The capacitance is
the largest pin capacitance of each group.

.. wheatear_dpd pin timing begin
.. generated by scripts/pin_timing.py from make chip-view; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 1.064
     - 0.730
     - 0.384
     - 0.324
     - 0.0061
     - 0.0062
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.244
     - 0.862
     - 0.449
     - 0.362
     - 0.0493
     - 0.0397
   * - ``coef_tready``
     - ``clk``
     - 1.203
     - 0.584
     - 0.438
     - 0.261
     - 0.0063
     - 0.0064
   * - ``rst_n``
     - ``clk``
     - -0.606
     - -
     - -0.253
     - -
     - 0.0108
     - 0.0116
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.309
     - 0.846
     - -0.163
     - 0.358
     - 0.0362
     - 0.0294
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.507
     - 0.218
     - 0.555
     - 0.089
     - 0.0071
     - 0.0070
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.056
     - -
     - 0.023
     - -
     - 0.0112
     - 0.0119
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.025
     - 0.189
     - 0.006
     - 0.075
     - 0.0065
     - 0.0066
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0065
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0101
     - 0.0089

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.536
     - 2.393
     - 1.001
     - 0.948
     - 0.0006
     - 0.0005
   * - ``fb_tready``
     - ``clk``
     - 2.123
     - 2.036
     - 0.849
     - 0.815
     - 0.0011
     - 0.0009
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.066
     - 1.973
     - 0.860
     - 0.817
     - 0.0030
     - 0.0024
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.110
     - 2.046
     - 1.182
     - 0.838
     - 0.0230
     - 0.0181
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.796
     - 1.510
     - 0.678
     - 0.583
     - 0.0017
     - 0.0013
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.732
     - 1.650
     - 0.648
     - 0.622
     - 0.0014
     - 0.0011

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.1247
     - 0.1040
   * - ``ring_clk``
     - 0.0076
     - 0.0074

.. wheatear_dpd pin timing end

The two sets of figures differ where the block has slack in hand. Take the
transmit inputs at the slow corner. The budget lets the outside take 3.5 ns
after the mean register edge, which with an undriven pin (as in the views)
is 1.236 + 3.5 = 4.74 ns after the edge at the pin. The view allows
8.695 - 1.064 = 7.63 ns. The difference of 2.90 ns is the 0.26 ns of
uncertainty that the view leaves out and 2.64 ns of slack that the transmit
input paths have against their budget. It is not the insertion delay. For
hold the view asks for 0.730 ns after the pin's edge, against a mean
insertion of 1.236 ns, which leaves 0.46 ns after the 0.05 ns of
uncertainty. At the fast corner the
hold margins are smaller: 0.15 ns for the transmit inputs and 0.11 ns for
the feedback inputs. A chip whose tree does not lead the block must hold
every input for the hold figure above. The outputs agree with the block's
own figures once the derate is applied (``tx_tready`` 2.536 / 1.05 and
2.393 / 0.95 in the view, 2.660 and 2.274 ns in the block).

``scan_en`` and ``test_mode`` have no arcs in the views, because the
functional constraints hold them at 0. ``rst_n`` and ``ring_rst_n`` get
setup arcs only, and their 4 ns bound to the synchronizers is not in the
model. Their timing is described below.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``rst_n``
     - active low, at least 4 ``clk`` cycles, any phase
   * - ``ring_rst_n``
     - active low, at least 4 ``ring_clk`` cycles, any phase
   * - ``test_mode``, ``scan_en``
     - tied low in functional operation

Both resets are asserted and released through two-flop synchronizers in the
block, so its outputs change only on clock edges. The outputs are defined
once each reset has been held for its minimum length. At power-up,
``rst_n`` must be asserted no later than ``ring_rst_n`` is released. After
that, either reset may come alone at any time, and the ring side and the core
side recover from each other's reset as the interface document describes.
Inside the block each reset reaches its synchronizer's first flop within 4 ns
of its pin, so the chip need give the resets no timing relation to either
clock.

Scan
----

Every flop of the block is on one of eight chains, stitched by location. The
chains shift at 25 MHz with ``test_mode`` high, which hands both resets
straight to the registers, and ``scan_en`` high. ``scan_en`` low with
``test_mode`` high is the capture cycle. Every clock gate is open while
``scan_en`` is high, and every SRAM access is held off.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 528 flops
   * - 3, 6
     - ``clk``
     - 529 flops
   * - 7
     - ``ring_clk``
     - 90 flops

``scan_in[N]`` and ``scan_out[N]`` belong to chain N, and the first flop
after ``scan_in`` takes the first bit shifted in. The tester's budgets, in
shift mode at 40 ns, are 18 ns outside for ``scan_in`` and ``scan_out``
(minimum 0), and 18 ns for ``scan_en`` on both clocks. Inside the block
``scan_en`` reaches all 3,788 scan mux selects and 23 clock gate test
enables within 2.51 ns of its pin at the slow corner (slew 0.145 ns at the
latest select, 0.483 ns at most), and no sooner than 0.237 ns at the fast
one. Its tree has 733 buffers and inverters in 17 levels. Both resets must
stay released during shift.

Register ring
-------------

The node number is 5 (top-level parameter ``NODE_ID``). Every byte is
forwarded two ``ring_clk`` cycles after it arrives, data and valid alike, so
the chip's ring timing must allow two cycles for this node. A frame
addressed to the node comes back with its response in byte 3, in the same
two cycles. The ring ports are registered at the pins. They get 18 ns outside
of each 40 ns cycle, and in the views the node needs its inputs 1.51 ns
before the edge at ``ring_clk`` at the slow corner and drives its outputs
1.80 ns after it.

Coefficient packets
-------------------

After each update that is not singular the block sends one packet of 16
beats on ``coef_tdata``, coefficient 0 first, with ``coef_tlast`` on beat 15
only. Each beat is held until it is taken and is sent exactly once, and
``coef_tready`` may change in any cycle. Up to three beats wait in the block
while ``coef_tready`` is low, and they leave on consecutive edges once it is
high again. A singular update sends no packet.

A ``rst_n`` asserted while a packet is being sent ends it early:
``coef_tvalid`` falls on the clock edge on which the synchronized reset
asserts, and the packet has fewer than 16 beats and no ``coef_tlast``. The
actuator must discard a packet that ends without ``coef_tlast`` and keep its
previous coefficients. The next update sends a whole packet.

A capture source that stops sending, or a coefficient receiver that stops
taking beats, holds the update and BUSY until it moves again or ``rst_n`` is
asserted.

Power and static drop
---------------------

At the sustained workload of the testbench (back-to-back updates at 115 MHz,
the ring at 25 MHz) the block takes 30.64 mW at the typical corner. The
static drop is 0.074% (0.89 mV) of the supply on the worse rail, with the block fed
ideally at its TopMetal1 straps. That is the block's own share of the 3%
that the chip must leave, so the chip's grid and bumps may take the rest,
about 2.9%. Glitch power is not included, since the activity comes from a
zero-delay simulation.

Two-lane macro
--------------

``wheatear_dpd_2lane`` is the same engine built at two lanes and delivered as
a second flat macro with its own cell name and outline. It was released in
release 1.1 (tag ``v1.1``, commit ``d0b28cb``), whose release run
``d2-release-1`` ended ``SIGNOFF PASS``. Its whole sign-off ``d2-signoff-2``
at commit ``6609428`` was repeated from a clean clone as ``d2-signoff-3``,
and again for the release as ``d2-signoff-4`` with the same figures. Its
ports, clocks, resets, register ring and coefficient packets are those
described above. The LANES register reads 2, and the build takes about half
the cycles (BUILD_CYCLES 38,927 in the workload run at commit ``0c8aa60``).
An update takes 58,891 ``clk`` cycles, against 105,975 at one lane, counted
as the interface document's Update time says (run ``update-cycles-1`` at
commit ``392c726``), and gives the same coefficients, LAG and SINGULAR. The
figures measured on 1.0's routed block (insertion delays, pin loads, view
timing, the ``scan_en`` tree, power and static drop) do not carry over. The
derivative's figures below come from ``d2-signoff-2`` and from its chip view
``d2-chip-view-1`` on the same final DEF.

.. figure:: layout_2lane_routed.png
   :width: 600

   The derivative's routed layout, drawn at commit ``f3eb951`` from the
   final layout that the freeze at ``6609428`` kept (final DEF MD5
   ``a1af39bdfb5dc9badbaa3f777aff5541``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` insertion to the registers, mean (ns)
     - 1.409
     - 0.583
   * - ``ring_clk`` insertion, mean (ns)
     - 0.713
     - 0.289
   * - ``clk`` pin capacitance (pF)
     - 0.022
     -
   * - power at the workload, typical corner (mW)
     - 35.36
     -
   * - static drop, worst rail
     - 0.066%
     -

The ``clk`` pin drives only ``clk_root_buffer`` beside it, so its load is
about a sixth of 1.0's.

Views
~~~~~

``make handoff DESIGN=wheatear_dpd_2lane`` writes every view from the final
database into ``build/wheatear_dpd_2lane/handoff/``. None of them is
committed. Each view can also be built alone by naming its file as the make
target, with ``DESIGN=wheatear_dpd_2lane``. The table gives the step that
writes each one.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Written by
   * - ``wheatear_dpd_2lane.gds``
     - layout with the six SRAMs merged
     - ``make gds`` (``flow/gds.py``), copied
   * - ``wheatear_dpd_2lane.lef``
     - abstract of the L (2,300 x 1,205.82 um bounding box), 143 signal pins
       and the two supplies, obstructions cut to the L, TopMetal2 free
     - ``flow/views.tcl``, abstract session
   * - ``wheatear_dpd_2lane.v``
     - netlist without fill cells, proved equal to the RTL with ``scan_en``
       at 0 (``make equiv-final DESIGN=wheatear_dpd_2lane``)
     - ``flow/views.tcl``, abstract session
   * - ``wheatear_dpd_2lane_func.sdc``
     - the functional constraints as the routed block was timed
     - ``flow/views.tcl``, abstract session
   * - ``wheatear_dpd_2lane_shift.sdc``
     - the scan constraints
     - ``flow/views.tcl``, shift session
   * - ``wheatear_dpd_2lane_slow.lib``, ``wheatear_dpd_2lane_slow.spef``
     - timing at 1.08 V, 125 C and the parasitics at the maximum RC
     - ``flow/views.tcl``, a session with only the slow corner loaded
   * - ``wheatear_dpd_2lane_fast.lib``, ``wheatear_dpd_2lane_fast.spef``
     - timing at 1.32 V, -40 C and the parasitics at the minimum RC
     - ``flow/views.tcl``, a session with only the fast corner loaded
   * - ``wheatear_dpd_2lane_pins.csv``
     - the pin order below
     - ``scripts/pin_order.py`` from the final DEF

The Liberty views are written with no driving cell on the ports, as for
1.0. ``make chip-view DESIGN=wheatear_dpd_2lane`` reads the LEF and each
corner's Liberty back as a macro, and ``make pin-timing-doc
DESIGN=wheatear_dpd_2lane`` writes the pin timing table below from it.

Outline and pins
~~~~~~~~~~~~~~~~

The die is an L with 1.0's 1,350 x 540 um notch in the northeast corner and
1.0's 950 um west arm. The south arm is 665.82 um tall, 79.38 um more than
1.0's, so the bounding box is 2,300 x 1,205.82 um. The notch floor lies that
much higher and the west edge is that much longer. The actuator's coefficient
table fills the notch as it does for 1.0. The core margins, the obstructions,
the signal layers and the TopMetal1 supply straps follow 1.0, and TopMetal2
is left free for the chip.

The pins are 1.0's, on the same edges and layers and in the same order. The
floorplan places the south and west pins at 1.0's offsets and the notch pins
from the notch floor, so the transmit and coefficient pins move north with
it. Their positions are taken from the derivative's final DEF by ``make
pin-order-doc DESIGN=wheatear_dpd_2lane``, which fills in the table below.

.. two-lane pin order begin
.. generated by scripts/pin_order.py from the final DEF; rerun it rather than edit

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``scan_in[0]``
     - input
     - west
     - Metal3
     - 0.36
     - 120.12
   * - ``scan_in[1]``
     - input
     - west
     - Metal3
     - 0.36
     - 126.84
   * - ``scan_in[2]``
     - input
     - west
     - Metal3
     - 0.36
     - 133.56
   * - ``scan_in[3]``
     - input
     - west
     - Metal3
     - 0.36
     - 140.28
   * - ``scan_in[4]``
     - input
     - west
     - Metal3
     - 0.36
     - 147.00
   * - ``scan_in[5]``
     - input
     - west
     - Metal3
     - 0.36
     - 153.72
   * - ``scan_in[6]``
     - input
     - west
     - Metal3
     - 0.36
     - 160.44
   * - ``scan_in[7]``
     - input
     - west
     - Metal3
     - 0.36
     - 167.16
   * - ``scan_en``
     - input
     - west
     - Metal3
     - 0.36
     - 173.88
   * - ``test_mode``
     - input
     - west
     - Metal3
     - 0.36
     - 180.60
   * - ``rst_n``
     - input
     - west
     - Metal3
     - 0.36
     - 299.88
   * - ``clk``
     - input
     - west
     - Metal3
     - 0.36
     - 306.60
   * - ``scan_out[0]``
     - output
     - west
     - Metal3
     - 0.36
     - 380.10
   * - ``scan_out[1]``
     - output
     - west
     - Metal3
     - 0.36
     - 386.82
   * - ``scan_out[2]``
     - output
     - west
     - Metal3
     - 0.36
     - 393.54
   * - ``scan_out[3]``
     - output
     - west
     - Metal3
     - 0.36
     - 400.26
   * - ``scan_out[4]``
     - output
     - west
     - Metal3
     - 0.36
     - 406.98
   * - ``scan_out[5]``
     - output
     - west
     - Metal3
     - 0.36
     - 413.70
   * - ``scan_out[6]``
     - output
     - west
     - Metal3
     - 0.36
     - 420.42
   * - ``scan_out[7]``
     - output
     - west
     - Metal3
     - 0.36
     - 427.14
   * - ``ring_rst_n``
     - input
     - west
     - Metal3
     - 0.36
     - 760.20
   * - ``ring_clk``
     - input
     - west
     - Metal3
     - 0.36
     - 766.92
   * - ``ring_in_valid``
     - input
     - west
     - Metal3
     - 0.36
     - 773.64
   * - ``ring_in_data[0]``
     - input
     - west
     - Metal3
     - 0.36
     - 784.98
   * - ``ring_in_data[1]``
     - input
     - west
     - Metal3
     - 0.36
     - 791.70
   * - ``ring_in_data[2]``
     - input
     - west
     - Metal3
     - 0.36
     - 798.42
   * - ``ring_in_data[3]``
     - input
     - west
     - Metal3
     - 0.36
     - 805.14
   * - ``ring_in_data[4]``
     - input
     - west
     - Metal3
     - 0.36
     - 811.86
   * - ``ring_in_data[5]``
     - input
     - west
     - Metal3
     - 0.36
     - 818.58
   * - ``ring_in_data[6]``
     - input
     - west
     - Metal3
     - 0.36
     - 825.30
   * - ``ring_in_data[7]``
     - input
     - west
     - Metal3
     - 0.36
     - 832.02
   * - ``ring_out_valid``
     - output
     - west
     - Metal3
     - 0.36
     - 850.08
   * - ``ring_out_data[0]``
     - output
     - west
     - Metal3
     - 0.36
     - 856.80
   * - ``ring_out_data[1]``
     - output
     - west
     - Metal3
     - 0.36
     - 863.52
   * - ``ring_out_data[2]``
     - output
     - west
     - Metal3
     - 0.36
     - 870.24
   * - ``ring_out_data[3]``
     - output
     - west
     - Metal3
     - 0.36
     - 876.96
   * - ``ring_out_data[4]``
     - output
     - west
     - Metal3
     - 0.36
     - 883.68
   * - ``ring_out_data[5]``
     - output
     - west
     - Metal3
     - 0.36
     - 890.40
   * - ``ring_out_data[6]``
     - output
     - west
     - Metal3
     - 0.36
     - 897.12
   * - ``ring_out_data[7]``
     - output
     - west
     - Metal3
     - 0.36
     - 903.84
   * - ``coef_tdata[0]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 745.92
   * - ``coef_tdata[1]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 752.64
   * - ``coef_tdata[2]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 759.36
   * - ``coef_tdata[3]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 766.08
   * - ``coef_tdata[4]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 772.80
   * - ``coef_tdata[5]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 779.52
   * - ``coef_tdata[6]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 786.24
   * - ``coef_tdata[7]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 792.96
   * - ``coef_tdata[8]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 799.68
   * - ``coef_tdata[9]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 806.40
   * - ``coef_tdata[10]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 813.12
   * - ``coef_tdata[11]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 819.84
   * - ``coef_tdata[12]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 826.56
   * - ``coef_tdata[13]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 833.28
   * - ``coef_tdata[14]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 840.00
   * - ``coef_tdata[15]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 846.72
   * - ``coef_tdata[16]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 853.44
   * - ``coef_tdata[17]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 860.16
   * - ``coef_tdata[18]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 866.88
   * - ``coef_tdata[19]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 873.60
   * - ``coef_tdata[20]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 880.32
   * - ``coef_tdata[21]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 887.04
   * - ``coef_tdata[22]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 893.76
   * - ``coef_tdata[23]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 900.48
   * - ``coef_tdata[24]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 907.20
   * - ``coef_tdata[25]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 913.92
   * - ``coef_tdata[26]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 920.64
   * - ``coef_tdata[27]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 927.36
   * - ``coef_tdata[28]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 934.08
   * - ``coef_tdata[29]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 940.80
   * - ``coef_tdata[30]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 947.52
   * - ``coef_tdata[31]``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 954.24
   * - ``coef_tvalid``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 960.96
   * - ``coef_tlast``
     - output
     - notch facing east
     - Metal3
     - 949.64
     - 967.68
   * - ``coef_tready``
     - input
     - notch facing east
     - Metal3
     - 949.64
     - 974.40
   * - ``tx_tdata[0]``
     - input
     - notch facing north
     - Metal2
     - 1694.40
     - 665.46
   * - ``tx_tdata[1]``
     - input
     - notch facing north
     - Metal2
     - 1699.20
     - 665.46
   * - ``tx_tdata[2]``
     - input
     - notch facing north
     - Metal2
     - 1704.00
     - 665.46
   * - ``tx_tdata[3]``
     - input
     - notch facing north
     - Metal2
     - 1708.80
     - 665.46
   * - ``tx_tdata[4]``
     - input
     - notch facing north
     - Metal2
     - 1713.60
     - 665.46
   * - ``tx_tdata[5]``
     - input
     - notch facing north
     - Metal2
     - 1718.40
     - 665.46
   * - ``tx_tdata[6]``
     - input
     - notch facing north
     - Metal2
     - 1723.20
     - 665.46
   * - ``tx_tdata[7]``
     - input
     - notch facing north
     - Metal2
     - 1728.00
     - 665.46
   * - ``tx_tdata[8]``
     - input
     - notch facing north
     - Metal2
     - 1732.80
     - 665.46
   * - ``tx_tdata[9]``
     - input
     - notch facing north
     - Metal2
     - 1737.60
     - 665.46
   * - ``tx_tdata[10]``
     - input
     - notch facing north
     - Metal2
     - 1742.40
     - 665.46
   * - ``tx_tdata[11]``
     - input
     - notch facing north
     - Metal2
     - 1747.20
     - 665.46
   * - ``tx_tdata[12]``
     - input
     - notch facing north
     - Metal2
     - 1752.00
     - 665.46
   * - ``tx_tdata[13]``
     - input
     - notch facing north
     - Metal2
     - 1756.80
     - 665.46
   * - ``tx_tdata[14]``
     - input
     - notch facing north
     - Metal2
     - 1761.60
     - 665.46
   * - ``tx_tdata[15]``
     - input
     - notch facing north
     - Metal2
     - 1766.40
     - 665.46
   * - ``tx_tdata[16]``
     - input
     - notch facing north
     - Metal2
     - 1771.20
     - 665.46
   * - ``tx_tdata[17]``
     - input
     - notch facing north
     - Metal2
     - 1776.00
     - 665.46
   * - ``tx_tdata[18]``
     - input
     - notch facing north
     - Metal2
     - 1780.80
     - 665.46
   * - ``tx_tdata[19]``
     - input
     - notch facing north
     - Metal2
     - 1785.60
     - 665.46
   * - ``tx_tdata[20]``
     - input
     - notch facing north
     - Metal2
     - 1790.40
     - 665.46
   * - ``tx_tdata[21]``
     - input
     - notch facing north
     - Metal2
     - 1795.20
     - 665.46
   * - ``tx_tdata[22]``
     - input
     - notch facing north
     - Metal2
     - 1800.00
     - 665.46
   * - ``tx_tdata[23]``
     - input
     - notch facing north
     - Metal2
     - 1804.80
     - 665.46
   * - ``tx_tdata[24]``
     - input
     - notch facing north
     - Metal2
     - 1809.60
     - 665.46
   * - ``tx_tdata[25]``
     - input
     - notch facing north
     - Metal2
     - 1814.40
     - 665.46
   * - ``tx_tdata[26]``
     - input
     - notch facing north
     - Metal2
     - 1819.20
     - 665.46
   * - ``tx_tdata[27]``
     - input
     - notch facing north
     - Metal2
     - 1824.00
     - 665.46
   * - ``tx_tdata[28]``
     - input
     - notch facing north
     - Metal2
     - 1828.80
     - 665.46
   * - ``tx_tdata[29]``
     - input
     - notch facing north
     - Metal2
     - 1833.60
     - 665.46
   * - ``tx_tdata[30]``
     - input
     - notch facing north
     - Metal2
     - 1838.40
     - 665.46
   * - ``tx_tdata[31]``
     - input
     - notch facing north
     - Metal2
     - 1843.20
     - 665.46
   * - ``tx_tvalid``
     - input
     - notch facing north
     - Metal2
     - 1848.00
     - 665.46
   * - ``tx_tready``
     - output
     - notch facing north
     - Metal2
     - 1852.80
     - 665.46
   * - ``fb_tdata[0]``
     - input
     - south
     - Metal2
     - 39.84
     - 0.36
   * - ``fb_tdata[1]``
     - input
     - south
     - Metal2
     - 48.48
     - 0.36
   * - ``fb_tdata[2]``
     - input
     - south
     - Metal2
     - 57.12
     - 0.36
   * - ``fb_tdata[3]``
     - input
     - south
     - Metal2
     - 65.76
     - 0.36
   * - ``fb_tdata[4]``
     - input
     - south
     - Metal2
     - 74.40
     - 0.36
   * - ``fb_tdata[5]``
     - input
     - south
     - Metal2
     - 83.04
     - 0.36
   * - ``fb_tdata[6]``
     - input
     - south
     - Metal2
     - 91.68
     - 0.36
   * - ``fb_tdata[7]``
     - input
     - south
     - Metal2
     - 100.32
     - 0.36
   * - ``fb_tdata[8]``
     - input
     - south
     - Metal2
     - 108.96
     - 0.36
   * - ``fb_tdata[9]``
     - input
     - south
     - Metal2
     - 117.60
     - 0.36
   * - ``fb_tdata[10]``
     - input
     - south
     - Metal2
     - 126.24
     - 0.36
   * - ``fb_tdata[11]``
     - input
     - south
     - Metal2
     - 134.88
     - 0.36
   * - ``fb_tdata[12]``
     - input
     - south
     - Metal2
     - 143.52
     - 0.36
   * - ``fb_tdata[13]``
     - input
     - south
     - Metal2
     - 152.16
     - 0.36
   * - ``fb_tdata[14]``
     - input
     - south
     - Metal2
     - 160.80
     - 0.36
   * - ``fb_tdata[15]``
     - input
     - south
     - Metal2
     - 169.44
     - 0.36
   * - ``fb_tdata[16]``
     - input
     - south
     - Metal2
     - 178.08
     - 0.36
   * - ``fb_tdata[17]``
     - input
     - south
     - Metal2
     - 186.72
     - 0.36
   * - ``fb_tdata[18]``
     - input
     - south
     - Metal2
     - 195.36
     - 0.36
   * - ``fb_tdata[19]``
     - input
     - south
     - Metal2
     - 204.00
     - 0.36
   * - ``fb_tdata[20]``
     - input
     - south
     - Metal2
     - 212.64
     - 0.36
   * - ``fb_tdata[21]``
     - input
     - south
     - Metal2
     - 221.28
     - 0.36
   * - ``fb_tdata[22]``
     - input
     - south
     - Metal2
     - 229.92
     - 0.36
   * - ``fb_tdata[23]``
     - input
     - south
     - Metal2
     - 238.56
     - 0.36
   * - ``fb_tdata[24]``
     - input
     - south
     - Metal2
     - 247.20
     - 0.36
   * - ``fb_tdata[25]``
     - input
     - south
     - Metal2
     - 255.84
     - 0.36
   * - ``fb_tdata[26]``
     - input
     - south
     - Metal2
     - 264.48
     - 0.36
   * - ``fb_tdata[27]``
     - input
     - south
     - Metal2
     - 273.12
     - 0.36
   * - ``fb_tdata[28]``
     - input
     - south
     - Metal2
     - 281.76
     - 0.36
   * - ``fb_tdata[29]``
     - input
     - south
     - Metal2
     - 290.40
     - 0.36
   * - ``fb_tdata[30]``
     - input
     - south
     - Metal2
     - 299.04
     - 0.36
   * - ``fb_tdata[31]``
     - input
     - south
     - Metal2
     - 307.68
     - 0.36
   * - ``fb_tvalid``
     - input
     - south
     - Metal2
     - 316.32
     - 0.36
   * - ``fb_tready``
     - output
     - south
     - Metal2
     - 324.96
     - 0.36
   * - ``VDD``
     - supply
     - 30 straps over the die
     - TopMetal1
     - 
     - 
   * - ``VSS``
     - supply
     - 30 straps over the die
     - TopMetal1
     - 
     - 

.. two-lane pin order end

Clock and scan
~~~~~~~~~~~~~~

The ``clk`` pin is on the west edge level with the south arm, as in 1.0. A
strong buffer (``sg13g2_buf_16``) is placed beside the pin and drives the wire
to the clock tree, so the chip's driver no longer sees the millimetre of wire
that 1.0's ``clk`` pin presents. The pin's load and the insertion delays
follow from the routed runs.

The block has eight scan chains on the same pins as 1.0. In the placement
``d2-place-1`` chains 0 to 6 on ``clk`` hold 606 or 607 flops each, and
chain 7 on ``ring_clk`` holds 90.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The derivative has 1.0's constraints, so its port budgets and the rules for
reading its views are those given for 1.0 above. The tables below come from
its own views, timed as a macro at each corner in a session of its own on
the final database of ``d2-signoff-2`` (``make chip-view
DESIGN=wheatear_dpd_2lane``, run ``d2-chip-view-2``). The capacitance is the
largest pin capacitance of each group.

.. wheatear_dpd_2lane pin timing begin
.. generated by scripts/pin_timing.py from make chip-view DESIGN=wheatear_dpd_2lane; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 1.501
     - 0.994
     - 0.556
     - 0.404
     - 0.0880
     - 0.0702
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.335
     - 0.907
     - 0.512
     - 0.374
     - 0.0059
     - 0.0061
   * - ``coef_tready``
     - ``clk``
     - 0.955
     - 0.451
     - 0.327
     - 0.205
     - 0.0075
     - 0.0073
   * - ``rst_n``
     - ``clk``
     - -0.802
     - -
     - -0.343
     - -
     - 0.0106
     - 0.0115
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.185
     - 0.905
     - -0.085
     - 0.367
     - 0.0489
     - 0.0395
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 2.855
     - 0.165
     - 1.001
     - 0.087
     - 0.0108
     - 0.0099
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.013
     - -
     - -0.006
     - -
     - 0.0254
     - 0.0230
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.109
     - 0.098
     - 0.026
     - 0.054
     - 0.0073
     - 0.0072
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0067
     - 0.0067
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0146
     - 0.0146

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.975
     - 2.783
     - 1.153
     - 1.082
     - 0.0008
     - 0.0006
   * - ``fb_tready``
     - ``clk``
     - 2.693
     - 2.653
     - 1.111
     - 1.099
     - 0.0013
     - 0.0010
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.238
     - 2.071
     - 0.892
     - 0.834
     - 0.0032
     - 0.0025
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.088
     - 2.163
     - 1.209
     - 0.854
     - 0.0170
     - 0.0134
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 2.086
     - 1.654
     - 0.781
     - 0.635
     - 0.0020
     - 0.0015
   * - ``scan_out[7]``
     - ``ring_clk``
     - 2.537
     - 2.480
     - 0.938
     - 0.926
     - 0.0144
     - 0.0113

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0217
     - 0.0231
   * - ``ring_clk``
     - 0.1080
     - 0.0909

.. wheatear_dpd_2lane pin timing end

Three loads differ from 1.0. The ``clk`` pin drives only the root buffer
beside it. The ``ring_clk`` pin drives about 745 um of wire to the root
buffer of the ring clock's tree, where 1.0 has a buffer beside the pin, so
it presents 0.108 pF. Seven transmit data pins (``tx_tdata[3]``, ``[6]`` and
``[11]`` to ``[15]``) drive 450 to 550 um of wire to a hold buffer or delay
cell, and present up to 0.088 pF. The block was signed off with each input
driven by an ``sg13g2_buf_2`` and each clock by an ``sg13g2_buf_8``, so on
this revision the chip's drivers on these pins must be at least as strong.
Revision ``eco1`` (`Pin-load revision of the two-lane macro`_) lifts that
condition.

Pin-load revision of the one-lane macro
---------------------------------------

``wheatear_dpd`` revision ``eco1`` is release 1.0's routed layout with 30
buffers added by the pin-load ECO, one beside each input pin that was over
its bound: ``clk``, ``fb_tdata[0]``, ``fb_tdata[3]`` to ``fb_tdata[29]`` and
``scan_in[0]``. Each buffer now drives the wire that the pin drove before.
Every other input presents at most 0.0119 pF (``ring_rst_n``,
unchanged), and ``clk`` now 0.0126 pF at the slow corner and 0.0130 pF at
the fast one. Unless a row names another, the figures in this section come
from the ECO database of run ``eco1-1``
(``make pin-eco`` at commit ``9b18382``) and its chip view
``eco1-chip-view-1``.

.. figure:: layout_eco1_routed.png
   :width: 600

   Routed layout of revision ``eco1``, the ECO layout of ``eco1-1``, drawn by
   ``make pin-eco-picture``. At 800 pixels across the die, about 3 um a
   pixel, each new buffer is under one to two pixels wide.

The ``clk`` pin's buffer is the new root of the clock tree, ahead of the
tree's old root, so every ``clk`` register and SRAM is clocked about 0.10 ns
later at the slow corner and 0.04 ns later at the fast one than in 1.0. The
port budgets count from the mean arrival, so they move with it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Mean
     - Latest register
     - SRAMs
   * - ``clk``
     - slow
     - 1.235 ns
     - 1.447 ns
     - 1.731 ns
     - 0.932 to 1.032 ns
   * - ``clk``
     - fast
     - 0.510 ns
     - 0.597 ns
     - 0.708 ns
     - 0.381 to 0.423 ns
   * - ``ring_clk``
     - slow
     - 0.670 ns
     - 0.714 ns
     - 0.757 ns
     -
   * - ``ring_clk``
     - fast
     - 0.267 ns
     - 0.287 ns
     - 0.305 ns
     -

The SRAM column gives the middle of each SRAM's clock arrival. The SRAMs
lead the register mean by 0.42 to 0.52 ns at the slow corner, as in 1.0.

Views
~~~~~

``make handoff ECO=eco1`` writes the views of the ECO database into
``build/handoff_eco1/``, under 1.0's file names. None of them is committed.
Each view can also be built alone by naming its file as the make target,
with ``ECO=eco1``.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
   * - the ECO database, DEF and netlist (``build/eco1/final/``)
     - ``make pin-eco`` (``flow/pin_eco.tcl`` on 1.0's final database)
   * - ``wheatear_dpd.gds``
     - ``make pin-eco`` (``flow/gds.py`` on the ECO DEF), copied
   * - ``wheatear_dpd.lef``, ``wheatear_dpd.v``, ``wheatear_dpd_func.sdc``
     - ``flow/views.tcl``, abstract session, on the ECO database
   * - ``wheatear_dpd_shift.sdc``
     - ``flow/views.tcl``, shift session
   * - ``wheatear_dpd_slow.lib``, ``wheatear_dpd_slow.spef``
     - ``flow/views.tcl``, a session with only the slow corner loaded
   * - ``wheatear_dpd_fast.lib``, ``wheatear_dpd_fast.spef``
     - ``flow/views.tcl``, a session with only the fast corner loaded
   * - ``wheatear_dpd_pins.csv``
     - ``scripts/pin_order.py`` from the ECO DEF; the same as 1.0's

``make chip-view ECO=eco1`` reads the LEF and each corner's Liberty back as
a macro, ``make pin-timing-doc ECO=eco1`` writes the table below from it, and
``make pin-load-check ECO=eco1`` checks every input against its bound.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above. The figures
of the pins that got a buffer include it. Those on ``clk`` include the later
tree: against 1.0's table, the setup figures of the ``clk`` inputs fall by
0.18 ns at the slow corner and 0.06 ns at the fast one, and their hold
figures rise by up to 0.20 and 0.07 ns (by half that on the feedback and
scan inputs, whose own new buffers delay their data too). That is more than
the insertion delay moved (0.10 and 0.04 ns), since the views have no driver
on the clock pin: before the ECO an ideal source drove the pin's wire, and
now the new root buffer's whole delay counts.

.. wheatear_dpd_eco1 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view ECO=eco1; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 0.887
     - 0.925
     - 0.323
     - 0.391
     - 0.0061
     - 0.0062
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.068
     - 0.955
     - 0.387
     - 0.400
     - 0.0060
     - 0.0062
   * - ``coef_tready``
     - ``clk``
     - 1.026
     - 0.780
     - 0.376
     - 0.328
     - 0.0063
     - 0.0064
   * - ``rst_n``
     - ``clk``
     - -0.782
     - -
     - -0.315
     - -
     - 0.0108
     - 0.0116
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.485
     - 0.937
     - -0.224
     - 0.393
     - 0.0069
     - 0.0068
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.507
     - 0.218
     - 0.555
     - 0.089
     - 0.0071
     - 0.0070
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.057
     - -
     - 0.024
     - -
     - 0.0112
     - 0.0119
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.025
     - 0.189
     - 0.006
     - 0.075
     - 0.0065
     - 0.0066
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0065
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0101
     - 0.0089

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.720
     - 2.579
     - 1.065
     - 1.013
     - 0.0006
     - 0.0005
   * - ``fb_tready``
     - ``clk``
     - 2.309
     - 2.222
     - 0.914
     - 0.879
     - 0.0011
     - 0.0009
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.252
     - 2.159
     - 0.924
     - 0.881
     - 0.0030
     - 0.0024
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.294
     - 2.232
     - 1.246
     - 0.903
     - 0.0230
     - 0.0181
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.797
     - 1.510
     - 0.678
     - 0.583
     - 0.0017
     - 0.0013
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.732
     - 1.650
     - 0.648
     - 0.622
     - 0.0014
     - 0.0011

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0126
     - 0.0130
   * - ``ring_clk``
     - 0.0076
     - 0.0074

.. wheatear_dpd_eco1 pin timing end

The chip's drivers are sized for its own wires: with every input at or
below 0.015 pF and each clock pin at or below 0.025 pF, the condition on
driver strength that 1.0's and the derivative's pins carry does not apply
to this revision. The views' arcs take the transition that the chip's
driver gives the pin.

Pin-load revision of the two-lane macro
---------------------------------------

``wheatear_dpd_2lane`` revision ``eco1`` is release 1.1's routed layout
with ten buffers added by the pin-load ECO: ``ring_clk``, ``ring_rst_n``,
``scan_in[3]`` and ``tx_tdata[3]``, ``[6]`` and ``[11]`` to ``[15]``. Every
input presents at most 0.0146 pF (``test_mode``, unchanged), and
``ring_clk`` now 0.0134 pF at the slow corner and 0.0137 pF at the fast one.
``clk`` keeps the root buffer beside its pin and its 0.0217 and 0.0231 pF.
Unless a row names another, the figures in this section come from the ECO
database of run ``d2-eco1-1`` (``make pin-eco DESIGN=wheatear_dpd_2lane`` at
commit ``9b18382``) and its chip view ``d2-eco1-chip-view-1``.

.. figure:: layout_2lane_eco1_routed.png
   :width: 600

   Routed layout of the derivative's revision ``eco1``, the ECO layout of
   ``d2-eco1-1``, drawn by ``make pin-eco-picture
   DESIGN=wheatear_dpd_2lane`` at the same scale.

The ``ring_clk`` pin's buffer is the new root of the ring clock's tree, so
the ring's registers are clocked about 0.10 ns later at the slow corner and
0.04 ns later at the fast one than in release 1.1. ``clk`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Mean
     - Latest register
     - SRAMs
   * - ``clk``
     - slow
     - 1.238 ns
     - 1.409 ns
     - 1.616 ns
     - 0.730 to 0.938 ns
   * - ``clk``
     - fast
     - 0.508 ns
     - 0.583 ns
     - 0.647 ns
     - 0.314 to 0.379 ns
   * - ``ring_clk``
     - slow
     - 0.732 ns
     - 0.814 ns
     - 0.867 ns
     -
   * - ``ring_clk``
     - fast
     - 0.304 ns
     - 0.333 ns
     - 0.356 ns
     -

Views
~~~~~

``make handoff ECO=eco1 DESIGN=wheatear_dpd_2lane`` writes the views of the
ECO database into ``build/wheatear_dpd_2lane/handoff_eco1/``, under the
derivative's file names, by the same steps as for the one-lane revision
above (the ECO database in ``build/wheatear_dpd_2lane/eco1/final/``). None
of them is committed. ``make chip-view``, ``make pin-timing-doc`` and ``make
pin-load-check``, each with ``ECO=eco1 DESIGN=wheatear_dpd_2lane``, read
them back, write the table below and check the loads.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above. The figures
of the ``ring_clk`` inputs include the later ring tree.

.. wheatear_dpd_2lane_eco1 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view DESIGN=wheatear_dpd_2lane ECO=eco1; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 1.501
     - 0.848
     - 0.556
     - 0.355
     - 0.0118
     - 0.0124
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.335
     - 0.907
     - 0.512
     - 0.374
     - 0.0059
     - 0.0061
   * - ``coef_tready``
     - ``clk``
     - 0.955
     - 0.451
     - 0.327
     - 0.205
     - 0.0075
     - 0.0073
   * - ``rst_n``
     - ``clk``
     - -0.802
     - -
     - -0.343
     - -
     - 0.0106
     - 0.0115
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.185
     - 0.839
     - -0.085
     - 0.352
     - 0.0087
     - 0.0083
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 2.683
     - 0.355
     - 0.941
     - 0.154
     - 0.0108
     - 0.0099
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.013
     - -
     - -0.000
     - -
     - 0.0071
     - 0.0066
   * - ``scan_in[7]``
     - ``ring_clk``
     - -0.064
     - 0.289
     - -0.035
     - 0.121
     - 0.0073
     - 0.0072
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0067
     - 0.0067
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0146
     - 0.0146

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.975
     - 2.783
     - 1.153
     - 1.082
     - 0.0008
     - 0.0006
   * - ``fb_tready``
     - ``clk``
     - 2.693
     - 2.653
     - 1.111
     - 1.099
     - 0.0013
     - 0.0010
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.238
     - 2.071
     - 0.892
     - 0.834
     - 0.0032
     - 0.0025
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.088
     - 2.163
     - 1.209
     - 0.854
     - 0.0170
     - 0.0134
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 2.266
     - 1.836
     - 0.845
     - 0.699
     - 0.0020
     - 0.0015
   * - ``scan_out[7]``
     - ``ring_clk``
     - 2.717
     - 2.662
     - 1.002
     - 0.990
     - 0.0144
     - 0.0113

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0217
     - 0.0231
   * - ``ring_clk``
     - 0.0134
     - 0.0137

.. wheatear_dpd_2lane_eco1 pin timing end

As for the one-lane revision, the condition on driver strength that the
release 1.1 revision's pins carry does not apply to this revision.

125 MHz speed grade
-------------------

``wheatear_dpd_125mhz`` is the one-lane engine closed at 125 MHz
(8.000 ns), with the same cycle counts, for the place of
``wheatear_dpd_eco1``. It is a new layout from release 1.0's RTL with the
same ports, outline, pins and pin order, under a cell name of its own. To
take it, the chip instantiates ``wheatear_dpd_125mhz`` in place of
``wheatear_dpd``, reads the grade's views (below) and times ``clk`` at
8.000 ns. Nothing else about the pins changes: the port budgets stay in ns,
and every input presents at most 0.0119 pF. Unless a row names another, the
figures in this section come from the final database of run ``g125-1`` at
commit ``c26e489`` and its chip view (``make chip-view
DESIGN=wheatear_dpd_125mhz``).

An update takes 105,975 ``clk`` cycles, as at 115 MHz, and so 847.80 us at
8.000 ns, counted as the interface document's Update time says (run
``update-cycles-1`` at commit ``392c726``).

.. figure:: layout_125mhz_routed.png
   :width: 600

   Routed layout of the grade, the final layout of ``g125-1`` at commit
   ``c26e489``, drawn at ``1fb3e39``.

The grade's flow holds both clocks' mean arrivals to eco1's. ``clk``'s tree
root stands beside the pin, and one ``sg13g2_buf_2`` between the pin and the
root brings the mean arrival to eco1's, so every ``clk`` register and SRAM
moves alike.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Mean
     - Latest register
     - SRAMs
     - eco1's mean
   * - ``clk``
     - slow
     - 1.240 ns
     - 1.443 ns
     - 1.726 ns
     - 0.769 to 0.988 ns
     - 1.447 ns
   * - ``clk``
     - fast
     - 0.518 ns
     - 0.618 ns
     - 0.736 ns
     - 0.358 to 0.436 ns
     - 0.597 ns
   * - ``ring_clk``
     - slow
     - 0.650 ns
     - 0.703 ns
     - 0.755 ns
     -
     - 0.714 ns
   * - ``ring_clk``
     - fast
     - 0.257 ns
     - 0.282 ns
     - 0.306 ns
     -
     - 0.287 ns

The table gives the flow's own extraction, as the eco1 section does.
Sign-off's mean arrivals of ``clk`` are 1.498 and 0.673 ns, against eco1's
1.492 and 0.655 ns, and of ``ring_clk`` 0.703 and 0.288 ns, against 0.716
and 0.293 ns (run ``g125-signoff-2``). The SRAMs lead the register mean by
0.46 to 0.67 ns at the slow corner. Power at the workload is 33.55 mW at the typical corner, against eco1's
30.69 mW, and the static drop 0.082% of the supply (run
``g125-signoff-2``).

Views
~~~~~

``make handoff DESIGN=wheatear_dpd_125mhz`` writes the views into
``build/wheatear_dpd_125mhz/handoff/``, under the grade's cell name, in the
same set and from the same scripts as 1.0's (``flow/views.tcl``, each
corner's Liberty and SPEF in a session with only that corner loaded). None
of them is committed. ``make chip-view DESIGN=wheatear_dpd_125mhz`` reads
the LEF and each corner's Liberty back as a macro at 8.000 ns, and ``make
pin-timing-doc DESIGN=wheatear_dpd_125mhz`` writes the table below from it.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above.

.. wheatear_dpd_125mhz pin timing begin
.. generated by scripts/pin_timing.py from make chip-view DESIGN=wheatear_dpd_125mhz; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 1.192
     - 0.991
     - 0.431
     - 0.428
     - 0.0112
     - 0.0119
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.126
     - 0.944
     - 0.382
     - 0.401
     - 0.0103
     - 0.0112
   * - ``coef_tready``
     - ``clk``
     - 0.792
     - 0.615
     - 0.269
     - 0.310
     - 0.0067
     - 0.0067
   * - ``rst_n``
     - ``clk``
     - -0.911
     - -
     - -0.405
     - -
     - 0.0067
     - 0.0067
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.503
     - 0.987
     - -0.258
     - 0.425
     - 0.0107
     - 0.0116
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.487
     - 0.240
     - 0.565
     - 0.090
     - 0.0107
     - 0.0115
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.095
     - -
     - 0.045
     - -
     - 0.0083
     - 0.0080
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.005
     - 0.207
     - -0.003
     - 0.083
     - 0.0053
     - 0.0052
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0066
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0066
     - 0.0066

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.707
     - 2.622
     - 1.075
     - 1.046
     - 0.0011
     - 0.0009
   * - ``fb_tready``
     - ``clk``
     - 2.227
     - 2.203
     - 0.937
     - 0.929
     - 0.0014
     - 0.0011
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.282
     - 2.128
     - 0.959
     - 0.895
     - 0.0041
     - 0.0032
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.279
     - 2.438
     - 1.296
     - 0.975
     - 0.0017
     - 0.0013
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.789
     - 1.551
     - 0.682
     - 0.597
     - 0.0015
     - 0.0012
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.727
     - 1.637
     - 0.659
     - 0.627
     - 0.0013
     - 0.0010

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0061
     - 0.0059
   * - ``ring_clk``
     - 0.0084
     - 0.0080

.. wheatear_dpd_125mhz pin timing end

Against eco1
~~~~~~~~~~~~

The chip closed its paths to eco1's pin timing. ``make pin-compare-check
DESIGN=wheatear_dpd_125mhz`` compares the grade's chip view with eco1's pin
by pin at both corners, and fails where a pin is worse for the chip by more
than 0.05 ns: a larger setup or hold at an input, or a later latest or an
earlier earliest output. The figures below are worse than that. The chip
must re-time the paths to these pins against the grade's views before it
takes the grade. Every other figure of the 552 is at most 0.05 ns worse
than eco1's, or better.

.. wheatear_dpd_125mhz pins worse than eco1 begin
.. generated by scripts/pin_compare.py from make pin-compare-doc DESIGN=wheatear_dpd_125mhz; rerun it rather than edit

.. list-table:: Figures worse for the chip than the reference's, ns
   :header-rows: 1

   * - Pin
     - Corner
     - Figure
     - This macro
     - Reference
     - Worse by
   * - ``fb_tvalid``
     - slow
     - setup
     - 1.126
     - 1.068
     - 0.058
   * - ``scan_in[0]``
     - fast
     - hold
     - 0.425
     - 0.373
     - 0.052
   * - ``scan_in[0]``
     - slow
     - hold
     - 0.987
     - 0.900
     - 0.087
   * - ``scan_in[3]``
     - fast
     - hold
     - 0.421
     - 0.366
     - 0.055
   * - ``scan_in[3]``
     - slow
     - hold
     - 0.933
     - 0.873
     - 0.060
   * - ``scan_out[0]``
     - fast
     - latest output
     - 1.284
     - 1.231
     - 0.053
   * - ``scan_out[2]``
     - fast
     - latest output
     - 1.144
     - 0.915
     - 0.229
   * - ``scan_out[2]``
     - slow
     - latest output
     - 2.830
     - 2.270
     - 0.560
   * - ``scan_out[6]``
     - fast
     - latest output
     - 1.012
     - 0.931
     - 0.081
   * - ``scan_out[6]``
     - slow
     - latest output
     - 2.531
     - 2.393
     - 0.138
   * - ``tx_tdata[13]``
     - slow
     - setup
     - -0.281
     - -0.334
     - 0.053
   * - ``tx_tdata[15]``
     - slow
     - setup
     - -0.467
     - -0.534
     - 0.067
   * - ``tx_tdata[17]``
     - slow
     - hold
     - 0.943
     - 0.865
     - 0.078
   * - ``tx_tdata[18]``
     - slow
     - hold
     - 0.933
     - 0.875
     - 0.058
   * - ``tx_tdata[1]``
     - slow
     - setup
     - -0.466
     - -0.526
     - 0.060
   * - ``tx_tdata[20]``
     - slow
     - hold
     - 0.933
     - 0.878
     - 0.055
   * - ``tx_tdata[26]``
     - slow
     - hold
     - 0.938
     - 0.884
     - 0.054
   * - ``tx_tdata[27]``
     - slow
     - hold
     - 0.936
     - 0.872
     - 0.064
   * - ``tx_tdata[2]``
     - slow
     - setup
     - -0.561
     - -0.619
     - 0.058
   * - ``tx_tdata[30]``
     - slow
     - hold
     - 0.920
     - 0.869
     - 0.051
   * - ``tx_tdata[5]``
     - slow
     - hold
     - 0.750
     - 0.681
     - 0.069
   * - ``tx_tdata[6]``
     - slow
     - setup
     - -0.470
     - -0.552
     - 0.082
   * - ``tx_tvalid``
     - fast
     - hold
     - 0.428
     - 0.349
     - 0.079
   * - ``tx_tvalid``
     - fast
     - setup
     - 0.431
     - 0.323
     - 0.108
   * - ``tx_tvalid``
     - slow
     - hold
     - 0.991
     - 0.816
     - 0.175
   * - ``tx_tvalid``
     - slow
     - setup
     - 1.192
     - 0.887
     - 0.305

.. wheatear_dpd_125mhz pins worse than eco1 end


Power recovery revision of the one-lane macro
---------------------------------------------

``wheatear_dpd`` revision ``eco2`` is ``eco1``'s routed layout with the
build masks of the power recovery ECO added: each sample memory is enabled
only in the build passes whose term reads it. The cell name, ports, pins,
pin order, outline, clock tree, scan chains, cycle counts and results are
those of ``eco1``, so the chip takes eco2's views in place of eco1's and
needs no other change. The ECO adds cells on free sites beside the memory
strip and the sequencer, moves none, and changes no path to or from a port.

To take eco2, the chip replaces eco1's views with eco2's, under the same
file names, and changes nothing else: no pin, no budget, no clock balance.
Every figure of eco2's chip view is within 0.05 ns of eco1's (the largest
difference is 0.007 ns, ``scan_in[1]`` setup at the slow corner), and the mean clock arrivals within 0.001 ns of eco1's
(``make pin-compare-check ECO=eco2`` and ``make clock-compare-check
ECO=eco2``, run ``eco2-signoff-1``). At the testbench's workload the block
takes 18.16 mW at the typical corner, against 30.69 mW for eco1, and
the static drop is 0.064% (0.77 mV) of the supply on the worse rail, fed ideally at
the TopMetal1 straps (``eco2-signoff-1``). What the sequencer does at the
register ring, the ports and in every cycle count is unchanged. Only the
sample memories' enables in the build differ, and with them their read
registers, which no port shows.

Views
~~~~~

``make handoff ECO=eco2`` writes the views of the ECO database into
``build/handoff_eco2/``, under 1.0's file names, as for ``eco1``. The ECO
database, DEF and netlist in ``build/eco2/final/`` are written by ``make
eco2`` (``flow/eco2.tcl`` on eco1's final database), and the GDS from its
DEF.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above.

.. wheatear_dpd_eco2 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view ECO=eco2; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 0.888
     - 0.925
     - 0.323
     - 0.391
     - 0.0061
     - 0.0062
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.070
     - 0.955
     - 0.388
     - 0.400
     - 0.0060
     - 0.0062
   * - ``coef_tready``
     - ``clk``
     - 1.026
     - 0.780
     - 0.376
     - 0.329
     - 0.0063
     - 0.0064
   * - ``rst_n``
     - ``clk``
     - -0.782
     - -
     - -0.315
     - -
     - 0.0108
     - 0.0116
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.478
     - 0.937
     - -0.221
     - 0.393
     - 0.0069
     - 0.0068
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.507
     - 0.218
     - 0.555
     - 0.089
     - 0.0071
     - 0.0070
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.057
     - -
     - 0.024
     - -
     - 0.0112
     - 0.0119
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.025
     - 0.189
     - 0.006
     - 0.075
     - 0.0065
     - 0.0066
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0065
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0101
     - 0.0089

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.720
     - 2.580
     - 1.065
     - 1.013
     - 0.0006
     - 0.0005
   * - ``fb_tready``
     - ``clk``
     - 2.310
     - 2.223
     - 0.914
     - 0.879
     - 0.0011
     - 0.0009
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.252
     - 2.159
     - 0.924
     - 0.881
     - 0.0030
     - 0.0024
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.294
     - 2.232
     - 1.246
     - 0.903
     - 0.0230
     - 0.0181
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.797
     - 1.510
     - 0.678
     - 0.583
     - 0.0017
     - 0.0013
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.732
     - 1.650
     - 0.648
     - 0.622
     - 0.0014
     - 0.0011

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0126
     - 0.0130
   * - ``ring_clk``
     - 0.0076
     - 0.0074

.. wheatear_dpd_eco2 pin timing end

Against eco1
~~~~~~~~~~~~

``make pin-compare-check ECO=eco2`` compares every figure of the chip view
with eco1's and fails on one that is worse for the chip by more than
0.05 ns. The figures that are worse are listed here.

.. wheatear_dpd_eco2 pins worse than eco1 begin
.. generated by scripts/pin_compare.py from make pin-compare-doc ECO=eco2; rerun it rather than edit

No figure is worse than the reference's by more than 0.05 ns.

.. wheatear_dpd_eco2 pins worse than eco1 end


Power recovery revision of the two-lane macro
---------------------------------------------

``wheatear_dpd_2lane`` revision ``eco2`` is the derivative's ``eco1``
layout with the same build masks added. Its cell name, ports, pins, pin
order, outline, clock tree, scan chains, cycle counts and results are those
of the derivative's eco1, so the chip takes its views in place of eco1's and
changes nothing else. The mask logic sits in the free row under TX and its
buffers at the east end of the memory strip, clear of lane 1's multiplier.

Every figure of the chip view is within 0.05 ns of eco1's (the largest
difference is 0.030 ns, ``tx_tdata[21]`` setup at the slow corner), and the
mean clock arrivals are those of eco1 to the picosecond (``make
pin-compare-check DESIGN=wheatear_dpd_2lane ECO=eco2`` and ``make
clock-compare-check``, run ``d2-eco2-signoff-1``). At the testbench's
workload the block takes 24.83 mW at the typical corner, against 35.37 mW
for eco1, and the static drop is 0.066% (0.80 mV) of the supply on the
worse rail (``d2-eco2-signoff-1``). ``make handoff DESIGN=wheatear_dpd_2lane
ECO=eco2`` writes the views into ``build/wheatear_dpd_2lane/handoff_eco2/``
under eco1's file names, and ``make DESIGN=wheatear_dpd_2lane eco2`` the
ECO's database, DEF and netlist into ``build/wheatear_dpd_2lane/eco2/final/``.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above.

.. wheatear_dpd_2lane_eco2 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view DESIGN=wheatear_dpd_2lane ECO=eco2; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 1.509
     - 0.849
     - 0.558
     - 0.355
     - 0.0118
     - 0.0124
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.357
     - 0.907
     - 0.519
     - 0.374
     - 0.0059
     - 0.0061
   * - ``coef_tready``
     - ``clk``
     - 0.955
     - 0.451
     - 0.327
     - 0.205
     - 0.0075
     - 0.0073
   * - ``rst_n``
     - ``clk``
     - -0.802
     - -
     - -0.343
     - -
     - 0.0106
     - 0.0115
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.185
     - 0.839
     - -0.085
     - 0.352
     - 0.0087
     - 0.0083
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 2.683
     - 0.355
     - 0.941
     - 0.154
     - 0.0108
     - 0.0099
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.013
     - -
     - -0.000
     - -
     - 0.0071
     - 0.0066
   * - ``scan_in[7]``
     - ``ring_clk``
     - -0.064
     - 0.289
     - -0.035
     - 0.121
     - 0.0073
     - 0.0072
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0067
     - 0.0067
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0146
     - 0.0146

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.976
     - 2.784
     - 1.154
     - 1.083
     - 0.0008
     - 0.0006
   * - ``fb_tready``
     - ``clk``
     - 2.694
     - 2.654
     - 1.111
     - 1.099
     - 0.0013
     - 0.0010
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.238
     - 2.071
     - 0.892
     - 0.834
     - 0.0032
     - 0.0025
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.088
     - 2.163
     - 1.209
     - 0.854
     - 0.0170
     - 0.0134
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 2.266
     - 1.836
     - 0.845
     - 0.699
     - 0.0020
     - 0.0015
   * - ``scan_out[7]``
     - ``ring_clk``
     - 2.717
     - 2.662
     - 1.002
     - 0.990
     - 0.0144
     - 0.0113

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0217
     - 0.0231
   * - ``ring_clk``
     - 0.0134
     - 0.0137

.. wheatear_dpd_2lane_eco2 pin timing end

Against eco1
~~~~~~~~~~~~

``make pin-compare-check DESIGN=wheatear_dpd_2lane ECO=eco2`` compares every
figure of the chip view with the derivative's eco1 and fails on one that is
worse for the chip by more than 0.05 ns.

.. wheatear_dpd_2lane_eco2 pins worse than eco1 begin
.. generated by scripts/pin_compare.py from make pin-compare-doc DESIGN=wheatear_dpd_2lane ECO=eco2; rerun it rather than edit

No figure is worse than the reference's by more than 0.05 ns.

.. wheatear_dpd_2lane_eco2 pins worse than eco1 end


Power recovery revision of the 125 MHz grade
--------------------------------------------

``wheatear_dpd_125mhz`` revision ``eco2`` is the grade's routed layout with
the same build masks added. Its cell name, ports, pins, pin order, outline,
clock tree, scan chains, cycle counts and results are those of the grade,
so a chip that takes the grade in 1.0's place takes these views in place of
the grade's and changes nothing else. The mask logic sits above B3, as in
the one-lane eco2.

Every figure of the chip view is within 0.05 ns of the grade's (the largest
difference is 0.007 ns, ``scan_in[1]`` setup at the slow corner), and the
mean clock arrivals within 0.001 ns (``make pin-compare-check
DESIGN=wheatear_dpd_125mhz ECO=eco2`` and ``make clock-compare-check``, run
``g125-eco2-signoff-1``). At the workload the block takes 19.85 mW at the
typical corner, against 33.55 mW for the grade, and the static drop is
0.070% (0.84 mV) (``g125-eco2-signoff-1``). The views are written by ``make
handoff DESIGN=wheatear_dpd_125mhz ECO=eco2`` into
``build/wheatear_dpd_125mhz/handoff_eco2/``.

Against 1.0 eco1 the grade already had 26 figures more than 0.05 ns worse,
listed above for the chip to re-time. The ECO's own list follows. It holds
25 of those and ``scan_out[1]``'s latest output at the fast corner, which
the grade had exactly 0.050 ns later than eco1 and the ECO 0.051 ns later.
``tx_tdata[30]``'s hold at the slow corner moved below the bound and leaves
the list. A chip that closed to the grade needs nothing new, and one that
re-times the grade's figures against eco1 takes this list in their place.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above.

.. wheatear_dpd_125mhz_eco2 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view DESIGN=wheatear_dpd_125mhz ECO=eco2; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 1.192
     - 0.991
     - 0.431
     - 0.428
     - 0.0112
     - 0.0119
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.124
     - 0.945
     - 0.381
     - 0.401
     - 0.0103
     - 0.0112
   * - ``coef_tready``
     - ``clk``
     - 0.791
     - 0.616
     - 0.269
     - 0.311
     - 0.0067
     - 0.0067
   * - ``rst_n``
     - ``clk``
     - -0.912
     - -
     - -0.406
     - -
     - 0.0067
     - 0.0067
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.496
     - 0.987
     - -0.255
     - 0.425
     - 0.0107
     - 0.0116
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.487
     - 0.240
     - 0.565
     - 0.090
     - 0.0107
     - 0.0115
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.095
     - -
     - 0.045
     - -
     - 0.0083
     - 0.0080
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.005
     - 0.207
     - -0.003
     - 0.083
     - 0.0053
     - 0.0052
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0066
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0066
     - 0.0066

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.707
     - 2.622
     - 1.075
     - 1.046
     - 0.0011
     - 0.0009
   * - ``fb_tready``
     - ``clk``
     - 2.231
     - 2.207
     - 0.938
     - 0.930
     - 0.0014
     - 0.0011
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.283
     - 2.129
     - 0.959
     - 0.895
     - 0.0041
     - 0.0032
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.279
     - 2.439
     - 1.297
     - 0.975
     - 0.0017
     - 0.0013
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.789
     - 1.551
     - 0.682
     - 0.597
     - 0.0015
     - 0.0012
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.727
     - 1.637
     - 0.659
     - 0.627
     - 0.0013
     - 0.0010

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0061
     - 0.0059
   * - ``ring_clk``
     - 0.0084
     - 0.0080

.. wheatear_dpd_125mhz_eco2 pin timing end

Against the grade
~~~~~~~~~~~~~~~~~

``make pin-compare-check DESIGN=wheatear_dpd_125mhz ECO=eco2`` compares
every figure with the grade's.

.. wheatear_dpd_125mhz_eco2 pins worse than wheatear_dpd_125mhz begin
.. generated by scripts/pin_compare.py from make pin-compare-doc DESIGN=wheatear_dpd_125mhz ECO=eco2; rerun it rather than edit

No figure is worse than the reference's by more than 0.05 ns.

.. wheatear_dpd_125mhz_eco2 pins worse than wheatear_dpd_125mhz end

Against 1.0 eco1
~~~~~~~~~~~~~~~~

``make pin-compare-listed-check DESIGN=wheatear_dpd_125mhz ECO=eco2``
compares every figure with 1.0 eco1's, lets the grade's 26 listed figures
pass and fails on any other that is more than 0.05 ns worse.

.. wheatear_dpd_125mhz_eco2 pins worse than eco1 begin
.. generated by scripts/pin_compare.py from make pin-compare-listed-doc DESIGN=wheatear_dpd_125mhz ECO=eco2; rerun it rather than edit

.. list-table:: Figures worse for the chip than the reference's, ns
   :header-rows: 1

   * - Pin
     - Corner
     - Figure
     - This macro
     - Reference
     - Worse by
   * - ``fb_tvalid``
     - slow
     - setup
     - 1.124
     - 1.068
     - 0.056
   * - ``scan_in[0]``
     - fast
     - hold
     - 0.425
     - 0.373
     - 0.052
   * - ``scan_in[0]``
     - slow
     - hold
     - 0.987
     - 0.900
     - 0.087
   * - ``scan_in[3]``
     - fast
     - hold
     - 0.421
     - 0.366
     - 0.055
   * - ``scan_in[3]``
     - slow
     - hold
     - 0.933
     - 0.873
     - 0.060
   * - ``scan_out[0]``
     - fast
     - latest output
     - 1.284
     - 1.231
     - 0.053
   * - ``scan_out[1]``
     - fast
     - latest output
     - 1.297
     - 1.246
     - 0.051
   * - ``scan_out[2]``
     - fast
     - latest output
     - 1.144
     - 0.915
     - 0.229
   * - ``scan_out[2]``
     - slow
     - latest output
     - 2.830
     - 2.270
     - 0.560
   * - ``scan_out[6]``
     - fast
     - latest output
     - 1.012
     - 0.931
     - 0.081
   * - ``scan_out[6]``
     - slow
     - latest output
     - 2.532
     - 2.393
     - 0.139
   * - ``tx_tdata[13]``
     - slow
     - setup
     - -0.281
     - -0.334
     - 0.053
   * - ``tx_tdata[15]``
     - slow
     - setup
     - -0.467
     - -0.534
     - 0.067
   * - ``tx_tdata[17]``
     - slow
     - hold
     - 0.943
     - 0.865
     - 0.078
   * - ``tx_tdata[18]``
     - slow
     - hold
     - 0.933
     - 0.875
     - 0.058
   * - ``tx_tdata[1]``
     - slow
     - setup
     - -0.465
     - -0.526
     - 0.061
   * - ``tx_tdata[20]``
     - slow
     - hold
     - 0.933
     - 0.878
     - 0.055
   * - ``tx_tdata[26]``
     - slow
     - hold
     - 0.938
     - 0.884
     - 0.054
   * - ``tx_tdata[27]``
     - slow
     - hold
     - 0.935
     - 0.872
     - 0.063
   * - ``tx_tdata[2]``
     - slow
     - setup
     - -0.560
     - -0.619
     - 0.059
   * - ``tx_tdata[5]``
     - slow
     - hold
     - 0.749
     - 0.681
     - 0.068
   * - ``tx_tdata[6]``
     - slow
     - setup
     - -0.469
     - -0.552
     - 0.083
   * - ``tx_tvalid``
     - fast
     - hold
     - 0.428
     - 0.349
     - 0.079
   * - ``tx_tvalid``
     - fast
     - setup
     - 0.431
     - 0.323
     - 0.108
   * - ``tx_tvalid``
     - slow
     - hold
     - 0.991
     - 0.816
     - 0.175
   * - ``tx_tvalid``
     - slow
     - setup
     - 1.192
     - 0.887
     - 0.305

.. wheatear_dpd_125mhz_eco2 pins worse than eco1 end

Spare-cell revision of the one-lane macro
-----------------------------------------

``wheatear_dpd`` revision ``eco3`` is ``eco2``'s routed layout with 44
groups of spare cells on free sites: 40 on a grid of 196 um over the
standard-cell rows and four beside the ring node and the sequencer. Each
group holds two inverters, two NAND2, two NOR2, a NAND3, a NOR3, an AOI21,
an OAI21, a MUX2, an XOR2, a BUF4 and two of the design's scan flops, every
input tied to a tie cell of the group (the flops' resets high, everything
else low, their clocks included) and every output open. No cell of eco2
moved. The cell name, ports, pins, pin order, outline, clock tree, scan
chains, logic and results are those of ``eco2``, so the chip takes eco3's
views in place of eco2's and needs no other change. Its value is that a
later fix can be made in metal alone, on the base masks of eco3.

Views
~~~~~

``make handoff ECO=eco3`` writes the views into ``build/handoff_eco3/``
under 1.0's file names. ``make eco3`` writes the database, DEF and netlist
into ``build/eco3/final/`` (``flow/eco3.tcl`` on eco2's final database),
with the GDS and the list of groups, ``spare_groups.txt``.

Spare groups
~~~~~~~~~~~~

The table gives each group's kind (on the grid, beside the ring node or
beside the sequencer) and the centre of its cells. Every standard cell lies
within 250 um (Manhattan) of some group's inverter, NAND2 and flop.

.. wheatear_dpd_eco3 spare groups begin
.. generated by scripts/spare_table.py from make spare-table-doc; rerun it rather than edit

.. list-table::
   :header-rows: 1

   * - Group
     - Kind
     - Centre x (um)
     - Centre y (um)
   * - ``g00``
     - on the grid
     - 131.3
     - 90.6
   * - ``g01``
     - on the grid
     - 325.0
     - 90.1
   * - ``g02``
     - on the grid
     - 2091.6
     - 90.6
   * - ``g03``
     - on the grid
     - 2279.5
     - 89.4
   * - ``g04``
     - on the grid
     - 132.5
     - 285.6
   * - ``g05``
     - on the grid
     - 330.3
     - 285.9
   * - ``g06``
     - on the grid
     - 525.1
     - 286.1
   * - ``g07``
     - on the grid
     - 719.3
     - 285.2
   * - ``g08``
     - on the grid
     - 915.1
     - 285.8
   * - ``g09``
     - on the grid
     - 1112.1
     - 287.4
   * - ``g10``
     - on the grid
     - 1308.0
     - 283.9
   * - ``g11``
     - on the grid
     - 1503.1
     - 287.2
   * - ``g12``
     - on the grid
     - 1700.9
     - 284.3
   * - ``g13``
     - on the grid
     - 1895.0
     - 284.9
   * - ``g14``
     - on the grid
     - 2092.4
     - 287.4
   * - ``g15``
     - on the grid
     - 2279.6
     - 285.0
   * - ``g16``
     - on the grid
     - 134.7
     - 481.9
   * - ``g17``
     - on the grid
     - 322.9
     - 479.8
   * - ``g18``
     - on the grid
     - 524.5
     - 483.0
   * - ``g19``
     - on the grid
     - 720.9
     - 480.9
   * - ``g20``
     - on the grid
     - 914.3
     - 480.3
   * - ``g21``
     - on the grid
     - 1112.8
     - 481.6
   * - ``g22``
     - on the grid
     - 1308.9
     - 480.3
   * - ``g23``
     - on the grid
     - 1505.7
     - 482.5
   * - ``g24``
     - on the grid
     - 1703.3
     - 482.5
   * - ``g25``
     - on the grid
     - 1858.9
     - 492.6
   * - ``g26``
     - on the grid
     - 129.1
     - 674.4
   * - ``g27``
     - on the grid
     - 327.3
     - 677.1
   * - ``g28``
     - on the grid
     - 524.3
     - 676.2
   * - ``g29``
     - on the grid
     - 720.3
     - 674.7
   * - ``g30``
     - on the grid
     - 914.7
     - 676.4
   * - ``g31``
     - on the grid
     - 132.5
     - 872.5
   * - ``g32``
     - on the grid
     - 329.5
     - 874.9
   * - ``g33``
     - on the grid
     - 524.7
     - 874.2
   * - ``g34``
     - on the grid
     - 720.0
     - 872.2
   * - ``g35``
     - on the grid
     - 910.6
     - 872.9
   * - ``g36``
     - on the grid
     - 71.7
     - 1066.2
   * - ``g37``
     - on the grid
     - 331.0
     - 973.5
   * - ``g38``
     - on the grid
     - 718.6
     - 973.2
   * - ``g39``
     - on the grid
     - 915.0
     - 1069.5
   * - ``g40``
     - beside the ring node
     - 97.4
     - 283.8
   * - ``g41``
     - beside the ring node
     - 175.7
     - 282.3
   * - ``g42``
     - beside the sequencer
     - 576.6
     - 293.7
   * - ``g43``
     - beside the sequencer
     - 655.9
     - 293.7

.. wheatear_dpd_eco3 spare groups end

Using a spare
~~~~~~~~~~~~~

A later metal ECO takes a spare by name (``spare_<group>_<cell>_<index>``),
moves its inputs from the tie nets onto the nets of the change and connects
its output, and routes only the nets that changed, as ``eco4`` does. A tie
net may lose pins but never gains any, so no tie drives more than eight.
A spare flop needs a clock: its CLK moves from its tie to the nearest leaf
net of ``clk`` (groups on the grid) or ``ring_clk`` (groups beside the ring
node and the sequencer) that is not behind a clock gate and drives at most
8 - n pins for its n new flops. It is then either stitched into a scan chain
by metal (SCE to a ``scan_en`` net with room, SCD and Q into its chain
beside a neighbour, with the chain lengths and order updated in the test
program) or listed in ``eco/not_scanned.txt`` as not scanned, which the
project's scan checks then accept. The clock arrival of the leaf's other
sinks moves slightly and must be compared with eco1's again.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The rules for reading the views are those given for 1.0 above.

.. wheatear_dpd_eco3 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view ECO=eco3; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 0.898
     - 0.925
     - 0.326
     - 0.391
     - 0.0061
     - 0.0062
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.076
     - 0.956
     - 0.390
     - 0.400
     - 0.0060
     - 0.0062
   * - ``coef_tready``
     - ``clk``
     - 1.029
     - 0.777
     - 0.377
     - 0.328
     - 0.0063
     - 0.0064
   * - ``rst_n``
     - ``clk``
     - -0.783
     - -
     - -0.315
     - -
     - 0.0108
     - 0.0116
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.481
     - 0.938
     - -0.222
     - 0.393
     - 0.0069
     - 0.0068
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.521
     - 0.218
     - 0.560
     - 0.089
     - 0.0071
     - 0.0070
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.056
     - -
     - 0.023
     - -
     - 0.0112
     - 0.0119
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.024
     - 0.189
     - 0.006
     - 0.075
     - 0.0065
     - 0.0066
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0065
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0101
     - 0.0089

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.721
     - 2.580
     - 1.066
     - 1.013
     - 0.0006
     - 0.0005
   * - ``fb_tready``
     - ``clk``
     - 2.312
     - 2.224
     - 0.914
     - 0.880
     - 0.0011
     - 0.0009
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.252
     - 2.159
     - 0.924
     - 0.881
     - 0.0030
     - 0.0024
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.294
     - 2.234
     - 1.246
     - 0.903
     - 0.0230
     - 0.0181
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.797
     - 1.511
     - 0.678
     - 0.583
     - 0.0017
     - 0.0013
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.732
     - 1.650
     - 0.648
     - 0.622
     - 0.0014
     - 0.0011

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0126
     - 0.0130
   * - ``ring_clk``
     - 0.0076
     - 0.0074

.. wheatear_dpd_eco3 pin timing end

Against eco1
~~~~~~~~~~~~

``make pin-compare-check ECO=eco3`` compares every figure of the chip view
with eco1's, which the chip closed to, and fails on one that is worse for
the chip by more than 0.05 ns. The figures that are worse are listed here.
``make clock-compare-check ECO=eco3`` holds every clock sink of eco1 and
each clock's mean arrival within 0.02 ns of eco1's.

.. wheatear_dpd_eco3 pins worse than eco1 begin
.. generated by scripts/pin_compare.py from make pin-compare-doc ECO=eco3; rerun it rather than edit

No figure is worse than the reference's by more than 0.05 ns.

.. wheatear_dpd_eco3 pins worse than eco1 end

Metal-only revision of the one-lane macro
-----------------------------------------

``wheatear_dpd`` revision ``eco4`` is ``eco3`` with STATUS bit 4
(LAG_LIMIT) added in metal: ten spare cells of the two groups beside the
ring node are reconnected, and only the nets that changed are routed again.
No cell, fill or supply wire differs from ``eco3``, so its base layers are
eco3's. STATUS reads as before in every other bit, and bit 4 reads 1 exactly
when DONE is 1, SINGULAR is 0 and the LAG copy is 0 or 31 (the interface
specification gives the cases). The chip takes eco4's views in place of
eco3's where its firmware uses the bit.

Views
~~~~~

``make handoff ECO=eco4`` writes the views into ``build/handoff_eco4/``.
``make eco4`` writes the database, DEF and netlist into
``build/eco4/final/`` (``flow/eco4.tcl`` on eco3's final database), with the
GDS, and the list of changed nets into ``build/eco4/reports/``.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. wheatear_dpd_eco4 pin timing begin
.. generated by scripts/pin_timing.py from make chip-view ECO=eco4; rerun it rather than edit

.. list-table:: Inputs, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tdata``, ``tx_tvalid``
     - ``clk``
     - 0.898
     - 0.925
     - 0.326
     - 0.391
     - 0.0061
     - 0.0062
   * - ``fb_tdata``, ``fb_tvalid``
     - ``clk``
     - 1.076
     - 0.956
     - 0.390
     - 0.400
     - 0.0060
     - 0.0062
   * - ``coef_tready``
     - ``clk``
     - 1.029
     - 0.777
     - 0.377
     - 0.328
     - 0.0063
     - 0.0064
   * - ``rst_n``
     - ``clk``
     - -0.783
     - -
     - -0.315
     - -
     - 0.0108
     - 0.0116
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.481
     - 0.938
     - -0.222
     - 0.393
     - 0.0069
     - 0.0068
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 1.525
     - 0.218
     - 0.560
     - 0.089
     - 0.0071
     - 0.0070
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0.056
     - -
     - 0.023
     - -
     - 0.0112
     - 0.0119
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.024
     - 0.189
     - 0.006
     - 0.075
     - 0.0065
     - 0.0066
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - -
     - 0.0065
     - 0.0066
   * - ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - 0.0101
     - 0.0089

.. list-table:: Outputs, nominal, ns after the edge at the clock pin, and pF
   :header-rows: 1

   * - Pins
     - Clock
     - Max, slow
     - Min, slow
     - Max, fast
     - Min, fast
     - Capacitance, slow
     - Capacitance, fast
   * - ``tx_tready``
     - ``clk``
     - 2.721
     - 2.580
     - 1.066
     - 1.013
     - 0.0006
     - 0.0005
   * - ``fb_tready``
     - ``clk``
     - 2.312
     - 2.224
     - 0.914
     - 0.880
     - 0.0011
     - 0.0009
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``
     - ``clk``
     - 2.252
     - 2.159
     - 0.924
     - 0.881
     - 0.0030
     - 0.0024
   * - ``scan_out[6:0]``
     - ``clk``
     - 3.294
     - 2.234
     - 1.246
     - 0.903
     - 0.0230
     - 0.0181
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 1.797
     - 1.511
     - 0.678
     - 0.583
     - 0.0017
     - 0.0013
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.732
     - 1.651
     - 0.648
     - 0.622
     - 0.0014
     - 0.0011

.. list-table:: Clock pins, pF
   :header-rows: 1

   * - Pin
     - Capacitance, slow
     - Capacitance, fast
   * - ``clk``
     - 0.0126
     - 0.0130
   * - ``ring_clk``
     - 0.0076
     - 0.0074

.. wheatear_dpd_eco4 pin timing end

Against eco1
~~~~~~~~~~~~

``make pin-compare-check ECO=eco4`` and ``make clock-compare-check
ECO=eco4`` hold eco4's chip view to eco1's as for ``eco3``.

.. wheatear_dpd_eco4 pins worse than eco1 begin
.. generated by scripts/pin_compare.py from make pin-compare-doc ECO=eco4; rerun it rather than edit

No figure is worse than the reference's by more than 0.05 ns.

.. wheatear_dpd_eco4 pins worse than eco1 end
