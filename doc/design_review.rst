=========================
Dalry-SSM design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show (R1 to R15). Faults found
later in the plan by the specification's derivations, the protocol models, the
testbench and the layout runs follow in the same form (R16 to R22), then the
cases of a second review of the plan after them (R23 to R27), a finding of
the review of the R23 change (R28), the cases of the review of the R28
change (R29 to R35), the transmit stop of a large client (R36), the cases
of the review of its fix (R37 to R40), faults found at the ports by
directed runs at six and eight slices (R41 to R47), the cases of the
review of their fixes (R48 to R55) and a transmit order fault of clients
whose queues stay full, found by a directed run after R46 (R56), a pace
fault of dry moves that wait for the writer (R57) and a case of the review
of its fix (R58). Each gives
the failing case, its severity, the fix now in *Dalry-SSM specification* or
the reason for none, and the run that covers it. Testbench runs are named by
their ``+test=`` argument, model runs by the switch that ``make model`` sets,
and layout runs by their record in runs/.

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
     - ``make model`` (``NO_ZONE``, ``NO_OWNERSHIP``), ``+test=order``
   * - R2
     - With one stamp sub-slot at 479, a block leaving in sub-slot 2 has been
       read out long before its stamp arrives, and its pending mark is never
       freed.
     - high
     - A stamp is captured only for a block that leaves after the next stamp
       sub-slot, and the extractor sets the mark in its write of that
       sub-slot.
     - ``+test=stamps``
   * - R3
     - A client of one sub-slot drifts through a whole round of transmit
       residence while its receive entry lives one round, so no target
       avoids loss or repeats.
     - high
     - Every client holds at least 3 sub-slots with no gap over 160 and an
       even spread, and the receive window is derived from that rule, the
       sweep period and the readout grouping.
     - ``+test=ppm``
   * - R4
     - A provisioned client that never sends keeps the arming forever, so no
       client gets stamps and every loop runs open.
     - high
     - An arming that gives no stamp within one round is abandoned and
       counted.
     - ``+test=stamps``
   * - R5
     - After the reset clear every position points at sub-slot 0 and every
       integrator is 0, so clients write into other clients' sub-slots and no
       loop starts.
     - high
     - An initialization walk after each core reset, and for one client on
       command, loads positions and the nominal integrator, and an unloaded
       client's blocks are dropped and counted.
     - ``+test=reset``, ``+test=order``
   * - R6
     - The target delay must include the channel transit, which nothing
       measures, and the usable window is narrow.
     - high
     - A reference delay per client, learned from the client's own
       measurements, holds each client at one programmed receive residence,
       so the transit needs no calibration (see R23).
     - ``+test=stamps``, ``+test=tx_wait``
   * - R7
     - With four credits and an 11-cycle credit loop, a burst to one slice
       passes at 0.53 beats per cycle and the shared ``ready`` stalls every
       slice.
     - medium
     - A 16-beat staging ring in the transmit banks' spare rows and 16
       credits per slice.
     - ``+test=workload`` (16-beat bursts, ready duty 0.999)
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
     - ``+test=order``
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
     - None in hardware. At six slices single-block beats fit, and the
       interface states that eight would need at least 18% two-block beats.
     - ``+test=workload`` (single-block phase)
   * - R13
     - One gain pair gives a loop gain that varies 150:1 between clients of 3
       and 470 sub-slots, and the largest client overshoots its window.
     - medium
     - The products are scaled by the integrator's highest set bit and the
       two bits below it, so the proportional fraction is kp/64 of the error
       within a factor of 0.8 for every client (see R28).
     - ``+test=workload``, ``+test=ppm``, ``+test=acquire_3``,
       ``+test=acquire_16``, ``+test=acquire_470``
   * - R14
     - A sweep on the table's leftover cycles slows under load and changes
       every client's readout rate.
     - medium
     - A timer-paced sweep with its own table requester and a fixed period
       of 1,024 cycles derived from the table budget.
     - table budget in the specification, and the delivery checks of every
       bench run, since a sweep period off its value moves every client's
       readout rate
   * - R15
     - The readout's clear of an entry lands after the extractor has written
       the next round's block there and erases it.
     - low
     - As R9, the readout never clears an entry.
     - ``+test=order``
   * - R16
     - The calendar rule of at least 3 sub-slots and no gap over 160 does
       not bound the transmit residence for uneven calendars. A client of 38
       to 48 sub-slots packed into one run with a few long gaps swings by
       about 410 sub-slots (2,790 cycles), beyond the receive entry's life.
     - high
     - An added spacing condition, under which any m consecutive gaps of a
       client of n sub-slots sum to at most m x 480/n + 20. A calendar spread
       by rounding meets it.
     - derivation in the specification. Every bench calendar is spread by
       rounding, and no run uses a calendar at the spacing limit.
   * - R17
     - The 30 um spine overflowed on every horizontal layer with about 800
       bus wires (8,059 overflowing gcell edges).
     - high
     - The slice is wider and lower (147.312 um, three per row) and the
       spine is the height the two rows leave, about 50.5 um, with 30 um
       kept as a minimum.
     - r02 (found), and the floorplan check of every placed top
   * - R18
     - A client's sub-slot is read empty and its dry move waits for the
       word. The writer skips that sub-slot and the next one inside GUARD,
       writes a later one and closes with the position back on the first
       sub-slot, now of the next round. The dry move then moves the position
       to the skipped sub-slot, which leaves before the written block.
     - high
     - The link's full bit is tested when the move applies, and a writer's
       close after a written block voids the client's earlier dry moves in
       the pair window, the queue and the move not yet granted.
     - ``make model`` (``NO_DRY_CANCEL``, ``REQUEST_TIME_LINK_CHECK``),
       ``+test=order``
   * - R19
     - A readout that starts with the extractor's first write reads entries
       in phase with it, repeating some blocks and losing others.
     - high
     - The sweep adds the integrator only from the second visit after the
       client's first block, the readout starts on a block at least 81 pairs
       old, and it keeps off the pairs next to the extractor's write position.
     - ``+test=workload``, ``+test=ppm``, ``+test=stamps``, ``+test=order``.
       The ``workload`` run still loses one receive block.
   * - R20
     - A writer that reads and opens a beat only after closing the previous
       one stays below the channel rate (6.557 Gb/s of 10.0 in the
       ``workload`` run).
     - high
     - The writer stages and opens the next beat on a second table
       requester while it writes the current one, and reads the next link
       during each decision.
     - ``+test=workload`` (``slice_gbps`` 10.207)
   * - R21
     - Arming the client of the next data sub-slot after each stamp passed
       over a small client, and the ``stamps`` run found a client of four
       sub-slots never measured.
     - medium
     - Every client met in the last two rounds is armed once per pass, in
       calendar order.
     - ``+test=stamps``
   * - R22
     - The 16 x 9 loop-gain product missed the 941 ps period by 48 ps at
       the slow corner.
     - medium
     - Each product is two nibble products in one cycle and their sum in
       the next.
     - r01 (found), r02 (placed, +40 ps on the product path)
   * - R23
     - Client A of sub-slots 0, 160 and 320 keeps three blocks queued and
       then sends at its channel rate, so each block waits nearly a round on
       transmit, while client B's blocks leave at once. Read at stamp plus one
       target delay per slice, one of them is read before it arrives or after
       it is overwritten.
     - high
     - Each mark slot records its write time, so a measurement gives the
       delay D and the receive residence R. Each client has a reference
       delay, kept with a learned bit in the spare rows 240 to 255 of the
       receive banks, and the loop holds D at it. It is set to V = D - R + G
       at the client's first measurement. A later V below it replaces it
       before the error is formed, so that a drained backlog leaves the
       error at R - G, and a V above it raises it by a sixteenth of the gap.
       G is one programmed target receive residence per slice.
     - ``+test=tx_wait``
   * - R24
     - A readout that trails the extractor by less than a client's gap
       follows the link over the guard to an entry not yet rewritten and
       sends the block it read a round before, for example after a pause of
       a client of three sub-slots.
     - high
     - Each receive entry has an unread bit, set by the extractor's write and
       cleared when the readout takes it, and a claim stops at an entry whose
       bit is clear.
     - ``+test=rx_pass``
   * - R25
     - After a re-initialization in mid-traffic the write position loaded by
       the walk can lie past the client's next sub-slot, so a burst fills
       that sub-slot last, sends the third block first and drops a later
       one.
     - high
     - The walk leaves a marker, and the client's next dry move loads the link
       of its sub-slot. The walk stays busy until then and for eight more
       pair starts of the scheduler.
     - ``+test=reinit_traffic``, ``+test=reinit_stall``
   * - R26
     - A sub-slot moved from client A to client B still holds A's last block
       in the receive queue one round after A stops, and B's readout follows
       the new link into it and sends it as B's.
     - high
     - The procedure waits two rounds plus the transit before the calendars
       change, so that A's last block has been read out even when it came
       last in a burst. Software takes the transit as A's reference less G,
       or from the slice's last measurement while A has learned none.
     - ``+test=reassign``
   * - R27
     - With eight stamp sub-slots a stamp waits up to a round for its block
       and up to a round more to be read, so eight mark slots drop stamps
       (ten held at once in the run). A stamp taken when a block leaves
       staging instead of when it crosses the pins would be late by the
       staging wait.
     - medium
     - Sixteen mark slots. Each staged beat already carries its own stamp.
     - ``+test=stamp_keep``
   * - R28
     - The loop steps once per measurement with gains and limits that do
       not depend on how often a client is measured. A client of three
       sub-slots measured once in about 40 rounds (128 clients at K = 8)
       rings, and for a client of 470 sub-slots the quarter sub-slot limit
       (1.7 cycles) saturates on any error above about 16 cycles, so the
       loop acts on its integral term alone, oscillates and loses blocks.
       The ``backlog_build`` and ``backlog_drain`` runs settled 243 and 819
       cycles from G.
     - high
     - The error is limited to 1,023 cycles and stepped with kp/64 of it at
       the client's rate, whole sub-slots through pending, and ki/128 of it
       over the client's measurement interval, which a receive pass timer
       with one bit per client gives, so the loop's roots do not depend on
       the interval (critically damped at the reset gains). The sweep's
       release wait, up to 1,024 cycles and the loop's largest noise, is
       taken out of each measurement from the sub-slots accrued behind the
       measured entry, and the readout's service time with it (R32). The
       integral step is rounded with a random offset (R31). Figures in
       *Dalry-SSM specification*, section *Loop figures*.
     - ``make model`` (``loop``, ``loop_present``), ``+test=acquire_3``,
       ``+test=acquire_16``, ``+test=acquire_470``, ``+test=backlog_build``,
       ``+test=backlog_drain``
   * - R29
     - A client that joins a running slice, or any client after a core
       reset, is first measured in a pass timed for fewer clients or with a
       last pass time of 0, so its interval is taken far too short and its
       first measurement, which now steps, takes a full integral step. A
       client of 16 sub-slots measured one round into such a pass takes
       T = 3,264 cycles instead of 130,560 and a step of -3,800 ppm, which
       moves its residence by 496 cycles per interval.
     - high
     - A client's first measurement makes no integral step, and a core reset
       sets the last pass time to 2^21 - 1. At its second measurement a
       joiner either ends the pass that held its first or finds it ended, so
       T is at least half its interval, the corner of a client measured in
       every other pass.
     - ``make model`` (``loop``: 3 and 16 joining one, 3 and 16 after reset;
       ``loop_round_one`` fails 3 joining one and 3 after reset), and the
       first-measurement check of ``+test=acquire_3``, ``+test=acquire_16``
       and ``+test=acquire_join``. In ``acquire_join`` the far end arms every
       provisioned client, so the lone client is measured once per pass of
       about 52 rounds rather than every round, and the run does not reach
       a short pass.
   * - R30
     - The integral limit of integrator/128 allows 1,020 cycles of residence
       per interval at 40 rounds, four times the proportional reach, so it
       protects nothing there. After an overrun the readout reads the next
       round's block, the small residence reads as an early readout, and the
       loop lowers the rate further.
     - high
     - An integral step is also limited to integrator/2^(Q - 5), 32 to 64
       cycles of residence over the interval, which the proportional term
       holds and which no step at the reset gains reaches. An overrun needs a
       residence 1,741.6 cycles above G, which cannot arise within the start
       rule, clock offsets of 200 ppm and the limits, so no overrun
       detection is added. A rate error beyond 1,960 ppm at 40 rounds is not
       recovered.
     - ``make model`` (``loop``: 16 with the integrator 0.1% low)
   * - R31
     - Rounding to nearest where one integrator unit moves the residence by
       16 cycles or more per interval leaves a client of 3 sub-slots among
       128 without an integral term (its largest step is 0.49 units at 40
       rounds), so it keeps any rate error it inherits. The register's offsets
       were successive shifts of one another.
     - medium
     - The integral step is rounded with a random offset at every interval,
       and the register moves on by 31 bits per measurement.
     - ``make model`` (``loop``: 3 among 128), ``+test=acquire_3``
   * - R32
     - The loop's bound B of 421 cycles at 3 sub-slots and 311 at 16 among
       128 clients exceeds the margin of 293.6 cycles above G at six slices,
       because the readout's service time, spread over 768 cycles, stays in
       every measurement.
     - medium
     - The time from the client's last sweep visit to the read is taken out
       of the error, from the sweep's position, with the slice's running mean
       of it put back, which keeps the mean residence at G. B falls to 189 to
       229 cycles at 3 sub-slots and 79 to 87 at 16. At eight slices a client
       of 3 sub-slots among 128 still exceeds the margin of 165.6 cycles.
     - ``make model`` (``loop``), ``+test=acquire_3``, ``+test=acquire_16``
   * - R33
     - A client of 3 sub-slots accrues 0.94 sub-slots per visit, so its first
       claim can wait for a second adding visit, up to 3,840 cycles after the
       first block's write, and a random phase at the start can put later
       blocks a further visit late. About 31% of starts among 128 clients
       lose a block.
     - medium
     - A running client that is not synced gets at least one pending
       sub-slot at every visit, and the claim that starts it sets the phase
       to 1 - 2^-12 sub-slot, so the blocks after the start stay within the
       readout's service time of the start block's age.
     - ``make model`` (``loop``: no block lost from the start;
       ``loop_round_one`` loses one in every case of 3 sub-slots among 128),
       ``+test=acquire_3``, ``+test=acquire_join``
   * - R34
     - A client measured several times between two sweep visits (470
       sub-slots alone) takes an integral step per short pass against one
       change of the readout, 1.4 to 1.7 times the intended gain, damping
       0.64.
     - low
     - The interval is taken as at least one sweep period, 1,024 cycles.
     - ``make model`` (``loop``: 470 alone)
   * - R35
     - The specification's r(p2) read as sixteenths makes the integral step
       16 times too small, *Dalry-SSM interface* still gave 256 rounds for
       the trim of a rarely measured client, and whether a measurement sets
       the bitmap bit was not stated.
     - low
     - r(p2) is stated as the integer 16, 13, 11 or 9, the interface gives
       640 rounds for a client measured once in 40, and M4 states that a
       measurement sets no bitmap bit.
     - documents
   * - R36
     - A single client of about 400 sub-slots or more stops the slice's
       transmit path within two rounds (``acquire_470``). The readout and
       the dry moves, ahead of the writer in the arbiter's order, take the
       client's word whenever it is free, so the writer's open starves, the
       queue stays dry and every sub-slot makes another dry move. Giving the
       writer the word starves the readout instead, because the transmit
       side needs about 2,700 cycles of the word in a round at full rate and
       the receive side about half the round.
     - high
     - The word is split into a transmit part (bits 9 to 0) and a receive
       part (bits 63 to 10), one requester of each side may own the word at
       once, and the arbiter keeps for each owner the other side's part as
       last written. The writer keeps the word across a run of one client's
       beats and yields it at a beat boundary to a waiting dry move, walk or
       configuration. The readout's pass-over of the writer's clients goes.
       *Dalry-SSM specification*, sections *Writer overlap*, *Access timing*
       and *Memory access budgets*.
     - ``+test=large_client``, ``+test=acquire_470``, ``make model``
       (``NO_KEPT_PART``, ``LONG_HOLD``)
   * - R37
     - The close after a run of beats was stated as writing only if a block
       was written, which reads as the run's last beat. A run that ends on a
       dropped beat would then leave the position n sub-slots back and keep
       the client's earlier dry moves.
     - medium
     - The close writes if a block was written since the open, in any beat
       of the run, which the RTL already did.
     - documents
   * - R38
     - The kept part was said to be cleared by an open, so a close with a
       write while the other side had written nothing would write a zero
       part, and a readout close during a writer run would clear the loaded
       bit.
     - low
     - Each kept part has a valid bit, set by the other side's close with a
       write and cleared by the owner's open, and the owner's own copy is
       written while it is clear, as in the RTL.
     - documents; no run isolates the valid bit
   * - R39
     - The cycle model's base run grew to 24.5 million states, past the five
       minutes that a model run may take, and two switch runs could end on
       another error than expected when searched on several threads.
     - medium
     - The base run is cut down and its omissions are stated in
       *Dalry-SSM models*, and the switch runs are searched on one thread.
     - ``make model``
   * - R40
     - The walk and configuration need the word free of both sides, and only
       the writer yields to them. A readout draining a large client in
       back-to-back claims, with the writer reopening between them, delays a
       table access through ``MEM_CTRL``, or a ``REINIT`` walk's clear, until
       the claims end, up to about 450 cycles and about a sweep period at
       worst.
     - low
     - No other requester's open of a client is granted while the walk or
       configuration asks for its word, so they wait only for the owners at
       their request, at most 32 cycles (*Dalry-SSM specification*,
       *Access timing*).
     - ``+test=table_wait``, ``+test=reinit_traffic``
   * - R41
     - Twelve clients of 20 sub-slots start at their own points of round 1
       after a reset. Client 70's read position, its first calendar
       sub-slot 7, holds round 2's block by the first claim, which is sent
       as the start block, and its first four blocks in sub-slots 391 to 463
       are never read.
     - high
     - A client's first block after it is loaded is queued (client,
       sub-slot) in a 4-entry start queue, and the readout writes that
       sub-slot as the read position, so the start is always that block.
     - ``+test=rx_start``
   * - R42
     - ``REINIT`` of a client with traffic running. The walk took the read
       position from the extractor's next pair 1,200 cycles before its final
       write, and the first claim sent a start block 2,755 cycles old.
     - medium
     - ``started`` is cleared at the walk's final write, which also drops
       the client's queued starts, and the start is the client's first block
       after that write (R41).
     - ``+test=rx_reinit_start``
   * - R43
     - ``cli_rx_ready`` low for 3,100 cycles with clients of 3 sub-slots.
       The entry at the read position holds the newest block while the next
       entries still hold unread blocks of the round before, which are sent
       after it.
     - high
     - An entry's age follows from its sub-slot. A claim that finds the link
       of a taken entry older than that entry closes there and discards the
       linked entry, and the readout waits until the extractor writes it
       again.
     - ``+test=rx_order``
   * - R44
     - A core reset in mid-traffic with the far end still sending. The
       first beat taken after the ready rise is of a pair in mid-round and
       is taken as pair 0, so blocks are written into other sub-slots'
       entries and read out on other clients.
     - high
     - The extractor drops every beat until the first ``sor`` after a reset.
     - ``+test=reset_far_end``
   * - R45
     - Twelve clients of 16 sub-slots at K = 8 write each block just before
       its sub-slot. No stamp sub-slot lies between ``read_ptr`` and their
       blocks, so six are never captured and every pass loses a round to
       their abandoned armings.
     - high
     - An arming 128 to 223 pairs old moves one lone block of its client
       past k, and a block at or before k is dropped while the capture is
       held (*Stamps and clock recovery*).
     - ``+test=stamp_phase``, ``+test=stamp_burst``
   * - R46
     - A client of 206 sub-slots offered 275% of its rate. Its write
       position sits 13 to 16 sub-slots behind ``read_ptr`` while the writer
       holds its word, ``stale`` stops the scheduler and the pace holds, so
       the slice sends 206 to 217 pairs a round. With every client stopping
       at once, the hold for dry-move room loses beats at eight slices.
     - high
     - The pace never holds. Ticks are owed (up to seven pairs), the writer
       no longer reports its position at risk, and a dry move takes 4 cycles.
     - ``+test=tx_pace``, ``+test=tx_pace_dry`` (eight slices), model base
       and ``--long``
   * - R47
     - ``core_rst_n`` asserted between two edges. ``mtn_rx_ready`` is 1 from
       the next edge to the one after, so a beat is taken in reset, and
       ``mtn_tx_valid`` and ``cli_rx_valid`` fall only at the second edge.
     - high
     - The MTN port and both collectors take the synchronized core reset,
       not its copy one edge later.
     - ``+test=reset`` (pulses shorter than a cycle)
   * - R48
     - A 470-sub-slot client armed and captured writes a block at d = 20
       between the start of the stamp sub-slot's pair and its compose, when
       d(k) is 478, so the drop rule for blocks at or before k drops a block
       while the queue has room.
     - none
     - No fault: the rule applies only while 2 <= d(k) < 128, and k stays
       the captured sub-slot while the capture is held. A copy of the writer
       without the bound fails ``stamp_big``.
     - ``+test=stamp_big``
   * - R49
     - ``REINIT`` of a client of 3 sub-slots. ``mtn_tx_ready`` falls 20
       cycles after the dry move loads the write position, the scheduler
       stops with the passed sub-slot 12 behind, ``STATUS[1]`` falls 128
       cycles after the load, and the third block of a burst of the queue
       depth is dropped.
     - high
     - ``STATUS[1]`` falls after eight pair starts from the load, so the
       passed sub-slot is at least 17 behind whatever ``mtn_tx_ready`` does.
     - ``+test=reinit_stall``
   * - R50
     - At eight slices the readout's service time of 1,024 cycles puts the
       blocks after a start at up to 1,102 + 1,024 + 1,024 = 3,150 cycles,
       past the readable life, before the loop's first measurement.
     - medium
     - None. The block is built with six slices, where the bound is 2,894
       cycles. The specification states the eight-slice figure.
     - ``+test=rx_prompt_start`` (six slices)
   * - R51
     - A ``cli_rx_ready`` stall that expires the entry at a client's read
       position makes the readout wait there until it is rewritten, and the
       client's later blocks of that round, still readable, are then
       discarded as older than it.
     - medium
     - None. Order is kept and the loss is stated with the stall that the
       window tolerates (*Dalry-SSM interface*, *Client bus*). Advancing past
       the expired entry by calendar reads alone would keep those blocks.
     - ``+test=rx_order``
   * - R52
     - At K = 1 a client whose blocks are written 10 sub-slots ahead can be
       armed at a pair from which the move window never finds k within 128
       sub-slots, so the arming is abandoned in those passes.
     - medium
     - The capture rule is stated for K >= 4, and the shortfall at K of 1 to
       3 in *Stamps and clock recovery*.
     - ``+test=stamp_phase`` (K = 8)
   * - R53
     - A client locked to the channel whose block was moved for its stamp
       keeps the gap, so its transmit residence steps up by one gap and the
       loop, once measured, drives its receive residence below G until the
       reference follows.
     - medium
     - Stated in *Stamps and clock recovery*. The step is at most one gap
       once per client, and the residence stays within the readable life.
     - ``+test=stamp_phase``, ``+test=acquire_16``
   * - R54
     - The waiting word's give-back fires at 13 to 16 sub-slots behind, but
       ``stale`` stops the scheduler at 12 behind for an even position, so
       the give-back cannot fire there.
     - low
     - None. The owed pace ticks absorb a stall of a few pairs, and no run
       has shown one.
     - ``+test=tx_pace``, ``+test=tx_pace_dry``
   * - R55
     - The documents did not say whether a young stop clears the bitmap bit,
       that the link of the last entry of a claim is judged by age, or every
       cause that counts in ``TX_FULL_DROPS``.
     - low
     - Each is stated (*Receive readout*, *Dalry-SSM interface*, *Slice
       registers*).
     - ``+test=rx_order``
   * - R56
     - Every client offered 110 to 250% of its rate, client 44 holding
       sub-slots 88 and 89. Its position is 88, 16 behind ``read_ptr``, and
       its block skips to 89. A pair starts, 89 is now 17 behind and is
       written, and 88 stays empty. A round later a newer block is written
       into 88 and leaves ahead of the older one in 89. A zone judged a
       cycle old skips an entry that has just left the window in the same
       way.
     - high
     - The zone is judged on the current ``read_ptr``, and a block that
       has skipped goes back to its first position instead of writing an
       entry more than BEHIND behind ``read_ptr`` (*Stale-position stall*).
     - ``+test=tx_full_order`` (one slice and eight slices)
   * - R57
     - Eight slices, 118 clients of four sub-slots, one per quarter in
       calendar order, offered 99% of their rate one client every 8 cycles
       in calendar order. Each block comes just as its sub-slot is read
       empty, so both sub-slots of every pair push a dry move, and each move
       waits for the writer, which owns the same client's word. A move then
       takes about 8 cycles, two take 15.8 against the pair's 13.6, the
       move queue fills and pairs start at the moves' rate. The slice's beats
       fall 82.4 cycles behind the pace (88 in another run, with seven pairs
       owed), past the 48-cycle band, with ``mtn_tx_ready`` high.
     - medium
     - A move whose client's word the writer owns goes back to the tail of
       the move queue instead of waiting, while no other move of its client
       is queued and its sub-slot is less than BEHIND - 4 sub-slots behind
       ``read_ptr``. A void move leaves the queue without opening the word,
       a move voided while its open waits withdraws it, and ``stale``
       watches every queued move (*Dalry-SSM specification*, *Dry moves*).
     - ``+test=tx_pace_feed`` (six and eight slices, every beat judged
       against the band)
   * - R58
     - ``workload`` at seed 6, slice 2, with the move requeue of R57. Client
       125's sub-slot 86 is read empty and its move is queued. The writer
       writes a block of the client, which voids the move, and opens the
       word again for the next beat. The void move reaches the head 4
       sub-slots behind ``read_ptr`` while the writer owns the word, and it
       is sent back every cycle for about 40 cycles until it lies 12
       behind, where it sets ``stale`` alone. It takes a queue place and
       can hold the scheduler for a cycle or two with nothing to move.
     - low
     - A void move always leaves the queue without opening the word, and
       ``stale`` watches only queued moves that are not void. The room for a
       pair's two moves also counts a requeue of the same cycle.
     - No port shows it. The table pipeline model follows the rule, and the
       review's probe on every scheduler (not part of the project) counted
       no void move sent back in ``workload`` at seed 6.

