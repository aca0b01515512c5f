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
     - 30,047 per slice and 19,627 in the top at eight slices (r01); 34,420
       per slice and 16,608 in the top at six slices with the current RTL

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
scan, so a ``ready`` output falls as soon as its reset is asserted. With
``test_mode`` at 1 the synchronizers pass the reset pin straight through, so
scan controls the reset of every functional flop.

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
cycle and ticks at every wrap of 68. Ticks are counted, and the pace holds
while three pairs are pending or in process, while the four-beat egress
buffer lacks room for them, or while the dry move queue lacks room for two
moves per such pair plus one pair, so ``mtn_tx_ready`` can only delay it. A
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
#. If s lies in the forbidden zone after 24 skips, the block is dropped and
   counted in ``TX_FULL_DROPS``.
#. If s lies in the forbidden zone, the block skips and the position moves to
   the link of s.
#. Otherwise the block is written to s with the valid bit set, ``full[s]`` is
   set, and the position moves to the link of s.

A client whose transmit loaded bit is 0 has its whole beat dropped and counted
in ``TX_UNLOADED_DROPS``. The position is written back when the beat's last
block is done, with a write only if a block was written.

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
round ahead, and a block written there would leave after later blocks. The
scheduler therefore starts no pair while ``stale`` is set. ``stale`` is a
register, set while the oldest dry move (in process or at the head of the
queue) lies 12 to 16 sub-slots behind ``read_ptr``, or while the writer
reports its position at risk. The writer reports it while it owns a loaded
word and its position, or its position before its first skip, lies 13 to 16
sub-slots behind ``read_ptr``. A stall is absorbed by the pending pace ticks
up to three pairs, after which the pace holds.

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
queued from an older round. A stamp that names the other sub-slot of its own beat is queued at once, or dropped if
that block is a filler. A stamp waits less than a round for its block and is
then read or freed within a round, so at most two rounds of stamps, 16 at
K = 8, are held at once. A stamp is dropped and counted in ``MARK_DROPS`` when
no slot is free, when it is the second stamp of one beat, or when its
departure sub-slot is 480 or more.

The readout looks up every marked entry it sends in the cycle after it takes
the entry, and frees the slot. A slot of the same client gives a measurement
of two values. The delay D is the readout's registered ``tb_time`` less the
stamp. The receive residence R is bits 11 to 0 of the same ``tb_time`` less
the write time, modulo 4,096. R is always below one round (3,264 cycles),
because the next write of the sub-slot frees the slot, so 12 bits hold it. A
slot of another client is freed without a measurement. Clock recovery queues
two measurements, and a third that finds the queue full is dropped and
counted in ``MEASUREMENT_DROPS``.

The clients of a channel share its transit but not their transmit residence,
which can differ by nearly a round, because a client that keeps blocks queued
waits one gap per queued block. Each client therefore has a reference delay
of its own (ref), the delay at which its loop holds it, and each slice has one
programmed target receive residence G (``TARGET_RESIDENCE``). D - R is the
time from the stamp to the extractor's write, the transmit residence and the
transit, which the readout does not affect. The client's first measurement
sets ref = D - R + G and makes no loop step. A later measurement whose
D - R + G lies below ref first lowers ref to it, and every later measurement
then steps the loop on the error D - ref and raises ref slowly toward
D - R + G. The loop therefore holds each client's receive residence at G
whatever its transmit residence and the transit. Software programs G once and
calibrates nothing. ``LAST_DELAY`` and ``LAST_RESIDENCE`` show the last
measurement.

Clock recovery is one pipeline shared by every client. For a measurement it
opens the client's word and reads its reference word, forms the error,
multiplies it by the proportional and by the integral gain, scales both
products by the client's rate, limits them, adds the integral step to the
integrator and the proportional step to the phase, writes the word back and
writes the trimmed reference back. Widths, gains, limits and the trim are
derived under `Loop widths and gains`_.


Receive readout
===============

A timer-paced sweep visits one client every 8 cycles through its own table
requester, so it visits every client once per 1,024 cycles. A visit held by a
lock is owed and made up later, so the period holds on average. A visit to a
running client adds the integrator to the phase, moves the whole sub-slots of
the sum into the client's pending count, and sets the client's bit in the
readout's 128-bit pending bitmap.

A client starts in three steps, so that its readout begins about one sweep
period behind the extractor, never in phase with it:

#. The extractor's writes of client blocks set the client's bit in a 128-bit
   ``started`` vector, which a core reset or the client's ``REINIT`` clears.
#. The first sweep visit that finds the receive loaded bit and the
   ``started`` bit sets the word's running bit (bit 62) and adds nothing. Only
   later visits add pending sub-slots.
