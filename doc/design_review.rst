=========================
Dalry-SSM design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show. Each finding below gives
the failing case, its severity, the fix now in *Dalry-SSM specification*, and
the run that covers it. Bench runs are named by their ``+test=`` argument, and
``make model`` runs the protocol model.

The recomputed budgets that closed were macro and cell area against both
outlines, pins on every edge, the spine's wiring (about 890 wires against about
1,300 usable tracks), the five-edge stamp path at SS (about 400 ps spare on its
longest hop), the MTN bus slots and the 16-bit calendar entry.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A client whose queue has run dry gets a block written to sub-slot 100
       just after the scheduler has found 100 empty and moved the write
       position to 340, so the next block leaves first.
     - high
     - The writer never writes inside or just behind the scheduler's window,
       both updates of a write position go through the table in grant order,
       and the protocol is model-checked.
     - ``make model``, ``+test=dry``
   * - R2
     - With one stamp sub-slot at 479, a block leaving in sub-slot 2 has been
       read out long before its stamp arrives, and its pending mark is never
       freed.
     - high
     - A stamp is captured only for a block that leaves after the next stamp
       sub-slot, and the extractor sets the mark in its write of that
       sub-slot.
     - ``+test=stamp``
   * - R3
     - A client of one sub-slot drifts through a whole round of transmit
       residence while its receive entry lives one round, so no target
       avoids loss or repeats.
     - high
     - Every client holds at least 3 sub-slots with no gap over 160 and an
       even spread, and the receive window is derived from that rule, the
       sweep period and the readout grouping.
     - ``+test=edge``
   * - R4
     - A provisioned client that never sends keeps the arming forever, so no
       client gets stamps and every loop runs open.
     - high
     - An arming that gives no stamp within one round is abandoned and
       counted.
     - ``+test=stamp``
   * - R5
     - After the reset clear every position points at sub-slot 0 and every
       integrator is 0, so clients write into other clients' sub-slots and no
       loop starts.
     - high
     - An initialization walk after each core reset, and for one client on
       command, loads positions and the nominal integrator, and an unloaded
       client's blocks are dropped and counted.
     - ``+test=reset``, ``+test=reinit``
   * - R6
     - The target delay must include the channel transit, which nothing
       measures, and the usable window is narrow.
     - high
     - One programmed target per slice, with the last measured delay and
       client readable for calibration.
     - ``+test=stamp``
   * - R7
     - With four credits and an 11-cycle credit loop, a burst to one slice
       passes at 0.53 beats per cycle and the shared ``ready`` stalls every
       slice.
     - medium
     - A 16-beat staging ring in the transmit banks' spare rows and 16
       credits per slice.
     - ``+test=burst``
   * - R8
     - A ``ready`` register with a synchronous reset stays high until the
       next edge after ``core_rst_n`` falls, so the fabric hands over a beat
       that is lost.
     - medium
     - The ``ready`` registers reset asynchronously and are left out of scan.
     - ``+test=reset``
   * - R9
     - An empty sub-slot sent as an idle block cannot be told from a client's
       own idle, and an entry not written in a round still holds an old
       block.
     - medium
     - Fillers carry sync header 00, and the extractor writes every data
       sub-slot's entry in every round.
     - ``+test=underrun``
   * - R10
     - At about 3 W/mm2 the top alone drops about 2.4% with bumps 50 um
       apart, above a 2% share.
     - medium
     - 0.5% for the slice and 2.5% for the top, with bumps at most 45 um
       apart.
     - drop checks of the first full sign-off pass, not yet run
   * - R11
     - The K stamp sub-slots take K/480 of the channel from the clients.
     - medium
     - None needed beyond stating it. K is at most 8, the overhead is
       documented, and the throughput figure counts client and stamp blocks.
     - ``+test=workload``
   * - R12
     - With single-block beats only, eight slices need 1.18 beats per cycle
       on a bus that carries one.
     - medium
     - None in hardware. The interface states that full load needs at least
       18% two-block beats.
     - ``+test=workload``, ``+test=singles``
   * - R13
     - One gain pair gives a loop gain that varies 150:1 between clients of 3
       and 470 sub-slots, and the largest client overshoots its window.
     - medium
     - The products are scaled by the integrator's highest set bit, so the gain
       varies by less than a factor of two.
     - ``+test=workload``, ``+test=edge``
   * - R14
     - A sweep on the table's leftover cycles slows under load and changes
       every client's readout rate.
     - medium
     - A timer-paced sweep with its own table requester and a fixed period
       of 1,024 cycles derived from the table budget.
     - table budget in the specification, sweep period assertion in every
       bench run
   * - R15
     - The readout's clear of an entry lands after the extractor has written
       the next round's block there and erases it.
     - low
     - As R9, the readout never clears an entry.
     - ``+test=underrun``

The acquisition runs for clients of 3, 16 and 470 sub-slots named in R13 set
the final gains, and the runs ``+test=apb`` and ``+test=backpressure`` cover
the register and bus rules of *Dalry-SSM interface* rather than a finding.
