r20: dry moves that find the writer's word, laid out and signed off
===================================================================

Design review R57 left the transmit pace outside its band of 48 cycles when many clients in
calendar order each get a block just as their sub-slot is read empty. Each such move found its
client's word owned by the writer, waited in the move engine for the writer's close, which voided
it, and still opened, read and closed the word. The moves then took about 8 cycles each, two per
pair against the pair's 13.6, the 8-entry queue filled and pairs started at the moves' rate.

Repair
------

``761a379`` changes ``tx_scheduler`` and reports the writer's two owned words from the table
arbiter (``writer_held``, ``writer_client``):

* a move whose word the writer owns goes back to the tail of the queue, ahead of the same cycle's
  new moves, while no other queued move has its client and it lies less than BEHIND - 4 sub-slots
  behind ``read_ptr``;
* a void move leaves the queue without opening the word, and a move voided while its open waits
  withdraws the open;
* ``stale`` watches every queued move, since requeued moves are out of sub-slot order.

Withdrawing void moves alone (a first trial, not committed) brought the spread only from 79.2 to
73.2 cycles at six slices, because the moves still waited in order for the writer. The review of
the fix (design review R58) found void moves sent back to the tail while the writer held their
word, up to about 100 per slice in ``workload`` at seed 6, which could set ``stale`` by themselves,
and the room for a pair left out a requeue of the same cycle. ``6550c42`` mends both. The
specification states the rules under *Dry moves*, *Stale-position stall* and *Ordering rules*
(rule 11), and the cycle model follows the RTL, with ``WIDE_REQUEUE`` and ``SHARED_REQUEUE`` as the
counterexample of the shared-client rule (``make model`` exits 0).

Tests
-----

``tx_pace_feed`` now judges every beat against the band and names the first beat outside it, and
it runs at six and at eight slices among the review runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Before (``20dae4a``)
     - After (``6550c42``)
   * - ``tx_pace_feed``, six slices
     - fail at beat 50, cycle 29,615; spread 79.2 cycles, 5 pairs behind
     - pass, spread 6.8 cycles
   * - ``tx_pace_feed@8``
     - fail at beat 50, cycle 29,615; spread 83.2 cycles, 6 pairs behind
     - pass, spread 8.8 cycles
   * - ``tx_pace_feed``, seeds 2 and 3, six rounds, calendar and shuffled order, six and eight
       slices
     - not run
     - pass, 6.8 and 8.8 cycles (run on ``761a379``)

Every sign-off bench run, every review run and the four acquisition runs of ``make bench-loop``
pass on ``6550c42``. A probe bound to every scheduler (not part of the project) counted in
``workload`` at seed 6 at most 3 queued moves, no void move sent back, no cycle of ``stale`` and at
most one owed pair per slice.

Run r20
-------

The RTL change was taken by a new layout of both levels and of their ECO. ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of ``faba1ca``, the RTL of ``761a379``, was stopped
after its layouts, when the review above led to ``6550c42``. Run r20 is the same command from a
clean clone of ``cd4b832``. Its layouts and own checks came first, and two failed::

    FAIL  utilization: 63.5% of 17013 um2 (target 54%); the pending row floorplan-utilization gives another figure
    hold     -4.19  top       mtn_tx_ready -> u_mtn_collector.out_data[18]$_SDFFE_PP0P_/D
    FLAT TIMING FAIL

