Track store
===========

The track store keeps the observations of every active track in the core
domain and hands finished tracks to the triangulation and builder units. Each
track lives in a slot of 16 observations. Observations arrive on the
dispatcher's observation stream and are appended to their slot by a
three-stage pipeline. A batch arrives on the batch stream, and its entries are
copied one by one into one of two finished-track buffers of 96 tracks each,
which the readers take in turn and release. A walk over the slot table clears
the tracks that begin in a freed frame.

The store is one module, ``track_store``, with the slot count as the
parameter ``SLOTS`` (256, later 280). The slot id width is ``$clog2(SLOTS)``.
We build it as one instance rather than two halves of 128 slots. Both
streams arrive in one message order from one dispatcher, a batch lists slots
from the whole range, and its tracks must land in one buffer in list order.
Two halves would have to split every batch, merge two copies into one buffer
and agree on the pending rule across both, for no gain in rate: one
observation takes 21 link cycles, and the pipeline takes one a cycle. The
block RAM count is the same either way. The two builders of the architecture
stay two units behind the buffers' read port.

Observation record
------------------

An observation is read from a buffer as 72 bits, two 36-bit words. The slot
memory keeps only the 58 bits of x, frame, camera and y, and the copy adds the
track's observation count to every word that it writes into a buffer, so a
reader learns the length from any word of the track.

.. table:: Observation record (``read_data``)

   =======  ======  =====  ==================================================
   Bits     Word    Field  Content
   =======  ======  =====  ==================================================
   71:48    0       x      signed, 21 fraction bits, as received
   47:40    0       frame  frame id of the observation
   39:38    0       cam    camera 0 to 3
   37:36    0              zero
   35:12    1       y      signed, 21 fraction bits, as received
   11:7     1       count  observations of the track, 1 to 16 (buffers only)
   6:0      1              zero
   =======  ======  =====  ==================================================

Memories
--------

.. table:: Memories of the track store

   ==================  ==============  ===================  =================
   Memory              Words × bits    Address              Built from
   ==================  ==============  ===================  =================
   observations        4,096 × 58      16 · slot + index    14 blocks (2048
                                                            × 9, seven wide)
   finished buffer 0   1,536 × 72      16 · track + index   6 blocks (512
                                                            × 36)
   finished buffer 1   1,536 × 72      16 · track + index   6 blocks
   entry queue         256 × 15        ring                 1 block
   slot table          256 × 18        slot                 2 blocks (1024
                                                            × 18), one a
                                                            read port
   pending bits        256 × 1         slot                 flip-flops
   ==================  ==============  ===================  =================

Because the observation memory is 58 bits wide, it fits 14 blocks of
2048 × 9 instead of 16 of 512 × 36. With the entry queue and the slot table
the store takes 17 blocks against its budget of 16, and the buffers 12 of 12.
With ``SLOTS = 280`` the observation memory has 4,480 words and Yosys builds
it from 16 blocks, so the store would take 19 against its 18 (the 280-slot
store has not been synthesized with the block RAM table).

A slot table word holds the frame id of the slot's first stored observation
(bits 17:10), the generation (bits 9:5) and the observation count (bits 4:0,
0 to 16). The count is 0 for an empty slot, and the other fields of an empty
slot mean nothing. The table has one write port, which stage W, the copy's
slot clear and the walk share in that order of priority. It has two read
ports: port A for stage R and port B for the copy and the walk.

The table is kept in two block RAMs that take every write together, one for
each read port. A block reads on the clock edge, so each port is addressed a
cycle ahead with the slot it will read. Port A takes the slot on the
observation stream while the stream is open and the slot in stage R
otherwise. Port B takes the slot that the copy will hold in READ or the slot
that the walk will read in its turn. A block returns an undefined word when
the same slot is written on the edge of the read, and a distributed memory
read would have seen that write. Both ports therefore keep the last write
(enable, slot and word) in a register and use its word when the slot
matches. With this the ports give exactly what the former distributed table
gave, in the same cycles. Every write is a whole word, so stage W writes the
first frame back as stage R read it unless the observation starts the slot.
The clears write zero into it, which is never read, because the first frame
is only looked at in a slot whose count is not zero.

