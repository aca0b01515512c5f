r08: the CI mutant miss, the gate-level loss, reference delays per client and the top's supply mesh
====================================================================================================

The landing of ``13757ab`` failed CI: the top configuration's mutant check caught 25 of 30 mutants,
one short of 26. ``make signoff`` then ran from a clean clone of ``7c5adbb`` with the late kit
update's steps added, and a trial of its top found the supply mesh far over its drop limit. Between
them the cause of the gate-level workload failure was found, and design review R23 was mended in the
RTL.

Mutants
-------

The survivors of the CI run were mark slot faults in slices 1 and 5, a read-out picker fault in
slice 4, an unreset synchronizer stage and an assignment that only matters while a claim waits for
its word. None of the sign-off runs held more than two stamps at once in slices 1 and 5. ``stamp_keep``
now takes its two slices from plusargs and joins sign-off's runs on slices 1 and 5, where it holds up
to 6 and 10 stamps at once and runs in about 8 s. The top configuration's check on ``a39de60`` then
passed::

    PASS  mutants      2 of 2 items passed, 3324 s

Survivor 30 (slot 7's hit inverted in slice 5) was caught by ``stamp_keep``. Survivor 1 (every free
slot taken by one stamp in slice 1) still survived, and was not followed further.

The gate-level workload loss
----------------------------

The workload from the second random start lost client 3.124's last 127 blocks on both netlists while
the RTL passed. The bench's ``$urandom`` shares the simulator's generator with the random start of
every variable, so the netlist and the RTL see different traffic under one seed. The RTL fails the
same way from the sixteenth random start (client 2.125, 89 blocks, cycle 138,140). The largest client
of a slice (148 sub-slots) has the shortest transmit residence, so the slice's one target delay asked
it for about 1,950 cycles of receive residence. When the burst phases drained its transmit queue
late in the run, the target asked for more than the queue holds, every measurement lowered its rate
by the integral limit (to 93% of nominal after ten), and the extractor overwrote entries that the
readout had not reached. This is design review R23, seen in the sign-off workload.

Reference delays per client
---------------------------

R23 was mended in ``d903882``. Each mark slot records its write time, so a measurement gives the
delay D and the receive residence R, and each client keeps a reference delay with a learned bit in
rows 240 to 255 of the receive banks. A review of the first version, made with only the requirements
and the documents, showed a drain case that lost blocks in a model when the reference fell by half
the gap per measurement. The reference now takes a lower V = D - R + G at once, so the error becomes
R - G. The review also found the loop badly damped for clients measured rarely (R28, open).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - ``7c5adbb`` (one target delay)
     - ``e1deb86`` (reference per client)
   * - ``tx_wait``
     - ``seq 33 delivered, 3 earlier blocks lost`` (client 4.41)
     - pass, mean receive residence 1,384 and 1,338 cycles
   * - ``workload`` from random starts 1 to 16 and all ones
     - seed 16 fails (client 2.125)
     - pass, 17 of 17
   * - ``backlog_build``
     - not written
     - fails: mean residence 1,643 cycles over measurements 48 to 63, no block lost
   * - ``backlog_drain``
     - not written
     - fails: mean residence 2,219 cycles over measurements 12 to 27, no block lost
   * - ``ref_relearn``, ``rx_pass``, ``reassign``, ``reinit_traffic``, ``stamp_keep``
     - not written, or pass
     - pass

``backlog_build`` and ``backlog_drain`` stay in as misses of R28: after the backlog changes, the
residence of a client of three sub-slots rings about G for some tens of measurements. The seven
sign-off runs passed on the RTL of ``e1deb86`` in the simulator. Each new check failed on a planted
wrong expectation (``+trim_skew``, ``+plant_ref=0``, ``+settle_after=10``).

The change adds about 2,500 cells. The slice synthesizes to 41,968 cells, a starting utilization of
59.7% in the frozen outline, and a trial layout in the frozen outline routed at 67% with the flow's
final slack at +57.6 ps (SS) and +9.95 ps hold (FF).