The two backlog runs are review runs (``make bench-review``). The acquisition
runs for clients of 3, 16 and 470 sub-slots named in R13 and R28 and the
joining run of R29 run with ``make bench-loop``, outside CI, because among
128 clients an acquisition lasts over 1,200 rounds. The ``large_client`` run
of R36 is a review run. The ``apb`` run
covers the register and bus rules of *Dalry-SSM interface* rather than a
finding, and the ``order`` run covers back-pressure on both output ports.

The review of the R28 change also worked these cases, which closed:

* The loop figures at the corners of the scalings (damping, overshoot,
  settling and noise), and the scalings f_r = 0.80 to 1.00 and f_t = 0.98 to
  1.25 with ki = kp^2/128 critical (``make model``, ``loop``'s table).
* The proportional step of a client of 470 sub-slots at the error limit, 32
  sub-slots, which leaves pending at most 179 after a visit, and its product
  of 12 x 9 bits.
* The reciprocal table for W, within 3.1% (32 cycles at W = 1,024), and its
  saturation only with pending far above normal.
* The integrator's unit over the interval, 135, 25 and 0.86 cycles for 3, 16
  and 470 sub-slots at 40 rounds, and settling in 10 rounds for 3 sub-slots
  alone, 4 rounds for 470 alone and 1,200 rounds among 128 clients.
* Acquisition of 3, 16 and 470 sub-slots among 128 clients with a correct
  interval at +/-200 ppm, and a client alone joined by 127 others, whose own
  next measurement ends the pass with its interval (``loop``: 3 and 16
  among 128, 470 at 40 rounds, 16 joined by 127; ``+test=acquire_3``,
  ``+test=acquire_16``).
* Clients removed, where T is at least the interval and the loop is
  overdamped (``loop``: 16 left alone).
* ``REINIT`` of one client among running clients, whose T is at least the
  last pass time, and measurements reordered at a pass boundary, which move
  the pass's end to another client and keep T within a round of 40 rounds
  (``+test=reinit_traffic``, ``+test=rx_pass``).
* A negative proportional step beyond pending and the phase's floor, whose
  loss falls on the early side, and the backlog build and drain among 128
  clients (``+test=backlog_build``, ``+test=backlog_drain``).
* The trim's time constant, 16 measurements or 640 rounds at 40 rounds.

The review of the R36 change also worked these cases, which closed: a client
of 470 sub-slots at full rate, where each side's share fits in the round; both
sides closing with a write in either order, in one cycle and with two receive
requesters in turn; ``REINIT`` during a writer run, whose next beat is dropped
on the cleared loaded bit; a dry move seen a cycle late, which a run's close
voids, with the next decision two or three cycles after the last write, inside
rule 8; a measurement and a claim of one client while the writer owns the
word; and the first measurement after reset or ``REINIT`` of a client in a
writer run. It recomputed 6.94 cycles per beat, 5.3 per beat in a run, 118
claims of about 11.6 cycles and the share of about half the round. It also
found the slice's cells above what the frozen outline holds at 54%, which is
the open utilization row, and to which the change adds 151 cells.

The review of the R56 change found no fault in the RTL. It corrected the
specification's statement of the rule, which read literally would have sent
a block back again after its return and would have covered a block moved for
its stamp, and the reason given for entries written ahead of ``read_ptr``.
It worked these cases, which closed: the zone for one pair later at the wrap
from 478 to 0; the return in each of the cycles a pair can start in (the
decision judges the entry 16 behind and skips, or 17 behind and returns); a
return that never repeats and never meets the skip limit; a two-block beat
and a writer run after a return; the stamp skip and its own return; dry moves
and ``stale``, the next beat's give-back and ``REINIT``; and the full bit set
two cycles after the decision, inside GUARD.