Appending observations
----------------------

An observation passes three stages, one cycle each when nothing waits:

* R holds the observation and reads its slot state through port A. The read
  sees only writes of earlier cycles, including the write of the cycle just
  before, which comes from the write register.
* D holds the slot state as read and forms the new state.
* W writes the observation into the slot memory and the new state into the
  slot table.

Stage R waits while an observation of the same slot is in stage D or W, and
while the slot's pending bit is set. These are the only waits. The
observation stream is ready while stage R is empty or moves on in the same
cycle, so an observation can enter every cycle. Two observations of one slot
in consecutive cycles cost two cycles of waiting.

The new state follows these rules, in order:

1. If the slot is empty, or the observation's generation differs from the
   slot's, the slot restarts. The observation goes to index 0, the count
   becomes 1, the generation is taken from the observation and the first
   frame is written.
2. If the slot already holds 16 observations, nothing is written, the state
   is written back unchanged and the observation is counted as an overflow.
3. Otherwise the observation goes to index *count* and the count steps.

Observations are dropped in two places. An observation whose slot is
``SLOTS`` or more, or whose camera is above 3, is taken from the stream and
dropped at once (malformed). An observation whose frame is not live is dropped
when it leaves stage R, after its waits, and is counted as not live. The
live test is made at that late point on purpose, because the walk of a freed
frame may already have passed the slot while the observation waited for a
pending bit.

A frame f is live when (f − ``live_first``) mod 256 < ``live_count``. The
frame sequencer drives both inputs. Live frames are always consecutive ids,
because every frame event adds the next id and clones are freed oldest first,
so a range is enough, and it costs an 8-bit subtraction where a 256-bit map
would cost a 256-way multiplexer.

Batches
-------

Acceptance
~~~~~~~~~~

A batch header is accepted when the copy of the previous batch has finished
(no entry queued or in the copy, no buffer filling), a buffer is free, and
stage R is empty or moves on in the same cycle. Until then ``batch_ready``
stays low on the header and the dispatcher stops reading, so every message
behind the batch waits. At acceptance the batch claims the next buffer in
turn and its frame id is kept for that buffer.

Entries follow one a transfer and are always accepted. The queue holds 256
entries and is empty when a batch is accepted, and a batch lists at most 255,
so the queue never fills. Entries beyond the 255th, which the dispatcher never
sends, are taken and ignored. Each entry sets its slot's
pending bit and goes into the queue with two flags: cut, when 96 entries came
before it in the batch, and dropped, when its slot is ``SLOTS`` or more or its
slot's pending bit is already set by an earlier entry of the batch that has
not been copied yet. The batch ends with the transfer that has ``batch_last``.

Copy
~~~~

The copy takes queued entries one at a time, in list order, in these phases:

.. table:: Copy phases

   =======  ==============================================================
   Phase    Action
   =======  ==============================================================
   IDLE     take the queue head (one cycle)
   READ     wait while an observation of the slot is in stage D or W, then
            read the slot state through port B (dropped entries go to DONE)
   DECIDE   a cut entry goes to DONE; an entry whose slot is empty or has
            another generation is counted as dropped and goes to DONE;
            otherwise the track is kept with the slot's count
   WORDS    read one observation a cycle, count cycles in all
   DONE     wait for a cycle in which stage W writes nothing, then clear
            the slot (kept or cut entries) and its pending bit
   =======  ==============================================================

A kept track of n observations therefore takes n + 4 cycles and any other
entry 3 or 4 cycles, so a full batch of 96 tracks of 16 observations takes
about 1,920 cycles (21 µs at 90 MHz). The words reach the buffer two cycles
after their read, with the count field filled in. Kept tracks take track
indices 0, 1, 2 and so on in list order, so dropped and cut entries leave no
gaps.

A slot is copied as it was when its entry was read from the stream. Stage R
cannot move an observation of a listed slot before the clear in DONE, so an
observation sent after the batch is stored after the copy, in a new track if
it carries a new generation. The one exception is the walk: if a freed frame
begins a listed track, the walk may clear the slot before its copy, and the
entry is then dropped as empty.