The utilization figure only needed the pending row (``ef59c68``). The hold miss is at SS in the flat
timing of the whole block and in neither level's own timing. The port budgets count from the mean
clock arrival. At the top alone that is the mean of the top's registers, 549.7 ps at SS, while in
the flat view the slices' registers make up most of the mean, 498.9 ps. The slice's timing view
gives a longer insertion delay than its tree has under the top's clock buffer, so the top's input
registers have about 51 ps less hold flat than at the top, and the MTN collector's registers, at
595 ps, had the least. ``05743ab`` adds a hook after the top's global route that repairs hold
once more with the input ports' minimum delay 55 ps below the top's mean and then reads the
constraints again. A trial build in a scratch clone, with the same slice (its DEF file equal to
the clone's), passed the flat check and the ECO rules. The clone was then brought to ``ef59c68``,
whose slice inputs equal ``cd4b832``'s, while the slices' sign-off runs were still going, and the
top and its ECO were built again there (their DEF files equal the trial's) before the top-level
runs started. Every own check was run again on those builds and passed. The verdicts::

    SIGNOFF PASS ssm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dalry_ssm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ssm_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dalry_ssm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone had no lock beside it, so ``lock`` was not applicable in these runs, and
``signoff run --only lock`` afterwards passed at each of the four levels. ``make signoff``'s own
summary still lists the first flat timing and floorplan steps as failed, since it ran them on the
first top build and the old pending row.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r19 (``154e6a2``, ``a827995``)
     - r20 (``cd4b832``, ``ef59c68``)
     - Source
   * - slice cells at synthesis
     - 45,535
     - 46,482
     - ``cells.txt``
   * - slice starting utilization
     - 63.1%
     - 63.5%
     - ``checks/floorplan.py``
   * - slice setup / hold, sign-off
     - +39.3 / +9.5 ps
     - +52.6 / +8.7 ps
     - sign-off
   * - top setup / hold, sign-off
     - +26.6 / +6.8 ps
     - +38.4 / +8.6 ps
     - sign-off
   * - ECO slice / top setup, sign-off
     - +29.3 / +33.6 ps (top run failed on ``levels``)
     - +44.5 / +41.6 ps
     - sign-off
   * - ECO slice / top hold, sign-off
     - +8.4 / +8.0 ps
     - +9.0 / +3.2 ps
     - sign-off
   * - flat top, func SS setup / SS hold / FF hold
     - +34.8 / +19.1 / +5.4 ps
     - +42.98 / +2.61 / +7.64 ps
     - ``make check-flat-timing``
   * - flat ECO top, func SS setup / FF hold
     - +24.5 / +6.5 ps
     - +35.87 / +2.74 ps
     - ``make check-flat-timing``
   * - ECO moved cells, slice / top
     - 4.52% / 11.89%
     - 3.95% / 13.98%
     - ``make check-eco-rules``
   * - power, slice / top with six slices
     - 81.13 / 497.00 mW
     - 81.30 / 498.37 mW
     - sign-off
   * - drop, slice / top / summed (VSS)
     - 0.405% / 1.853% / 2.236%
     - 0.400% / 1.857% / 2.219%
     - sign-off, ``make check-ir-sum``
   * - ECO drop summed (VDD / VSS)
     - void
     - 2.065% / 2.221%
     - ``make check-ir-sum``
   * - mutants, slice / top
     - 26 of 30 and 14 of 20 / 27 of 30 and 16 of 20
     - 26 of 30 and 14 of 20 / 27 of 30 and 15 of 20
     - sign-off
   * - global route overflow, slice / top
     - 17 / 8
     - 4 / 13
     - ``grt.log``

The top's hook added 2,369 hold buffers, and the top's own SS setup after routing went from
+39.7 to +32.5 ps in the flow's timing. Every own check passed on the final builds: flat timing,
scan shift (slice chains of 5,368 and 5,369 flops, top chains of at most 5,852), stamp latency,
SLVT share (routed slice 4.6%, top 8.5%; ECO 3.2% and 8.2%), four-state reset, floorplan with its
fault cases (utilization open), the ECO rules and both drop sums. ``make handoff`` in the clone
wrote 41 files with its manifest and checksums in 90 s. CI (``.ci/run`` with an empty ``HOME``) on
a clean clone of ``ef59c68`` passed 11 of 11 steps in 2,306 s beside the top-level sign-off runs.

Not done: a ``make signoff`` of one commit from start to end with every step passing, tests for the
two survivors of the top's draw in the dry-move logic (``move_withdraw`` with ``open_req`` held at
1, which by reasoning changes nothing, and ``stale`` without its lower edge in ``u_slice5``), and a
cure of the slice view's insertion delay, which the top's hook only covers with a fixed lead.
``signoff run --release`` was not run.
