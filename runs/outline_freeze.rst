Outline at RTL freeze
=====================

At RTL freeze (commit ``8fef429``) the outline was set again from the frozen
netlist: 428,781 um2 of cells, 484,033 um2 with the scan flops, and
491,780 um2 of SRAMs. At 54% that needs an L-shaped core of 1,807,000 um2.
The notch stays 1,350 x 540 um and the width stays 2,300 um, which the basis
row, TX beside its end and the feedback pins need, so the south arm went from
720 to 586.44 um (294 rows). The core is 1,804,276 um2 and the starting
utilization 54.1%.

The first placement at the new outline stopped in global placement:

.. code-block:: text

   [ERROR GPL-0301] Utilization 153.943 % exceeds 100% in region u_basis.

The basis generator's guide lay between the lane band and the notch floor,
which left it 67 um tall in the lower arm. It now takes the foot of the west
arm above B1, below the matrix SRAM. The next run passed placement and then
missed timing at global route:

.. code-block:: text

   Startpoint: u_lane[0].u_lane.b_re_booth[8]$_DFF_PP0_
   Endpoint: u_lane[0].u_lane.rr_low[23]$_DFF_PP0_
      1.181    9.705 v u_lane[0].u_lane.rr_low[23]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
           -0.501   slack (VIOLATED)

The last net alone took 1.18 ns. The lane's registers were held west of the
register file (x = 350 to 998 um), while its partial-product logic had spread
east into the space that a second lane would have used, so the driver stood
at x = 1,768 um and the flop at 755 um. We removed the lane's guide and let
the timing-driven placer choose. It put the lane east of the register file
(median x = 1,721 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, placed (ns)
     - Global route (ns)
     - Final, flow's extraction (ns)
     - Hold at fast (ns)
     - Cells (um2)
   * - lane guided
     - not recorded
     - -0.501
     - not reached
     - not reached
     - not recorded
   * - ``place-2``, ``route-2``
     - +0.646
     - met
     - +0.502
     - +0.130
     - 528,957 routed

The routed utilization over the L core is 56.6%. The figures at sign-off
are in the run table.
