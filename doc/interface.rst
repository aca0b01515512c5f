=====================
Dalry-SSM interface
=====================

Dalry-SSM (``dalry_ssm``) connects to the client fabric on its east edge and to
the MTN path on its west edge, each through two valid/ready buses of two 66b
blocks per beat. The timebase, the APB3 port, the clocks, the resets and the
scan ports lie on the south edge. This document specifies what is seen at
these ports and in the registers. Rates, sizes and derivations are given in
*Dalry-SSM specification*.


Top ports
=========

Budgets are the external input and output delays against the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 11 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``cli_tx_valid``
     - in
     - 1
     - core
     - 376 ps
     - client beat valid
   * - ``cli_tx_data``
     - in
     - 132
     - core
     - 376 ps
     - first block in bits 65:0, second in 131:66
   * - ``cli_tx_id``
     - in
     - 10
     - core
     - 376 ps
     - ``{slice[2:0], client[6:0]}``
   * - ``cli_tx_two``
     - in
     - 1
     - core
     - 376 ps
     - bits 131:66 hold a second block of the same client
   * - ``cli_tx_ready``
     - out
     - 1
     - core
     - 376 ps
     - beat taken when valid and ready are both 1
   * - ``cli_rx_valid``
     - out
     - 1
     - core
     - 376 ps
     - client beat valid
   * - ``cli_rx_data``
     - out
     - 132
     - core
     - 376 ps
     - as ``cli_tx_data``
   * - ``cli_rx_id``
     - out
     - 10
     - core
     - 376 ps
     - ``{slice[2:0], client[6:0]}``
   * - ``cli_rx_two``
     - out
     - 1
     - core
     - 376 ps
     - as ``cli_tx_two``
   * - ``cli_rx_ready``
     - in
     - 1
     - core
     - 376 ps
     - client fabric takes the beat
   * - ``mtn_rx_valid``
     - in
     - 1
     - core
     - 518 ps
     - MTN beat valid
   * - ``mtn_rx_data``
     - in
     - 132
     - core
     - 518 ps
     - sub-slot 2w in bits 65:0, sub-slot 2w+1 in 131:66
   * - ``mtn_rx_chan``
     - in
     - 3
     - core
     - 518 ps
     - channel, equal to the slice index
   * - ``mtn_rx_sor``
     - in
     - 1
     - core
     - 518 ps
     - beat of sub-slots 0 and 1 (start of round)
   * - ``mtn_rx_ready``
     - out
     - 1
     - core
     - 518 ps
     - beat taken when valid and ready are both 1
   * - ``mtn_tx_valid``
     - out
     - 1
     - core
     - 518 ps
     - MTN beat valid
   * - ``mtn_tx_data``
     - out
     - 132
     - core
     - 518 ps
     - as ``mtn_rx_data``
   * - ``mtn_tx_chan``
     - out
     - 3
     - core
     - 518 ps
     - sending slice
   * - ``mtn_tx_sor``
     - out
     - 1
     - core
     - 518 ps
     - as ``mtn_rx_sor``
   * - ``mtn_tx_ready``
     - in
     - 1
     - core
     - 518 ps
     - MTN path takes the beat
   * - ``tb_time``
     - in
     - 32
     - core
     - 470 ps
     - common timebase, one count per core cycle
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     - 5 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - APB
     - 5 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - 5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - 5 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - APB
     - 5 ns
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - 5 ns
     - access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - core
     - 5 ns in ``shift``
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in scan test, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - core
     - 5 ns in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - core
     - 5 ns in ``shift``
     - scan chain outputs

In ``shift`` mode every port has a budget of 5 ns against the 100 MHz clocks.


Bus protocol
============

Every bus transfers a beat in a cycle in which ``valid`` and ``ready`` are both
1. Every ``ready`` output is a register output and never depends on the same
cycle's ``valid`` or data. An output that has raised ``valid`` keeps it and its
data unchanged until the beat is taken. An input may change ``valid`` and data
in any cycle.

A block is 66 bits, with the sync header in bits 1:0 and the payload in bits
65:2. A filler block has sync header 00 and an all-zero payload. No client
block may have sync header 00, because the receiver treats such a block as a
filler and delivers nothing for it.

Client bus
----------

