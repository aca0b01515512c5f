r07: cases of the second plan review, the top's scan enable and M4 markers
==========================================================================

A second review of the plan brought five cases (*Dalry-SSM design review*, R23 to R27). Each got a
directed bench run, written from the specification, and ran first on the RTL of ``0a1e395``. Four
failed there, and the reassignment case passed only with a longer wait than the procedure asked for.
The mended RTL was laid out twice in a trial tree before ``make signoff`` ran from a clean clone of
``3d67e51``.

Directed runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - On ``0a1e395``
     - On ``db5dcc1`` and later
   * - ``rx_pass``
     - ``stale or repeated seq 25 after 25`` on client 3.31, whose readout trailed the extractor by
       about 100 sub-slots against a gap of 160
     - pass
   * - ``stamp_keep``
     - ``MARK_DROPS 2`` on slice 3, with up to 10 stamps held at once against 8 mark slots
     - pass, ``MARK_DROPS`` 0
   * - ``reinit_traffic``
     - ``seq 30 left first, but seq 28 was offered first`` after a REINIT that loaded the position
       past the client's next sub-slot; seq 31 dropped at a full entry
     - pass, all three REINIT phases and the core reset
   * - ``reassign``
     - ``cli_rx id 1d4 delivered block of 3.21`` with a wait of one round; pass with one round plus
       the target delay
     - pass with the procedure's new wait
   * - ``tx_wait``
     - ``stale or repeated seq 28 after 30`` on client 4.40
     - ``seq 33 delivered, 3 earlier blocks lost`` on client 4.41 at the calibrated target of 3,400
       cycles (open, R23)

The causes and fixes are in the design review. The readout's unread bits went through one wrong
version first. Clearing a bit when the readout passed an empty entry before the client's start made
the ``stamps`` run fail from an all-ones start (``stale or repeated seq 2 after 5`` on client 1.11, at
gate level and in RTL). The search for a starting block had passed entry 1 of the current round and
then entries 121 to 361 of the last, so entry 1 was held for a round after the start while entry 121
was read. Bits are now cleared only from the client's start on. With that rule the six sign-off runs
passed from a zero start, an all-ones start and three random starts in the simulator (30 of 30), and
the gate-level check of sign-off passed 12 of 12 runs on the trial layout, where the workload from the
second random start had failed before (``dalry_ssm:gatesim``).

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - Slice
     - Cells at synthesis
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``0a1e395`` (r06)
     - 35,021
     - +56.6 (sign-off)
     - +10.0 (sign-off)
   * - unread bits (first version) and 16 mark slots, trial 1
     - 39,207
     - +37.9 (flow)
     - +10.8 (flow)
   * - unread bits (final) and 16 mark slots, trial 2
     - 39,231
     - +30.4 (flow)
     - +10.4 (flow)

The unread bits and their lookup add about 4,200 cells, all inside the frozen outline (61% routed
utilization). The slice's worst setup path stays in clock recovery (``step_i`` in trial 2, the
measurement's close word in trial 1). The REINIT change of ``db5dcc1`` was not in either trial.

The top's scan enable
---------------------

r06 found 166 scan-enable pins over the 0.32 ns slew limit at SS. The router's repairs see no slew on
a net held constant (17.5 ps reported on a pin where sign-off finds 0.370 ns), so they never size
the scan-enable tree, and at the top the repair after the clock tree took 547 of its buffers down to
344 and left up to 93 loads on a net; a 14-stage BUFx2 chain then grew on the port net. The tree was
also weak as built, with top-level nets spanning 280 to 320 um and the pin 357 um from the root. The
builder now bounds each group by 24 loads and 200 um of width plus height, places clock gates' enables
where their gated registers are, runs BUFx8 repeaters every 80 um from the pin, and the top keeps the
finished tree from the repairs. The slice's tree is built as before and left to the repairs, because
marking it there moved the slice's other repairs (+50.1 to +29.6 ps at global route).

.. list-table::
   :header-rows: 1

   * - Top
     - r06
     - Trial, before
     - Trial, after
   * - Scan-enable pins over 0.32 ns at SS
     - 166
     - 84
     - 0
   * - Worst scan-enable pin
     - 0.368 ns
     - 0.370 ns
     - 0.108 ns
   * - Worst slew of any pin
     - 
     - 
     - 0.266 ns (a repair buffer on another net)

