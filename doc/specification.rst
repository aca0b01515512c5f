=========================
Dalry-SSM specification
=========================

Dalry-SSM is a fine-grain sub-slot multiplexer with timestamp clock recovery.
It terminates six 10 Gb/s fine-grain channels, one in each of its identical
slices, and carries up to 128 clients of 66b blocks in every channel. On
transmit, a slice stamps each client block with the common timebase as the
block reaches the block's pins and places the block in the client's sub-slots
from a calendar. On receive, a slice extracts blocks and stamps by calendar,
and a time-shared digital PLL turns each client's stamp delays into a readout
rate that paces the client's queue and holds it at its target fill.

The block is built in the ASAP7 PDK at 1.0625 GHz. The slice (``ssm_slice``)
is hardened once and placed six times unchanged under the top
(``dalry_ssm``), which holds the timebase, the bus distributors and collectors
and the APB3 register file. The ports, bus protocols and registers are
specified in *Dalry-SSM interface*, and the hand-off in *Dalry-SSM integration
notes*.


Rates and sizes
===============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Core clock
     - 1.0625 GHz, 941 ps in the constraints
   * - Channel
     - 480 sub-slots per round, one 66b block per sub-slot
   * - Channel block rate
     - 156.25 Mblock/s, exactly 5 blocks per 34 core cycles (10.3125 Gb/s of
       66b blocks, 10.000 Gb/s of 64b payload)
   * - Sub-slot and pair time
     - 6.8 cycles per sub-slot, 13.6 cycles per pair of sub-slots
   * - Round
     - 3,264 core cycles (3.072 us)
   * - Stamp sub-slots
     - K per round, 0 to 8, evenly spread
   * - Clients
     - up to 128 per slice, client 0 to 127
   * - Bus capacity
     - 2 blocks per cycle on each of the four buses, loaded to 44% by six
       slices
   * - Slices
     - ``NUM_SLICES`` = 6 (the parameter accepts 6 to 8)
   * - Planned cells
     - 24,000 per slice and 14,000 in the top, 206,000 placed in total (plan
       values)
   * - Synthesized cells
     - 30,047 per slice and 19,627 in the top at eight slices (r01); 45,096
       per slice and 16,626 in the top at six slices with the current RTL
       (r14)

Six channels carry 6 x 156.25 = 937.5 Mblock/s against the 2,125 Mblock/s of
one bus, which is the 44% load quoted above (59% at eight slices). Client
payload is (480 - K)/480 of the channel, because the K stamp sub-slots carry
no client data.


Levels, clocks, modes and resets
================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Names and values
   * - Levels
     - ``ssm_slice`` (hardened, instances ``u_slice0`` to ``u_slice5``) and
       ``dalry_ssm`` (top)
   * - Clocks
     - ``core_clk`` at both levels and ``apb_pclk`` at the top only,
       asynchronous to each other
   * - Mode ``func``
     - ``core_clk`` at 1.0625 GHz, ``apb_pclk`` at 100 MHz, ``scan_en`` and
       ``test_mode`` at 0
   * - Mode ``shift``
     - both clocks at 100 MHz, ``scan_en`` and ``test_mode`` at 1
   * - Resets
     - ``core_rst_n`` for the core domain and ``apb_presetn`` for the APB
       domain, each asserted asynchronously and released through a two-flop
       synchronizer of its own domain
   * - Sign-off configurations
     - ``signoff/ssm_slice.toml`` and ``signoff/dalry_ssm.toml``

Functional flops have a synchronous reset taken from the synchronized reset,
because the scan flops of ASAP7 have no reset pin. The reset synchronizers and
the ``ready`` output registers are reset asynchronously and are left out of
scan, so a ``ready`` output falls as soon as its reset is asserted. The top's
port registers and both collectors take the synchronized core reset itself,
so that they stop at the first edge of a reset however short it is. The
distributors, the configuration taps and the initialization status in the
spine take a copy registered one edge later. With ``test_mode`` at 1 the
synchronizers pass the reset pin straight through, so scan controls the reset
of every functional flop.

The core reset reaches each slice through one more synchronizer stage per
slice in the top's reset tree, and each slice synchronizes it again. What a
reset of one domain alone does at the ports is specified in *Dalry-SSM
interface*, section *Resets*.


Transmit path and stamp latency
===============================

A client beat is stamped exactly five clock edges after it is taken at the
pins, in every slice.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Register
     - Place
   * - 1
     - client input register
     - top, at the east edge
   * - 2
     - spine register
     - top, middle of the spine
   * - 3
     - column tap register
     - top, in the spine beside the slice's column
   * - 4
     - slice input register
     - slice, at its pin edge
   * - 5
     - stamp register
     - slice

The path never stalls. The column tap of slice k takes a beat only when the
slice field of its ``id`` equals k. ``tb_time`` passes through a chain of four
registers (timebase, spine, tap and slice input), so the stamp register holds
the ``tb_time`` value that was at the pins in the cycle the beat was taken.

Behind the stamp register each beat is written at once into a 16-beat staging
ring in rows 240 to 255 of the two transmit banks, the first block in bank 0
and the second in bank 1. Its client, ``two`` bit and stamp go into a 16-entry
register FIFO beside the ring. A beat that finds the ring full is dropped and
counted in ``RING_OVERFLOWS``. The slot is freed, and a credit pulse returned
on ``tx_in_credit``, when the writer's staging read of the beat is granted.

The top holds 16 credits for each slice at the east edge. The counters follow
the registered take, that is the client input register, so a beat taken in
the current cycle is not yet counted. ``cli_tx_ready`` is therefore registered
high only while the core domain is out of reset, every slice has finished
initialization, and every slice's counter, updated with the take and the
returns of this cycle, holds at least two credits. The credit loop is about
11 cycles (a plan value), so 16 credits let a burst of 16 beats to one slice
pass at one beat per cycle. The ``workload`` bench run measures a
``cli_tx_ready`` duty of 0.999 with 16-beat bursts to slice 0 among traffic to
the others.


Queues and entry ownership
==========================

Queue entries belong to sub-slots, not to clients. Each direction has two
banks, each two ``fakeram7_256x34`` side by side, 256 words of 68 bits. An
entry holds a valid bit (bit 67), a mark bit (bit 66) and the block (bits 65
to 0). The entry of sub-slot s lies in bank s mod 2 at row s/2 (rows 0 to
239), so the two blocks of an MTN beat use different banks in the same cycle.
A client's queue is the cycle of its own sub-slots, and its depth is its
sub-slot count. Rows 240 to 255 of the receive banks hold the clients'
reference words (see `Loop widths and gains`_).

