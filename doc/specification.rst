=========================
Dalry-SSM specification
=========================

Dalry-SSM is a fine-grain sub-slot multiplexer with timestamp clock recovery.
It terminates up to eight 10 Gb/s fine-grain channels, one in each of its
identical slices, and carries up to 128 clients of 66b blocks in every channel.
On transmit, a slice stamps each client block with the common timebase as the
block reaches the block's pins and places the block in the client's sub-slots
from a calendar. On receive, a slice extracts blocks and stamps by calendar,
and a time-shared digital PLL turns each client's stamp delays into a readout
rate that paces the client's queue and holds it at its target fill.

The block is built in the ASAP7 PDK at 1.0625 GHz. The slice (``ssm_slice``)
is hardened once and placed eight times unchanged under the top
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
     - 2 blocks per cycle on each of the four buses, loaded to 59% by eight
       slices
   * - Slices
     - NUM_SLICES, 6 to 8, planned at 8
   * - Planned cells
     - 24,000 per slice and 14,000 in the top, 206,000 placed in total
       (estimates until the first synthesis)

Eight channels carry 8 x 156.25 = 1,250 Mblock/s against the 2,125 Mblock/s
of one bus, which is the 59% load quoted above. Client payload is
(480 - K)/480 of the channel, because the K stamp sub-slots carry no client
data.


Levels, clocks, modes and resets
================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Names and values
   * - Levels
     - ``ssm_slice`` (hardened, instances ``u_slice0`` to ``u_slice7``) and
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

What a reset of one domain alone does at the ports is specified in *Dalry-SSM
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
register FIFO beside the ring. The top holds 16 credits for each slice at the
east edge. The credit loop is about 11 cycles (five edges to the stamp
register, the ring, three registers back and the ``ready`` register), so 16
credits let a burst of 16 beats to one slice pass at one beat per cycle, well
above the 0.59 beats per cycle that eight slices need at full load.
``cli_tx_ready`` is high only while the core domain is out of reset, every
slice has finished initialization, and every slice has a credit left after the
beat taken in the same cycle.


Queues and entry ownership
==========================

Queue entries belong to sub-slots, not to clients. Each direction has two
banks, each two ``fakeram7_256x34`` side by side, 256 words of 68 bits. An
entry holds a valid bit (bit 67), a mark bit (bit 66) and the block (bits 65
to 0). The entry of sub-slot s lies in bank s mod 2 at row s/2 (rows 0 to
239), so the two blocks of an MTN beat use different banks in the same cycle.
A client's queue is the cycle of its own sub-slots, and its depth is its
sub-slot count.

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

On transmit, the writer takes beats from the staging ring and places each
block at the client's write position, which the client-state table holds, if
that entry is free and lies outside the scheduler's window. It then advances
the position along the links. The scheduler reads one calendar word per pair
of sub-slots a few cycles before the pair leaves, sends each full entry and
frees it, and sends a filler where the entry is empty. When a client's entry
is empty, the scheduler moves that client's write position from this sub-slot
to the next one, so a queue that ran dry restarts in order. The sub-slot pace
is 5 blocks per 34 cycles from a local rate generator (an accumulator that
adds 5 each cycle and starts a pair at every wrap of 68), and ``mtn_tx_ready``
can only delay it.

The transmit bank keeps no valid bit of its own that the scheduler uses. A
480-bit register vector ``full`` in the scheduler records which entries hold a
block, and the writer sets a bit in the cycle its write is granted while the
scheduler clears it in the cycle its read is granted.

On receive, the extractor writes every data sub-slot's entry once per round,
with the block or, for a filler, an entry with the valid bit at 0. The readout
therefore never clears an entry, and an entry always holds the current round.

The writer never writes an entry inside the scheduler's window. With
``read_ptr`` the scheduler's next sub-slot to read and
d = (s - ``read_ptr``) mod 480, sub-slot s is in the window when
d < GUARD or d >= 480 - BEHIND, with GUARD = 8 and BEHIND = 16. A block whose
position is in the window skips to the next sub-slot along the links, and
after four skips it is dropped and counted. The derivation of both values is
given under `Queue protocol`_.


Stamps and clock recovery
=========================