When the last entry has passed DONE, the buffer is shown full one cycle later,
after its last word has been written, and ``buffer_tracks`` holds its count. A
batch with no entries gives a full buffer with no tracks. A batch that ends
with ``batch_cut`` has its entries handled as above, but its buffer is freed
instead of shown full. The dispatcher counts such a batch.

For example, take a batch of frame 12 listing (3, gen 4), (7, gen 1),
(3, gen 4) and (300, gen 0), with slot 3 holding five observations of
generation 4 and slot 7 holding generation 2. It fills a buffer with one
track of five observations and counts three dropped entries: slot 7 for its
generation, slot 300 as out of range, and the second slot 3, either as a
repeat or, if the first copy of slot 3 has already cleared it, as empty.

Buffers and the read port
-------------------------

The buffers are filled in turn, 0, 1, 0 and so on. ``head_buffer`` names the
oldest buffer that has not been released, which is the one to read next. A
reader waits for ``buffer_full[head_buffer]``, reads the tracks it needs and
pulses ``buffer_release``, which frees the head buffer and moves the head to
the other one. A release while the head buffer is not full is ignored.

A read is requested with ``read_enable`` and the buffer, track and
observation index, and ``read_data`` holds the record two cycles later,
flagged by ``read_valid``. A read can be issued every cycle. ``read_data``
comes from one register per buffer through a 2:1 multiplexer, which lets each
register sit next to its own block RAMs. Reads of a buffer
that is not full, of a track at or beyond its count, or of an index at or
beyond the track's length return words that mean nothing. The port has one
reader at a time, so the triangulation and builder units share it by an
arbiter of their own.

.. code-block:: text

   cycle        0         1         2
   read_enable  1         0         0
   read_track   5
   read_index   0
   read_valid   0         0         1
   read_data                        track 5, observation 0

Slot walk
---------

When a clone is freed, the frame sequencer sends the frame id on the free
port. The walk then visits every slot in order and clears those whose count is
not zero and whose first frame equals the freed frame. ``free_ready`` is low
while a walk runs. The frame must already be out of the live range in the
cycle in which ``free_valid`` is raised, so that no observation of it can
start a new track behind the walk.

The walk uses only cycles that the append and the copy leave free, so it adds
no wait to either. A slot takes two walk turns. In the first, taken when the
copy is not in READ and the slot is in none of stages R, D and W nor in the
copy, port B is read, and the slot's count and first frame are compared with
the freed frame into a register. In the second, a hit is cleared through the
write port. If by then the write port is busy, or the slot has entered stage R
or the copy, the slot is read again in a later turn. After each clear the walk
rests one cycle. A walk of 256 slots takes at least 512 cycles (5.7 µs).

After a reset the same walk clears every slot, one a cycle, before any port
opens.

Rules for the units around the store
------------------------------------

* The batch stream must reach the store in message order with the
  observation stream. A unit between the dispatcher and the store may drop a
  whole batch but must not hold a transfer that the store has not taken
  while the dispatcher goes on, because an observation would then overtake
  the batch.
* ``live_first`` and ``live_count`` may change in any cycle. A freed frame
  leaves the live range no later than the cycle of its ``free_valid``.
* A batch lists a slot at most once. A repeat is dropped as described above.
* Buffers are read only while full and released in the order in which they
  filled, which ``head_buffer`` gives.

Ports
-----