make signoff of 7c5adbb
-----------------------

The layouts took 163 s (slice) and 184 s (top). The slice's sign-off ended ``SIGNOFF OPEN`` with 26
checks passing and gate simulation open (the R23 loss above)::

    figures: ... synth_cells=39413 ... power_mw=78.705 period_ns=0.941 setup_slack_ns=0.038527 hold_slack_ns=0.007825 ...
    SIGNOFF OPEN ssm_slice (not signed off): 26 passed; open: gatesim

Every own check passed: the scan shift through 2 and 16 chains, stamp latency, SLVT share (slice
6.7% and 3.3%, top 0.2% and 5.2%), the four-state reset run, the floorplan with its utilization row
open, and flat timing (+34.6 ps setup at SS, +9.6 ps hold at FF). The top's sign-off passed lock,
size, structure, placement, design, crossings, grid, equiv, lvs, macros, rtl, electrical, parasitics,
slack (45 of 45), corners, bench, clocks, constrained, exceptions, sdc, routing, power and coverage,
with gate simulation open, and failed the drop::

    FAIL  ir           0 of 2 items passed, 2655 s
            fail drop/VDD: 14.68 % (at most 2.5), 103 mV at u_slice1 (225.72, 60.027)
            fail drop/VSS: 10.829 % (at most 2.5), 75.8 mV at u_slice0 (74.088, 59.643)
            note: each ssm_slice counts with the 78.7 mW of its own run

The run was stopped before its DRC and mutant checks ended, to free the machine for the next commit.
In r06 the top's run counted 10.1 mW and dropped 0.49%.

The top's supply mesh
---------------------

The worst branch of the solver's current file ran 17.3 mA along one 1.6 um M9 strap from a bump
point at y = 67.5 um to the M8 strap of its supply at y = 84.02 um, about 70 mV on its own. Bump
points had been set every 45 um along every second M9 strap without regard to the M8 straps. They
now sit where an M9 strap crosses an M8 strap of the same supply, and both layers carry straps of
2 um (the deck's widest, M8.W.5 and M9.W.5) every 11.25 um for each supply. A trial top with the slice
of ``7c5adbb`` then gave 0.33% (VDD) and 0.32% (VSS) in sign-off's ``ir`` check run alone, but that
figure is void: the trial tree held no slice sign-off report, so the check counted the slices at 0 W
(10.2 mW in all, against 482 mW). The full run below gives the mesh's real figure.

The trial top's flow slack fell from +66.5 ps to +35.0 ps at SS, with the same slice, and the cause
was not read.

Late kit update on the frozen build
-----------------------------------

``make signoff`` now runs the ECO of both levels and their sign-off after the frozen runs. On the
frozen build of ``7c5adbb`` the ECO's own summary read:

.. list-table::
   :header-rows: 1

   * - Level
     - Banned before, after
     - Unbanned cells moved
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``ssm_slice``
     - 1,617, 0
     - 174 of 42,996 (0.40%)
     - +47.0
     - +8.9
   * - ``dalry_ssm``
     - 642, 0
     - 1,835 of 35,522 (5.17%)
     - +29.5
     - +7.3

Flat timing of the ECO netlists with their new parasitics gave +35.7 ps setup (SS) and +7.3 ps hold
(FF), and the SLVT share 3.9% (slice) and 4.1% (top). The ECO levels' sign-off runs did not start,
because the frozen top's run was stopped.

make signoff of 9cd4475
-----------------------

``make signoff`` ran from a clean clone of ``9cd4475`` (the reference delays and the new supply mesh)
with ``--record -j 10``. The layouts took 324 s (slice) and 275 s (top), and the ECO of both levels
ran beside the slice's sign-off.

The slice's sign-off ended ``SIGNOFF FAIL`` with 25 checks passing, every layout and timing check
among them::

    figures: ... bench_slice_gbps=10.257 synth_cells=41957 ... power_mw=79.94 period_ns=0.941 setup_slack_ns=0.061776 hold_slack_ns=0.009831 ...
    SIGNOFF FAIL ssm_slice (not signed off): 25 passed; failed: mutants, gatesim

* mutants: the check's own run with no mutant on failed ``stamps`` (``integrator 77100 -> 77100 on
  a saturated error``). ``dd75a90`` moves only stamps of clients already measured, on the reading
  that the moved stamp had fallen on the client's first measurement, which only sets the reference.
  That reading was wrong: the same run failed the same way on ``6cd650c`` (below).