Stamps travel in the K stamp sub-slots. Transmit arms one client at a time, in
calendar order, beginning with the client of the next data sub-slot that the
scheduler reads after the previous stamp was sent or abandoned. The writer
captures the stamp of the armed client's next written block at sub-slot s when
no capture is held and the next stamp sub-slot k satisfies d(k) >= 2 and
d(s) > d(k). The scheduler sends client, stamp and departure sub-slot in
sub-slot k, so a stamp always precedes its block on the channel. An arming that
has produced no stamp within 3,264 cycles is abandoned and counted, and the
next client is armed. A stamp sub-slot without a captured stamp carries a
filler.

The stamp block has sync header 10. Its payload carries the type 0xD5 in bits
9 to 2, the client in bits 16 to 10, the departure sub-slot in bits 25 to 17,
the stamp in bits 57 to 26 and zero in bits 65 to 58. The receiver recognises
a stamp by its calendar entry, not by its type.

Receive takes a stamp block aside into one of eight mark slots, which waits for
its sub-slot. When the extractor writes that sub-slot with a client block, it
sets the entry's mark bit in the same write and the slot becomes queued. A
filler written to that sub-slot frees the slot instead. When the readout
reaches a marked entry, it looks up the slot, frees it, and hands the measured
delay (the readout's ``tb_time`` less the stamp) to clock recovery. A stamp that
finds no free slot is dropped and counted.

All clients of a channel share its transit, so each slice has one programmed
target delay. The last measured delay and its client can be read back to
calibrate that target. Clock recovery is one pipeline shared by every client.
For a measurement it reads the client's word, forms the error as measured delay
less target delay, multiplies it by the proportional and by the integral gain,
adds the integral product to the integrator and the proportional product to
the phase, and writes the word back. The products are scaled by the client's
rate, so the loop gain varies by less than a factor of two between the smallest
and the largest client. Widths and gains are derived under `Loop widths and
gains`_.

A timer-paced sweep visits one client every 8 cycles through its own table
requester, so it visits every client once per 1,024 cycles. At each visit it
adds the integrator to the phase, moves the whole sub-slots of the sum into the
client's pending readout count, and sets the client's bit in the readout's
128-bit pending bitmap. The readout picks clients with pending sub-slots in
round-robin order while its egress buffer has room for a beat, takes up to two
sub-slots of the client per claim, and sends their valid blocks as one beat.


Initialization
==============

A core reset starts a clear of every queue entry (rows 0 to 255 of the four
banks) and every table word. The calendars keep their contents. The
initialization walk then reads every word of both calendars. At the first
transmit occurrence of a client it loads the write position and sets the
transmit loaded bit, and at the first receive occurrence it loads the read
position and sets the receive loaded bit. Each receive occurrence adds 1,285 to
the client's integrator, which gives the nominal rate. When the walk ends,
``cfg_init_done`` rises in every slice and the top's ``ready`` outputs follow.
The whole sequence takes about 2,500 cycles after the reset is released, which
is a plan value until the testbench measures it.

A write of a client number to a slice's ``REINIT`` register re-initializes
that client alone while the others run. The walk clears the client's word,
searches the transmit calendar for the client's first sub-slot at or after
``read_ptr`` + GUARD + 32 and loads the write position as soon as it finds it,
which keeps that sub-slot ahead of the scheduler by more than GUARD. It then
makes one lap of the receive calendar from the extractor's next pair, loads the
read position with the first receive occurrence and the integrator with 1,285
per occurrence, and sets the loaded bits. While a client's loaded bit is 0 its
transmit blocks are dropped and counted, and the sweep gives it no pending
sub-slots.


Queue protocol
==============

Access timing
-------------

Every single-ported macro sits behind a fixed-priority arbiter. A requester
registers its request in cycle t, and the grant, which is combinational, comes
in t. The macro is clocked at the end of t, its read data is valid during t+1,
and the requester's register holds it from t+2. The client-state table is
accessed through an open and a close. An open granted in t returns the word in
t+1, and from that grant until its close is granted the requester owns the
client's word. A close with a write takes a port cycle, and a close without a
write is granted at once and takes none. A requester holds at most one open
word. No open is granted for a client whose word is owned, or whose open is
granted in the same cycle.

.. list-table:: Arbiter priorities (first row wins)
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Requesters in priority order
   * - Transmit bank
     - staging write, writer queue write, scheduler read, writer ring read,
       configuration and clear
   * - Receive bank
     - extractor write, readout read, configuration and clear
   * - Transmit calendar
     - scheduler, writer link read, initialization walk, configuration
   * - Receive calendar
     - extractor, readout link read, initialization walk, configuration
   * - Client-state table
     - closes with a write (lowest requester first), then opens in the order
       initialization walk and clear, sweep, scheduler dry move, measurement,
       readout, writer, configuration

Staging writes and extractor writes never wait. Configuration always has the
lowest priority.

Sequences
---------

The tables give each unit's sequence at its earliest cycles, counted from its
first grant. A step that waits for a grant delays every later step by the same
number of cycles, and the order of the steps never changes.

.. list-table:: Writer, one beat of client c
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Action
     - Owner after the cycle
   * - W0
     - ring read of the head slot (both banks), open of c
     - writer owns word c
   * - W1
     - ring data and word valid
     - writer owns word c
   * - W2
     - Ring data and word are registered and the credit is returned. An
       unloaded client has its beat dropped and its word closed without a
       write. Otherwise s0 is the write position, a block for a full s0 is
       dropped, a block for an s0 in the window skips, and else the calendar
       word of s0 is read.
     - writer owns word c and the right to write s0
   * - W4
     - Link1 is registered, entry s0 is written and ``full[s0]`` is set. For
       a second block, s1 = link1 is checked as s0 was and its calendar word
       is read.
     - scheduler owns s0
   * - W6
     - Link2 is registered, entry s1 is written and ``full[s1]`` is set.
     - scheduler owns s1
   * - W4 or W6
     - close of c with write position link1 or link2
     - word c free

.. list-table:: Scheduler, one pair w (sub-slots 2w and 2w+1)
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Action
     - Owner after the cycle
   * - T0
     - pace tick, calendar read of word w, ``read_ptr`` advances by 2
     - entries of the pair are inside the window
   * - T2
     - The entries are registered. A client sub-slot with ``full[s]`` set
       is read from its bank and ``full[s]`` is cleared. An empty client
       sub-slot gets a filler and a dry move request (c, s, link). A stamp
       sub-slot gets the captured stamp or a filler, and an unassigned
       sub-slot a filler.
     - entries free, not writable until they leave the window
   * - T4
     - bank data registered, beat into the egress buffer, ``sor`` on pair 0
     - none

.. list-table:: Dry move of client c at sub-slot s
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Action
     - Owner after the cycle
   * - D0
     - open of c (waits while another requester owns word c)
     - dry move owns word c
   * - D2
     - if the write position equals s, close with write position link(s),
       else close without a write
     - word c free

.. list-table:: Extractor, one MTN beat of pair w
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Action
     - Owner after the cycle
   * - R0
     - beat registered (``sor`` sets w to 0), calendar read of word w
     - none
   * - R2
     - The entries are registered and both entries of the pair are written
       in one cycle. A stamp sub-slot is written with valid 0 and its stamp
       goes to a free mark slot. An unassigned sub-slot is written with valid
       0. A client sub-slot is written with valid set unless the sync header
       is 00, and with the mark set when a waiting slot holds s and the block
       is valid.
     - extractor owns both entries for this cycle only, then the readout
       may read them

.. list-table:: Readout, one claim of client c
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Action
     - Owner after the cycle
   * - Q0
     - client picked, open of c
     - readout owns word c
   * - Q2
     - The word is registered, p = min(pending, 2) and s0 is the read
       position. Entry s0 and its calendar word are read.
     - readout owns word c
   * - Q4
     - Entry s0 and link1 are registered. For p = 2, entry s1 = link1 and
       its calendar word are read.
     - readout owns word c
   * - Q6
     - The valid blocks go out as one beat, and the first marked entry is
       looked up and its delay reported. The close writes the read position
       (link1 or link2) and pending less p, and the bitmap bit is cleared
       when pending reaches 0.
     - word c free

.. list-table:: Sweep and measurement
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Action
     - Owner after the cycle
   * - S0
     - every 8 cycles, open of the next client
     - sweep owns the word
   * - S3
     - phase and integrator added, whole sub-slots moved to pending,
       close with write, bitmap bit set
     - word free
   * - M0
     - delay reported, error formed with the current target and gains
     - none
   * - M2
     - both products formed (one stage each), open of the client
     - measurement owns the word
   * - M5
     - products scaled by the integrator's highest set bit, integrator and
       phase updated, close with write
     - word free

.. list-table:: Initialization walk after a core reset
   :header-rows: 1
   :widths: 8 62 30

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
     - for each of the four entries, read-modify-write of the client's word
       (first occurrences load positions and loaded bits, receive occurrences
       add 1,285)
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
     - ``full[s]`` = 0, s outside the window
     - the writer of the client that owns s, which alone may write it
   * - Transmit entry s
     - ``full[s]`` = 0, s inside the window
     - nobody (a block skips it)
   * - Transmit entry s
     - ``full[s]`` = 1
     - the scheduler, which alone reads and frees it
   * - Staging slot i
     - from the beat's write to the writer's ring read
     - the writer, after which the credit returns to the top
   * - Receive entry s
     - cycle of the extractor's write
     - the extractor
   * - Receive entry s
     - every other cycle
     - read-only to the readout and to configuration
   * - Table word of client c
     - from an open's grant to its close's grant
     - that requester alone
   * - Mark slot
     - waiting, then queued
     - the extractor, then the readout
   * - Calendar word
     - always
     - read-only to the hardware, written only by configuration

Ordering rules
--------------

Both updates of a client's write position (the writer's advance and the
scheduler's dry move) pass through the table in grant order, and neither can
start while the other owns the word. A dry move whose sub-slot the writer has
already filled or skipped finds a different write position and writes nothing.

GUARD covers the writer's latency from its window check to its write grant.
That latency is at most about 21 cycles (a calendar read of two cycles with at
most one cycle of wait, and up to 16 staging writes ahead of the queue write).
A sub-slot at d = 8 is read by the scheduler three pair ticks later at the
earliest, after 40.8 cycles, so the write lands first with about 20 cycles to
spare. BEHIND covers the scheduler's dry move, which can wait for the writer's
word and lands within about 25 cycles, less than the 109 cycles in which the
scheduler moves 16 sub-slots.

When the extractor takes a stamp and writes its block in the same beat
(stamp sub-slot 2w and the block in 2w+1), the block's entry is marked in that
same write.

The protocol of this section, at its smallest colliding size, is model-checked
by ``make model`` before the RTL is written.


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
   * - writer ring read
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
   * - total
     -
     - 0.147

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
     - one per sub-slot, plus at most four skips per dry restart
     - 0.147
   * - total in traffic
     -
     - 0.221

The initialization walk uses the calendar port left over by traffic, and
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
visit every 8 cycles leaves 0.157 for configuration and the re-initialization
walk. With 128 clients a visit every 8 cycles gives the sweep period of 1,024
cycles. The sweep's open has priority over every requester but the
initialization walk, so the period does not depend on the load.


Receive residence window
========================

A receive entry holds its block for one round, 3,264 cycles, from the
extractor's write to the next round's write. The readout must read each entry
inside that life. The calendar rule (at least 3 sub-slots per client, no gap
over 160 sub-slots, and sub-slots spread evenly) bounds the swing of a
client's transmit residence to 160 sub-slots. The loop holds the end-to-end
delay, so the receive residence swings by the same amount. The sweep releases
a sub-slot up to one sweep period after it falls due, and the readout serves a
released sub-slot within one more period (see `Beat budget of the
collectors`_).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Sub-slots
     - Cycles
   * - entry life, one round
     - 480
     - 3,264
   * - transmit residence swing, calendar rule
     - 160
     - 1,088
   * - sweep release
     -
     - 1,024
   * - readout grouping and service, eight slices
     -
     - 1,024
   * - extractor and readout pipelines
     -
     - 16
   * - left for the loop's error around its target
     -
     - 112

The window stays positive for every legal calendar, with 112 cycles at eight
slices and 368 cycles at six, where the readout gets a beat slot every 6
cycles. The loop's peak error around the target must therefore stay within
+/-56 cycles at eight slices, and the target must place the middle of the
window, which calibration through ``LAST_DELAY`` does.

The evenness condition is what keeps the swing at 160 sub-slots. Without it a
client of 38 to 48 sub-slots packed into one run with a few long gaps has a
transmit residence swing of about 410 sub-slots (2,790 cycles), which no
choice of target can fit into the entry life. The interface therefore states
the rule as: for a client of n sub-slots, any m consecutive gaps (1 <= m < n)
sum to at most m x 480/n + 20 sub-slots. For n = 3 this forces gaps of 160,
and for n >= 4 it bounds the largest gap plus the deviation from even spacing
to at most 160 sub-slots. A calendar spread by rounding (positions
round(j x 480/n + offset)) always meets it.


Beat budget of the collectors
=============================

A collector gives each slice every NUM_SLICES-th beat slot, which is 3,264/8 =
408 slots per round at eight slices and 544 at six.

On ``mtn_tx`` a slice sends exactly 240 beats per round, one per pair, fillers
included. At K = 8 that is 236 beats of client pairs and 4 beats that hold the
stamp sub-slots. On ``cli_rx`` a slice sends at most 480 - K client blocks per
round, which is 236 beats at K = 8 when the readout forms pairs. Both fit the
408 slots.

A readout that sent every block alone would need 472 beats per round at K = 8,
which exceeds 408, so at eight slices at least 64 claims per round must carry
two blocks. The readout takes min(pending, 2) sub-slots per claim. When beat
slots run short, its egress buffer fills, claims wait, pending counts grow to
2 and above, and the claims become pairs, so the readout settles below the slot
budget. In one sweep period the readout gets 128 slots at eight slices and the
sweep releases at most 148 sub-slots, which 74 pair claims carry. A released
sub-slot is thus read within one sweep period, which is the grouping term of
the residence window. At six slices the 544 slots cover even an all-single
readout, while at seven the 466 slots fall just short of 472.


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
   * - 63:62
     -
     - reserved, 0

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

The error e = measured delay - target delay is in ``tb_time`` units, which are
core cycles, and saturates to 16 signed bits (+/-32,767 cycles, about ten
rounds). A delay above the target means the readout is late, so the phase is
raised to release sub-slots sooner. The exact phase correction for an error of
e cycles is e x rate, and the client's rate is integrator/2^22 sub-slots per
cycle. The loop replaces the integrator by 2^L, where L is the index of
its highest set bit, so the scaling is a shift and the gain is off by less than a
factor of two.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - Formula (units of 2^-12 sub-slot)
     - At the reset gains
   * - proportional
     - phase += (e x kp) x 2^(L-16)
     - corrects 1/8 to 1/4 of the error per measurement (kp = 16)
   * - integral
     - integrator += (e x ki) x 2^(L-20)
     - 0.95 to 1.9 ppm of rate per cycle of error per measurement
       (ki = 2)

The proportional fraction is kp x 2^L/(64 x integrator), which lies between
kp/128 and kp/64 for every integrator. The integral step relative to the rate
is ki x 2^L/(2^20 x integrator), between ki x 2^-21 and ki x 2^-20. Both
products are 16 x 8 bits with one pipeline stage each. With L at most 19 the
proportional shift is at most 3 to the left, and a step beyond the phase range
saturates, so one measurement moves the readout by at most 2 sub-slots. The
integrator saturates at 0 and at 2^20 - 1. A measurement for a client whose
integrator is 0 is discarded. The reset gains kp = 16 and ki = 2 are plan
values that the acquisition runs for clients of 3, 16 and 470 sub-slots
confirm or replace.


Floorplan
=========

The slice outline follows from its area. The ten SRAMs take 4,064 um2
(8 x 375.1 for ``fakeram7_256x34``, 2 x 351.1 for ``fakeram7_256x32`` and
361.2 for ``fakeram7_128x64``), and the cells about 3,100 um2, an estimate from
24,000 cells until the first synthesis. At the starting utilization of 54%
the slice needs (3,100 + 4,064)/0.54 = 13,267 um2, and the outline is
108 x 123 um (13,284 um2).

.. list-table:: Top outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Top
     - 570 x 285 um (2:1)
   * - Keep-out
     - northeast corner, 114 x 95 um (one fifth of the width, one third of
       the height), x from 456 to 570 um and y from 190 to 285 um
   * - Slice area
     - west four fifths, 456 um wide
   * - Slice rows
     - south row placed R0, north row placed MX, both with the pin edge toward
       the spine
   * - Spine
     - 30 um high, from the west edge to the east column
   * - East column
     - x from 456 to 570 um and y from 0 to 190 um

Four slices and three 4 um channels take 4 x 108 + 3 x 4 = 444 um of the 456
um, which leaves 6 um at the west edge and 6 um before the east column. Two
rows and the spine take 2 x 123 + 30 = 276 um of the 285 um height, which
leaves 4.5 um at the south and at the north edge. Every plain channel is thus
at most 6 um, inside the 12 um limit. The floorplan script snaps these values
to the placement grid.

A slice's pins lie on its north edge on M5. About 680 signal pins share 108 um,
and at the M5 pitch of 0.048 um that is one pin per three tracks. The macros
stand against the west, south and east edges with their pins toward the logic,
which reaches the pin edge. The table sits beside ``clock_recovery``. Channels
at the macro pins leave room for about five hold buffers per input.

The spine holds the distributor and collector stages and the column taps. The
MTN ports and their registers sit at the spine's west end. The east column
holds the client ports, the APB register file, the timebase and reset control.
The client pins lie on the east edge between y = 100 and 185 um, and the
timebase, APB, clock, reset and scan pins on the south edge under the east
column. Horizontal top wiring runs only in the spine and in the east column,
because over a slice the top has only M7, which is vertical.

The east column is 114 x 190 um (21,660 um2). Its logic is about a third of the
top's 14,000 cells, about 600 um2 of cells or 1,100 um2 at 54%, so about
20,000 um2 of the column is whitespace. That whitespace is fixed by the 2:1
outline and the keep-out width, not by the logic, and it takes the buffers of
the east hops and the decoupling cells. Both outlines are recomputed from the
first synthesis and frozen at RTL freeze.


Power grid
==========

Slices route signals and supply on M1 to M6 and offer their supply pins on M6.
They have M1 and M2 rails, M5 and M6 straps, and macro grids on M4 and M5. The
top has the same grid in its own areas, M7 straps that leave at least 80% of
the M7 tracks over the slices to signals, and an M8 and M9 mesh fed at bump
points at most 45 um apart.

The SRAMs draw 2.5 mW per ``fakeram7_256x34`` and ``fakeram7_256x32`` and
3 mW per ``fakeram7_128x64``, 28 mW per slice. With about 12 mW of logic, a
slice draws about 40 mW over 13,284 um2, about 3 W/mm2. These are plan values
until the workload run gives the activity.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The slice gets 0.5%, because its grid is short and dense, and
the top gets 2.5%. The top's drop scales with the power density and with the
square of the bump pitch. Scaled from the 1.3% at 1.6 W/mm2 and a 50 um
pitch used in *Dalry-SSM design review* (R10), 3 W/mm2 gives about 2.4% at
50 um, and the 45 um pitch brings that to about 2.0%, inside the 2.5% share.
This is a plan value until the drop checks of the first full sign-off pass.


Clocking and scan
=================

``core_clk`` enters on the south edge. The top's tree runs along the spine to
the eight slice clock pins and to the top's registers, and it is balanced
against the slice's insertion delay taken from the slice's timing view. The
port registers at both edges lie within 30 ps of the mean arrival. Clock gates
are ICG cells behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``.

The slice has two scan chains. Top chain k (0 to 15) passes through chain
k mod 2 of slice k/2 and through a share of the top's core-domain registers.
The APB-domain registers head chain 15 behind a lockup latch. In ``shift``
mode both clocks run at 100 MHz.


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
     - 600 ps input and output delay in the slice's own constraints,
       leaving 341 ps inside the slice less uncertainty
   * - Scan mode
     - 5 ns on every port

Timing that rests on the typical-only SRAM views is an estimate. An SRAM's
outputs go straight into a register and its inputs come from registers through
at most one arbiter multiplexer. Every slice port goes straight to or from a
register at the slice edge, so a transfer between top and slice is a register,
a spine wire of at most 230 um and a register. The top's longest transfer is
the stamp path's first hop, about 390 um from the east input register to the
spine register, on which the plan's recomputation at SS leaves about 400 ps
spare. The two multiplies of clock recovery take a pipeline stage each.

Placed timing at SS must come within 5% of the period (47 ps) before the flow
goes on. The frozen build closes with 20 ps of setup slack on spine and
slice-edge paths, which is kept for the 8% rise of wire capacitance in the
late kit update.


Number of slices
================

NUM_SLICES is the sizing parameter of the top and takes a value from 6 to 8.
At the first synthesis the cells of one slice and of the top are counted, and
NUM_SLICES is set to the value whose total placed cell count comes nearest
206,000. The floorplan above is drawn for eight. The counts and the resulting
choice are recorded in this section after the first synthesis.
