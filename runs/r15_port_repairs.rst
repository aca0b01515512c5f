r15: the repairs of R41 to R49, laid out and signed off
=======================================================

Directed runs at the ports, at six and eight slices, found seven faults in the RTL of ``f7225b8``
(design review R41 to R47): a client's first received blocks lost at its start, a start after
``REINIT`` some 200 pairs behind the extractor, blocks out of order after a long ``cli_rx_ready``
stall, blocks on the wrong client after a core reset with the far end still sending, clients written
just in time never stamped, a transmit pace that held below 5 blocks per 34 cycles, and port
registers a cycle late in a core reset. A review of their repairs found one more (R49, ``STATUS[1]``
after a ``REINIT`` while ``mtn_tx_ready`` is low) and several statements to add (R48 to R55). The
repairs are in ``168dc5f`` (R44, R47), ``718ff7b`` (R46), ``95d8833`` (R45), ``89e7e90`` and
``683ac9d`` (R41 to R43 and the prompt start) and ``5c4a647`` (R49), each with its cause in the
commit message. Run r15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
``76d6272``, which holds them all.

Tests
-----

Each repair has a review run that fails on the RTL before it and passes after, run with the
simulator of ``make bench-review``:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Before the repair
     - After
   * - ``rx_start``
     - ``12 blocks lost at the clients' starts`` (``f7225b8``)
     - 1,225 blocks delivered, none lost or out of order
   * - ``rx_reinit_start``
     - start block 3,135 cycles old (``f7225b8``), 1,593 (``89e7e90``)
     - 1,107 to 1,119 cycles (limit 1,202)
   * - ``rx_prompt_start``
     - no start within 1,202 cycles (``f7225b8``, ``89e7e90``)
     - starts 1,109 to 1,115 cycles, later blocks at most 1,769
   * - ``rx_order``
     - ``24 blocks delivered after a newer block`` (``f7225b8``)
     - none out of order
   * - ``reset_far_end``
     - ``cli_rx id 0d5 delivered block of 1.38`` (``f7225b8`` extractor)
     - pass
   * - ``reset`` (pulses shorter than a cycle)
     - ``mtn_tx beat taken at edge 2 of a core reset`` (``f7225b8``)
     - pass
   * - ``stamp_phase``
     - 6 of 12 clients never stamped, 10 armings abandoned (``f7225b8``)
     - every client stamped 6 or 7 times in 12 rounds
   * - ``tx_pace``, ``tx_pace_dry@8``
     - beats spread 638.4 and 722.4 cycles about the pace (``f7225b8``)
     - 7.6 and 8.8 cycles (band 48)
   * - ``reinit_stall``
     - ``sent 2 of the 3 blocks offered as STATUS[1] fell`` (``cdb4b2c``)
     - 3 of 3

``stamp_burst`` and ``stamp_big`` guard the stamp move itself. Every sign-off, review and
acquisition run passes on ``76d6272``. The queue-protocol models took the new pace and dry-move
timing (message model 2,530,832 states, cycle model 168,915, ``--long`` 13,221,806, every switch
still finding its counterexample).

Two bench faults came out of this run and the runs before it. The review runs' dispatch made
sign-off's bench compiler put every review run into one coroutine of 23 MB of C++, which took more
than 35 minutes to compile for the bench check and for each mutant build. Since ``a8c6e1c`` the
review runs are dispatched only with ``REVIEW_RUNS`` defined, which the simulator's runs set: the
largest file is 5.8 MB and compiles in under two minutes, and the slice's whole sign-off took
2,964 s here against 15,891 s in r13. A ``wait fork`` in ``reset_far_end`` did not compile there
at all (``cdb4b2c``).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r13 (``0e3bba1``)
     - r15 (``76d6272``)
     - Source
   * - slice cells at synthesis
     - 44,945
     - 45,836 (10,580.8 um2)
     - ``cells.txt``
   * - slice starting utilization
     - 62.2%
     - 62.8%
     - ``checks/floorplan.py``
   * - slice setup / hold (flow, SS)
     - +35.3 / +9.8 ps
     - +33.3 / +27.2 ps
     - ``final_figures.rpt``
   * - top setup (flow, SS)
     - +35.9 ps
     - +39.4 ps
     - ``final_figures.rpt``
   * - global route overflow, slice / top
     - 9 / 24 tracks
     - 9 / 33 tracks
     - ``grt.log``
   * - router markers
     - 0
     - 0
     - ``route_drc.rpt``
   * - flat top, func SS setup / SS hold / FF hold
     - +35.3 / +23.0 / +9.1 ps
     - +25.7 / +23.5 / +10.1 ps
     - ``make check-flat-timing``
   * - flat ECO top, func SS setup / FF hold
     - +20.9 / +9.0 ps
     - +27.1 / +6.2 ps
     - ``make check-flat-timing``
   * - ECO moved cells, slice / top
     - 3.86% / 7.63%
     - 4.10% / 10.42%
     - ``make check-eco-rules``
   * - scan chains, slice / top
     - 5283-5284 / 5765-5767
     - 5362-5363 / 5844-5846
     - ``make check-scan-shift``