Each calendar is one ``fakeram7_256x32``. Word w (0 to 239) holds the entries
of sub-slots 2w (bits 15 to 0) and 2w+1 (bits 31 to 16). An entry is
``{client[6:0], link[8:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Link value
     - Meaning
   * - 0 to 479
     - client sub-slot, link to the same client's next sub-slot in round
       order, wrapping at the end of the round
   * - 480 to 509
     - reserved, treated as unassigned
   * - 510
     - stamp sub-slot
   * - 511
     - unassigned sub-slot

The transmit bank keeps no valid bit that the scheduler uses. A 480-bit
register vector ``full`` in the scheduler records which entries hold a block.
The writer sets a bit at the end of the cycle in which it requests the write,
and the scheduler clears the bits of a pair in the cycle it starts the pair,
whatever the calendar says, so a full entry of a sub-slot that is no longer a
client sub-slot is freed without being sent.

On receive, the extractor writes every data sub-slot's entry once per round,
with the block or, for a filler, an entry with the valid bit at 0. The readout
therefore never clears an entry, and an entry always holds the current round.


Transmit queue protocol
=======================

Normal operation
----------------

The scheduler starts one pair of sub-slots per pace tick. The pace is 5 blocks
per 34 cycles from a local rate generator, an accumulator that adds 5 each
cycle and ticks at every wrap of 68. The accumulator never stops. Each tick
owes a pair, and an owed pair starts as soon as no pair is in process, the
four-beat egress buffer has room for its beat, the dry move queue has room
for its two moves and ``stale`` is clear. Up to seven pairs are owed, and a
tick beyond them is dropped, which a far end holding ``mtn_tx_ready`` low can
cause, so ``mtn_tx_ready`` can only delay the channel. A
pair start advances ``read_ptr`` (the scheduler's next sub-slot, always even)
by two, samples and clears the pair's ``full`` bits, and requests the calendar
word and the bank reads of the full entries. When both are in, the pair is
composed. A full client entry is sent. An empty client sub-slot gets a filler
and pushes a dry move (client, sub-slot, link) onto an 8-entry queue. A stamp
sub-slot carries the captured stamp or a filler, and an unassigned sub-slot a
filler. ``sor`` marks the beat of pair 0.

The writer takes beats from the staging ring. For each block it reads the
calendar entry of the client's write position s and decides in this order:

#. If ``full[s]`` is set, the block is dropped and counted in
   ``TX_FULL_DROPS``.
#. If the entry of s is not a client sub-slot of this client, the block is
   dropped and counted in ``TX_UNLOADED_DROPS``.
#. If the block has skipped for the zone, s is not where the block started,
   and s lies more than BEHIND and at most 240 sub-slots behind
   ``read_ptr``, the position goes back to where the block started (see
   `Stale-position stall`_).
#. If s lies in the forbidden zone after 24 skips, the block is dropped and
   counted in ``TX_FULL_DROPS``.
#. If s lies in the forbidden zone, the block skips and the position moves to
   the link of s.
#. Otherwise the block is written to s with the valid bit set, ``full[s]`` is
   set, and the position moves to the link of s.

A block of the armed client can also skip, go back or be dropped for its
stamp, as given under `Stamps and clock recovery`_.

A client whose transmit loaded bit is 0 has its whole beat dropped and counted
in ``TX_UNLOADED_DROPS``. The position is written back when the beat's last
block is done, with a write only if a block was written since the word was
opened, which in a run of beats (see `Writer overlap`_) counts every beat of
the run.

With d = (s - ``read_ptr``) mod 480, sub-slot s is in the forbidden zone when
d < GUARD or d >= 480 - BEHIND, with GUARD = 8 and BEHIND = 16. The skip
limit is GUARD + BEHIND = 24, because one client can hold every sub-slot of
the zone, so a block is never dropped at the limit while its queue has room.
A skip takes effect only when the block is written. A block dropped after
skipping leaves the write position where it was before its first skip.

Dry moves
---------

When the scheduler finds a client sub-slot empty, the client's queue has run
dry, and its write position must move from that sub-slot to the next one, so
a restarted queue keeps its order. The dry move owns the client's table word
while it decides, and it writes the position only if all of the following
hold when it decides:

* the transmit loaded bit is set and the position equals the move's sub-slot,
* ``full`` of the link is clear, read while the move owns the word (a bit
  taken when the sub-slot was read is stale by then),
* the move is not void.

The next move is taken from the queue in the cycle the previous move's close
is granted, so a move takes four cycles while the table port is free, and two
moves per pair fit in 13.6 cycles with room for the sweep and the readout.
A move that is void when it is taken leaves the queue in that cycle without
opening the word, and the next move is taken in the following cycle.

A move taken while the writer owns its client's word would wait for the
writer's close, which most often voids it, and the moves behind it would wait
too. The table reports the clients of both of the writer's words, and such a
move goes back to the tail of the queue, ahead of the moves that a pair
pushes in the same cycle. Two moves of one client must keep their order, so
a move goes back only while it is not void and no other queued move has its
client. A move whose sub-slot lies BEHIND - 4 or more sub-slots behind
``read_ptr`` holds the scheduler (see `Stale-position stall`_), and it would
circle the queue while the writer keeps the word, so it opens the word and
waits instead, and the writer ends a run of the client's beats for it (see
`Writer overlap`_). A move sent back keeps its place in the count that
decides the room for a pair's two moves. A move that turns void while its
open waits withdraws the open. When many clients in calendar order each get a block just as their
sub-slot is read empty, the writer owns nearly every moved client's word,
and the moves still keep up with the pairs (``tx_pace_feed`` bench run, 8.8
cycles of spread about the pace at eight slices).

A writer's close after at least one written block leaves the position after
the last block written, so no earlier dry move of that client is needed. Such
a close voids every dry move of the client whose sub-slot was sampled before
it: the empty sub-slots of that client in a pair between its start and its
compose (a window of 8 entries records these closes, and the close in the
compose cycle is tested directly), the moves waiting in the queue (a void bit
per entry), and the move in process until its open is granted.

Stale-position stall
--------------------

A position that falls more than BEHIND sub-slots behind ``read_ptr`` looks a
round ahead, and a block written there would leave after later blocks. A
passed position that still needs its dry move must not leave the window
before the move. The scheduler therefore starts no pair while ``stale`` is
set, a register set while the move in process, or any queued move that is
not void, lies 12 to 16 sub-slots behind ``read_ptr``. Every queued move is
watched because a move sent back to the tail is no longer in sub-slot order. The pace runs on
meanwhile, and the owed pairs start when the move has closed.

A passed position without a queued dry move may leave the window. Its move
found the link full, or was voided because a pair start read the link full,
so every other entry of the client is full and a block written there leaves
after all of them. A client whose queue stays full (a client offered above its
rate) can thus hold its position in the window for long without holding the
scheduler, and its blocks are dropped until the position has left the window.

Pairs keep starting while a block skips along its client's links, one
decision per entry, so the first entry that the block skipped in the BEHIND
window can leave the window before a later entry of the chain is decided.
Both then leave in the next round with the first one earlier, and a block
written to the later entry would leave the first one empty for a newer block,
which would leave ahead of it. When a block that has skipped for the zone
reaches a later entry of its chain that lies more than BEHIND and at most 240
sub-slots behind ``read_ptr``, the position therefore goes back to the
block's first position, which lies further behind and is free, and the block
is written there. A block moved for its stamp (see `Stamps and clock
recovery`_) follows its own rule instead.

An entry that the chain reaches ahead of ``read_ptr`` is written as usual.
The entries it skipped ahead of ``read_ptr`` leave empty in this round and
those behind it leave in the next round, so the position reaches them only
after the written entry has left. Between two decisions of one chain
``read_ptr`` moves by a pair or two, so a later entry that has passed lies
only a few sub-slots beyond BEHIND, while an entry written ahead lies at most
GUARD - 1 + 160 = 167 sub-slots ahead. Half a round separates the two cases.

The decision judges the zone on the current ``read_ptr``. The writer
registers the zone of its position for ``read_ptr`` and for one pair later
and takes the second when ``read_ptr`` has moved since, because a zone a
cycle old could skip an entry that has just left the window.

Writer overlap
--------------

A writer that read and opened each beat only after closing the previous one
stayed below the channel rate (6.557 Gb/s in an early ``workload`` bench run),
so the writer works on two beats. While it writes the current beat, it reads the next beat from the staging ring and opens that
client's word on its other table requester (requesters 5 and 7 alternate). The
next beat is handed to the write sequence in the cycle the current beat's
close is granted. While deciding a block, the writer also reads the calendar
word of the next position, so a written block is followed by the next block
without another calendar round trip.

The waiting word is owned for as long as the current beat takes. If its
position comes within four sub-slots of leaving the BEHIND window (13 to 16
sub-slots behind ``read_ptr``), the writer closes it without a write and opens
it again, so that a dry move of that client can take the word and the
scheduler is not held by the stall above.

The next beat's open waits while the current beat owns the word, so beats of
one client would each pay a close and an open, at least 7 cycles from one
close to the next. That is slower than the 6.94 cycles per beat that a client
of 470 sub-slots needs with single-block beats (see `Memory access budgets`_).
The writer therefore keeps the word for a run of one client's beats. When the
current beat's last block is written and the next beat in the stage is of
the same client, with its staging reads granted, the writer withdraws the
next beat's open, holds the word for the one cycle until the blocks are in,
and decides the first block from the position it holds. The run ends, with a
close after the last block, at a beat whose last block is not written or
whose successor is not yet staged, and at the next beat boundary when the dry
move, the initialization walk or configuration waits for the word, which the
table arbiter reports one cycle after the open is requested. The first block
of a beat in a run is decided about as soon after the previous write as the
second block of a beat, so rule 8 of `Ordering rules`_ holds for a run as
for a beat, and the run's close voids the client's earlier dry moves like any
close after a written block. Waiting longer for the staging reads would let
the scheduler pass the held position before a drop and the close, and the
close would then void the dry move that the position needs (``LONG_HOLD`` in
*Dalry-SSM models*).


Stamps and clock recovery
=========================

Stamps travel in the K stamp sub-slots. The scheduler arms one client at a
time. When no client is armed, it arms the first client sub-slot's client of
the pair being composed that has not yet been armed in the current pass. A
pass ends when every client seen in the calendar in this round or the last
has been armed, so every client of the calendar is armed once per pass, in
calendar order, whatever its sub-slot count. The scheduler keeps the positions
of up to eight stamp sub-slots from the calendar reads of the last round and
gives the writer the next one, k.

The writer captures the stamp of the armed client's next written block at
sub-slot s when no capture is held, d(k) >= 2 and d(s) > d(k). The scheduler
sends client, stamp and departure sub-slot in sub-slot k, so a stamp always
precedes its block on the channel. An arming that has not sent its stamp when
240 pairs (one round) have been composed since the arming or the capture is
abandoned and counted in ``STAMPS_ABANDONED``. A stamp sub-slot without a
captured stamp carries a filler.

A client that sends each block just before its sub-slot, at a rate locked to
the channel, keeps its phase against the stamp sub-slots, and all its blocks
may lie before k when they are written. An arming that has waited 128 to 223
pairs without a capture therefore moves one block of its client past k. The
block skips once from s to the link of s when d(s) <= d(k), 2 <= d(k) < 128,
it is the last block of its beat and no beat of the same client is staged
behind it, because the later blocks of a burst reach past k by themselves. At
K >= 4, k always lies within 128 sub-slots of ``read_ptr``. At K of 1 to 3
the window can pass without k coming within 128 sub-slots while the client
has a block to move, so such a client can miss its stamp in some passes. The block is
written and captured at the link if the link lies beyond k and its entry is
free and the client's, and otherwise it goes back to s and is written there. The window ends 16
pairs before abandonment, so a block moved for an arming is captured for it.
The captured block leaves one gap late, with a filler in s, and a client is
moved at most once per pass. A client that goes on sending at a rate locked
to the channel keeps that gap, so its later blocks also leave one gap later
and its transmit residence steps up by one gap. Its stamps measure the step
as a rise of D - R, which the reference follows at its slow rate (see
`Reference and trim`_), so the client's receive residence sits up to one gap
below G until then. The writer is given the next stamp sub-slot only
after the compose that sends the stamp, so k stays the captured stamp
sub-slot while the capture is held. A block of the armed client at a sub-slot
at or before k is then dropped and counted in ``TX_FULL_DROPS`` while
2 <= d(k) < 128, because it would leave before the captured block. When the
scheduler reaches k, s lies in the forbidden zone, where no block is written,
or further behind ``read_ptr``, where a block leaves after the captured block,
a round later. Until s has left, the client's queue therefore holds one block
fewer, and no other block is dropped for a stamp (``stamp_big`` bench run).

The stamp block has sync header 10. Its payload carries the type 0xD5 in bits
9 to 2, the client in bits 16 to 10, the departure sub-slot in bits 25 to 17,
the stamp in bits 57 to 26 and zero in bits 65 to 58. The receiver takes a
block as a stamp when its sub-slot is a stamp sub-slot in the receive calendar
and the block has sync header 10 and type 0xD5.

Receive takes a stamp into one of sixteen mark slots, which waits for its
departure sub-slot. When the extractor writes that sub-slot with a client
block, it sets the entry's mark bit in the same write, the slot becomes
queued, and the slot records the write time (bits 11 to 0 of ``tb_time`` in
the cycle the extractor decides the write). A filler written to that sub-slot
frees the slot, and so does the next write of a sub-slot whose slot is still
queued from an older round. A stamp in sub-slot 2w that names 2w+1 is queued
at once, or dropped if that block is a filler. A stamp in 2w+1 that names 2w
would stamp a block already written, which no transmitter sends because a
stamp always precedes its block, and the receiver marks that sub-slot's next
write, a round later. A stamp waits less than a round for its block and is
then read or freed within a round, so at most two rounds of stamps, 16 at
K = 8, are held at once. A stamp is dropped and counted in ``MARK_DROPS`` when
no slot is free, when it is the second stamp of one beat, or when its
departure sub-slot is 480 or more.

The readout looks up every marked entry it sends in the cycle after it takes
the entry, and frees the slot. A slot of the same client gives a measurement
of three values. The delay D is the readout's registered ``tb_time`` less the
stamp. The receive residence R is bits 11 to 0 of the same ``tb_time`` less
the write time, modulo 4,096. R is always below one round (3,264 cycles),
because the next write of the sub-slot frees the slot, so 12 bits hold it.
The accrued count A is the pending count left after the entry plus the phase,
both from the word the readout holds for the claim, in units of 2^-12
sub-slot and at least 0. A slot of another client is freed without a
measurement. Clock recovery queues
two measurements, and a third that finds the queue full is dropped and
counted in ``MEASUREMENT_DROPS``.

The clients of a channel share its transit but not their transmit residence,
which can differ by nearly a round, because a client that keeps blocks queued
waits one gap per queued block. Each client therefore has a reference delay
of its own (ref), the delay at which its loop holds it, and each slice has one
programmed target receive residence G (``TARGET_RESIDENCE``). D - R is the
time from the stamp to the extractor's write, the transmit residence and the
transit, which the readout does not affect. The client's first measurement
sets ref = D - R + G and steps the loop on R - G, the error that this
reference gives. A later measurement whose D - R + G lies below ref first
lowers ref to it and steps on R - G, and every other measurement steps the
loop on the error D - ref and raises ref slowly toward D - R + G. The loop therefore holds each client's receive residence at G
whatever its transmit residence and the transit. Software programs G once and
calibrates nothing. ``LAST_DELAY`` and ``LAST_RESIDENCE`` show the last
measurement.

Clock recovery is one pipeline shared by every client. For a measurement it
opens the client's word and reads its reference word, forms the error, takes
out of it the time for which the measured entry had been due when it was
read, limits it, multiplies it by the proportional and by the integral gain,
scales both products by the client's rate and the integral product by the
client's measurement interval, adds the integral step to the integrator and
the proportional step to pending and phase, writes the word back and writes
the trimmed reference back. Widths, gains, limits and the loop's figures are
derived under `Loop widths and gains`_ and the trim under `Reference and
trim`_.


Receive readout
===============

A timer-paced sweep visits one client every 8 cycles through its own table
requester, so it visits every client once per 1,024 cycles. A visit held by a
lock is owed and made up later, so the period holds on average. A visit to a
running client adds the integrator to the phase, moves the whole sub-slots of
the sum into the client's pending count, and sets the client's bit in the
readout's 128-bit pending bitmap.

A client starts in three steps, so that its readout begins on the client's
first block and about one sweep period behind the extractor, never in phase
with it:

#. The extractor's write of the client's first block since a core reset or
   the walk's final write of the client sets the client's bit in a 128-bit
   ``started`` vector and queues the block's sub-slot. The readout takes the
   queue of four starts ahead of its claims. It opens the client's word and,
   if the receive loaded bit is set and the synced bit is not, writes the
   sub-slot as the read position. A first block that finds the queue full
   leaves the ``started`` bit clear, so the client starts on a later block.
#. The first sweep visit that finds the receive loaded bit and the
   ``started`` bit sets the word's running bit (bit 62) and adds nothing from
   the integrator. Only later visits add the integrator. While the synced bit
   (bit 63) is 0, every visit to a client with both bits, the first included,
   leaves at least one pending sub-slot and so sets the bitmap bit.
#. Until its synced bit is set, the readout passes empty entries
   without using the pending count, and it stops at a valid entry younger
   than 81 pairs (1,102 cycles, about one sweep period) and keeps its position
   there. An entry's age is the extractor's next pair less the entry's pair,
   modulo 240, so an entry is 81 pairs old once the extractor has taken 80
   later pairs. A claim that stops there clears the client's bitmap bit at
   its close, and loads the readout's start hold, if
   it is free, with the client and the pair at which the entry is 81 pairs
   old. When the extractor's next pair reaches that pair, the hold sets the
   client's bitmap bit in the next cycle in which the sweep sets none, and is
   free again. A client that found the hold taken is claimed again at its
   next visit. The first valid entry at least 81 pairs old is sent, sets the
   synced bit, and cuts the pending count to at most the integrator's whole
   part, one sweep period of sub-slots. The close of that claim sets the phase
   to 1 - 2^-12 sub-slot.

The position comes from the extractor rather than from the walk, because the
entry at a position loaded by the walk can have been written again before
the first claim, with a block newer than blocks of the client that lie
further along its links. The queue is taken within a few tens of cycles and
ahead of the claim of the first visit, so the first claim finds the first
block at the read position and every block from it on is read in order.

The first visit comes less than a sweep period after the first block's write,
so its claim finds the block younger than 81 pairs and loads the hold. The
start block is then read within the readout's service time of being 81 pairs
old (about 1,110 cycles after its arrival in the ``rx_reinit_start`` and
``rx_prompt_start`` bench runs). The walks of a slice never overlap, but the
first blocks of clients after their walks can come together, as after a core
reset or when both clients of an owner change resume together. A client
whose first visit finds the hold taken starts at the first visit at which its
block is 81 pairs old, at most 1,102 + 1,024 cycles after the write plus the
service time.

A client of three sub-slots accrues 0.94 sub-slots per visit. Without the
pending sub-slot of step 2 its first claim could wait for a second adding
visit and read its first block up to 3,840 cycles after the write, past the
readable life. The blocks after the start block are released from the first
visit after the start on. The phase set at the start makes the next sub-slot
fall due at that visit, so the start block counts as released there. That
visit comes at most a sweep period after one at which the start block was
younger than 81 pairs: the first visit when the hold started the client, and
otherwise the visit before the one whose claim started it. The residence of
the blocks after the start block therefore lies at most the readout's service
time above 1,102 + 1,024 cycles, at most 1,102 + 1,024 + 768 = 2,894 cycles
at six slices, inside the life until the loop's first measurement. At eight
slices the service time of 1,024 cycles gives 3,150 cycles, past the life of
3,141.6, so a block after the start can then be lost before the first
measurement. A start
from the hold reads its start block up to a sweep period younger than the
blocks after it. A random phase could put the later blocks up to a further
visit late.

The readout picks clients with a pending bit in round-robin order while its
egress buffer (output register and three beats) has room for two beats. Its
claims never wait for the writer, which owns only the transmit part of the
word (see `Access timing`_). A claim opens the
client's word, takes up to four entries from the read position along the
links (the calendar word and the bank entry of each are read together, and the
next pair of reads is issued as soon as the link arrives), and sends the valid
blocks in beats of two, with a single-block beat at the end of the claim. The
close writes the read position and the pending count, and the bitmap bit is
cleared when the count reaches 0.

The readout never reads an entry in the pair the extractor writes next, in the
eight pairs after it (the oldest entries, about to be replaced) or in the four
pairs it wrote last, whose writes may still be in the pipeline. A claim whose
read position lies there closes without a write and is tried again, and a
claim stops before a link that lies there.

The guard alone does not keep the readout behind the extractor. The extractor
writes every entry once per pair it receives, so an entry's age in pairs
follows from its sub-slot. Along a client's links the ages fall until a link
crosses the extractor's next pair, and the entries beyond it were written a
round earlier. A claim that takes an entry and finds its link older than that
entry has crossed the extractor, and the linked entry and every entry from
there round to the one taken hold blocks that must not follow it. The claim
then closes with the linked entry as its read position and discards that entry
without reading it. The link of a claim's last entry is judged the same way,
whether the claim ends on its four entries or on its pending count. Each of the 480 entries has an unread bit, set by the
extractor's write and cleared when the readout takes or discards the entry. A
claim that reaches an entry whose bit is clear closes there with its read
position and pending count unchanged, and the client waits for its next sweep
visit, so the readout waits at a discarded entry until the extractor writes it
again. No claim therefore reads an entry older than the last entry taken, and
the readout never passes the extractor, whatever its rate. A readout that
trails the extractor by less than the client's gap finds the linked entry
already taken. A readout that has fallen more than a round behind at some
entries, for example after a long stall of ``cli_rx_ready``, loses the blocks
it discards but keeps the client's order (``rx_order`` bench run). Empty
entries passed before a client's first block leave their bits set. A link
outside the round, or an entry of another client, clears the receive loaded
bit, which only ``REINIT`` or a core reset restores.


Initialization
==============

A core reset starts a clear of every queue entry (rows 0 to 255 of the four
banks, one row per cycle) and of the 128 table words (the ``reset`` bench run
writes the words of clients 1, 70 and 127, which no calendar names, before its
first core reset and reads them as 0 after it). The clear of rows 240
to 255 of the receive banks clears every reference and learned bit. The
calendars keep their contents. The initialization walk then reads every word
of both calendars. At the first transmit occurrence of a client it loads the write
position and sets the transmit loaded bit, and at the first receive
occurrence it loads the read position and sets the receive loaded bit. Each
receive occurrence adds 1,285 to the client's integrator, which gives the
nominal rate, and the ``reset`` bench run reads each client's integrator at
this value after its first core reset. When the walk ends, ``cfg_init_done`` rises in every slice and
the top's ``ready`` outputs follow. The ``reset`` bench run measures 5,900
cycles from the release of ``core_rst_n`` to ``cli_tx_ready``.

A write of a client number to a slice's ``REINIT`` register re-initializes
that client alone while the others run. The walk first writes the client's
word to 0, which clears both loaded bits and the running and synced bits. It
then waits one round (3,264 cycles), so that every block the client still had
queued has left. It then reads all 240 words of both calendars, the receive
calendar from the extractor's next pair. In one final write it loads the first
receive occurrence as the read position, 1,285 per receive occurrence as the
integrator, zero phase and pending count, and the loaded bits of the positions
found. The reading takes about 1,200 cycles. The final write clears the
client's ``started`` bit and drops a start queued for it and the start hold
if it holds the client, so the readout starts again, as under
`Receive readout`_, on the client's first block written after that write,
whose sub-slot replaces the read position found by the walk. A sweep visit
granted the word just after the final write still sees the ``started`` bit
set, because the visit samples it while it waits for the word and the final
write clears it two cycles after its close. That visit sets the running bit
and a pending sub-slot, and the readout then starts at the read position
found by the walk, on the block written there during the reading, and keeps
the client's order from it.

The final write also sets the client's forget bit in clock recovery, a
register of one bit per client. The client's next measurement treats its
reference as not learned, sets it afresh and clears the bit, so the walk
never writes the reference word itself. The bit is set by the final write
rather than by the command, because a measurement of a block read before the
command can still reach the pipeline after it, and it must not be the one
the client learns from. By the final write the client's readout has been
stopped for a round.

The final write gives the write position the marker 511 instead of a
sub-slot. The scheduler finds every sub-slot of the drained client empty, and
the client's next dry move, at most one gap later, replaces the marker with the
link of its sub-slot, exactly as it moves a position that has run dry. The
position therefore starts at the client's first sub-slot after the scheduler,
in order with the scheduler's own updates. A position taken from the walk's
reading could instead lie past the client's next sub-slot, which a burst
would then fill first, so that its third block left before its first. The
walk stays busy (``STATUS[1]``) until the dry move has loaded the position
and the scheduler has started BEHIND/2 = 8 more pairs. The sub-slot that the
move passed lies at least one sub-slot behind ``read_ptr`` at the load, so it
then lies at least 17 behind and has left the behind window, and a burst of
the client's whole queue depth finds every entry writable. The walk counts
pair starts rather than cycles, because a far end that holds ``mtn_tx_ready``
low stops the scheduler (``reinit_stall`` bench run). While the loaded bit is
0 or the position holds the marker, the client's transmit blocks are dropped
and counted, and while its receive loaded bit is 0 the sweep gives it no
pending sub-slots.

A calendar entry may change owner only while both the old and the new client
are idle and hold no queued block, because a writer that holds a position in
the entry would write one client's block into the other's sub-slot, and a
readout that follows the new link would send the old client's block as the
new client's. Software stops both clients' traffic at both ends of the
channel, waits as below, writes the calendar words, and then writes
``REINIT`` for each client.

The wait is two rounds plus the transit. The old client's last block leaves
its transmit queue within a round of the stop, even when it came in a burst
behind a full queue, crosses the transit, and is read out within a round of
its write, after which its entry is rewritten. Software takes the transit
from the receiving slice, where every measurement has D - R at or above it:

* If the old client's learned bit is 1, the wait is two rounds plus
  ref - G + 15 cycles, with ref and the learned bit read through the
  indirect access (receive bank, row and lane under `Reference and trim`_)
  and G the value that ``TARGET_RESIDENCE`` held at the client's
  measurements. Every learned value is at least the transit plus G, and ref
  never falls below the lowest of them, so this holds for a reference left
  from before a ``REINIT`` of the client as well. The 15 cycles are margin
  for the pipelines around the write and the take.
* If the learned bit is 0 (a client never measured, K = 0, or a core reset
  since), the wait is two rounds plus ``LAST_DELAY`` -
  ``LAST_RESIDENCE`` + 15 cycles of any measurement of the slice, read while
  ``LAST_CLIENT[31]`` is 1.
* A slice that has made no measurement since its core reset gives no
  transit, and software then uses the transit that the system knows for the
  channel.

One round plus the old client's reference is not enough. A reference
learned from blocks that left at once falls short of a block that came last
in a burst, and one round alone leaves that block in the receive queue
(``reassign`` bench run).


Queue protocol
==============

Access timing
-------------

Every single-ported macro sits behind a fixed-priority arbiter. A requester
registers its request in cycle t, and the grant, which is combinational, comes
in t. The macro is clocked at the end of t, its read data is valid during t+1,
and the requester's register holds it from t+2.

The client-state table is accessed through an open and a close. An open
granted in t returns the word in t+1, and from that grant until its close is
granted the requester owns the client's word. A close with a write takes a
port cycle, and a close without a write is granted at once and takes none. A
requester holds at most one open word. In each cycle the arbiter grants one
close with a write, lowest requester first, or else one open in requester
order. Opens of requesters 1 to 7 wait until the initialization walk has
ended.

The word has a transmit part, the write position and its loaded bit (bits 9
to 0), which only the dry move and the writer (requesters 2, 5 and 7) change,
and a receive part (bits 63 to 10), which only the sweep, the measurement and
the readout (requesters 1, 3 and 4) change. An open is not granted while
another requester owns that client's word, unless one of the two is a
transmit requester and the other a receive requester. The arbiter finds this
by comparing the open's client with the client of every owning requester.
The walk and configuration own the whole word. One client's word can thus be
owned by one transmit and one receive requester at once, and neither waits
for the other.

While the walk or configuration asks for a client's word, no other
requester's open of that client is granted, and a writer run that owns the
word ends at its next beat boundary (see `Writer overlap`_). The walk or
configuration therefore waits only for the updates that own the word when it
asks. The longest is a measurement, about 28 cycles from its open to its
close, so the word is free within 32 cycles of the request. Without the rule
a readout claim and a writer open that overlap can keep a large client's word
owned for as long as the readout drains it, up to a sweep period.

The table has no write mask, so a close with a write writes the whole word,
and each requester's copy of the other part is stale once the other side has
written it. For each of the six requesters the arbiter keeps the other part as
last written by the other side while the requester owns the word (54 bits for
a transmit requester, 10 for a receive requester), with a valid bit that the
other side's close with a write sets and the requester's open clears. A close
with a write takes the kept part in place of the requester's own copy while
its valid bit is set, and the requester's own copy otherwise.

.. list-table:: Arbiter priorities (first wins)
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Requesters in priority order
   * - Transmit bank
     - staging write, writer queue write, scheduler read, writer staging read,
       configuration and clear
   * - Receive bank
     - extractor write, readout read, reference read and write, configuration
       and clear
   * - Transmit calendar
     - scheduler, writer link read, initialization walk, configuration
   * - Receive calendar
     - extractor, readout link read, initialization walk, configuration
   * - Client-state table
     - 0 initialization walk and clear, 1 sweep, 2 dry move, 3 measurement,
       4 readout, 5 writer, 6 configuration, 7 writer's next beat

Staging writes and extractor writes never wait. Configuration has the lowest
priority everywhere but the table, where requester 7 comes after it.

Sequences
---------

The tables give each unit's steps in order. A step that waits for a grant
delays every later step, and the order of the steps never changes.

.. list-table:: Writer, one beat of client c
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - N
     - While the previous beat is written, staging read of the head slot
       (one bank per block) and open of c on the free requester. The credit
       returns when the read is granted.
     - writer owns word c
   * - W0
     - The previous beat's close is granted and the beat is handed over. An
       unloaded word drops the beat and closes without a write. Otherwise
       the calendar word of the write position s is read.
     - writer owns word c
   * - W1
     - The entry of s is registered, and the calendar word of its link is
       read.
     - writer owns word c
   * - W2
     - Decision on the block with ``full[s]`` sampled one cycle earlier and
       the zone of the current ``read_ptr``: drop, skip (back to W1 with the
       link), go back to the first skipped position (to the calendar read of
       W0) or write. A write is
       requested in the next cycle, and ``full[s]`` is set at the end of
       that cycle.
     - writer owns word c and the right to write s, then the scheduler owns s
   * - W3
     - After the last block, close of c, with a write if a block was written
       since the open (in any beat of a run).
       If that block was written and the next beat in the stage is also of
       c with its staging reads granted, the word is kept instead and that
       beat goes to W0 a cycle later, unless the dry move, the walk or
       configuration waits for word c.
     - word c free, or kept for the next beat

.. list-table:: Scheduler, one pair w (sub-slots 2w and 2w+1)
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - T0
     - A pair is owed, no pair is in process, the egress buffer and the dry
       move queue have room for it, and ``stale`` is clear.
       ``read_ptr`` advances by 2, the pair's ``full`` bits are sampled and
       cleared, and the calendar word and the bank reads of the full entries
       are requested.
     - entries of the pair are inside the zone
   * - T1
     - The calendar word and the bank data are registered (two cycles after
       T0 at the earliest). The pair is composed into the egress buffer, dry
       moves are pushed unless void, and the arming and the stamp are
       updated.
     - entries free, not writable until they leave the zone

.. list-table:: Dry move of client c at sub-slot s
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - D0
     - head of the queue taken, at the earliest in the cycle the previous
       move's close is granted, open of c (waits while another requester
       owns word c)
     - dry move owns word c
   * - D1
     - word registered, ``full`` of the link registered
     - dry move owns word c
   * - D2
     - close with write position link(s) if the conditions under `Dry
       moves`_ hold, else close without a write
     - word c free

.. list-table:: Extractor, one MTN beat of pair w
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - R0
     - beat in the input register, ``sor`` sets w to 0
     - none
   * - R1
     - calendar read of word w, granted at once
     - none
   * - R3
     - Beat and calendar word registered. Sub-slot kinds, stamps and marks
       are decided, and the mark slots are updated.
     - none
   * - R4
     - Both entries written in one cycle. A stamp or unassigned sub-slot is
       written with valid 0. A client sub-slot is written with valid set
       unless the sync header is 00, and with the mark set when a waiting
       slot holds the sub-slot and the block is valid.
     - extractor owns both entries for this cycle only

.. list-table:: Readout, one claim of client c
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - Q0
     - client picked (two pipeline stages), open of c. A queued start goes
       first, and its close writes the start's sub-slot as the read position.
     - readout owns word c
   * - Q1
     - Word registered. Calendar word and bank entry of the read position
       are requested. A client without a loaded position or pending count
       closes and has its bitmap bit cleared, and a read position next to the
       extractor's write position closes without a write.
     - readout owns word c
   * - Q2
     - For each entry, up to four: entry and link registered, the next
       entry's reads issued as soon as the link arrives, valid blocks sent in
       beats of two, marked entries looked up one cycle later. A link older
       than the entry taken ends the claim, and its entry is discarded.
     - readout owns word c
   * - Q3
     - close with the read position, the pending count and the synced bit
     - word c free

.. list-table:: Sweep and measurement
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - S0
     - every 8 cycles, or for an owed visit, open of the next client
     - sweep owns the word
   * - S1
     - Word registered. A client neither running nor ready to run closes
       without a write.
     - sweep owns the word
   * - S2
     - A client ready to run gets its running bit and one pending sub-slot.
       A running client has phase and integrator added, and pending at least
       1 while it is not synced. Close with write, and the bitmap bit is set
       when the pending count is not 0.
     - word free
   * - M0
     - measurement taken from the queue, open of the client and read of its
       reference word
     - measurement owns the word from the grant
   * - M1
     - Reference word registered, the client's lane, forget bit and pass bit
       taken, the forget bit cleared and the pass time taken. The error
       D - ref, the learned value V and R - G formed and saturated. Where V
       lies below ref or the client is not learned, R - G replaces the error
       (four cycles).
     - measurement owns the word
   * - M2
     - Word registered. The release wait formed from A and the integrator,
       the service time S and the slice's mean of it moved, both taken out
       of the error, and the error limited (five cycles).
     - measurement owns the word
   * - M3
     - The proportional product formed as two nibble products and their
       sum, scaled by the rate, rounded and shifted, then the integral
       product the same way with the pass time's reciprocal and the random
       offset. The new reference formed alongside, V where V lies below ref
       or the client is not learned, else ref raised by the trim (twelve
       cycles).
     - measurement owns the word
   * - M4
     - The integral step limited, or 0 for a client not learned, the
       proportional step added to pending and phase, close with write. The
       measurement sets no bitmap bit. The reference word is written back
       with the lane updated and its learned bit set (three cycles).
     - word free

.. list-table:: Initialization walk after a core reset
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner during the step
   * - I0
     - clear of rows 0 to 255 of the four banks and of the 128 table words
     - configuration and clear port of each bank, walk requester of the table
   * - I1
     - for w = 0 to 239, read of word w of both calendars
     - walk port of each calendar
   * - I2
     - for each of the four entries, open, update and close of the client's
       word (first occurrences load positions and loaded bits, receive
       occurrences add 1,285)
     - walk owns the word for each update
   * - I3
     - ``cfg_init_done`` set
     - none

Ownership
---------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Object
     - State
     - Owner
   * - Transmit entry s
     - ``full[s]`` = 0, s outside the zone
     - the writer of the client that owns s, which alone may write it
   * - Transmit entry s
     - ``full[s]`` = 0, s inside the zone
     - nobody (a block skips it)
   * - Transmit entry s
     - ``full[s]`` = 1
     - the scheduler, which alone reads and frees it
   * - Staging slot i
     - from the beat's write to the writer's staging read
     - the writer, after which the credit returns to the top
   * - Receive entry s
     - cycle of the extractor's write
     - the extractor
   * - Receive entry s
     - every other cycle
     - read-only to the readout (outside the extractor's guard) and to
       configuration
   * - Table word of client c
     - from an open's grant to its close's grant
     - that requester alone, or one transmit and one receive requester, each
       changing only its own part
   * - Mark slot
     - waiting, then queued
     - the extractor, then the readout
   * - Reference word (receive rows 240 to 255)
     - always
     - the measurement pipeline, which handles one measurement at a time,
       and configuration
   * - Calendar word
     - always
     - read-only to the hardware, written only by configuration

Ordering rules
--------------

The transmit protocol was model-checked before its RTL by two models, one of
the messages and one of the table pipeline cycle by cycle, and each removed
rule is a switch whose counterexample ``make model`` must find (*Dalry-SSM
models*, sections *Rules* and *Counterexamples*). The rules
they forced, and the RTL's values, are these:

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - #
     - Rule
     - In the RTL
   * - 1
     - A block's skips take effect only when it is written.
     - a drop restores the position from before the first skip
   * - 2
     - A dry move tests the link's full bit while it owns the word.
     - ``full`` of the link registered with the word
   * - 3
     - A writer's close after a written block voids the client's earlier
       dry moves.
     - pair window of 8 closes, queue void bits, move before its open grant
   * - 4
     - Re-initialization sets the write position only when the client has no
       queued block.
     - the walk waits one round after clearing the word, and the client's
       next dry move loads the position
   * - 5
     - A calendar entry changes owner only while both clients are idle and
       empty.
     - the procedure under `Initialization`_
   * - 6
     - The dry move queue never overflows.
     - a pair starts only while the queue has room for its two moves
   * - 7
     - No pair starts while a dry move is about to leave the BEHIND window.
     - ``stale``, 12 to 16 sub-slots behind ``read_ptr``
   * - 8
     - GUARD exceeds the sub-slots started between the writer's zone sample
       and its full bit, and between a written block and the writer's next
       decision or its close.
     - GUARD = 8
   * - 9
     - The skip limit covers every sub-slot one client can hold in the zone.
     - 24 = GUARD + BEHIND
   * - 10
     - A block that has skipped goes back to the first entry of its chain
       when the entry it reaches has left the BEHIND window.
     - more than BEHIND and at most 240 sub-slots behind ``read_ptr``, on
       the zone of the decision cycle
   * - 11
     - A dry move goes back to the queue only while no other queued move
       has its client.
     - a compare of the head's client with every queued move

Both updates of a client's write position, the writer's advance and the dry
move, pass through the table in grant order, and neither can start while the
other owns the word. The zone is judged on ``read_ptr`` in the cycle of the
writer's decision and the full bit is set two cycles after it, within which
the scheduler starts at most one pair. A dry move that still finds its sub-slot as
the position after the writer has passed it is caught by rules 2 and 3.

When the extractor takes a stamp and writes its block in the same beat
(stamp sub-slot 2w and the block in 2w+1), the block's entry is marked in that
same write.


Memory access budgets
=====================

Every macro is single-ported. The demand of each requester class is given at
full legal load in accesses per cycle, with every client sub-slot filled and
every client beat carrying one block, which is the worst case for the
per-beat accesses. One round is 3,264 cycles and a bank holds 240 entries of
one sub-slot parity.

.. list-table:: Transmit bank (each of the two)
   :header-rows: 1
   :widths: 45 30 25

   * - Requester
     - Basis
     - Accesses per cycle
   * - staging write
     - 480 beats per round
     - 0.147
   * - writer staging read
     - 480 beats per round
     - 0.147
   * - writer queue write
     - each entry at most once per round
     - 0.074
   * - scheduler read
     - each entry at most once per round
     - 0.074
   * - total
     -
     - 0.441

A burst of 16 beats to one slice takes the staging write port for 16 cycles.
The writer and the scheduler wait meanwhile, and the scheduler's beat reaches
the MTN port up to 16 cycles late while the pace itself is kept. Beats beyond
the legal load wait for the writer, whose pace returns the credits, so an
overload throttles ``cli_tx_ready`` rather than any other requester.

.. list-table:: Receive bank (each of the two)
   :header-rows: 1
   :widths: 45 30 25

   * - Requester
     - Basis
     - Accesses per cycle
   * - extractor write
     - one pair per 13.6 cycles
     - 0.074
   * - readout read
     - each entry once per round
     - 0.074
   * - reference read and write
     - one of each per measurement, K <= 8 per round
     - 0.005
   * - total
     -
     - 0.152

The reference requester comes after the extractor, so extractor writes still
never wait, and after the readout, so it never delays a claim. With 85% of
the port idle it waits a few cycles at most for either. All 16 accesses of a
round fall in one bank in the worst case, which is the figure above.

.. list-table:: Calendars
   :header-rows: 1
   :widths: 45 30 25

   * - Requester
     - Basis
     - Accesses per cycle
   * - scheduler or extractor
     - one word per pair
     - 0.074
   * - writer or readout link read
     - one per sub-slot
     - 0.147
   * - total in traffic
     -
     - 0.221

Skips, the writer's early read of the next link when it goes unused, and the
readout's early read at the end of a claim add to the link reads. The port
serves one access per cycle, so they fit with a wide margin. The
initialization walk uses the calendar port left over by traffic, and
configuration whatever remains after it.

.. list-table:: Client-state table
   :header-rows: 1
   :widths: 45 30 25

   * - Requester
     - Basis
     - Accesses per cycle
   * - sweep
     - open and close every 8 cycles
     - 0.250
   * - writer and dry moves
     - open and close per beat or per empty sub-slot, at most one of them
       per sub-slot
     - 0.294
   * - readout
     - open and close per claim, at most one claim per sub-slot
     - 0.294
   * - measurement
     - open and close per stamp, K <= 8 per round
     - 0.005
   * - total
     -
     - 0.843

The sweep period follows from this table. Traffic takes at most 0.593 of the
table's port cycles, so a visit every 4 cycles (0.5) would overrun it, while a
visit every 8 cycles leaves 0.157 for configuration, the re-initialization
walk and the writer's give-back and reopen of a waiting word. With 128
clients a visit every 8 cycles gives the sweep period of 1,024 cycles. The
sweep's open has priority over every requester but the initialization walk,
and a visit held by a lock is made up later, so the period does not depend on
the load. The readout figure is an upper bound, since a claim takes up to four
entries and a sweep visit to an idle client writes nothing.

The port budget does not cover one client's word, which only one requester of
each side owns at a time. A client of n sub-slots with single-block beats needs
a beat every 3,264/n cycles, 6.94 cycles for the largest client (470
sub-slots at K = 8 with two sub-slots unassigned). Opening and closing the word
for each beat takes at least 7 cycles from close to close, so the writer keeps
the word across a run of one client's beats (see `Writer overlap`_). It then
takes a single-block beat every 5.3 cycles (616 in a round of the
``large_client`` bench run with the staging ring full), and at full rate the
transmit side owns the word for about 2,700 cycles of a round. On the receive
side such a client needs 118 claims of four entries per round, about 11.6
cycles each, and the sweep and the measurement own the word for about 200
cycles more, about half the round in all. The two sides together need more
than a round, so each owns only its own part of the word (see
`Access timing`_).


Receive residence window
========================

A receive entry holds its block for one round, 3,264 cycles, from the
extractor's write to the next round's write, 240 pairs of 13.6 cycles. The
readout reads an entry only from four pairs after its write until nine pairs
before the next write, which leaves 227 pairs (3,087 cycles), receive
residences from 54.4 to 3,141.6 cycles. The loop holds each client's delay at
its reference, and the reference follows the client's time from stamp to
write plus G, so the residence of the client's measured blocks settles around
G. Single blocks spread around it
by the terms below. The calendar rule (at least 3 sub-slots per client, no gap
over 160 sub-slots, and the spacing condition below) bounds the swing of a
client's transmit residence to 160 sub-slots, and the loop passes the part of
that swing that is faster than the trim on to the receive residence. The
sweep releases a sub-slot up to one sweep period after it falls due, and the
readout serves a released sub-slot within a share of a period that depends on
its beat slots (see `Beat budget of the collectors`_).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Term (cycles)
     - Six slices
     - Eight slices
     - Source
   * - readable life of an entry
     - 3,087
     - 3,087
     - RTL guard
   * - transmit residence swing, calendar rule
     - 1,088
     - 1,088
     - calendar rule
   * - sweep release
     - 1,024
     - 1,024
     - sweep period
   * - readout grouping and service
     - 768
     - 1,024
     - plan value
   * - extractor and readout pipelines
     - 16
     - 16
     - plan value
   * - left for the loop's error around its reference
     - 191
     - -65
     -

The two ends of the window are not alike. A residence below the start costs
no block, because the unread bits stop the readout at the extractor and the
block leaves a little later, while a residence past the end loses the block.
The margin above G is therefore what bounds the design, not the sum in the
table. G lies below the middle of the readable residences (1,598 cycles), at
1,400 cycles, the reset value of ``TARGET_RESIDENCE``, and software uses that
value at six and at eight slices. With half the spread (1,448 cycles at six
slices, 1,576 at eight) on either side of G, the margins are these:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Cycles, G = 1,400
     - Six slices
     - Eight slices
     - Beyond the margin
   * - left above G for the loop's error
     - 293.6
     - 165.6
     - blocks are lost
   * - reach below the start of the readable life
     - 102.4
     - 230.4
     - the readout waits

At eight slices the spread exceeds the readable life, but the excess falls
below the start, where the readout waits, and 165.6 cycles are left above G.
The reference takes a lower learned value at once and rises slowly (see
`Reference and trim`_), so it settles near the lowest of a client's recent
learned values. A client whose blocks wait different times before their
sub-slot, as one offered below its rate, therefore settles below G by up to
its largest gap, on the safe side (see `Loop figures`_). No calibration is
needed. A system whose MTN path
adds jitter beyond the calendar rule's swing can lower G by that amount.

A client starts its readout on a block at least 81 pairs (1,102 cycles) old,
which is within the window from the first claim. One measurement moves the
readout by at most a quarter of 1,023 cycles at the reset gains and the rate
by at most 64 cycles of residence over the client's interval, so a reference
that the queues cannot meet moves the residence slowly rather than past a
round.

Transmit backlog
----------------

The swing of 160 sub-slots holds only for a client whose transmit queue holds
at most one block when each block is written. A client that builds a backlog
waits one gap per queued block, up to its queue depth, nearly a round for a
client of three sub-slots, and a client that then sends at exactly its channel
rate keeps that backlog for good. Two such clients of one slice can differ by
more than the entry's readable life, which one target delay per slice could
not serve (*Dalry-SSM design review*, R23). With a reference per client the
backlog is part of D - R, and the trim carries it into the reference.

The ``tx_wait`` bench run shows the case on slice 4 with a transit of 300
cycles, eight stamp sub-slots and G = 1,400 cycles. Client B (41, sub-slots
80, 240 and 400) writes each block about 40 sub-slots before it leaves, so
D - R is about 569 cycles and B learns ref = 1,969 cycles at its first
measurement. Client A (40, sub-slots 0, 160 and 320) writes three blocks at
once just after sub-slot 0 has left and then one block as each sub-slot
leaves, so its queue stays full. Each block then waits 460 sub-slots, D - R is
about 3,431 cycles and A's reference settles at about 4,831 cycles. The two
references differ by 2,862 cycles, but each client's residence sits at G.

A's first measurement can come from one of its first three blocks, which wait
140, 300 and 460 sub-slots. In the worst case A learns from the first,
ref = 1,252 + 1,400 = 2,652 cycles, and its later blocks arrive with D - R
2,179 cycles higher. Its error D - ref = R + 779 is then positive whatever the
readout does, so the loop raises phase and rate and the residence falls until
the unread bits stop the readout at the extractor, about 70 cycles after each
write. No block is lost. The blocks leave as they arrive, and the pending
count gains only what the limited steps release beyond them. Each measurement
raises ref by a sixteenth of D - R + G - ref (at most 127 cycles). A is
measured at most once per written block, three times per round. After about
8 measurements the reference has passed D - R plus the residence at the
extractor (3,500 cycles), the error turns negative, and the loop lowers phase
and rate, so the readout falls back from the extractor. The remaining gap to
4,831 cycles, some 1,330 cycles, shrinks by 15/16 per measurement, so about
40 more measurements take the residence to within 100 cycles of G, about 48
after the start (16 rounds at three per round). While the error
was positive the integrator rose by a few percent of the rate at most, which
the negative errors of the second phase take back while the residence is
still below G, so the residence does not overshoot past G by more than the
loop's usual ripple.

A backlog that drains lowers D - R by up to a round within a few blocks,
while R stays where it was, because each block still waits at the receiving
end for the readout of its own sub-slot. A reference that lagged behind the
fall would leave the remaining gap in the error, which the loop reads as a
late readout. For a client measured once in about 40 rounds (128 clients at
K = 8) the limited steps then carry the residence past the end of the life
over a few measurements, and blocks are lost. The measurement therefore
lowers ref to V before it forms the error, so the error is R - G, the
residence's own error, from the first measurement after the drain. A backlog
that builds again is the case above, in which the readout waits at the
extractor.

The spacing condition is what keeps the swing at 160 sub-slots. Without it a
client of 38 to 48 sub-slots packed into one run with a few long gaps has a
transmit residence swing of about 410 sub-slots (2,790 cycles), which no
choice of target can fit into the entry life. The condition is: for a client
of n sub-slots, any m consecutive gaps (1 <= m < n) sum to at most
m x 480/n + 20 sub-slots. For n = 3 this forces gaps of 160, and for n >= 4 it
bounds the largest gap plus the deviation from even spacing to at most 160
sub-slots. A calendar spread by rounding (positions round(j x 480/n +
offset)) always meets it.


Beat budget of the collectors
=============================

A collector gives each slice every ``NUM_SLICES``-th beat slot, one slice per
cycle in rotation, which is 3,264/6 = 544 slots per round at six slices and
408 at eight. It grants only while its output FIFO of 8 beats has room for
every beat in flight.

On ``mtn_tx`` a slice sends exactly 240 beats per round, one per pair, fillers
included. On ``cli_rx`` a slice sends at most 480 - K client blocks per round.
At six slices the 544 slots cover even a readout that sends every block alone
(472 beats at K = 8). At eight slices the 408 slots do not, so at least 64
beats per round must carry two blocks there, which the readout's beats of two
provide whenever a claim finds two valid entries.


Loop widths and gains
=====================

.. list-table:: Client-state word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``tx_wpos``
     - transmit write position, a sub-slot
   * - 9
     - ``tx_loaded``
     - write position loaded
   * - 18:10
     - ``rx_rpos``
     - receive read position, a sub-slot
   * - 19
     - ``rx_loaded``
     - read position loaded
   * - 27:20
     - ``pending``
     - whole sub-slots due to the readout, saturating at 255
   * - 47:28
     - ``integrator``
     - unsigned 8.12, sub-slots per sweep period
   * - 61:48
     - ``phase``
     - signed 2.12, fraction of a sub-slot
   * - 62
     - ``running``
     - set by the sweep, which then adds pending sub-slots
   * - 63
     - ``synced``
     - set by the readout with the client's first block

A client of n sub-slots is due n sub-slots per round, which is
n x 1,024/3,264 sub-slots per sweep period. In units of 2^-12 sub-slot this is
n x 1,285.02, so the nominal integrator is 1,285 per sub-slot, which is 15 ppm
below the exact rate and within the integral term's reach. The largest client,
480 x 1,285 = 616,800, fits 20 bits (1,048,576) with a margin of 1.7 for the
loop's corrections, which sets the 8 integer bits. Per visit at most 150.6
sub-slots become due, well inside the 8-bit pending count.

At each visit the sum of phase and integrator is formed. Its whole part, when
positive, is added to pending and its fraction is kept as the new phase. A
negative sum adds nothing and is kept as the phase. The phase saturates at -2
and at 2 - 2^-12 sub-slots, which is what its 2 integer bits hold.

The error e = D - ref is in ``tb_time`` units, which are core cycles, and
saturates to 16 signed bits. A delay above the reference means the readout is
late, so the readout is moved earlier. Before any scaling, the time W for
which the measured entry had been due when the sweep last visited the client
and the time S from that visit to the read are taken out of the error, their
means are put back, and the result is limited:

    e' = min(max(e + 512 + S_m - W - S, -1,023), 1,023)

The sweep releases a sub-slot only at the client's visit, up to one sweep
period after it falls due, so W is spread evenly over 0 to 1,024 cycles for
every client, and its mean is 512. The readout serves a released sub-slot
within up to 768 cycles at six slices (`Receive residence window`_). A single
measured block carries both in full (standard deviations of 296 and 222
cycles), which no gain low enough to hold the residence within its margin
could filter at 40 rounds between measurements. With W and S taken out, the
loop sees the due time of the entry, which is what it controls.

W is the accrued count over the rate, A x 2^10/integrator cycles. The division
is a product by 4,096/(16.5 + m), where m is the four bits below the
integrator's leading one L, from a table of 16 bytes, shifted right by L - 2.
It is within 3% (31 cycles at W = 1,024) and saturates at 4,095. S is read
from the sweep's position when the measurement enters the queue. The sweep
visits one client per 8 cycles in client order, so with p the client it
visits next, the time since its visit of client c is 8 x ((p - c - 1) mod
128) plus its 3-bit timer, 10 bits, within a few cycles of the true time
while no visit is owed. S_m is
the slice's mean of S, a 14-bit register (4 fraction bits) that every
measurement moves by 1/16 of its difference from S and that a core reset sets
to 384. Taking the slice's mean rather than a fixed value keeps the mean
residence of a client at G whatever the readout's load. A client whose own
mean of S lies above the slice's, such as one read in long batches among many
small clients, is held that much later, which the window's 768 cycles of
service already allow.

The client's rate is integrator/2^22 sub-slots per cycle. The loop takes the
integrator as (4 + m2) x 2^(L-2), where m2 is the two bits below its leading
one, which is 0.8 to 1 times the integrator. A client is measured about once
per pass of the far end's arming, so clock recovery times the passes with one
bit per client, set at each measurement. A measurement of a client whose bit
is already set ends the pass: the pass timer becomes the last pass time and
restarts, and every other bit is cleared. The interval T of a measured client
is taken as the pass timer for the client that ends a pass, which is then its
own interval, and as the larger of the timer and the last pass time for any
other client. The timer saturates at 2^21 - 1 cycles (642 rounds), and a core
reset sets the last pass time to that value and the timer to 0, so no interval
is taken short before a pass has been timed. The loop takes T, at least 1,024
cycles, as (4 + p2) x 2^(Q-2), where Q is its leading one and p2 the two bits
below, and its reciprocal as r(p2) x 2^-(Q+4), with the integer r(p2) = 16,
13, 11 or 9 for p2 = 0 to 3, which makes the interval over its estimate 0.98
to 1.25. The floor of one sweep period is there because the readout acts on a
client only at its visits. A client measured several times between two
visits (a client of 470 sub-slots alone is measured every 408 cycles) would
otherwise take the integral step of each of those short intervals against one
change of the readout, 1.4 to 1.7 times the intended gain.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Step
     - Formula (units of 2^-12 sub-slot)
     - At the reset gains (kp = 16, ki = 2)
   * - proportional
     - s_p = e' x kp x (4 + m2) x 2^L/2^18, rounded to nearest. The whole
       sub-slots of phase + s_p are added to pending, saturating at 255, or
       taken from it, and the fraction is the new phase. What pending cannot
       give is kept in the phase, down to -2 sub-slots.
     - a = kp/64 = 1/4 of the error, at most 256 cycles of the client's
       readout
   * - integral
     - s_i = e' x ki x (4 + m2) x 2^L x r(p2)/2^(13 + Q), with a random
       offset below its unit, limited to +/- integrator/2^max(Q - 5, 7), and
       0 at the client's first measurement
     - b = ki/128 = 1/64 of e'/T of the rate, at most 1/128 of the rate and
       64 cycles of residence over the interval

The proportional step is kp/64 of the error at the client's rate, because a
step of e cycles is e x rate sub-slots. It is formed in pending and phase
rather than in the phase alone, because at 470 sub-slots (0.144 sub-slots
per cycle) a quarter of 1,023 cycles is 37 sub-slots. A measurement does not
set the client's bitmap bit, so a step is released at the client's next
visit, at most a sweep period later, which the floor on T already counts.

The integral step is ki/128 of e'/T relative to the rate, so the loop's
dynamics do not depend on how often the client is measured. A client's first
measurement after a core reset, ``REINIT`` or a walk makes no integral step,
because its interval is not known then. A client that joins a running slice
is measured first within a pass timed for fewer clients, so its timer or the
last pass time can be far below its interval. At its second measurement
either it ends the pass that held its first, and the timer covers its whole
interval, or that pass has ended, and its interval is at most the sum of the
timer and the last pass time, so T is at least half of it. That is the
corner of a client measured in every other pass.

The limit keeps any single integral step from moving the residence by more
than 64 cycles over the interval (integrator/2^(Q-5) with T below 2^(Q+1)),
a quarter of the proportional step's reach. A step at the reset gains is at
most 16 cycles of residence (1,023/64) times f_t/f_r, 25 cycles, so the limit
never acts in normal operation. It bounds the damage of a wrong interval or
measurement to what the proportional term can hold. The former limit of
integrator/128 alone allowed 1,020 cycles per interval at 40 rounds, and it
stays for intervals below 4,096 cycles.

An integral step is often a small fraction of the integrator's unit, which is
1/(1,285 n) of the rate of a client of n sub-slots, 259 ppm at n = 3.
Rounding such a step toward minus infinity, as a plain shift does, biases the
rate downward, and rounding it to nearest leaves a dead band in which the rate
never moves. A client of 3 sub-slots among 128 has a largest step of 0.49
units at 40 rounds, so nearest rounding would leave it without an integral
term. The step is therefore rounded with a random offset below its unit at
every interval, which makes the expected step exact. The offset is taken from
a 31-bit linear feedback shift register (x^31 + x^28 + 1) that moves on by 31
bits at every measurement, so that successive offsets share no bits. Each
random step moves the residence by at most one unit over the interval, which
E_u below counts.

Each product is 12 x 9 bits (the gain with a zero sign bit), formed as two
nibble products in one cycle and their sum in the next, because one 16 x 9
product missed the period by 48 ps at the slow corner (r01). The same pair of
21 x 5 nibble products and their adder form A x 4,096/(16.5 + m), the
proportional product and the integral product in turn, and the proportional
and integral steps pass in turn through one scaling, rounding and shift. A
measurement takes 20 cycles from its word to its close, and at most eight
arrive per round. The integrator saturates at 0 and at 2^20 - 1, and an integrator
below 128 leaves no room for an integral step.

Loop figures
------------

Per measurement, with e the residence error after the release wait and the
service time are taken out and d the rate error relative to the rate, over
the interval T between two measurements of the client:

    e(k+1) = (1 - a) e(k) + T d(k)
    d(k+1) = d(k) - b e(k)/T

The characteristic polynomial z^2 - (2 - a) z + (1 - a + b) does not depend on
T. A double root at 1 - a/2, the fastest response without ringing, needs
b = a^2/4, which kp = 16 and ki = 2 give (a = 1/4, b = 1/64). The rate scaling
multiplies a by f_r = 0.8 to 1 and b by f_r, and the pass time multiplies b by
f_t = 0.98 to 1.25, so 4b/a^2 lies between 0.98 and 1.56. A client whose
capture is abandoned in every other pass is measured at twice the pass time,
f_t up to 2.5. The figures at the corners are these, from ``make model``:

.. list-table:: Loop figures
   :header-rows: 1
   :widths: 32 12 12 12 12 10 10

   * - Corner
     - a
     - b
     - Damping
     - Overshoot
     - Settling
     - Noise
   * - exact scalings
     - 0.250
     - 0.0156
     - 1.00
     - 15%
     - 24
     - 0.42
   * - rate 0.8
     - 0.200
     - 0.0125
     - 0.88
     - 18%
     - 30
     - 0.38
   * - pass time 1.25
     - 0.250
     - 0.0195
     - 0.88
     - 18%
     - 24
     - 0.43
   * - both
     - 0.200
     - 0.0156
     - 0.77
     - 21%
     - 28
     - 0.39
   * - measured every other pass
     - 0.200 to 0.250
     - 0.031 to 0.039
     - 0.50 to 0.56
     - 30 to 33%
     - 22
     - 0.49

Damping is that of the dominant roots. Overshoot is the largest error of the
opposite sign after an initial residence error, as a share of that error.
Settling is the number of measurements after which the error stays within 10%
of an initial error. Noise is the standard deviation of the loop's error for a
measurement noise of standard deviation 1.

A client measured more often than once per sweep period takes T as 1,024
cycles, which lowers b per measurement (f_t down to 0.4 for a client of 470
sub-slots alone), and its several measurements between two visits add up to
about the intended integral gain per visit.

The figures that verification takes from this are:

* Damping at least 0.77 and overshoot at most 21%, and 0.5 and 33% for a
  client measured once in two passes.
* Settling in 30 measurements (``LOOP_SETTLE``). In rounds this is 30 times
  the interval: 10 rounds for a client of 3 sub-slots alone at K = 8, which
  is measured at about every block, 4 rounds for a client of 470 sub-slots,
  measured up to 8 times per round, and 1,200 to 1,560 rounds (3.7 to
  4.8 ms) for a client among 128 at K = 8, measured once in 40 to 52 rounds
  (52 in the acquisition runs).
* After settling, the mean receive residence of the client's blocks over any
  window of whole measurement intervals of at least 16 sweep periods lies
  within B = E_u + E_n of G. E_u = T/(1,285 n a) is the integrator's unit over
  the interval, which the proportional step holds at 1/a of its drift per
  interval, 135 cycles for n = 3 and 25 cycles for n = 16 at 40 rounds and
  below 1 cycle for n = 470. E_n = 54 cycles is three times the noise figure
  0.43 times 42 cycles, the standard deviation of what W and S leave in a
  measurement. Most of that is the slice's mean of S, which varies by
  40 cycles for a service time spread evenly over 768 cycles (222 cycles over
  the square root of the 31 measurements that the mean in effect averages).
  The table's 3% on W adds about 10 cycles and the sweep position a few.
  The bound holds for a client whose blocks each wait the same time before
  their sub-slot, as one offered at exactly its rate.
* The acquisition runs judge their windows from the 30th measurement, when
  up to a tenth of the initial error can remain, at most 102 cycles for the
  limit of 1,023. They therefore take B + 102 cycles, that is E_u + 156
  (``LOOP_NOISE_BOUND`` = 156).
* A block of a client offered below its rate waits from 0 to the client's
  largest gap g (in cycles) before its sub-slot, so its V varies by up to g.
  The reference follows the lowest V, and each error carries V - ref, from 0
  to g, so the mean residence settles below G by the mean of V - ref. The
  spread of V - ref adds a standard deviation of at most g/2 to the noise of
  W and S, which gives E_n' = 3 x 0.43 x sqrt(42^2 + (g/2)^2) cycles. The
  window mean then lies from G - g - B' to G + B', with B' = E_u + E_n'. For
  a client of 16 sub-slots at gaps of 30 (g = 204 cycles) alone at K = 8,
  E_n' is 142 cycles, and windows judged from the 30th measurement, with the
  102 cycles above, lie from 449 cycles below G to 245 above. At eight
  slices the upper end passes the margin of 165.6 cycles that the receive
  residence window leaves above G. B' is an estimate of the same kind as B,
  and neither the loop model nor a bench run checks it.

At 128 clients a client of 3 sub-slots has B = 189 cycles at 40 rounds and
229 cycles at 52, and a client of 16 sub-slots 79 to 87 cycles, inside the
margin of 293.6 cycles that the receive residence window leaves at six
slices. At eight slices the margin of 165.6 cycles holds a client of 16
sub-slots but not one of 3, whose integrator unit alone is 135 cycles or
more. E_u, E_n and B are estimates from the linear loop and the plan's
service spread. The loop model checks them with the RTL's arithmetic, and
the bench measures the window errors of the acquisition runs, in cycles, with
the simulator and seed 1 (``make bench-loop`` on the RTL of ``15fe208``):

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 20 18

   * - Run
     - Interval (rounds)
     - Bound E_u + 156
     - Window errors
     - Highest residence
   * - ``acquire_3``
     - 50.2
     - 326
     - +25 to +49
     - 1,919
   * - ``acquire_16``
     - 49.3
     - 187
     - +28 to +54
     - 1,985
   * - ``acquire_join``
     - 49.9
     - 325
     - +29 to +49
     - 1,991

In ``acquire_join`` one other client runs alone for 20 rounds before the
watched client of 3 sub-slots and the other 126 start. The runs for 3 and 16
sub-slots also read the client's word before and after its first
measurement, whose integrator must not change. Blocks are lost only where a block's receive
residence passes the end of the readable life, which the acquisition runs
check for every block from the client's start.

The loop at its limits:

* An error beyond 1,023 cycles, for example a reference that the queues
  cannot meet, moves the readout by a quarter of 1,023 cycles and the rate by
  at most 1/128 of itself and 64 cycles of residence over the interval per
  measurement.
* A measured entry whose block was written after it fell due, so that the
  readout waited at the extractor, gives a large W + S and a negative error.
  W saturates at 4,095 cycles, and S wraps at 1,024 cycles only for a read
  more than a sweep period after the client's last visit. Both only move the
  error to the side of a later readout, which is the side such an entry
  already shows.
* A step beyond pending and the phase's floor of -2 sub-slots is lost, which
  can only happen for a readout that is early, the safe side.
* When 127 clients join a client alone, each joiner makes no integral step
  at its first measurement and takes T of at least half its interval at its
  second, the corner of a client measured in every other pass. The old
  client's next measurement ends the pass with its own interval. A shorter
  interval only speeds the loop up.
* After a core reset every client's first measurement sets its reference and
  steps on R - G with the proportional term alone, and the last pass time of
  2^21 - 1 keeps a later T from being shorter than the interval.
* An overrun, a readout so late that it reads the next round's block of an
  entry, would give a small R, which the loop takes for an early readout. It
  needs a residence 1,741.6 cycles above G and cannot happen within the
  rules above. Clients start at the nominal integrator, and a clock offset of
  200 ppm drifts the residence by 26 cycles per 40-round interval, a tenth of
  the proportional reach of 256 cycles. No integral step is taken on an
  unknown interval, and none moves the residence by more than 64 cycles per
  interval. A rate error of up to 256 cycles per interval (1,960 ppm at 40
  rounds) is pulled in. The loop does not detect an overrun, so a rate error
  beyond that, which only a fault outside these rules could leave, is not
  recovered.

The loop model (*Dalry-SSM models*, section *Clock recovery loop model*)
steps one client's word with this arithmetic against sweep visits, the
readout and arming at the pass time. It checks these figures for clients of
3, 16 and 470 sub-slots at intervals from about one block to 80 rounds, for
offsets of +/-200 ppm, for an interval that grows and shrinks 40-fold, for a
client that joins one measured every round and one that starts after a core
reset, each with the pass timer's own rules, for an integrator that starts
0.1% low, and for the backlog runs of `Transmit backlog`_. The testbench's
``acquire_3``, ``acquire_16``, ``acquire_470`` and ``acquire_join`` runs check
the settling and the bound, and every block of the client from its start.

Reference and trim
------------------

Client c's reference lies in receive bank c[2], row 240 + c[6:3], lane
c[1:0]. Lane l (0 to 3) holds the fields below, so a word of 68 bits holds
four clients of 17 bits and the 32 spare rows hold all 128.

.. list-table:: Reference word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 17l+15:17l
     - ``ref``
     - reference delay of the lane's client, unsigned, ``tb_time`` units
   * - 17l+16
     - ``learned``
     - ``ref`` holds a value learned since the last clear or re-initialization

The reference is a delay of at most one round of transmit residence, the
transit and G, so its 16 bits (65,535 cycles) leave some 58,000 cycles, 55 us,
for the transit.

Each measurement forms the learned value V = D - R + G, saturated to 0 and
65,535, where G is bits 15:0 of ``TARGET_RESIDENCE``. A client whose learned
bit is 0, or whose forget bit is set, takes ref = V, sets the learned bit and
steps the loop on R - G. A learned client forms its error and its new
reference as below, and then steps the loop on the error:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Error
     - New reference
   * - V < ref
     - e = R - G, which is D - V for a V not saturated
     - ref = V, taken before the error is formed
   * - V >= ref
     - e = D - ref
     - ref += min(V - ref, 2,047) >> 4, a sixteenth of the gap and at most
       127 cycles

Either case leaves ref between its old value and V, so it never leaves its 16
bits and never falls below the lowest V since the client learned. The
rounding leaves ref at most 15 cycles below a constant V. The new reference
depends only on D - R, which the readout does not change, so the trim is a
filter on the client's stamp-to-write time and forms no second loop with the
first. A trim on G - R alone would be such a loop. While a client's backlog
builds and the unread bits hold its readout at the extractor, it would keep
raising ref at its full rate while the integrator winds up, and overshoot
past the entry's life afterwards.

The rise is slow and limited, so one stamp from far above the others moves
ref by at most 127 cycles. The fall is immediate, because a reference above
the client's stamp-to-write time plus G reads as a late readout and pushes
the residence toward the end of the entry's life, where blocks are lost,
while one below only makes the readout wait at the extractor. A single stamp
far below the others therefore sets ref at once, holds the readout at the
extractor until the rise has brought ref back, and costs no block. The shift
of 4 (a time constant of 16 measurements, about five rounds for a client
measured three times per round and 640 rounds for one measured once in 40
rounds) and the limit of 2,047 are plan values.

A new G moves every client's V by the change. A lowered G is taken by each
client's reference at its next measurement. A raised G is followed at the
rate of the rise, over about 16 measurements of each client.

Floorplan
=========

The slice outline follows from its area at a fixed width. Three slices and
two 4.32 um channels stand in each row of the top's west four fifths (456 um),
which sets the slice width at 147.312 um, a multiple of the top's 0.432 um
slice grid. The core keeps margins of 0.216 um at the sides, 2.16 um at the
bottom and 0.27 um at the top, and takes as many 0.27 um rows as the
synthesized cells and memories need at the starting utilization of 54%.

.. list-table:: Frozen slice outline
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Memories (8 x ``fakeram7_256x34``, 2 x ``fakeram7_256x32``,
       ``fakeram7_128x64``)
     - 4,064 um2
   * - Cells (35,021 at their LEF sizes)
     - 5,112 um2
   * - Core area at 54%
     - 9,176/0.54 = 16,993 um2
   * - Core
     - 146.880 um wide, 429 rows, 115.830 um high
   * - Die
     - 147.312 x 118.260 um

The outline is frozen with the RTL (see the README) and was derived from that
RTL's netlist. The planned 24,000-cell slice (3,100 um2 of cells,
108 x 123 um) is the plan's figure and is replaced by the measured size.

.. list-table:: Frozen top outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Top
     - 570 x 285 um (2:1)
   * - Keep-out
     - northeast corner, 114 x 95 um (one fifth of the width, one third of
       the height), x from 456 to 570 um and y from 190 to 285 um
   * - Slice columns
     - x = 0.432, 152.064 and 303.696 um, ending at 451.008 um
   * - South row
     - ``u_slice0`` to ``u_slice2`` at y = 0.27 um, placed R0
   * - North row
     - ``u_slice3`` to ``u_slice5`` at y = 166.32 um, placed MX, so both
       pin edges face the spine
   * - Spine
     - the height the rows leave, 47.79 um (y from 118.53 to 166.32 um), from
       the west edge to the east column
   * - East column
     - x from 456 to 570 um and y from 0 to 190 um

The plan's 30 um spine overflowed with the bus wiring (r02), so the spine is
the height that two slice rows leave, and 30 um is kept as its minimum. The
plain channels are 4.32 um between slices, 0.432 um at the west edge, 4.99 um
before the east column, 0.27 um at the south edge and 0.42 um at the north
edge, all inside the 12 um limit.

A slice's 677 port bits lie on its north edge on M5, about one pin per four
to five tracks. The macros stand against the west, south and east edges with their
pins toward the logic, the transmit banks west, the receive banks east, the
calendars back to back and the table beside ``clock_recovery``.

The spine holds the distributor and collector stages, the configuration bus,
the timebase chain and the column taps. The MTN ports and their registers sit
at the spine's west end, with their pins on the west edge across the spine.
The east column holds the client ports, the APB register file, the timebase
input and reset control. The client pins lie on the east edge between y = 100
and 185 um, and the timebase, APB, clock, reset and scan pins on the south
edge under the east column. Horizontal top wiring runs only in the spine and
in the east column, because over a slice the top has only M7, which is
vertical.


Power grid
==========

Slices route signals and supply on M1 to M6 and offer their supply pins on M6.
They have M1 and M2 rails, M5 and M6 straps, and macro grids on M4 and M5. The
top has the same grid in its own areas, M7 straps that leave at least 80% of
the M7 tracks over the slices to signals, and an M8 and M9 mesh fed at bump
points at most 45 um apart.

The SRAMs draw 2.5 mW per ``fakeram7_256x34`` and ``fakeram7_256x32`` and
3 mW per ``fakeram7_128x64``, 28 mW per slice. With about 12 mW of logic, a
slice draws about 40 mW over 17,420 um2, about 2.3 W/mm2. These are plan
values until the workload run gives the activity.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The slice gets 0.5%, because its grid is short and dense, and
the top gets 2.5%. The top's drop scales with the power density and with the
square of the bump pitch. Scaled from the 1.3% at 1.6 W/mm2 and a 50 um pitch
used in *Dalry-SSM design review* (R10), 2.3 W/mm2 gives about 1.9% at 50 um,
and the 45 um pitch brings that to about 1.5%, inside the 2.5% share.

The sign-off drop solver draws a slice's whole current where the slice's M6
supply pins cross its vertical centre line, so the top's M7 and M9 straps come
in VDD and VSS pairs that straddle the centre line of every slice column. The
slice columns are 151.632 um apart. M7 has a pair of 0.544 um straps, 0.2 um
apart, every 12.636 um (a twelfth of the column pitch), which leaves 89% of the
M7 tracks over the slices to signals. M8 and M9 have 2 um straps of each supply
every 6.318 um, 1.159 um from the other supply's, where 2 um straps need 1 um.

A bump sits where an M9 strap crosses an M8 strap of its own supply. Each
supply takes every sixth M9 strap, counted from its strap nearest a slice
column's centre line, and every seventh M8 strap, so its bumps lie 37.908 um
apart in x and 44.226 um in y. VSS rows start four straps after VDD rows, and
the nearest VDD and VSS bumps are 22.3 um apart. The sign-off configuration of
the top lists the bump points, as printed by ``flow/dalry_ssm/bumps.py``.


Clocking and scan
=================

``core_clk`` enters on the south edge. The top's tree runs along the spine to
the six slice clock pins and to the top's registers, and it is balanced
against the slice's insertion delay taken from the slice's timing view. The
port registers at both edges lie within 30 ps of the mean arrival. Clock gates
are ICG cells behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``.

A flow setting (run r10, attempt 3) has synthesis put a gate before each
group of up to 16 slice registers that share an enable, in place of their
multiplexers, and layout join the test enables of these gates to ``scan_en``.
It brings the slice's starting utilization to 56.0%, but the top has not yet
closed on that slice, so the setting is off and the slice has no gates beyond
those of the ``clock_gate`` wrapper.

The slice has two scan chains. Top chain k (0 to 11) enters chain k mod 2 of
slice k/2 straight from ``scan_in[k]``, as the RTL connects it, and then
passes through a share of the top's core-domain registers near that slice.
Chains 12 to 15 have no slice and hold top registers of the east column only.
The APB-domain registers head chain 15 behind a lockup latch. The chains are
stitched in the layout. Until then the RTL passes each slice's scan output
to the top's, and ties the slice's own chain ends and the top's outputs of
chains 12 to 15 low. In ``shift`` mode both clocks run at 100 MHz.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Period
     - 941 ps (``func``), 10 ns (``shift`` and ``apb_pclk``)
   * - Uncertainty
     - 28 ps setup, 8 ps hold, at SS and FF
   * - Derates
     - 5% early and late on cells and wires, 10% on the SRAMs, whose views
       are typical only
   * - MTN bus
     - 518 ps input and output delay, leaving 395 ps to the first register
       less its setup
   * - Client bus
     - 376 ps input and output delay, leaving 537 ps
   * - ``tb_time``
     - 470 ps input delay, leaving 443 ps
   * - APB
     - 5 ns input and output delay against ``apb_pclk``
   * - Slice ports
     - 565 ps (60% of the period) input and output delay in the slice's own
       constraints, leaving 376 ps inside the slice less uncertainty
   * - Scan mode
     - 5 ns on every port

Timing that rests on the typical-only SRAM views is an estimate. An SRAM's
outputs go straight into a register and its inputs come from registers through
at most one arbiter multiplexer. Every slice port goes straight to or from a
register at the slice edge, so a transfer between top and slice is a register,
a spine wire of at most 230 um and a register. The slice registers
``tx_out_ready``, ``rx_out_ready`` and ``slice_id`` at the pin, because the
grants reached 134 to 140 loads through five or six gates from the pin. A
taken beat therefore leaves the slice's egress buffer one cycle after the
transfer, which holds because the collector never grants one slice in two
cycles running. The top's longest transfer is the stamp path's first hop,
about 390 um from the east input register to the spine register, on which the
plan's recomputation at SS leaves about 400 ps spare.

Placed timing at SS must come within 5% of the period (47 ps) before the flow
goes on. The frozen build closes with 20 ps of setup slack on spine and
slice-edge paths, which is kept for the 8% rise of wire capacitance in the
late kit update.

Timing exceptions
-----------------

Every exception of the ``func`` constraints carries its reason in the
constraints file. They are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Paths
     - Exception and reason
   * - ``core_rst_n`` pin
     - bounded to two core periods from the pin with no hold check, because
       the pin clears at once and releases through the synchronizers, which
       hold every synchronous reset, and with it the D input of each ready
       register, for two more edges. The pin reaches ready registers at both
       edges of the top, up to 540 um away.
   * - Top reset tree to slice ``core_rst_n`` pins
     - bounded to one core period from the last register of the reset tree
       with no hold check, because each slice releases through its own
       synchronizer. The slice's sign-off crossing check shows that its
       reset pin reaches only the asynchronous pins of that synchronizer.
   * - APB and core crossings
     - bounded to one core period each way with no hold check, because every
       crossing passes a two-flop synchronizer and its data is held until
       the request or acknowledge is seen
   * - Scan inputs of flops in mission mode
     - setup false, per clock at the top, because ``scan_en`` is held low and
       the scan input is never selected. Hold stays timed, and hops between
       clocks keep the crossing bounds. ``scan_in[15]`` is timed against
       ``apb_pclk``, because chain 15 begins with APB-domain registers.
   * - Slice ``scan_in`` pins at the top
     - setup false, because they reach only the scan input of a slice's
       first flop
   * - Top ``scan_out`` ports
     - setup false, because mission mode reads nothing there and the
       ``shift`` mode times them

The false paths on scan inputs hold because every scan flop and clock gate
takes its scan enable from ``scan_en``, which case analysis holds at 0. The
scan shift check (``make check-scan-shift``) traces every scan enable of both
routed netlists to that pin and fails on any other driver, and it traces each
slice ``scan_in`` pin to the scan input of exactly one flop.

The ``shift`` constraints add two exceptions. APB-to-core paths into D inputs
and clock-gate enables are not checked for hold, because while shifting every
scan flop takes its scan input and the synchronizers are in no chain. The
enables of APB-domain clock gates are included, because with ``scan_en`` high
each gate passes its clock whatever its enable holds. The hops into scan
inputs, through the lockup latch of chain 15, stay timed.

``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func`` and
at 1 in ``shift``.


Number of slices
================

``NUM_SLICES`` is the sizing parameter of the top and takes a value from 6 to
8. The first synthesis (r01) gave 30,047 cells per slice and 19,627 in the
top at eight slices. With about 10% added for taps, repair and clock buffers,
the placed totals are about 214,500 at six slices, 249,000 at seven and
285,000 at eight, against the plan's 206,000, so ``NUM_SLICES`` is 6. The
planned per-slice size was not met by cutting function, and the measured size
replaces the planned 24,000 cells. The six slices stand in two rows of three,
and the floorplan above is drawn for six.


Late kit update
===============

The kit update arrives after the design is frozen. It bars a set of cells
and raises the wire capacitance of M1 to M7 by 8%. The frozen RTL, scripts
and databases stay as they are, and make still rebuilds them. The update is
applied by ``eco/kit_update.py`` (``make eco-kit``), which writes a copy of
the installed ASAP7 platform with the changes to ``build/kit/asap7``. The ECO
script ``eco/eco.tcl`` then changes each frozen routed level on that kit, the
slice first, and the top takes the slice's new abstract and timing views. Each
ECO level has its own sign-off configuration (``signoff/ssm_slice_eco.toml``
and ``signoff/dalry_ssm_eco.toml``) with the frozen level's limits, the
updated Liberty files and the updated extraction rules.

.. list-table:: Rules of the ECO, at each level
   :header-rows: 1
   :widths: 40 20 40

   * - Rule
     - Limit
     - Measured by
   * - Instances of a banned cell
     - none
     - ``make check-eco-rules``
   * - Unbanned standard cells moved
     - at most 15%
     - ``make check-eco-rules``
   * - Macro places and orientations, pins (name, layer, shape and place)
       and die area
     - unchanged
     - ``make check-eco-rules``, and the frozen check of sign-off for the
       pins and the outline
   * - Every target of this specification on the new RC
     - the frozen limits
     - sign-off of both ECO levels, and the flat timing, SLVT share and
       drop sum checks on the ECO netlists

``checks/eco_rules.py`` reads the frozen and the ECO DEF of a level and the
banned list. It prints one line per rule with its figure, and it fails on a
file that is missing, cut short or holds a line that it cannot parse.
``make check-eco-rules-faults`` runs it on copies of both levels' DEFs with
planted faults.

Banned cells
------------

The update bars the SLVT inverters and buffers of drive 1 and 2, and the
four-input AOI and OAI cells at every drive and every threshold. The kit has
four thresholds, named by the cell suffixes ``_R``, ``_L``, ``_SL`` and
``_SRAM``, so each four-input name in the table stands for four cells.

.. list-table:: Banned cells (55 in all)
   :header-rows: 1
   :widths: 30 20 50

   * - Group
     - Thresholds
     - Cells
   * - Inverters and buffers
     - SLVT
     - ``INVx1``, ``INVx2`` and ``BUFx2`` (the kit has no ``BUFx1``)
   * - Four-input AOI
     - all four
     - ``AOI22x1``, ``AOI22xp33``, ``AOI22xp5``, ``AOI211x1``,
       ``AOI211xp5``, ``AOI31xp33`` and ``AOI31xp67``
   * - Four-input OAI
     - all four
     - ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``, ``OAI211xp5``,
       ``OAI31xp33`` and ``OAI31xp67``

Drive 1 and 2 is read as the ``x1`` and ``x2`` cells. The SLVT inverters and
buffers of fractional drive (``INVxp33``, ``INVxp67`` and the ``HB1xp67`` to
``HB4xp67`` buffers) are weaker, but the update does not name them, so they
are not barred. The flow does not use them anyway, because the platform makes
all ``*xp*`` and ``*x1p*`` cells dont-use to ease routing congestion, and
synthesis and both levels' flow settings keep that list. The flow settings
override the platform's list only so that the scan flops can be used. The
only ``xp`` cells in the layouts are ``FILLERxp5`` fill cells, which the fill
step places by name.

The four-input gates are barred at all drives, so their ``xp`` cells are
barred too. ``AOI31``, ``OAI31`` and ``OAI211`` come only in ``xp`` drives,
so the banned instances of a frozen layout are ``AOI22x1``, ``AOI211x1`` and
``OAI22x1`` gates and the three SLVT cells.

``eco/kit_update.py`` derives the list from the kit's AO, OA and INVBUF
Liberty files. It bars a cell whose name and Liberty function agree on one of
these:

* an SLVT ``INVx1``, ``INVx2`` or ``BUFx2`` with one input and the function
  ``!A`` or ``A``,
* an AOI or OAI cell whose name adds up to four inputs and whose function is,
  for all input combinations, the inverted AND-OR or OR-AND form that the name
  gives.

It writes each banned cell with its reason and the first library that holds it
to ``build/kit/asap7/banned_cells.txt``, marks the cell ``dont_use`` in its
copies of the Liberty files, and appends the names to ``DONT_USE_CELLS`` in
the kit's ``config.mk``.

Note that the last of these has no effect on the project's flow, because both
levels' flow settings override ``DONT_USE_CELLS``. The ECO script therefore
reads ``banned_cells.txt`` and passes the names to ``set_dont_use`` itself. It
leaves out the ``_SRAM`` names, whose libraries the flow does not load.

The ECO swaps each banned SLVT inverter or buffer in place for the LVT cell of
the same name and footprint. Each banned AOI or OAI cell becomes the ``x2``
AO or OA gate of the same inputs, which keeps the instance name, and an
``INVx2`` of the gate's threshold (LVT for an SLVT gate) beside it. The new
cells are legalized with every other cell locked, and their nets are routed
again. Repair on the new RC then resizes and buffers, and only the cells that
it touched are legalized and routed again.

Wire capacitance
----------------

The update multiplies the capacitance of M1 to M7 by 1.08 in two files of the
kit. M8, M9, the resistances and the vias stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - File
     - Used by
     - What is scaled
   * - ``setRC.tcl``
     - parasitic estimates for repair and timing in the ECO script,
       before the routed layout is extracted
     - ``-capacitance`` of ``set_layer_rc`` for M1 to M7 and of
       ``set_wire_rc -signal`` and ``-clock``
   * - ``rcx_patterns.rules``
     - extraction of the ECO's SPEF and of the SS, TT and FF corners in the
       ECO sign-off
     - the coupling and fringe columns of all capacitance tables
       (``OVER``, ``UNDER``, ``DIAGUNDER``, ``OVERUNDER``) of metals 1 to 7.
       The ``RESOVER`` tables hold resistance and are not scaled.

.. list-table:: Wire capacitance in ``setRC.tcl`` (fF/um)
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Frozen
     - Updated
   * - M1
     - 1e-10
     - 1.08e-10
   * - M2
     - 0.184542
     - 0.199305
   * - M3
     - 0.153955
     - 0.166271
   * - M4
     - 0.189434
     - 0.204589
   * - M5
     - 0.171593
     - 0.185320
   * - M6
     - 0.176146
     - 0.190238
   * - M7
     - 0.147030
     - 0.158792
   * - Signal wire estimate
     - 0.173323
     - 0.187189
   * - Clock wire estimate
     - 0.144549
     - 0.156113

The platform sets the M1 layer capacitance to a token 1e-10 fF/um, because
its correlation gave a negative value, so on M1 the rise acts only through the
extraction rules.

Moved cells
-----------

At most 15% of each level's unbanned standard cells may move. The count is
taken over the standard cells of the level's frozen routed layout whose cell
is not banned, tie cells included. Instances are matched by name. A cell has
moved when, in the ECO layout, it

* stands at another location,
* has another orientation,
* is another size or threshold of the same function (resized),
* is a cell of another function (replaced), or
* is gone (removed).

The banned instances of the frozen build are left out, because the update
forces each of them to change. Cells that the ECO adds, such as the
inverters of the split gates and the buffers of repair, are not counted.

Fill, decap and tap cells carry no logic and are left out of the count. The
ECO takes out all fill and decap cells before it changes the layout and
fills the free sites again afterwards, so the name of a fill cell stands for
a site, and counting it would measure how the free space changed rather than
which cells moved. Taps are fixed from the floorplan on and do not move, so
counting them would only dilute the share. Tie cells drive nets of the
netlist and are counted like any other standard cell.

Note that the summary that the ECO script writes (``eco_summary.rpt``) counts
only cells at another place or orientation and removed cells. Its share leaves
out the cells that repair resized in place and is lower than the share that
``make check-eco-rules`` holds to 15%.