On ``cli_tx`` the fabric sends client blocks. ``cli_tx_id`` selects slice and
client, bits 65:0 carry the first block and, with ``cli_tx_two`` at 1, bits
131:66 carry the next block of the same client. With ``cli_tx_two`` at 0 bits
131:66 are ignored. A beat whose slice field is NUM_SLICES or more is dropped
and counted in ``BAD_ID_DROPS``. A block is stamped with the ``tb_time`` value
present at the pins in the cycle its beat is taken.

On ``cli_rx`` the block sends each client's blocks in order, one or two per
beat, with ``cli_rx_two`` at 1 for two and bits 131:66 at 0 otherwise. The
order between clients, and between slices, is free.

A stall of ``cli_rx_ready`` adds its length to the receive residence of every
waiting block. No block is lost while the stall stays within the margin above
G that the loop's error leaves, 293.6 cycles less the client's error bound B
at six slices (*Dalry-SSM specification*, *Receive residence window* and
*Loop figures*). With 128 clients at K = 8 that is about 65 cycles for a
client of 3 sub-slots (B = 229), 207 cycles for one of 16 and 238 cycles for
one of 470. At eight slices the margin is 165.6 cycles, which a client of 3
sub-slots does not have. A longer stall loses the blocks whose residence
passes the end of the readable life, and with them the client's later
blocks of that round, but each client's blocks keep their order
(``rx_order`` bench run).

A single-block beat is legal, but it uses a whole beat slot. Six slices carry
up to 6 x 480 blocks per round, 0.88 blocks per cycle, against one beat per
cycle, so the client bus carries full load even with single-block beats only
(the ``workload`` bench run measures 10.186 Gb/s on the slowest slice's
``mtn_tx`` with them). At eight slices, 1.18 blocks per cycle, at least 18% of
the beats on ``cli_tx`` would have to hold two blocks. With too few two-block
beats ``cli_tx_ready`` falls more often and the clients' transmit queues fill,
but no block is lost unless a client's queue is full. A queue counts as full
for a block whose next entry the scheduler passed less than 16 sub-slots
before, because that entry is not written again until it has left the
scheduler's behind window (``tx_wait`` bench run with ``+burst_pair=1``: the
third block of a burst into an empty queue of three sub-slots is dropped). It
also counts as full for a block that would take a sub-slot left empty for a
stamp (see `Stamp blocks`_) before that sub-slot has left (``stamp_burst``
bench run).

MTN bus
-------

Every MTN beat carries the blocks of sub-slots 2w and 2w+1 of channel
``chan``, in bits 65:0 and 131:66. ``sor`` marks the beat of sub-slots 0 and 1,
and the beats of a channel follow in pair order. A sub-slot without a client
block carries a filler. On ``mtn_tx`` each slice sends 240 beats per round, one
per pair, at 5 blocks per 34 core cycles, and ``mtn_tx_ready`` can only delay
them. With ``mtn_tx_ready`` held high, every beat of a channel leaves within a
band of 48 cycles about that pace, whatever the clients offer. The band covers
a pair that waits for its queue reads behind a staging burst (up to 20 cycles)
and two turns of the collector among the slices (8 cycles each at eight
slices) for the beats that the slice then sends closer together. A slice owes
up to seven beats while ``mtn_tx_ready`` is low and sends them when it rises,
so a longer stop delays the channel by the rest. On ``mtn_rx`` the receiver
counts pairs from the last ``sor`` and takes the pair after 239 as pair 0 when
``sor`` is missing. After a core reset it drops the beats that come before the
first ``sor``, without counting them, because their pair is not known. A beat
whose channel is NUM_SLICES or more is dropped. The MTN path must deliver each
channel's beats at the channel rate on average.

A far end that restarts its round, as at its own core reset, stops its beats
and resumes with ``sor`` at pair 0. The receiver realigns on that ``sor``, but
until each receiving client of the channel has been re-initialized, its blocks
may be lost or delivered out of order. Software therefore writes ``REINIT``
for each receiving client of the channel after a far-end restart.

Stamp blocks
------------

A stamp sub-slot carries a stamp block or a filler. The stamp block has sync
header 10 and the fields below. It always leaves in a stamp sub-slot less than
a round before the block it stamps. The receiver takes a block in a stamp
sub-slot as a stamp only when its sync header is 10 and its type 0xD5.

