=============================
Dalry-SSM integration notes
=============================

Dalry-SSM is delivered as one hard block, ``dalry_ssm``, which contains six
instances of the hard slice ``ssm_slice`` (``NUM_SLICES`` = 6). The chip places two of them. Ports
and registers are specified in *Dalry-SSM interface* and the floorplan in
*Dalry-SSM specification*.


Hand-off views
==============

The Makefile builds every view from a clean checkout, for the slice and for
the top.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - merged layout of each level, the top with the slices in place
   * - LEF
     - abstract with pins, obstructions and the keep-out
   * - Liberty
     - timing model of each level at SS and FF, and of the slice also at the
       typical corner
   * - Netlist
     - Verilog netlist after routing, and after the ECO once it is applied
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level for ``func`` and ``shift``

Timing from the Liberty views rests on the typical-only SRAM views and is an
estimate at the SRAMs.


Clocks and constraints
======================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Constraints
   * - ``func``
     - ``core_clk`` at 941 ps and ``apb_pclk`` at 10 ns, asynchronous to each
       other. Port budgets as in *Dalry-SSM interface*. ``scan_en`` and
       ``test_mode`` held at 0.
   * - ``shift``
     - both clocks at 10 ns, ``scan_en`` and ``test_mode`` held at 1, 5 ns on
       every port

Both modes use 28 ps of setup and 8 ps of hold uncertainty at SS and FF. The
crossings between the two clocks pass only through the ``synchronizer`` and
``reset_synchronizer`` wrappers and the configuration handshake, and the
constraints bound each direction to one core period with no hold check. The
other exceptions (the reset pin and reset tree, and the scan inputs and
outputs in mission mode) are listed with their reasons in *Dalry-SSM
specification*, section *Timing exceptions*. ``tb_time`` must be synchronous
to ``core_clk`` and count once per core cycle.


Scan
====

The top has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain k
(0 to 11) passes through chain k mod 2 of slice k/2 and then a share of the
top's core-domain registers. Chains 12 to 15 have no slice and hold top registers
only, and chain 15 begins with the APB-domain registers behind a lockup
latch. ``test_mode`` at 1 passes the reset pins straight to the functional
flops and must stay at 0 in functional use. Clock gates take their test enable
from ``scan_en``. The tester changes ``core_rst_n`` and ``apb_presetn`` only
while the clocks are stopped, because the shift constraints bound the reset
pins to one period and give their release no removal check. While shifting,
the core tree arrives about 390 ps after the APB tree, so the shift
constraints leave the hold of APB-to-core paths into D inputs and clock-gate
enables unchecked. None of these is observed while shifting, and the hops
into scan inputs, through the lockup latch of chain 15, stay timed.


Pins and keep-out
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``mtn_rx_*`` and ``mtn_tx_*`` on M4, across the spine
   * - East
     - ``cli_tx_*`` and ``cli_rx_*`` on M4, between y = 100 and 185 um
   * - South
     - ``core_clk``, ``core_rst_n``, ``tb_time``, ``apb_*``, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out`` on M5, under the east
       column
   * - North
     - none

The block is 570 x 285 um. The spine between the slice rows lies at about
y = 117 to 168 um with the current slice outline, which is fixed at RTL
freeze. Its northeast corner, 114 x 95 um (x from 456 to
570 um, y from 190 to 285 um), is kept out for the chip's process monitor and
fuse bank. The block places no cells there and routes no signals there on M1
to M5.


Layers and power
================

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top's M8 and M9 mesh must be fed at the bump points listed under
``[power]`` in ``signoff/dalry_ssm.toml``, 37.908 um by 44.226 um apart for
each supply, as *Dalry-SSM specification* (Power grid) derives them.
The block's static drop is at most 2.5% in the top and 0.5% in the slices,
measured from the bump points, which together take the whole 3% per rail.


What the integrator provides
============================

* ``core_clk`` at 1.0625 GHz and ``apb_pclk`` at 100 MHz, within the stated
  uncertainty.
* Registers at the neighbours that meet the port budgets, with the client
  fabric as the nearer neighbour.
* ``tb_time`` from the common timebase, synchronous to ``core_clk``.
* ``core_rst_n`` and ``apb_presetn``, which may be asserted at any time.
* Power bumps at the stated pitch, and the process monitor and fuse bank in the
  keep-out.
* Calendars written through APB that obey the calendar rule. The target
  receive residence needs no calibration, and its reset value serves a
  block of six or eight slices.
