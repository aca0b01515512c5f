=============================
Dalry-SSM integration notes
=============================

Dalry-SSM is delivered as one hard block, ``dalry_ssm``, which contains six
instances of the hard slice ``ssm_slice`` (``NUM_SLICES`` = 6). The metro
transport switch places two of these blocks. Ports and registers are specified
in *Dalry-SSM interface*, and the floorplan, clocking and power grid in
*Dalry-SSM specification*.


Capacity
========

Each slice terminates one fine-grain channel of 480 sub-slots. A round of the
channel lasts 3,264 core cycles, so at 1.0625 GHz the channel carries
156.25 Mblock/s of 66b blocks, which is 10.3125 Gb/s of blocks and
10.000 Gb/s of 64b payload (*Dalry-SSM specification*, *Rates and sizes*). The
K stamp sub-slots of a round (0 to 8) carry no client data, so the clients of
a channel share (480 - K)/480 of its payload.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rate
     - Slice
     - Block (6 slices)
     - Two blocks
   * - 66b blocks
     - 10.3125 Gb/s
     - 61.875 Gb/s
     - 123.75 Gb/s
   * - 64b payload
     - 10.000 Gb/s
     - 60.0 Gb/s
     - 120.0 Gb/s
   * - Client payload at K = 8
     - 9.833 Gb/s
     - 59.0 Gb/s
     - 118.0 Gb/s
   * - Plan, eight slices per block
     - 10.000 Gb/s
     - 80.0 Gb/s
     - 160.0 Gb/s

The switch was planned for 160 Gb/s of fine-grain clients with eight slices in
each block. The block has six, so the switch's two blocks carry 120 Gb/s, three
quarters of the planned capacity. Six slices lie inside the range of 6 to 8
that the plan accepts, and *Dalry-SSM specification*, *Number of slices*, gives
the reason for six. The frozen outlines take no more. Four slices of the
frozen width (147.312 um) and three channels of 4.32 um need 602 um in a row,
against the 456 um that the top gives its slice rows, so with these outlines a
switch of 160 Gb/s needs a third block. The README gives the lowest slice rate
that the ``workload`` bench run measures.

At six slices each of the four buses is loaded to 44%, and the client bus
carries full load even with single-block beats (*Dalry-SSM interface*,
*Client bus*). The client fabric must address slices 0 to 5 only, because a
beat whose slice field is 6 or more is dropped and counted in
``BAD_ID_DROPS``. The MTN path likewise uses channels 0 to 5, and a beat of
channel 6 or 7 is dropped.


Hand-off views
==============

``make handoff`` builds every view of both levels, for the frozen build and
for the build after the late kit update's ECO, and copies them to
``build/handoff/``. The chip is built on the updated kit, so its views are
those of the ECO build. The frozen build's views match the kit as first
issued.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - File (``LEVEL`` is ``ssm_slice`` or ``dalry_ssm``)
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - routed layout. The top's GDS contains the six slices merged.
   * - LEF
     - ``LEVEL.lef``
     - abstract with the outline, signal and supply pins, and obstructions on
       every layer that the level uses. The top's abstract is open over the
       keep-out on M1 to M5 and the layers below M1.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
   * - Netlist
     - ``LEVEL.v``
     - routed netlist with the clock tree, repair buffers and stitched scan
       chains. The top instantiates ``ssm_slice``.
   * - SPEF
     - ``LEVEL.spef``
     - parasitics extracted from the routed level, in the ECO build with the
       updated kit's wire capacitance
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints, written by the timer on the routed level with
       propagated clocks and the port budgets resolved against a register
       clock pin at the mean arrival

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 10 14 14 16 46

   * - Corner
     - File
     - Voltage
     - Temperature
     - Use
   * - SS
     - ``_slow``
     - 0.63 V
     - 100 C
     - sign-off corner, closes setup
   * - TT
     - ``_typical``
     - 0.70 V
     - 25 C
     - planning and power, not timed by sign-off
   * - FF
     - ``_fast``
     - 0.77 V
     - 0 C
     - sign-off corner, closes hold

The cells of each corner are the ASAP7 NLDM libraries of that corner in the
LVT, RVT and SLVT thresholds. The check that copies the views fails when a
Liberty file states another voltage or temperature than its corner, so that
no view mixes corners.

Folders and manifest
--------------------

``build/handoff/frozen/LEVEL/`` and ``build/handoff/eco/LEVEL/`` hold the views
of each level. ``build/handoff/eco/script/`` holds the ECO script
(``eco/eco.tcl``), the kit update (``eco/kit_update.py``), any RTL or test
patch in ``eco/``, and the list of banned cells that the kit update writes.

``MANIFEST.txt`` opens with the commit of the checkout that ran
``make handoff`` and says whether it had uncommitted changes. It then lists
every file with its build (``frozen`` or ``eco``), level, view, corner, mode,
size and SHA-256. ``SHA256SUMS`` holds the same checksums for
``sha256sum -c``. No file under ``build/`` is committed.

Rebuilding
----------