A lone block of a client can leave in the client's next sub-slot, one gap late
and with a filler in the sub-slot it would have taken, so that a client whose
blocks keep one phase against the stamp sub-slots still has a stamp sub-slot
before one of them (*Dalry-SSM specification*, *Stamps and clock recovery*).
This happens at most once per pass of the arming for a client.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - sync header, 10
   * - 9:2
     - type, 0xD5
   * - 16:10
     - client
   * - 25:17
     - departure sub-slot of the stamped block
   * - 57:26
     - stamp, ``tb_time`` when the block was taken at ``cli_tx``
   * - 65:58
     - 0


Calendar rule
=============

Each slice has a transmit and a receive calendar of 480 sub-slots, written by
software through the indirect memory access. An entry is
``{client[6:0], link[8:0]}``, and calendar word w holds sub-slot 2w in bits
15:0 and sub-slot 2w+1 in bits 31:16. Words 240 to 255 are not used. The link
of a client sub-slot is the same client's next sub-slot in round order. Link
510 marks a stamp sub-slot and 511 an unassigned one, and 480 to 509 are
treated as unassigned.

A legal calendar meets every rule below. The receive calendar of a slice must
equal the transmit calendar of the far end of its channel.

* Every client holds at least 3 sub-slots.
* No gap between two successive sub-slots of a client exceeds 160 sub-slots.
* For a client of n sub-slots, any m consecutive gaps (1 <= m < n) sum to at
  most m x 480/n + 20 sub-slots. Positions round(j x 480/n + offset) meet it.
* Every link points to the same client's next sub-slot.
* There are K stamp sub-slots, 0 to 8, evenly spread over the round.

K stamp sub-slots take K/480 of the channel, at most 1.7%, so the clients carry
(480 - K)/480 x 10 Gb/s of payload. With K at 0 no stamps are sent and every
client reads out at its nominal rate.

A calendar entry may change owner only while both the old and the new client
are idle and hold no queued block. Software stops both clients' traffic and
waits two rounds plus the transit, so that the old client's last block has
been read out at the receiving end. It then writes the calendar words of both
calendars and writes ``REINIT`` for each client. The ``order`` bench run
moves a client this way. Software takes the transit from the receiving slice
as below (*Dalry-SSM specification*, *Initialization*).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the receiving slice
     - Wait after both clients stop (cycles)
   * - old client's learned bit is 1
     - 6,528 + ref - G + 15
   * - learned bit is 0, ``LAST_CLIENT[31]`` is 1
     - 6,528 + ``LAST_DELAY`` - ``LAST_RESIDENCE`` + 15
   * - no measurement since the core reset
     - 6,528 + the channel's transit as the system knows it

The old client c's ref and learned bit are read through the indirect access
from receive bank c[2], row 240 + c[6:3], bits 17l+15 to 17l and bit 17l+16
for l = c[1:0]. G is ``TARGET_RESIDENCE`` as it was during the client's
measurements. A reference left from before a ``REINIT`` of the client still
serves.

When software breaks the rule, the outcome stays inside the slice. A client
with too few sub-slots, too long a gap or too uneven a spread can lose or
repeat blocks at the receiving end. A link that points into another client's
sub-slot can deliver blocks to that client. Stamp sub-slots beyond the eighth
carry fillers or stamps, and stamps beyond the sixteen mark slots are dropped
and counted. The slice never stalls and no other slice is affected.


APB register map
================

The APB port is an APB3 slave. Bits 1:0 of ``apb_paddr`` are ignored. With
``apb_paddr[15]`` at 0 the access goes to the top's registers. With
``apb_paddr[15]`` at 1 it goes to slice ``apb_paddr[14:12]``, and
``apb_paddr[11:2]`` is the register's word offset. Slice k's register at word
offset r therefore has the byte address 0x8000 + 0x1000 x k + 4 x r.