The trial top's setup slack at SS fell to +31.3 ps from r06's +54.6 ps, on ``tb_time[10]`` into
``u_timebase.port_time[10]`` with one more hold buffer; the committed scripts on the same inputs gave
+54.8 ps in the flow's own timing. The cause of the difference is not shown.

M4 markers at the top
---------------------

The 1,565 M4.W.3 markers of r06 lay on the slice's own grid vias onto the memories' M4 supply pins
(``VIA_via4_5_216_96_2_1_250_58``), whose M4 piece is 0.216 x 0.096 um. In the slice's own sign-off the
memories are drawn as their LEF pins, so each via merges into its pin bar. At the top the memories are
empty cells inside the slice's GDS, and each piece stands alone. The whole top held 28,416 such
markers (4,736 per slice); sign-off's 331 sampled windows found 1,565 of them. Drawing the whole
supply bars brought out the abstract's own 24 nm gaps between pin and bar (M4.S.2), so finishing now
adds a 0.528 um pad on the pin under each such via (2,368 per slice). KLayout's M4.W.3 rule over the
whole trial top went from 28,416 markers to 0, and the trial top's ``--only drc`` found no marker
outside the stock rules. The trial slice passed its DRC and LVS with the pads.

A clean build that was not the frozen design
--------------------------------------------

``make signoff`` first ran from a clean clone of ``3d67e51``. Its slice came out 147.312 x 125.550 um,
because the flow still derived the slice's height from the synthesized netlist at 54% and the RTL had
grown by about 4,400 cells since the outline was frozen at 147.312 x 118.260 um. The run was stopped
during the slice's sign-off, whose checks up to then had passed (placement, size, structure, design,
grid, equiv, LVS, crossings, electrical, parasitics, corners, slack, constrained, exceptions, SDC,
DRC), and its own checks had passed as well (flat timing +27.5 ps setup and +11.0 ps hold at the top).
None of these figures stand for the frozen outline. The slice's outline is now pinned in its
configuration (``a459573``), and its starting utilization in that outline is 56.7%, outside the
floorplan check's 54% +/- 2% (listed in ``signoff/pending``).

make signoff of a459573
-----------------------

The frozen-outline build reached GDS at both levels with no router markers. The flow's own timing of
the routed slice read +34.6 ps setup at SS (clock recovery's product registers) and +5.6 ps hold at FF,
at 65% routed utilization; the routed top read +66.5 ps and +9.6 ps. The own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, six slices by instance
     - pass: setup +34.6 ps (func, SS), hold +9.6 ps (func, FF)
   * - scan shift, every chain of both netlists
     - pass
   * - stamp latency
     - pass, 5 edges in all six slices
   * - SLVT share
     - pass: slice 6.7% and top 0.2% at synthesis, 3.3% and 5.2% routed
   * - four-state reset
     - pass
   * - floorplan
     - slice utilization 57.3% against 54% +/- 2%; the check stopped before the top's part, which
       passed when run on the same build with ``7a30828``'s check (utilization open, eleven planted
       faults caught)

The slice's sign-off failed gatesim: the workload from the second random start lost the last 127
blocks of client 3.124 on both netlists (``127 blocks arrived on mtn_rx but were never delivered
(first seq 2275) (cycle 137970)``). The RTL passes from the same start, the top had failed the same way
on the same client before (113 blocks at cycle 137,608 on ``1babd63``), and a trial layout of the first
unread-bit RTL had passed all twelve runs. The cause is not found, and both levels list it in
``signoff/pending``. The top's sign-off had not ended when this record was written.

Late kit update, first trial
----------------------------

The kit update and ECO scripts (``eco/``) ran once on the build of ``3d67e51``, whose slice had the
grown outline, so these figures do not stand for the frozen design.

.. list-table::
   :header-rows: 1

   * - Level
     - Banned before, after
     - Unbanned cells moved
     - Setup SS, hold FF on the new RC (sign-off)
   * - ``ssm_slice``
     - 1,496, 0
     - 340 of 42,885 (0.79%)
     - +43.3 ps, +10.4 ps
   * - ``dalry_ssm``
     - 593, 0
     - 3,074 of 33,677 (9.13%)
     - +41.8 ps, +6.0 ps

The slice's ECO sign-off passed every check it finished but gatesim, which failed on the workload
from the second random start as the frozen slice does; it was stopped during mutants. The top's
``frozen`` and ``parasitics`` checks stopped on a net and a cell that were both named
``scan_en_repeater_0``, which ``97e5b03`` mends in the frozen flow.
