Wide slice, registered grants, and placement at both levels
===========================================================

The slice was rebuilt 147.312 um wide (three per row in the west four fifths of the top) with its
height from 54% of the synthesized cell and macro area, soft blockages at every memory pin face, and the
top's port, APB, timebase and reset registers grouped in the east column. The RTL was that of commit
``bc89145`` (receive start rules, writer overlap, registered grants and ``slice_id``). Both levels ran to
the flow's placement stage (global placement, repair and detailed placement) with ``make synth
layout-report-ssm_slice layout-views layout-report-dalry_ssm``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Outline (um)
     - WNS at SS (ps)
     - TNS (ps)
     - Trial global route overflow
   * - ``ssm_slice``
     - 34,420 (8,441 registers)
     - 147.312 x 116.910, 53.9% starting utilization
     - +41.1
     - 0
     - 6 (3 horizontal)
   * - ``dalry_ssm``
     - 16,608 (7,876 registers)
     - 570 x 285, spine 50.49
     - -1.4
     - -1.4
     - 2

The slice's worst paths are the loop-gain nibble products (``u_clock_recovery.partial_high[19]``,
+41.1 ps). The top's worst path is the MTN collector's reservation count
(``u_mtn_collector.reserved[3]``, -1.44 ps), inside the 47 ps that placement may miss by. Both floorplan
checks pass, and early sign-off passes lock, placement (taps), exceptions, constrained and sdc at both
levels (SIGNOFF PARTIAL). Early sign-off notes three false paths inside one clock at the top
(scan inputs, slice scan inputs, hold from the reset tree to the slices) and one in the slice (scan
inputs); their proof is structural and is written beside each in the constraints.

The slice grew from 29,653 to 34,420 cells with the receive start vector, the arming vector, the second
writer requester and the wider written-close window. At six slices the placed total is now estimated at
about 245,000 cells against the plan's 206,000; six is still the count nearest it.
