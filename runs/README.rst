Wheatear-DPD runs
=================

One row for each run that decided something. WNS and TNS are setup figures
at the slow corner in the func mode, as the stage's own timer reports them
(ideal clocks before the clock tree). Hold is the worst hold slack where the
stage reports it. Area is the standard-cell area without the SRAMs. A record
of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-l2``
     - ``0e50557``
     - synthesis, two lanes
     - -1.116 ideal, +0.20 estimated
     - -106.0
     - not reported
     - n/a
     - n/a
     - 520,685
   * - ``place-l2``
     - ``0e50557``
     - placement, two lanes
     - +0.742
     - 0
     - -0.454 (TX inputs, slow)
     - none predicted
     - n/a
     - 615,231
   * - ``synth-l1``
     - ``9f2bad5``
     - synthesis, one lane
     - -1.172 ideal, +0.11 estimated
     - -96.6
     - not reported
     - n/a
     - n/a
     - 428,733
   * - ``place-l1``
     - ``9f2bad5``
     - placement, one lane
     - +0.433
     - 0
     - not reported
     - none predicted
     - n/a
     - 518,559

Records:

- `First synthesis and the lane count <synth_lanes.rst>`_ (``synth-l2``,
  ``synth-l1``)
- `First placement <place_first.rst>`_ (``place-l2``, ``place-l1``)