An access to an undefined top address, to a slice numbered NUM_SLICES or
more, or to a core-domain register while ``STATUS[8]`` reads 0 ends with
``apb_pslverr`` and ``apb_pready`` at 1 in its first access cycle. An
undefined offset inside a slice's space completes without error, reads 0 and
ignores a write. The APB domain registers complete without wait states. A
core-domain access holds ``apb_pready`` at 0 until the core domain has
answered, about 6 ``apb_pclk`` cycles (a plan value). A write to a read-only
register and a read of a write-only register complete without error, the
write has no effect, and the read returns 0.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 16 36

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - ro
     - APB
     - 0x55A1_0001
     - block identifier
   * - 0x0004
     - ``SCRATCH``
     - rw
     - APB
     - 0
     - software use
   * - 0x0008
     - ``STATUS``
     - ro
     - APB
     - 0
     - [7:0] slice k initialized, [8] core ready (out of reset and every
       slice initialized)
   * - 0x000C
     - ``NUM_SLICES``
     - ro
     - APB
     - NUM_SLICES
     - number of slices
   * - 0x0010
     - ``BAD_ID_DROPS``
     - ro
     - core
     - 0
     - client beats dropped for a slice field of NUM_SLICES or more

``STATUS`` holds synchronized copies of core-domain flags, so it can be read
while the core domain is in reset, when it reads 0. Its bits for slices
numbered NUM_SLICES or more read 0.

Slice registers
---------------

Every slice register is in the core domain. The byte offset is four times the
word offset that the slice decodes. The counters are 32 bits, saturate at
0xFFFF_FFFF and are cleared only by a core reset. Bits outside the listed
fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 7 13 42

   * - Word
     - Byte
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - 0x000
     - ``STATUS``
     - ro
     - 0x0000_0004
     - [0] initialization and reset clear done, [1] re-initialization
       busy, [2] memory access busy
   * - 0x001
     - 0x004
     - ``TARGET_RESIDENCE``
     - rw
     - 0x0000_0578
     - [15:0] target receive residence G in ``tb_time`` units (reset 1,400)
   * - 0x002
     - 0x008
     - ``LOOP_GAIN``
     - rw
     - 0x0000_0210
     - [7:0] kp, [15:8] ki, both unsigned. Each measurement moves the
       readout by kp/64 of the error and the rate by ki/128 of the error over
       the client's measurement interval (*Dalry-SSM specification*, section
       *Loop widths and gains*). The reset values damp the loop critically,
       as does any pair with ki = kp^2/128.
   * - 0x003
     - 0x00C
     - ``REINIT``
     - wo
     -
     - [6:0] client, whose re-initialization a write starts
   * - 0x004
     - 0x010
     - ``LAST_DELAY``
     - ro
     - 0
     - last measured delay in ``tb_time`` units
   * - 0x005
     - 0x014
     - ``LAST_CLIENT``
     - ro
     - 0
     - [6:0] client of ``LAST_DELAY``, [31] a measurement has been made
   * - 0x006
     - 0x018
     - ``TX_FULL_DROPS``
     - ro
     - 0
     - blocks dropped at a full entry, at the skip limit, or at a sub-slot
       at or before the stamp sub-slot while the stamp of their client is
       held (*Dalry-SSM specification*, *Stamps and clock recovery*)
   * - 0x007
     - 0x01C
     - ``TX_UNLOADED_DROPS``
     - ro
     - 0
     - blocks dropped for a client without a loaded write position, or
       at a position that is not the client's sub-slot
   * - 0x008
     - 0x020
     - ``STAMPS_SENT``
     - ro
     - 0
     - stamp blocks sent
   * - 0x009
     - 0x024
     - ``STAMPS_ABANDONED``
     - ro
     - 0
     - armings abandoned after one round
   * - 0x00A
     - 0x028
     - ``STAMPS_RECEIVED``
     - ro
     - 0
     - stamp blocks received, except the second stamp of a beat
   * - 0x00B
     - 0x02C
     - ``MEASUREMENTS``
     - ro
     - 0
     - measurements taken by clock recovery, including those that set a
       client's reference
   * - 0x00C
     - 0x030
     - ``MARK_DROPS``
     - ro
     - 0
     - received stamps dropped for want of a mark slot, as the second
       stamp of a beat, or for a departure sub-slot of 480 or more
   * - 0x00D
     - 0x034
     - ``RING_OVERFLOWS``
     - ro
     - 0
     - beats that found the staging ring full
   * - 0x00E
     - 0x038
     - ``MEASUREMENT_DROPS``
     - ro
     - 0
     - measurements dropped because two were already waiting
   * - 0x00F
     - 0x03C
     - ``LAST_RESIDENCE``
     - ro
     - 0
     - [11:0] receive residence of the measurement in ``LAST_DELAY``
   * - 0x010
     - 0x040
     - ``MEM_CTRL``
     - rw
     - 0x8000_0000
     - [2:0] memory, [15:8] row, [16] write, [31] busy (read only)
   * - 0x011
     - 0x044
     - ``MEM_DATA0``
     - rw
     - 0
     - data bits 31:0
   * - 0x012
     - 0x048
     - ``MEM_DATA1``
     - rw
     - 0
     - data bits 63:32
   * - 0x013
     - 0x04C
     - ``MEM_DATA2``
     - rw
     - 0
     - [3:0] data bits 67:64