#. Until its synced bit (bit 63) is set, the readout passes empty entries
   without using the pending count, and it stops at a valid entry younger
   than 81 pairs (1,102 cycles, about one sweep period) and keeps its position
   there. The first valid entry at least 81 pairs old is sent, sets the synced
   bit, and cuts the pending count to at most the integrator's whole part,
   one sweep period of sub-slots.

The readout picks clients with a pending bit in round-robin order while its
egress buffer (output register and three beats) has room for two beats. A
client that the writer holds or opens next is passed over while another
client is due, because each would wait for the other's word. A claim opens the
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

The guard alone does not stop a readout that trails the extractor by less
than the client's gap, because the link from the last entry read can jump
over the guard to an entry that still holds the block read a round earlier.
Each of the 480 entries therefore has an unread bit, set by the extractor's
write and cleared when the readout takes the entry. A claim that reaches an
entry whose bit is clear closes there with its read position and pending
count unchanged, and the client waits for its next sweep visit. The readout
therefore never passes the extractor, whatever its rate. Empty entries passed
before a client's first block leave their bits set, because that search can
pass an entry of the current round before older entries of the last one, and
the entry must then be read again after the start. In the first round after
the start the start rule alone keeps the readout behind the extractor, since
the pending count then holds at most one sweep period of sub-slots while the
first block is at least 81 pairs old. A link outside the round, or an
entry of another client, clears the receive loaded bit, which only
``REINIT`` or a core reset restores.


Initialization
==============

A core reset starts a clear of every queue entry (rows 0 to 255 of the four
banks, one row per cycle) and of the 128 table words. The clear of rows 240
to 255 of the receive banks clears every reference and learned bit. The
calendars keep their contents. The initialization walk then reads every word
of both calendars. At the first transmit occurrence of a client it loads the write
position and sets the transmit loaded bit, and at the first receive
occurrence it loads the read position and sets the receive loaded bit. Each
receive occurrence adds 1,285 to the client's integrator, which gives the
nominal rate. When the walk ends, ``cfg_init_done`` rises in every slice and
the top's ``ready`` outputs follow. The ``reset`` bench run measures 5,900
cycles from the release of ``core_rst_n`` to ``cli_tx_ready``.

A write of a client number to a slice's ``REINIT`` register re-initializes
that client alone while the others run. The walk first writes the client's
word to 0, which clears both loaded bits and the running and synced bits and
clears the client's ``started`` bit. It then waits one round (3,264 cycles),
so that every block the client still had queued has left. It then reads all
240 words of both calendars, the receive calendar from the extractor's next
pair. In one final write it loads the first receive occurrence as the read
position, 1,285 per receive occurrence as the integrator, zero phase and
pending count, and the loaded bits of the positions found. The reading takes
about 1,200 cycles.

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
and for 128 cycles more, so that the sub-slot just passed has left the
behind window and a burst of the client's whole queue depth finds every entry
writable. While the loaded bit is 0 or the position holds the marker, the
client's transmit blocks are dropped and counted, and while its receive
loaded bit is 0 the sweep gives it no pending sub-slots.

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
order. An open is not granted while any requester owns that client's word,
which the arbiter finds by comparing the open's client with the client of
every owning requester. Opens of requesters 1 to 7 wait until the
initialization walk has ended.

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
     - Decision on the block with ``full[s]`` and the zone sampled one cycle
       earlier: drop, skip (back to W1 with the link) or write. A write is
       requested in the next cycle, and ``full[s]`` is set at the end of
       that cycle.
     - writer owns word c and the right to write s, then the scheduler owns s
   * - W3
     - After the last block, close of c, with a write if a block was written.
     - word c free