.. table:: Ports of track_store (core clock)

   ==================  ====  ====  ==============================================
   Port                Dir   Bits  Meaning
   ==================  ====  ====  ==============================================
   clk                 in    1     core clock
   rst                 in    1     synchronous reset, active high
   obs_valid           in    1     observation stream from ``msg_dispatch``
   obs_ready           out   1
   obs_slot            in    16
   obs_generation      in    5
   obs_frame           in    8
   obs_camera          in    8     above 3 is malformed
   obs_x               in    24    signed, 21 fraction bits
   obs_y               in    24    signed, 21 fraction bits
   batch_valid         in    1     batch stream, fields as ``msg_dispatch``
   batch_ready         out   1     (``batch_count`` is not used)
   batch_header        in    1
   batch_frame         in    8
   batch_slot          in    16
   batch_generation    in    5
   batch_last          in    1
   batch_cut           in    1
   live_first          in    8     oldest live frame id
   live_count          in    5     number of live frames, 0 to 31
   free_valid          in    1     walk request for a freed frame
   free_ready          out   1     no walk running
   free_frame          in    8
   buffer_full         out   2     buffer b holds a finished batch
   head_buffer         out   1     buffer to read and release next
   buffer_frame        out   16    batch frame id of buffer b in 8b + 7 .. 8b
   buffer_tracks       out   14    track count of buffer b in 7b + 6 .. 7b
   read_enable         in    1     read request
   read_buffer         in    1
   read_track          in    7     0 to 95
   read_index          in    4
   read_valid          out   1     two cycles after read_enable
   read_data           out   72    observation record
   buffer_release      in    1     pulse: free the head buffer
   count_gray          out   96    six 16-bit Gray counters, below
   ==================  ====  ====  ==============================================

Counters
--------

The counters are 16-bit Gray counters like those of the link units and are
read by the control domain, so each steps at most once in three cycles.
Events that come closer together wait in a backlog of up to seven and are
counted three cycles apart. Two observations can leave stage R in consecutive
cycles after a pending wait, which is why the backlog is needed. The copy
spends at least three cycles an entry and the walk rests after every clear,
so their counters never build a backlog.

.. table:: Counters of the track store

   ===========  ===================  ========  ================================
   Bits         Name                 Register  Steps on
   ===========  ===================  ========  ================================
   15:0         OBS_NOT_LIVE         0x012C    observation of a frame not live
   31:16        ENTRIES_DROPPED      0x0140    entry with another generation,
                                               for an empty slot, out of range,
                                               or a repeat
   47:32        TRACKS_CUT           none      entry after the 96th, slot
                                               cleared
   63:48        OBS_OVERFLOWS        none      observation beyond the 16th of
                                               a track
   79:64        OBS_MALFORMED        none      slot out of range or camera
                                               above 3
   95:80        TRACKS_EXPIRED       none      slot cleared by a walk
   ===========  ===================  ========  ================================

The last four have no register address in the control unit section yet.

Resets
------

A core reset empties the three stages, the entry queue and the copy, frees
both buffers, clears every pending bit and the counters, and starts the walk
that clears every slot. The walk takes ``SLOTS`` cycles, and
``obs_ready``, ``batch_ready`` and ``free_ready`` stay low until it ends.
The read port keeps working but returns words that mean nothing. The memories
themselves are not cleared.

Early compares and late updates
-------------------------------

The handshakes, the pending bits and the walk all decide from slot compares,
and at 120 MHz with four-input LUTs a compare cannot sit in front of a
handshake or a 256-way decode in the same cycle. The store therefore makes
these compares a cycle early, against the value that each register will hold
after the edge, and keeps each result in a register. None of them
moves a port by a cycle, and the stalls, the copy and the walk keep the
cycles described above.

.. table:: Registers that hold early results

   ============================  ==============================================
   Register                      Content
   ============================  ==============================================
   r_match_d, r_match_w          the slot in stage R equals the slot in D, in W
   copy_match_d, copy_match_w    the copy's slot equals the slot in D, in W
   walk_near_r, walk_near_copy   the walk's slot equals the slot in stage R, in
                                 the copy (read by the check after a turn)
   count_b, used_b               the count of the word read through port B,
                                 and whether it is not zero
   same_generation_b             the word's generation equals the copy's
   same_first_b                  the word's first frame equals the freed frame
                                 (two halves)
   queue_held                    the queue head of the previous cycle
   queue_empty, queue_after      the entry queue is empty, and the read
                                 pointer plus one
   set_late, clear_late          the previous cycle's pending set and clear,
                                 with their slots
   ============================  ==============================================

The pending bits take each set and clear one cycle late, so the inputs of
the 256 flip-flops decode registers only. Each lookup, the repeat test of a
batch entry and the pending bit of a new observation, applies the late set
and clear by comparison and so sees exactly the bits that an immediate
update would give. The 256-way lookup of a new observation's slot is the
last signal to arrive, so it selects between the two values of
``r_pending`` formed without it. Stage R's pending register is no longer
looked up while its slot is held. It applies this cycle's set and clear to
itself.