Each client's loop holds its blocks' receive residence at ``TARGET_RESIDENCE``
through a reference delay that it learns at its first measurement and trims
from then on, so the transit and each client's transmit residence need no
calibration. The reset value suits a block of six or eight slices. A lowered
value reaches each client's reference at its next measurement, and a raised
one over about 16 measurements of each client, up to 640 rounds for a client
measured once in 40 rounds. ``LAST_DELAY``,
``LAST_RESIDENCE`` and ``LAST_CLIENT`` show the last measurement. A write to
``REINIT`` while ``STATUS[1]`` is 1 is ignored.

Indirect memory access
----------------------

``MEM_CTRL`` reaches every memory of the slice by row. A write of ``MEM_CTRL``
starts an access and sets ``busy``. ``busy`` is also 1 while the banks are
cleared after a core reset, so a ``MEM_CTRL`` write then is ignored. A write
access stores ``MEM_DATA0`` to ``MEM_DATA2`` in the row, and a read access
loads the row into them. A read of a calendar sets ``MEM_DATA1`` and
``MEM_DATA2`` to 0, and a read of the table sets ``MEM_DATA2`` to 0. Software
polls ``MEM_CTRL[31]`` (or ``STATUS[2]``) until it is 0. Writes to
``MEM_CTRL`` and ``MEM_DATA0`` to ``MEM_DATA2`` while ``busy`` is 1 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Code
     - Memory
     - Rows
     - Data
   * - 0
     - transmit bank 0
     - 0 to 255
     - 68 bits, valid, mark and block
   * - 1
     - transmit bank 1
     - 0 to 255
     - 68 bits
   * - 2
     - receive bank 0
     - 0 to 255
     - 68 bits, rows 240 to 255 hold reference words (*Dalry-SSM
       specification*, *Reference and trim*)
   * - 3
     - receive bank 1
     - 0 to 255
     - 68 bits, as bank 0
   * - 4
     - transmit calendar
     - 0 to 255
     - 32 bits in ``MEM_DATA0``
   * - 5
     - receive calendar
     - 0 to 255
     - 32 bits in ``MEM_DATA0``
   * - 6
     - client-state table
     - 0 to 127 (row bit 7 ignored)
     - 64 bits in ``MEM_DATA0`` and ``MEM_DATA1``
   * - 7
     - none
     -
     - no access, ``MEM_DATA0`` to ``MEM_DATA2`` keep their contents

The access waits while traffic holds the memory's port, because
configuration has the lowest priority. A table access goes through the
table's open and close, so it never lands inside another requester's update
of the same word. It waits at most 32 core cycles for the client's word
beyond its wait for the port, however busy the client's traffic is, because
traffic opens no word of that client while configuration asks for it.


