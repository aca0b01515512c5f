First synthesis and the slice count
===================================

Both levels were synthesized from the full RTL at 941 ps with the SS libraries of the three threshold
flavours, eight slices in the top, registers kept and the macros as boxes (``make synth``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2, macros aside)
     - Worst slack, ideal clocks (ps)
   * - ``ssm_slice``
     - 30,047
     - 7,274
     - 4,305
     - -48.0
   * - ``dalry_ssm`` (eight slices)
     - 19,627
     - about 8,950
     - 3,505
     - about -2

The slice is 25% over the planned 24,000 cells and 39% over the planned 3,100 um2 of cells. Most of the
registers are pipeline copies of the 132-bit beat (input, stamp, staging, egress and compose registers
in both directions), the 480-bit occupancy vector, the staging FIFO of 16 client, size and stamp fields,
the eight mark slots and the counters.

Placed cells were estimated as the synthesized count plus about 10% for taps, repair and clock
buffers. The totals against the planned 206,000 are about 214,500 at six slices, 249,000 at seven and
285,000 at eight, so ``NUM_SLICES`` was set to 6. The planned per-slice size was not met by cutting
function; the specification now states the measured size.

The slice's worst path ran from the integral gain register through a 16 x 9 multiply into
``product_i``: 931 ps of arrival against 883 ps required, 23 cells deep. The measurement sequence has
cycles to spare, so each product is now two nibble products and their sum in the next state. The next
synthesis of the slice (29,653 cells at six slices) showed the nibble products themselves at -57 ps
with ideal clocks and fan-out wires, and placement then met them with 40 ps to spare (r02).