The walk's slot does not move between a turn and its check, so the clash test
of the check can be compared in the turn. Port B's word is tested as it is
registered, in parts that each take a few bits. The copy's generation holds
from the pop through DECIDE, and the walk's frame changes only while the walk
is idle, when no check follows in the next cycle, so each test sees the
generation and the frame that a test behind the register would see.

The entry queue's block output arrives 4.26 ns after the clock edge, too
late for a slot compare behind it. The copy pops at most once in three
cycles, so the head that a pop takes has been in the block output for a
cycle, and the copy takes it from ``queue_held``. A head written in the cycle
before the pop comes from the bypass register, as before. Because the queue
never holds more than 255 entries, the empty flag is kept as a register and
stepped from the enqueue and the pop.

A header waits for the filling flag alone. No entry is queued and the copy is
idle whenever no batch fills a buffer, so this is the same test as before.

Each event counter forms its next backlog with and without an event from its
own registers, and the event, which comes late, only selects between them.

Relation to the pipeline model
------------------------------

The stalls are those of the track pipeline model: stage R waits for a busy
slot and for a pending bit, the copy waits to read a busy slot and to clear
in a cycle without a W write, and a batch waits for the previous copy and a
free buffer. The RTL differs from the model only where the model leaves
things out. Entries arrive one a transfer instead of in one cycle, and each
sets its pending bit on arrival, which is before any later observation can
reach stage R. The copy decides one cycle after its slot table read and
writes each word two cycles after reading it, which only lengthens the copy.
The walk is not in the model. It takes no cycle that the modelled logic needs.
The pending register itself lags the model's bits by a cycle, but every read
of it applies the late set and clear, so the pending stall falls in the
model's cycles.
The model's table has no bypass, and the write register of the block RAM
ports does not add one. It only gives the block's read what the model's read
sees, every write of earlier cycles, so an observation and a copy that meet
on one slot are ordered as in the model.

With the dispatcher as the source, the copy never actually waits in READ. A
header enters only while stage R is empty or moving, and the first entry
reaches READ at least three cycles after the header, when any observation
ahead of it has been written. The wait is kept because the model has it.

Out-of-context results
----------------------

``make ooc UNIT=track_store`` runs ``synth_ecp5`` and ``nextpnr-ecp5
--out-of-context --85k --package CABGA381 --speed 8`` on seed 1 with the
clock at 120 MHz, a third above the core clock.

.. table:: Track store alone, grade 8

   =====  ======  =====  =====  ===  =======  ==========
   Slots  Seed    LUT4   FF     EBR  Asked    Achieved
   =====  ======  =====  =====  ===  =======  ==========
   256    1       4,096  1,400  27   120 MHz  126.9 MHz
   256    2       4,096  1,400  27   120 MHz  129.0 MHz
   256    3       4,096  1,400  27   120 MHz  127.3 MHz
   280    1       4,750  1,435  29   120 MHz  117.8 MHz
   =====  ======  =====  =====  ===  =======  ==========

These runs were made with the slot table in distributed memory, whose 128
LUT RAM blocks are part of the LUT4 count. At 256 slots the worst path ran
from stage R's slot through the walk's clash test to a write enable of the
slot table (7.9 ns). At 280 slots the observation
memory is nine block RAMs deep, and the copy's read through the nine-way row
multiplexer sets the limit (8.5 ns). That is enough for the grade 7 core
clock of 75 MHz, whose out-of-context target is 100 MHz, but not for 120 MHz.
The 280-slot run was made by hand with ``chparam -set SLOTS 280`` and the same
tool options, because the flow has no parameter column.

With the slot table in two block RAMs the store packs as follows
(``nextpnr-ecp5 --pack-only`` on the unit synthesized with the build flow's
recipe, and the same flow out of context at 256 slots). Two more changes
went in with it to keep the clock: the walk's next slot for port B leaves out
the clash test, and a register marks the 255th batch entry instead of a
compare of the entry count.