.. list-table:: Scheduler, one pair w (sub-slots 2w and 2w+1)
   :header-rows: 1
   :widths: 12 58 30

   * - Step
     - Action
     - Owner after the step
   * - T0
     - A tick is pending, no pair is in process and ``stale`` is clear.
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
     - head of the queue taken, open of c (waits while another requester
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
     - client picked (two pipeline stages), open of c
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
       beats of two, marked entries looked up one cycle later.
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
     - A client ready to run gets its running bit. A running client has
       phase and integrator added. Close with write, and the bitmap bit is
       set when the pending count is not 0.
     - word free
   * - M0
     - measurement taken from the queue, open of the client and read of its
       reference word
     - measurement owns the word from the grant
   * - M1
     - Reference word registered, the client's lane and forget bit taken and
       the forget bit cleared. The error D - ref, the learned value V and
       R - G formed and saturated. Where V lies below ref, R - G replaces the
       error (four cycles).
     - measurement owns the word
   * - M2
     - Each product formed as two nibble products and their sum. The new
       reference formed alongside, V where V lies below ref or the client is
       not learned, else ref raised by the trim (four cycles).
     - measurement owns the word
   * - M3
     - Products scaled by the integrator's highest set bit, limited, added,
       close with write. A client not yet learned closes without a write.
       The reference word is written back with the lane updated and its
       learned bit set.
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
     - that requester alone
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
rule is a switch whose counterexample ``make model`` must find (*Transmit
queue protocol models*, sections *Rules* and *Counterexamples*). The rules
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
     - the pace holds while the queue lacks room for two moves per pair
       pending or in process plus one pair
   * - 7
     - No pair starts while a position or a dry move is about to leave the
       BEHIND window.
     - ``stale``, 12 to 16 sub-slots behind ``read_ptr``
   * - 8
     - GUARD exceeds the sub-slots started between the writer's zone sample
       and its full bit, and between its first write and its close.
     - GUARD = 8
   * - 9
     - The skip limit covers every sub-slot one client can hold in the zone.
     - 24 = GUARD + BEHIND

Both updates of a client's write position, the writer's advance and the dry
move, pass through the table in grant order, and neither can start while the
other owns the word. The zone is sampled one cycle before the writer's
decision and the full bit is set two cycles after it, within which the
scheduler starts at most one pair. A dry move that still finds its sub-slot as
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
learned values, which moves the residence of the client's other blocks
further to the safe side. No calibration is needed. A system whose MTN path
adds jitter beyond the calendar rule's swing can lower G by that amount.

A client starts its readout on a block at least 81 pairs (1,102 cycles) old,
which is within the window from the first claim. One measurement moves the
phase by at most a quarter sub-slot and the rate by at most 1/128, so a
reference that the queues cannot meet moves the residence slowly rather than
past a round.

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
late readout. For a client measured once per 16 rounds (128 clients at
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
late, so the phase is raised to release sub-slots sooner. The exact phase
correction for an error of e cycles is e x rate, and the client's
rate is integrator/2^22 sub-slots per cycle. The loop replaces the integrator
by 2^L, where L is the index of its highest set bit, so the scaling is a shift
and the gain is off by less than a factor of two. Both products are shifted
left by L and right by 17.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - Formula (units of 2^-12 sub-slot)
     - At the reset gains
   * - proportional
     - phase += (e x kp) x 2^(L-17), limited to +/-1,024 (a quarter
       sub-slot)
     - corrects 1/16 to 1/8 of the error per measurement (kp = 16)
   * - integral
     - integrator += (e x ki) x 2^(L-17), limited to +/- integrator/128
     - 7.6 to 15.3 ppm of rate per cycle of error per measurement
       (ki = 2)

The proportional fraction is kp x 2^L/(128 x integrator), which lies between
kp/256 and kp/128 for every integrator. The integral step relative to the rate
is ki x 2^L/(2^17 x integrator), between ki x 2^-18 and ki x 2^-17. The
limits keep a reference that the queues cannot meet from pushing the receive
residence past a round within a few measurements. Each product is 16 x 9 bits
(the gain with a zero sign bit), formed as two 16 x 5 nibble products in one
cycle and their sum in the next, because one 16 x 9 product missed the period
by 48 ps at the slow corner (r01). The integrator saturates at 0 and at
2^20 - 1, and an integrator below 128 leaves no room for an integral step.
The reset gains kp = 16 and ki = 2 are plan values. The ``stamps`` and
``ppm`` bench runs pass with them, and no acquisition run for clients of 3,
16 and 470 sub-slots has been made.

These gains and limits do not suit every client, which is a known limitation
(*Dalry-SSM design review*, R28). Both steps are taken per measurement, and a
client is measured only when a stamp falls on one of its blocks, which ranges
from once per written block to once per 16 rounds for a client of few
sub-slots among 128 clients at K = 8. The integral step does not scale with
the time between measurements, so a rarely measured client is badly damped.
A model of a client of three sub-slots measured once per 16 rounds gives a
damping ratio of about 0.05. The proportional limit is a fixed quarter
sub-slot, which is 1.7 cycles for a client of 470 sub-slots, so every error
above about 16 cycles saturates it, the loop acts on its integral term alone
and oscillates, and the same model loses blocks of that client. These figures
are model estimates, not bench results. The planned fix limits the
proportional step in cycles scaled by the rate, scales the integral step by
the time since the client's last measurement, and adds acquisition runs for
clients of 3, 16 and 470 sub-slots among 128 clients at K = 8.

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
makes no loop step. A learned client forms its error and its new reference
as below, and then steps the loop on the error:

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
measured three times per round and 256 rounds for one measured once per 16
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
