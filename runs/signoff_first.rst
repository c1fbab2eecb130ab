First whole sign-off
====================

The first whole sign-off ran on the routed one-lane block of commit
``c86de2d`` (RTL as frozen later, first outline of 2,300 x 1,260 um), in
17.5 minutes. It ended ``SIGNOFF FAIL``: 23 checks passed, and gatesim,
equiv, rtl, structure, power, ir and record failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 16 s
           fail loop: 25 combinational loops not listed under [[allow]] what = "loop": (coef_tdata_10__port_buffer), ...
           fail drivers: 25 nets with drivers that can fight not listed under [[allow]] what = "drivers": coef_tdata[10], ...
   FAIL  equiv        4 of 7 items passed, 65 s
           fail outputs: 25 of 45 outputs differ from the synthesised netlist: ring_out_valid, tx_tready, coef_tdata[3], ...
   FAIL  gatesim      0 of 8 items passed, 99 s
           error final/build: the bench does not build: ... Wire inputs its own output, creating circular logic (wire x=x)
           fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL at 4.3 ns: an update started without a START
   ERROR power        0 of 1 items passed, 132 s
   PASS  slack        39 of 39 items passed, 71 s
   PASS  lvs          11 of 11 items passed, 387 s
   PASS  drc          3 of 3 items passed, 1052 s
   figures: ... setup_slack_ns=0.14338 hold_slack_ns=0.11654 ... build_cycles_per_term=512.09

Cause of the loops. Every output port got a buffer at global route, and the
script moved the port to a new net behind the buffer. The netlist writer names
a port's net after the port, so the old net and the new one came out under
one name, and the buffer drove its own input. The same fault broke equiv,
rtl, the final netlist's gate simulation and, through it, power and ir. The
logic now moves to a new net and the port keeps its own.

Cause of the gate-simulation failure on the synthesized netlist. From a
random or all-ones start, the capture ports' tready outputs came up high
before the first reset edge. Both resets are synchronized on assertion, so
the outputs are defined only once each reset has been held for its minimum
length, and the bench judged them from time 0. The interface document now
states this, and the bench waits for the reset to act before it checks.

record failed because ``runs/signoff.csv`` had no row yet. It is written by
the next whole run with ``--record``.

Passed on this run: lock, design, bench, size, coverage, mutants (with nine
survivors, see the verification document), crossings, placement, grid,
antenna, routing, macros, parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions, goals, drc and lvs. The SRAMs are black boxes
in DRC and LVS, and density was not checked.