``make handoff`` runs from a clean checkout through synthesis, both layouts,
the kit update, both ECOs and every view. It reuses each layout and view that
is up to date, so after a layout change only what depends on it is written
again. It runs serially, because the layout flow's own make fails under a
shared job server. With both levels routed, writing every view of both builds
took about three and a half minutes on two threads. A hand-off for release must
come from a fresh clone, because ``make handoff`` takes whatever layouts it
finds up to date, and only a fresh clone ties them to the commit in the
manifest.

Timing views
------------

Each Liberty view is written in a timer session of its own, from the routed
level with wires extracted in that session and the clock tree propagated.
The constraints are those of the mission mode without input drivers, because
a driver would be counted into every arc of the model
(``constraints/ssm_slice_views.sdc`` and ``constraints/dalry_ssm_views.sdc``).
The clock source latency is set to 0, so the clock arcs hold the insertion
delay of the level's own tree. The top's views take the slice's view of the
same corner.

Every SRAM is a ``fakeram7`` macro with one timing view, characterized at
0.70 V and 25 C. The same view is read at SS, TT and FF and derated by 10% early
and late, so every SRAM arc is an estimate in every view and every timing
figure that contains one is an estimate. No port of either level reaches an
SRAM without a register between, so no boundary arc of a Liberty view passes
through an SRAM. The estimate sits in the slice's internal closure, on which
the views rest.

The timer leaves exceptions with ``-through`` or ``-to`` out of a model, which
can only make it tighter. The ``scan_out`` ports, for example, keep their
clock-to-output arcs although mission mode does not time them, and
``core_rst_n`` has a setup arc against ``core_clk`` although the pin is
asynchronous and bounded to two core periods. The chip's timing should keep
the block's exceptions for these pins (see `Clocks and constraints`_).

The ``area`` attribute of a model is the area of its placed cells and macros.
The outline is the LEF's ``SIZE``, 570 x 285 um for the top and
147.312 x 118.260 um for the slice.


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
specification*, section *Timing exceptions*.

Port budgets count from the mean arrival of ``core_clk`` at the block's port
registers, which lie within 30 ps of that mean, and not from the pin. The
Liberty views carry the block's insertion delay in their arcs, so the chip
balances its clock at the ``core_clk`` pin and times the neighbours' registers
against the views.


What the integrator provides
============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz
     - Paces every channel at exactly 5 blocks per 34 cycles, so it must be
       derived from the same reference as the MTN path, which delivers each
       channel's beats at the channel rate on average. Its jitter must fit in
       the 28 ps setup and 8 ps hold uncertainty of the constraints.
   * - ``apb_pclk``
     - 100 MHz
     - Any source, asynchronous to ``core_clk``.

In scan shift both clocks run at 100 MHz.

Timebase
--------

``tb_time`` is a 32-bit count that advances once per core cycle,
synchronous to ``core_clk`` and within the 470 ps input budget. The receiving
slice measures each stamp against its own ``tb_time``, so both ends of every
channel must count the same timebase at the same rate, and both blocks of the
switch take the same ``tb_time``. A client's reference delay holds its time
from stamp to readout in 16 bits, so the transit and any constant offset
between the two ends' counts must stay within about 55 us (58,000 cycles)
(*Dalry-SSM specification*, *Reference and trim*).

Resets and start-up
-------------------

``core_rst_n`` and ``apb_presetn`` are active low. Each may be asserted at any
time and released at any time, since each is released through a synchronizer
of its own domain, and each may be used alone (*Dalry-SSM interface*,
*Resets*). After ``core_rst_n`` is released the block clears every queue entry
and table word and runs the initialization walk. ``cli_tx_ready`` and
``mtn_rx_ready`` rise when every slice has finished, 5,900 cycles after the
release in the ``reset`` bench run, and bit 8 of the top's ``STATUS`` register
then reads 1.

A core reset keeps the calendars, so the walk loads every client from the
calendars written before it. The testbench starts the block as follows:

#. Release ``apb_presetn`` and ``core_rst_n``, and wait for the top's
   ``STATUS[8]``.
#. Write the transmit and receive calendars of every slice through the
   indirect memory access. Each calendar must obey the calendar rule
   (*Dalry-SSM interface*, *Calendar rule*), and a slice's receive calendar
   must equal the transmit calendar of the far end of its channel.
#. Assert and release ``core_rst_n`` again, and wait for ``STATUS[8]``.
#. Write ``TARGET_RESIDENCE``, and ``LOOP_GAIN`` where the reset value is not
   wanted. The reset value of ``TARGET_RESIDENCE`` serves a block of six or
   eight slices, and no calibration of the transit is needed.

A later change of calendar owners follows *Dalry-SSM interface*, *Calendar
rule*, with ``REINIT`` of each client and no reset.

Neighbours
----------

