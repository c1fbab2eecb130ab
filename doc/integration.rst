Wheatear-DPD integration notes
==============================

``wheatear_dpd`` is delivered as one flat hard macro for IHP SG13G2. It is
L-shaped and fits around the actuator's coefficient-table block, which holds
the northeast corner of its bounding box. The transmit capture and the
coefficient output are on the notch's inner edges, next to the actuator, the
feedback capture is on the south edge, and the ring, clocks, resets and scan
are on the west edge. Signals are routed on Metal1 to Metal5 and the supply
straps are on TopMetal1. TopMetal2 is left free for the chip.

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``wheatear_dpd.gds``
     - layout with the SRAMs merged
   * - ``wheatear_dpd.lef``
     - abstract of the L-shaped macro (2,300 x 1,126.44 um bounding box),
       143 signal pins and the two supplies, obstructions cut to the L,
       TopMetal2 free
   * - ``wheatear_dpd_slow.lib``, ``wheatear_dpd_fast.lib``
     - timing at 1.08 V, 125 C and at 1.32 V, -40 C, each written with only
       its corner loaded and without a driving cell on the clock ports
   * - ``wheatear_dpd.v``
     - netlist, without fill and tap cells
   * - ``wheatear_dpd_slow.spef``, ``wheatear_dpd_fast.spef``
     - parasitics at the maximum and minimum RC
   * - ``wheatear_dpd.sdc``
     - the functional constraints as the routed block was timed, with case
       analysis on the test inputs (the shift mode's are in
       ``constraints/shift.sdc``)

Pins
----

The pin order by edge is given in the specification, section Floorplan.
Horizontal edges carry their pins on Metal2 and vertical edges on Metal3.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 115 MHz, running whenever ``rst_n`` is asserted
   * - ``ring_clk``
     - 25 MHz or slower, asynchronous to ``clk``, running whenever
       ``ring_rst_n`` is asserted
   * - ``rst_n``
     - active low, at least 4 ``clk`` cycles, any phase
   * - ``ring_rst_n``
     - active low, at least 4 ``ring_clk`` cycles, any phase
   * - ``test_mode``, ``scan_en``
     - tied low in functional operation

Both resets are synchronized inside the block for assertion and release, so
the block's outputs change only on clock edges. Either reset may be asserted
alone at any time. The ring side and the core side recover from each other's
reset as the interface document describes.

Register ring
-------------

The node number is 5 (top-level parameter ``NODE_ID``). Every byte is
forwarded two ``ring_clk`` cycles after it arrives, so the chip's ring timing
must allow two cycles for this node.

Coefficient packets cut by reset
--------------------------------

A ``rst_n`` asserted while a coefficient packet is being sent ends the packet
early: ``coef_tvalid`` falls on the clock edge on which the synchronized reset
asserts, and the packet has fewer than 16 beats and no ``coef_tlast``. The
actuator must discard a packet that ends without ``coef_tlast`` and keep its
previous coefficients. The next update sends a whole packet.

A capture source that stops sending, or a coefficient receiver that stops
taking beats, holds the update and BUSY until it moves again or ``rst_n`` is
asserted.