The flat top's worst setup path lies inside slice 4 (``sweep_word`` to ``sweep_total`` in clock
recovery); the spine and slice-edge paths keep 45.2 ps (top) and 148.7 ps (boundary), above the
20 ps ECO margin. The synchronized core reset now reaches the MTN port and both collectors at the
west end; its recovery paths keep 106 ps in the slice and 315 ps in the top (flow, SS).

Every own check passed but the floorplan step, which failed on the pending row's old utilization
figure (62.3%); ``b7d9f1a`` gives 62.8%, with which the check passes on this build.

Sign-off
--------

::

    SIGNOFF FAIL ssm_slice (not signed off): 26 passed; failed: gatesim; open: mutants
    SIGNOFF FAIL ssm_slice_eco (not signed off): 27 passed; failed: gatesim; open: mutants

The slice passed setup (+37.5 ps SS), hold (+10.4 ps FF), port skew (5.2 ps), coverage (98.0%
of lines, 94.7% of branches), power (81.24 mW on the ``workload`` run, in 2,915 s with the counting
bench's build) and the drop (0.397% on VSS, 0.388% on VDD, against 0.5%), DRC, LVS, equivalence,
crossings and the bench. The ECO slice passed the frozen rules, +30.8 ps and +6.9 ps.

Gate simulation failed every run from the random starts::

    fail synth/test=workload: fails from seed1, seed2: BENCH FAIL mtn_tx beat taken at edge 2 of a
    core reset (cycle 2)

The bench's new rule for the edges of a core reset judged the power-up reset, which is asserted
before the first edge, while the netlist's registers start unknown and are cleared only at an edge.
``a26e188`` leaves the power-up reset out of that rule.

The mutant draw caught 22 of 30 (at least 85%) and 14 of 20 in control logic. The survivors of
the whole draw are two of the round-robin pick (clients 100 and 81), a pending bit that cannot be
cleared (client 91), the start claim's cut of the pending count, the read position's guard for the
oldest entries, one sub-slot's unread bit, a bit of the writer's distance to ``read_ptr`` and a bit
of the proportional product. ``2ce4bae`` catches the start claim's cut in ``stamp_keep``.

The tops passed every check but the levels check, which needs the slice's run to pass::

    SIGNOFF FAIL dalry_ssm (not signed off): 28 passed; failed: levels
    SIGNOFF FAIL dalry_ssm_eco (not signed off): 29 passed; failed: levels

The top kept +41.1 ps of setup and +9.9 ps of hold, 8.6 ps of port skew, 498.0 mW with its six
slices, a drop of 1.855% (summed with the slice's, 2.253% on VSS against 3%), coverage of 98.1% and
95.1%, and a mutant draw of 27 of 30 and 17 of 20; its gate simulation passed. The ECO top kept
+28.9 ps and +5.9 ps, and its summed drop is 2.252%. ``make signoff`` took 8,632 s in all.

After this run the gate simulation check alone passed all 14 runs on r15's slice netlists with the
testbench of ``a26e188`` (2,220 s), and a draw of the slice on ``54c5aa3``, whose testbench adds
the checks of ``e7a735c`` (the proportional product, in ``stamps``) and ``0aa1275`` (the round
robin, in a new sign-off run ``rx_turns``), caught 26 of 30 and 14 of 20. Its survivors are a bit
of the writer's distance to ``read_ptr``, which lengthens a stall that the owed pace ticks absorb;
client 91's pending bit that cannot clear, which adds only claims that find nothing due; the read
position's guard moved by two pairs past the readable life; and one sub-slot's unread bit also set
by the next pair's write, which the young guard makes redundant.

Not run or not judged: the tops' levels check needs the slices' runs to pass; the hand-off was not
built from this run.

Run r16, ``make signoff`` from a clean clone of ``1d1155d`` (the RTL of r15 with the testbench of
``a26e188`` and the checks above), rebuilt the same layouts and gave::

    SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with gate simulation 14 of 14, mutants passing in about 3,470 s, and power in 3,718 s. The tops'
runs were stopped before their verdicts when the work was landed.