The port budgets of *Dalry-SSM interface*, *Top ports*, are the part of each
core period that lies outside the block. The client fabric, the nearer
neighbour, has 376 ps for its register, its wiring and its setup on every
client bus signal, in each direction, and the MTN path has 518 ps. Every
``ready`` output of the block is a register output.

Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``, at the voltages of the
corners above. The top's M8 and M9 mesh must be fed at the bump points listed
under ``[power]`` in ``signoff/dalry_ssm.toml``, which
``flow/dalry_ssm/bumps.py`` prints from the routed top. A bump lands where an
M9 strap crosses an M8 strap of its own supply, so each supply's bumps lie
37.908 um apart in x and 44.226 um in y, inside the 45 um limit, and the
nearest VDD and VSS bumps are 22.3 um apart (*Dalry-SSM specification*,
*Power grid*). The static drop limit of 3% per rail is measured from the bump
points and is shared as 2.5% in the top and 0.5% in each slice. Any drop above
the bumps is outside it. The power of the ``workload`` bench run, which
sign-off reports for each level, is in ``runs/signoff.csv``. In run r09 it was
490 mW for the block and 79.9 mW for a slice, against the plan's 40 mW. Most of
a slice's figure is its SRAMs' power, taken from their abstract views, so it is
an estimate.

Keep-out
--------

The northeast corner of the block, 114 x 95 um (x from 456 to 570 um and y
from 190 to 285 um), is kept out for the chip's process monitor and fuse bank.
The block places no cells there and routes no signals there on M1 to M5. The
top's M6 to M9 supply straps cross the area, and its M6 and M7 signal wiring
may, so the chip's cells and wiring in the keep-out must stay on M1 to M5 and
reach it across the block's north or east edge. The top's abstract is
obstructed on M6 to M9 over the whole block and open over the keep-out on M1 to
M5 and the layers below them.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - ``scan_en``
     - shift enable of every scan flop and clock gate, 0 in functional use
   * - ``test_mode``
     - 1 in scan test, where it passes the reset pins straight to the
       functional flops. Must stay at 0 in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs, timed with 5 ns budgets at 100 MHz in
       ``shift``

Top chain k (0 to 11) passes through chain k mod 2 of slice k/2 and then a
share of the top's core-domain registers. Chains 12 to 15 hold top registers
only, and chain 15 begins with the APB-domain registers behind a lockup
latch. In run r20 chains 0 to 11 held 5,850 to 5,852 flops (each slice chain
5,368 or 5,369), chains 12 to 14 held 482 or 483 and chain 15 held 605, so a
full load takes 5,852 shift cycles.

The tester changes ``core_rst_n`` and ``apb_presetn`` only while the clocks
are stopped, because the shift constraints bound the reset pins to one period
and give their release no removal check. While shifting, the core tree
arrives about 390 ps after the APB tree, so the shift constraints leave the
hold of APB-to-core paths into D inputs and clock-gate enables unchecked. None
of these is observed while shifting, and the hops into scan inputs, through
the lockup latch of chain 15, stay timed.


Pins and layers
===============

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

The block is 570 x 285 um. The spine between the slice rows lies at y = 118.53
to 166.32 um. The slices route on M1 to M6 and the top on M1 to M7, and M8 and
M9 carry power only. The chip routes no signals over the block, which its
abstract obstructs on every layer outside the keep-out.


Status and open items
=====================

Run r20 passed sign-off at all four levels, the frozen slice and top and
both ECOs, and every project check passed on its builds (the README gives
the figures and how the run was made). The block is not signed off in full,
because the slice's starting utilization target is missed. Each item below
stays open in the README or in ``signoff/pending`` and bears on the chip as
described.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Bearing on integration
   * - Slice utilization
     - The slice's starting utilization is 63.5% in its frozen outline
       against the specification's 54%. The outline, pins and macros are
       unchanged, and the slice routes with no router marker, so the views
       are unaffected.
   * - Hand-off views
     - The views of ``make handoff`` from the builds of r20 (``ef59c68``)
       hold the netlists and DEF files that r20 signed off at every level.
       Release 1.0's views are those of ``02131bc`` (r18).
   * - Top hold margin
     - The top's least hold slack after the 8 ps uncertainty is +8.6 ps in
       sign-off (+3.2 ps after the ECO), and +2.61 ps at SS in the flat
       timing of the whole block, on ``mtn_tx_ready`` into the MTN
       collector. A chip-level ECO near the ports should recheck hold there.
   * - ``cli_rx_ready`` stalls
     - A client's blocks are kept through a stall of ``cli_rx_ready`` of
       about 65 cycles for a client of 3 sub-slots among 128 and up to about
       238 for large clients at six slices (*Dalry-SSM interface*, *Client
       bus*). A longer stall loses blocks but keeps each client's order.
   * - ``mtn_tx`` pace and far-end restarts
     - With ``mtn_tx_ready`` at 1 each channel's beats leave within a band
       of 48 cycles about the pace of 5 blocks per 34 cycles. A slice owes
       up to seven beats while ``mtn_tx_ready`` is low. After a core reset
       the receiver drops beats until the first ``sor``. After a far end restarts its
       round, software writes ``REINIT`` for each receiving client of the
       channel (*Dalry-SSM interface*, *MTN bus*).
   * - Eight slices and small K
     - The block is built with six slices and run at K = 8. At eight slices
       the blocks after a receive start can pass the readable life before
       the loop's first measurement (design review R50), and at K of 1 to 3
       a client can miss its stamp in some passes (R52).

No check times the TT views.
