Square slice and the 30 um spine
================================

The slice outline was derived from 54% of the synthesized cell and macro area (4,305 + 4,064 um2 over
a core of 15,506 um2), made nearly square (die 125.28 x 126.63 um) so that two rows of three slices and
a 30 um spine fit the 285 um height of the top, and run through global placement at 941 ps
(``make layout-report-ssm_slice``). The top was then placed with six slice abstracts from that run.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at SS (ps)
     - TNS (ps)
     - Trial global route overflow
   * - ``ssm_slice``
     - +38.4
     - 0
     - 0 (tightest 101%)
   * - ``dalry_ssm``
     - -101 (functional), -1,011 (scan shift paths timed in mission mode)
     - -13,955
     - 8,059 horizontal gcell edges, all in the spine

The slice's worst paths were configuration and loop-gain registers::

    u_slice_config.mem_state[1]/D        38.38 (MET)
    u_clock_recovery.product_p[24]/D     40.70 (MET)
    u_slice_config.tx_bank_req[0]/D      41.16 (MET)

The top's spine carries the transmit and receive distribution, both collectors, the configuration bus
and the timebase, about 800 horizontal wires, and its 30 um overflowed on every horizontal layer. With
six slices the west four fifths of the top have about 70 um of width to spare, so the slice was made
wider and lower at the same area (about 147 x 105.5 um), and the spine takes the height this frees.
The scan paths were a constraint fault: mission mode held ``scan_en`` low but still timed the scan
inputs of the flops against the long top-level chain hops.

Until a later fix to the layout make include, the flow kept its imported netlist and constraints across
make calls, so these figures may rest on an earlier netlist or SDC than the run names.
