First placement
===============

The first placement ran on the two-lane netlist of commit ``0e50557`` and
then on the one-lane netlist of ``9f2bad5``, with scan flops swapped in after
the floorplan, eight chains stitched after the first global placement, and
repair at the slow corner.

The register groups of each datapath unit were first held in their regions
through legalization. The legalizer then moved the repair's new buffers,
which belong to no group, out of every region, some by over 1 mm, and the
path from ``u_ctrl.zero_pipe`` into the register file failed by -0.956 ns.
The guides now end with global placement, which gave +0.593 ns, and
timing-driven global placement gave +0.742 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, placed (ns)
     - Setup WNS, global-route estimate (ns)
     - Cell area (um2)
     - Instances
     - Utilization over the L core
   * - ``place-l2``, guides through legalization
     - -0.956
     - not run
     - not recorded
     - not recorded
     - not recorded
   * - ``place-l2``
     - +0.742
     - +0.915
     - 615,231
     - 40,823
     - 52.5%
   * - ``place-l1``
     - +0.433
     - +0.659
     - 518,559
     - 34,013
     - 47.9%

Scan flops and placement repair add about 21% to the synthesized cell area
(428,733 to 518,559 um2 at one lane). Global routing after placement predicts
no overflow in either run. The busiest spot at two lanes was 105% beside
lane 1, which is gone at one lane.

Placement repair reports -0.454 ns of hold at TX's data inputs at the slow
corner, which the SRAM needs (about 0.9 ns of hold) and which is left to the
clock tree stage. The outline is
2,300 x 1,260 um with a 1,350 x 540 um notch, which is the plan's first
outline with the south arm 100 um taller to hold the two-lane area at 54%,
so one lane leaves the core at 47.9%. The outline is
set again at RTL freeze from the frozen netlist's area.
