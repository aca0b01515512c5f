r19: the table's open rule for the walk and configuration, laid out and signed off
==================================================================================

Design review R40 left a table access through ``MEM_CTRL``, or a ``REINIT`` walk's clear, waiting
behind a large client's readout. The walk and configuration need the client's word free of both
sides, and a readout claim (receive side) and a writer open (transmit side) may own one word at
once. A readout draining a backlog in back-to-back claims, with the writer reopening the word
between them, kept it owned for as long as the drain went on. ``a9e5f89`` adds one rule to the
table arbiter: while the walk or configuration asks for a client's word, no other requester's open
of that client is granted, so they wait only for the updates that own the word when they ask. The
specification states the rule under *Access timing* and the interface under *Indirect memory
access* (``d79fc33``).

Tests
-----

The review run ``table_wait`` (``22d9cec``) gives slice 3 one client of 470 sub-slots that
transmits single-block beats at 98% of its rate and receives its own blocks back through the far
end, with a 700-cycle stall of ``cli_rx_ready`` about once a round, and alternates ``MEM_CTRL``
reads of its word and of an idle client's word for 12 rounds. Each busy read must end within the
idle reads' longest plus 32 cycles plus one poll period (75 cycles).

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - RTL
     - Seed
     - Busy client, reads (while draining), longest / mean
     - Result
   * - ``e39785a``
     - 1
     - 100 (45), 1,190 / 153.2 cycles
     - fail, 22 reads over the bound of 182
   * - ``e39785a``
     - 2
     - 96 (47), 595 / 170.4 cycles
     - fail, 28 over
   * - ``e39785a``
     - 3
     - 102 (48), 670 / 147.4 cycles
     - fail, 26 over
   * - ``a9e5f89``
     - 1 to 3
     - 126 (63 to 68), 75 / 74.4 cycles
     - pass, every read done at the first poll

The idle client's reads took at most 75 cycles on both. The run's resolution is one poll, so it
shows the wait below 75 cycles, not the 32 of the rule. A probe bound into the arbiter for one run
(not part of the project) measured the longest wait of configuration for a word at 23 cycles in
``table_wait`` and the longest hold of any receive update at 28 cycles (a measurement) in
``workload``. Every sign-off and review run passes on the new RTL, and ``make bench-loop`` gives the
same window errors as before (``7c8041d``).

The diagnosis of a ``tx_pace_dry@8`` failure, seen only with a shifted random stream while the run
above was written, found a pace fault of its own (design review R57, open): when many clients in
calendar order each get a block just as their sub-slot is read empty, every dry move waits for the
writer on the same client's word and the slice falls up to about 90 cycles behind its pace. The
directed run ``tx_pace_feed@8`` (``f51d130``) shows it on this RTL and is kept as a listed miss
(``make bench-miss``)::

    BENCH FAIL tx_pace_feed: slice 1 beats spread 83.2 cycles about the pace of 5 blocks per 34
    cycles, 48 allowed, up to 82.4 cycles late and 6 pairs behind

With the feed order shuffled the spread is 8.8 cycles. No block is lost or reordered.

Run r19
-------

The RTL change was taken by a new layout of both levels and of their ECO. ``make signoff`` from a
clean clone of ``b2264ea`` built both layouts and ECOs and was stopped when its floorplan check
failed on the pending row's old utilization figure (63.0%, measured 63.1%), before any sign-off
run had a verdict. ``154e6a2`` gives the new figure. The same clone was brought to ``154e6a2``,
whose layout inputs equal ``b2264ea``'s, and ``make signoff SIGNOFF_FLAGS=--record`` reused its
layouts and ran every step. Both slice sign-off runs passed. The machine's disk then filled (old
run folders), and both top-level runs ended in errors written by the sign-off command itself
(``No space left on device``), not in failed checks. After the old folders were removed, the two
top-level steps were run again in the same clone with the commands of ``make signoff``
(``signoff run signoff/NAME.toml -j 6 --record``), side by side as that target runs them.

The top's ECO then failed sign-off on one item::

    FAIL  electrical   12 of 13 items passed, 1295 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mtn_rx_chan[0]