* gatesim, two bench weaknesses mended in ``6cd650c``: from an all-ones start ``stamps`` saw its client measured twice before the word was read
  back (two saturated steps, 5,140 to 5,061), and from the third random start ``stamp_keep`` read back
  no delay of a block held 1,500 cycles or more (longest 1,487) at a target residence of 1,400
  (``6cd650c``). The other twelve gate-level items passed, the workload from every start among them.

The slice's drop was 0.40% on each rail and its port registers lay within 4.7 ps (SS) and 5.1 ps (FF)
of the mean arrival. The own checks passed: scan shift, stamp latency, SLVT share (slice 7.4% and
1.8%, top 0.2% and 7.4%), the four-state reset run, and flat timing of the top with six slices
(+54.9 ps setup at SS, +7.3 ps hold at FF). The floorplan step failed on its planted-fault case for
the utilization row, which still looked for 57.3% (``231fa33``); the check itself gave the row's
59.7%, open.

The late kit update's ECO of this build:

.. list-table::
   :header-rows: 1

   * - Level
     - Banned before, after
     - Unbanned cells moved
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``ssm_slice``
     - 1,495, 0
     - 271 of 45,548 (0.59%)
     - +36.9
     - +10.2
   * - ``dalry_ssm``
     - 881, 0
     - 863 of 32,683 (2.64%)
     - +46.8
     - +7.1

Flat timing of the ECO netlists with their new parasitics gave +36.9 ps setup (SS) and +7.1 ps hold
(FF), and their SLVT share was 1.5% (slice) and 4.6% (top). The ECO slice's sign-off had just started
when the frozen top's run ended, and was stopped to land the session, so neither ECO level has a
sign-off result.

The top's sign-off of the same clone ended ``SIGNOFF FAIL`` with 25 checks passing, the deck's DRC
among them with the new 2 um straps::

    PASS  drc          3 of 3 items passed, 4673 s
    FAIL  gatesim      10 of 14 items passed (the same two bench weaknesses as the slice's)
    FAIL  ir           0 of 2 items passed, 2953 s
            fail drop/VDD: 4.297 % (at most 2.5), 30.1 mV at u_slice0 (74.088, 60.027)
            fail drop/VSS: 5.471 % (at most 2.5), 38.3 mV at u_slice4 (225.72, 225.207)
    ERROR mutants      0 of 1 items passed, 3848 s
    OPEN  levels       0 of 1 items passed (the slice's report says FAIL)
    figures: ... power_mw=489.85 period_ns=0.941 setup_slack_ns=0.050391 hold_slack_ns=0.007288 ...

Its worst setup slack was +50.4 ps (SS) and its worst hold slack +7.3 ps (FF). The new mesh took the drop from 14.68% to 4.30%, and it is still over. The solver draws
each slice's whole current at the node of its M6 pins nearest its centre, and single M6-M7 via
arrays beside those nodes carry up to 6.6 mA each (``dalry_ssm:ir`` in ``signoff/pending``). M7
straps of both supplies over each slice's centre are the next step; none was tried.

The mutant check's own run with no mutant on failed ``stamps`` in both configurations, and again on
``6cd650c`` in a run of CI's checks (``slice 1 client 33: integrator 77100 -> 77100 on a saturated
error``), so no mutant was judged. The same run passes in the simulator on the RTL from seeds 1 to 7
and on both synthesized netlists from seeds 1 to 3, so the check's reading of the RTL steps the loop
differently from both. The cause is not found; both configurations list it in ``signoff/pending``.