Outcomes of meeting requests
============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two requesters open the same client's table word in one cycle
     - The higher-priority requester gets it, and the other waits until the
       close. Updates apply in grant order, and no requester sees a
       half-updated word. A transmit requester (dry move, writer) and a
       receive requester (sweep, measurement, readout) do not wait for each
       other, and each updates only its own part of the word.
   * - Writer and scheduler dry move on one client's write position
     - Applied in grant order. A dry move changes the position only if it
       still equals its sub-slot, the link's entry is empty and the writer
       has not closed the word after a write since the sub-slot was read.
       Otherwise it changes nothing.
   * - Writer and scheduler on one transmit entry
     - Never in the same cycle. The writer writes only outside the
       scheduler's window, and the scheduler reads only entries marked full.
   * - Extractor write and readout read in one receive bank
     - The extractor goes first and the readout waits a cycle. A read
       granted after the write sees the new round's block.
   * - Stamp in 2w and its block in 2w+1 of the same MTN beat
     - The block's entry is marked in the same write.
   * - Readout lookup of a mark slot and the extractor's write of the same
       sub-slot in one cycle
     - Cannot occur, because the readout reads no entry within four pairs
       behind or eight pairs ahead of the extractor's write position.
   * - Several marked entries in one readout claim
     - Each is looked up and freed. Each of the client's own gives a
       measurement, and one that finds two measurements waiting is dropped
       and counted in ``MEASUREMENT_DROPS``.
   * - Readout and writer due on one client
     - Neither waits for the other, since the writer owns only the transmit
       part of the word and the readout only the receive part.
   * - Measurement and sweep or readout on one client
     - Applied in grant order through the table.
   * - Configuration write of ``TARGET_RESIDENCE`` or ``LOOP_GAIN`` during
       a measurement
     - The measurement uses G as it is in the cycle its error is formed,
       and kp and ki as they are in the cycles of their products, a few
       cycles later.
   * - Configuration write of a reference word while measurements run
     - The measurement of a client of that word writes the whole word back
       after its own read, so a configuration write between the two is
       lost. Software writes reference words only while the slice's stamps
       are off.
   * - Configuration write of a calendar word while traffic reads it
     - A read sees the whole old or the whole new word, whichever is granted
       first. The order is free. Affected clients are correct again after
       each completes ``REINIT``.
   * - Configuration write of a queue entry while traffic runs
     - The traffic access wins the port. The entry's next traffic write
       replaces the configured data. A transmit write does not change
       ``full``, so an entry marked full sends whatever the row holds.
   * - Configuration write of a table word while traffic runs
     - Applied between two traffic updates of the word. A later traffic
       update of the word overwrites the fields it changes.
   * - Configuration read of any memory during traffic
     - Returns the row as of its grant. The order against traffic is free.
   * - ``REINIT`` of a client while its traffic runs
     - Its transmit blocks are dropped and counted until its write position
       is loaded, and its readout stops. The walk waits one round after
       clearing the word, then reads the calendars for about 1,200 cycles
       and loads the word in a final write. The readout starts again on the
       client's first block written after that write or, when a sweep visit
       of the client meets that write, on the block at the position the walk
       found, written during its reading. Blocks that arrive during the walk
       before the start block are lost. The start block leaves on ``cli_rx``
       about 81 pairs (1,102 cycles) after its write or, in a start at the
       walk's position, at the first claim after the final write if the
       block is older by then. It leaves up to a sweep period later when
       another client's start holds the readout's start hold, as when both
       clients of an owner change resume together. The write position is
       loaded by the client's next dry move, at its first sub-slot after the
       scheduler, at most one gap after that. ``STATUS[1]`` falls when the scheduler has
       started eight more pairs, about 110 cycles later with ``mtn_tx_ready``
       high, some 4,600 to 5,800 cycles after the write in all, and later by
       any stop of ``mtn_tx_ready``. For a client in no transmit calendar the
       walk loads no marker, and ``STATUS[1]`` falls with the walk's final
       write. A burst of the client's whole queue depth offered as
       ``STATUS[1]`` falls is written in order (``reinit_stall`` bench run).
       Other clients are not affected. The walk's final write sets the
       client's forget bit, so its next measurement learns a new reference.
       A write to ``REINIT`` during a walk is ignored.
   * - Beats of different clients or slices on ``cli_rx`` or ``mtn_tx``
     - The order is free. Each client's blocks keep their order.

The scheduler frees the entry of every sub-slot it passes, whatever its
calendar entry says, so an entry left full by a calendar change is freed
within one round.


Resets
======