Its first timing repair had removed 862 buffers, among them ``rebuffer1090``, the only cell
between ``mtn_rx_chan[0]`` and its logic. The run was stopped. ``64a1b37`` holds the nets of the
signal ports (``setDoNotTouch``) while the repairs run, so a port's buffer can be resized but not
removed; applied at both levels it also changed the slice's ECO, which had passed, so ``a827995``
applies it at the top only. In a clean clone of ``a827995`` the frozen layouts were built again
from synthesis, and their netlists and DEF files equal those of the clone of ``154e6a2``; the
slice's ECO netlist and DEF file equal the ones signed off above, and the top's ECO keeps
``rebuffer1090`` (now ``BUFx6f_ASAP7_75t_SL``) and moves 11.89% of its unbanned cells (ECO rule
check). The top's ECO sign-off was run in that clone, with the slice ECO's sign-off report of the
first clone, whose database is the same. The verdicts of r19::

    SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dalry_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL dalry_ssm_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The failure::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ssm_slice: no run of its own has judged this GDS; see 'signoff help levels'

The second clone built the slice's ECO again, with the same netlist and DEF file, and its GDS
differs from the one judged in the first clone in 1,536 bytes, all in the date fields of the library
and structure records. With the judged GDS copied in, ``signoff run --only levels`` passes, but that
is a partial run and not a verdict. Because ``levels`` failed, the top's run counted each slice at
its Liberty power, and its power (10.76 mW) and drop (0.364%) leave the slices out and are void, as
is the ECO drop sum taken from them. Its timing figures stand (setup +33.6 ps at SS, hold +8.0 ps at
FF). The next run is a sign-off of the slice's ECO and then the top's ECO in one clone. ``runs/signoff.csv`` takes r19's
figures for the three levels that passed and keeps r18's for the top's ECO, since the failed run's
power figure is void.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r18 (``82a16a1``)
     - r19 (``154e6a2``)
     - Source
   * - slice cells at synthesis
     - 45,744 (10,603.4 um2)
     - 45,535 (10,619.5 um2)
     - ``cells.txt``
   * - slice starting utilization
     - 63.0%
     - 63.1%
     - ``checks/floorplan.py``
   * - slice setup / hold, sign-off (SS / FF)
     - +55.8 / +10.3 ps
     - +39.3 / +9.5 ps
     - sign-off
   * - top setup / hold, sign-off (SS / FF)
     - +39.8 / +1.8 ps
     - +26.6 / +6.8 ps
     - sign-off
   * - ECO slice / top setup, sign-off
     - +30.5 / +37.9 ps
     - +29.3 / +33.6 ps (run failed on ``levels``)
     - sign-off
   * - flat top, func SS setup / SS hold / FF hold
     - +43.9 / +3.6 / +5.0 ps
     - +34.8 / +19.1 / +5.4 ps
     - ``make check-flat-timing``
   * - flat ECO top, func SS setup / FF hold
     - +25.9 / +6.7 ps
     - +24.5 / +6.5 ps
     - ``make check-flat-timing``
   * - ECO moved cells, slice / top
     - 3.80% / 10.66%
     - 4.52% / 11.89%
     - ``make check-eco-rules``
   * - power, slice / top with six slices
     - 81.26 / 497.86 mW
     - 81.13 / 497.00 mW
     - sign-off
   * - drop, slice / top / summed
     - 0.430% / 1.856% / 2.286%
     - 0.405% / 1.853% / 2.236%
     - sign-off, ``make check-ir-sum``
   * - mutants, slice / top
     - 26 of 30 and 14 of 20 / 27 of 30 and 16 of 20
     - 26 of 30 and 14 of 20 / 27 of 30 and 16 of 20
     - sign-off
   * - global route overflow, slice / top
     - 2 / 36
     - 17 / 8
     - ``grt.log``

The slice's worst setup path in the flat check is inside ``clock_recovery`` (``scaled`` to
``timed``, +34.8 ps in the flow's timing), and the top's is ``mtn_tx_ready`` into the MTN
collector (+36.9 ps), with the slice edge at +118.6 ps. Every own check passed: flat timing, scan
shift (chains of 5,368 and 5,369 flops in the slice, 5,852 at most at the top), stamp latency,
SLVT share (routed slice 3.8%, top 8.1%; ECO 2.5% and 9.2%), four-state reset, floorplan with its
fault cases, the ECO rules and the frozen drop sum (VDD 2.065%, VSS 2.236%). ``make handoff``
from a clean clone of ``a827995`` took 435 s and wrote 41 files with its manifest and checksums;
its netlists and DEF files of all four builds are those of r19. CI (``.ci/run`` with an empty
``HOME``) on a clean clone of ``7c8041d`` passed 11 of 11 steps in 1,935 s, and an earlier one on
``154e6a2`` in 2,406 s. ``signoff run --release`` was not run.
