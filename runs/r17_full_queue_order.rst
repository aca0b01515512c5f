r17 and r18: transmit order of full queues, laid out and signed off
===================================================================

A directed run at the ports found that the transmit pace that never holds (design review R46) let a
client's blocks leave out of order while its queue stayed full (R56). A block whose write position
lies in the BEHIND window skips along its client's links one decision at a time while pairs keep
starting. When ``read_ptr`` took the chain's first entry out of the window before a later entry was
decided, the later entry was written for the next round and the first one left empty, and a round
later a newer block went into the first entry and left ahead of the older one. The repair is in
``25587a1``: the writer judges the zone on the current ``read_ptr`` and a block that reaches an
entry more than BEHIND and at most 240 sub-slots behind ``read_ptr`` goes back to its first
position. The specification states the rule under *Stale-position stall* (``253a5cf``), and the
cycle model takes it with a counterexample switch (``82a16a1``).

The RTL change was taken by a new layout of both levels and of their ECO, not by an ECO of the
layout of r15. Run r17 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
``793eb16``. It found the ECO fault below and was stopped once the slice's frozen run had its
verdict. Run r18 is the same command from a clean clone of ``82a16a1``, which holds the repair, the
ECO's fix and the models.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Run
     - Before the repair (``6005cf0``)
     - After (``25587a1``)
   * - ``tx_full_order`` (slice 0 alone)
     - ``slice 0 client 84 order: seq 490 after 644`` at cycle 34,288; seeds 1 to 6 all fail on
       order, with 14 to 33 order events each
     - seeds 1 to 6 pass, every client sending exactly its rate (slice 0: 3,096 client blocks in
       39,168 cycles, 3,096 at the rate)
   * - ``tx_full_order@8``
     - ``slice 3 client 37 order: seq 400 after 544`` at cycle 99,559; seeds 1 to 3 fail with 141
       to 178 order events in 7 of the 8 slices
     - seeds 1 to 3 pass
   * - model ``NEIGHBOURS`` ``NO_PASSED_RETURN``
     - departure order (14,729 states)
     - ``NEIGHBOURS`` alone: no error, 356,586 states

The run's calendars give large clients of 100 to 150 sub-slots both sub-slots of most of their
pairs, and every client is offered 110 to 250% of its rate. Above 150 sub-slots a client took only
0.99 to 1.04 of its rate from the client port, since a slice takes little more than the channel
rate and the bench shares beats evenly, so the run keeps its clients below that. The seven bench
runs, the twenty review runs before the change and ``make model`` (25 checks, and ``--long``) pass
on the repaired RTL. A review of the change found no fault in the RTL and four errors in the
specification's text, corrected in ``253a5cf`` (design review, R56).

ECO of the top in r17
---------------------

The frozen slice of r17 passed its sign-off (``SIGNOFF PASS ssm_slice: 28 passed``, setup +55.8
ps at SS, hold +10.3 ps at FF, mutants 26 of 30 and 14 of 20). The top's ECO did not close::

    func slow   setup  -112.99 ps  hold     6.58 ps  tns -161.26 / 0.00 ps  failing 4 / 0
      setup  -112.99  top       mtn_rx_data[117] -> u_mtn_port.beat_data[117]$_DFF_P_/D

The frozen top had +43.9 ps on the same check. The ECO's timing repair reached +16.8 ps on
placement wires and ended at -15.9 ps with this path worst. The slew pass that follows and the
incremental global route then left -226.6 ps on the global route's wires, and nothing repaired
after them. The input's chain of six SLVT ``BUFx6f`` buffers had become eight buffers of x2 to x4.
``0445e28`` makes each repair a pass that legalizes the cells it changed and routes their nets
again, and adds a setup pass on the global route's wires. On r17's frozen databases the ECO then
gave -97.7 ps after the first pass and +27.3 ps after the second, and the flat timing of the ECO
netlists passed (+25.9 ps setup at SS, inside the slice).

The floorplan check of r17 failed on the pending row's old utilization figure (62.8%, measured
63.0%). In r18 it failed its own fault case, because the row then held both figures and the case
replaces only the first; ``02131bc`` gives the figure once, and the check passed on the build of
r17 with every fault case.

Run r18
-------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``82a16a1`` took 10,398 s, on a
machine loaded to about 20 by a CI run beside it for most of that time. Every level passed::

    SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dalry_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dalry_ssm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r15 (``76d6272``)
     - r18 (``82a16a1``)
     - Source
   * - slice cells at synthesis
     - 45,836
     - 45,744 (10,603.4 um2)
     - ``cells.txt``
   * - slice starting utilization
     - 62.8%
     - 63.0%
     - ``checks/floorplan.py``
   * - slice setup / hold, sign-off (SS / FF)
     - +37.5 / +10.4 ps
     - +55.8 / +10.3 ps
     - sign-off
   * - top setup / hold, sign-off (SS / FF)
     - +41.1 / +9.9 ps
     - +39.8 / +1.8 ps
     - sign-off
   * - ECO slice / top setup, sign-off
     - +30.8 / +28.9 ps
     - +30.5 / +37.9 ps
     - sign-off
   * - flat top, func SS setup / SS hold / FF hold
     - +25.7 / +23.5 / +10.1 ps
     - +43.9 / +3.6 / +5.0 ps
     - ``make check-flat-timing``
   * - flat ECO top, func SS setup / FF hold
     - +27.1 / +6.2 ps
     - +25.9 / +6.7 ps
     - ``make check-flat-timing``
   * - ECO moved cells, slice / top
     - 4.10% / 10.42%
     - 3.80% / 10.66%
     - ``make check-eco-rules``
   * - power, slice / top with six slices
     - 81.24 / 498.0 mW
     - 81.26 / 497.86 mW
     - sign-off
   * - drop, slice / top / summed (VSS)
     - 0.397% / 1.855% / 2.253%
     - 0.430% / 1.856% / 2.286%
     - sign-off, ``make check-ir-sum``
   * - mutants, slice / top
     - 22 of 30 / 27 of 30
     - 26 of 30 and 14 of 20 / 27 of 30 and 16 of 20
     - sign-off
   * - global route overflow, slice / top
     - 9 / 33
     - 2 / 36
     - ``grt.log``

Every own check passed but the floorplan step, which failed on its fault case as above; run again
on this build from ``02131bc`` it passed both levels (utilization open at 63.0%) and every fault
case. The frozen top's hold after the 8 ps uncertainty fell to +1.8 ps at FF in sign-off, from
+9.9 ps in r15, on the input ``cli_tx_id[6]`` into its port register in ``u_client_port`` (+5.0 ps
on the same path in the flat check). It passes and is not read further here. ``make handoff`` from a
clean clone of ``02131bc`` took 450 s and wrote 39 files; its netlists and DEF files of all four
builds are those of r18. ``signoff run --release`` was not run, because it admits no open item and
``signoff/pending`` holds two. The acquisition runs of ``make bench-loop`` were run afterwards on the
RTL of ``e39785a``, which is this RTL, and passed with seed 1 (largest window errors +49, +54, +49
and +62 cycles against bounds of 326, 187, 325 and 156 for ``acquire_3``, ``acquire_16``,
``acquire_join`` and ``acquire_470``).