No port accepts a transfer while the logic behind it is in reset or
initializing. ``cli_tx_ready`` and ``mtn_rx_ready`` are 0 from the assertion of
``core_rst_n`` until every slice has finished initialization, and core-domain
APB accesses end with ``apb_pslverr`` while ``STATUS[8]`` reads 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - ``cli_tx_ready`` and ``mtn_rx_ready`` fall at once, asynchronously.
       ``cli_rx_valid`` and ``mtn_tx_valid`` fall at the first ``core_clk``
       edge, and a beat in flight is abandoned. Every queue entry and table
       word is cleared, every beat held inside is lost, and the slice
       registers return to their reset values. The calendars keep their
       contents. After the release the clear and the initialization walk
       run, and the ``ready`` outputs rise when every slice has finished,
       5,900 cycles after the release in the ``reset`` bench run. The APB
       domain keeps running. Core-domain accesses end with ``apb_pslverr``
       until ``STATUS[8]``, the APB domain's synchronized copy of readiness,
       reads 1, a few ``apb_pclk`` cycles after the ``ready`` outputs rise.
       An access that was waiting for the core domain when the reset was
       asserted ends with ``apb_pslverr`` unless its answer had already
       reached the APB domain, in which case it completes normally.
   * - ``apb_presetn`` alone
     - ``apb_pready`` is 0 from the assertion, and ``SCRATCH`` returns to 0.
       An access presented during the reset waits and is served once the
       domain is out of reset, two ``apb_pclk`` edges through the
       synchronizer and three more while the synchronized status settles. An access in
       progress when the reset is asserted is abandoned, and a write of it
       may or may not take effect in the core domain. Traffic and every
       core-domain register are unaffected.
   * - both
     - as ``core_rst_n``, with the APB domain as for ``apb_presetn``

The first access after a reset ends is served normally. A beat offered on
``cli_tx`` or ``mtn_rx`` is taken in the first cycle that ``ready`` is 1, and an
APB access in the first ``apb_pclk`` cycle after the release completes.


Slice ports
===========

Every slice input goes straight into a register and every output comes straight
from a register. The top's distributors, collectors, configuration taps,
timebase taps and reset tree are the only connections.

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset from the top's reset tree, asserted asynchronously
   * - ``tb_time``
     - in
     - 32
     - timebase, aligned by the top to the beat path
   * - ``slice_id``
     - in
     - 3
     - slice index, static, registered at the pin
   * - ``tx_in_valid``, ``tx_in_data``, ``tx_in_client``, ``tx_in_two``
     - in
     - 1, 132, 7, 1
     - client beat for this slice, never stalled
   * - ``tx_in_credit``
     - out
     - 1
     - one-cycle pulse, one staging slot freed
   * - ``tx_out_valid``, ``tx_out_data``, ``tx_out_sor``
     - out
     - 1, 132, 1
     - MTN beat to the collector
   * - ``tx_out_ready``
     - in
     - 1
     - grant from the collector's column register, independent of valid,
       registered at the pin
   * - ``rx_in_valid``, ``rx_in_data``, ``rx_in_sor``
     - in
     - 1, 132, 1
     - MTN beat for this slice, never stalled
   * - ``rx_out_valid``, ``rx_out_data``, ``rx_out_client``, ``rx_out_two``
     - out
     - 1, 132, 7, 1
     - client beat to the collector
   * - ``rx_out_ready``
     - in
     - 1
     - as ``tx_out_ready``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_slice``, ``cfg_addr``,
       ``cfg_wdata``
     - in
     - 1, 1, 3, 10, 32
     - configuration request, a one-cycle pulse
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle answer, ``cfg_rdata`` 0 except with ``cfg_done``
   * - ``cfg_init_done``
     - out
     - 1
     - initialization finished
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, stitched in layout

A transfer on ``tx_out`` or ``rx_out`` happens in a cycle in which valid and
ready are both 1. Because ready is registered at the pin, the slice replaces
the taken beat one cycle later, and ``valid`` and data still show it in that
cycle. The collector must therefore never grant one slice in two cycles
running, which its rotation over the slices ensures.

A configuration request is a one-cycle ``cfg_valid`` pulse. Every slice
registers it, and only the slice whose registered ``slice_id`` equals
``cfg_slice`` answers, with ``cfg_done`` two cycles after ``cfg_valid``. A
write takes effect at the edge that raises ``cfg_done``. At most one request is outstanding.