.. table:: Track store alone, grade 8, 256 slots

   ==================  ======  =====
   Resource            Before  After
   ==================  ======  =====
   TRELLIS_COMB        4,154   3,028
   TRELLIS_FF          1,400   1,451
   TRELLIS_RAMW        128     0
   DP16KD              27      29
   ==================  ======  =====

.. table:: Out-of-context timing with the block RAM slot table, 120 MHz target

   ====  ==========  ==========================================================
   Seed  Fmax (MHz)  Limiting path
   ====  ==========  ==========================================================
   1     132.75      reset walk flag through the batch entry into the pending
                     bits
   2     132.00      entry queue block output through the queue head into the
                     port B address
   3     125.98      the same path as seed 2
   ====  ==========  ==========================================================

Before the two timing changes the same table reached 120.29, 123.18 and
118.68 MHz. The limiting paths then ran from the batch entry handshake and
count into the 256 pending bits (seeds 1 and 3) and through the walk's clash
test into the port B address (seed 2). Seed 1 is ``make ooc UNIT=track_store``, and seeds 2
and 3 were placed and routed by hand from the same netlist. The 280-slot
store has not been run out of context with the block RAM table.

With the synthesis recipe that maps without wide LUTs and folds the sync
resets, the same RTL fell to 116.69, 122.28 and 119.57 MHz. On seeds 1 and
2 the worst path ran from the reset walk flags through the batch entry
handshake and the set decode into the pending bits (ten LUTs), and on seed 3
from stage R's slot through the busy compare and the header acceptance into
a buffer's track count (nine LUTs). The early compares and late updates
above remove both. The paths that came forward once these were cut are
handled the same way: the queue's block output into the copy's busy compare,
port B's block output through the walk's hit test, the queue pointers
through the empty compare into the bypass flag, and port B's word through
the copy's generation test into the dropped-entry counter.

.. table:: Out-of-context timing with the early compares, 120 MHz target

   ====  ========  ========  ===================================================
   Seed  Before    After     Limiting path after
   ====  ========  ========  ===================================================
   1     116.69    133.83    block output of buffer 1 through its row select
                             into its read register (7.47 ns)
   2     122.28    131.42    block output of the observation memory through
                             its row select into the copy word (7.61 ns)
   3     119.57    137.49    port B's block output through the copy's
                             generation test (7.27 ns)
   ====  ========  ========  ===================================================

.. table:: Track store alone, grade 8, 256 slots, with the early compares

   ==================  ======  =====
   Resource            Before  After
   ==================  ======  =====
   TRELLIS_COMB        3,058   2,905
   LUT4                3,016   2,863
   TRELLIS_FF          1,451   1,490
   DP16KD              29      29
   ==================  ======  =====

The logic shrinks mainly because stage R's held slot is no longer looked up in
the pending bits. The flip-flops grow by 39. The registers of the early
compares and late updates add about 49, and port B's word is now kept as 9
bits of count and test results instead of 18 bits of state and first frame.
Every seed is now limited by a block output, which arrives 4.26 ns after the
clock edge, and two to four LUTs behind it. The lookup of a new observation's
pending bit limited several seeds of intermediate netlists (7.39 to 8.10 ns)
and has had one LUT level taken out since. Its slack in the final runs is not
reported. Its select comes from the ``obs_slot`` port, which the
out-of-context run does not time, so in the core the dispatcher's output
register adds to it.

Checks
------

Lint with Verilator (``-Wall``) passes for 256 and 280 slots. ``make
tb-track`` runs the transaction-model testbench with Icarus at 256 and 280
slots and with Verilator at 256 slots. In Icarus a block RAM read of a slot
that is written on the same edge returns unknown bits, so a port that used
such a word would fail the run. With the block RAM table it passes its 72
cases. With the write register left out of port A, or of port B, the
Icarus run at 256 slots fails (4 failed cases each). Before the table moved
into block RAMs, the RTL was also run in a smoke test with random traffic,
moving live ranges, concurrent walks and a reset during a copy, against a
message-order reference kept outside the repository. That test was not
repeated. The early compares and late updates were run in lockstep with the
RTL that preceded them, both driven by the same random traffic outside the
repository at 256 and 280 slots, and every port agreed in every cycle. The
netlist has not been simulated.
