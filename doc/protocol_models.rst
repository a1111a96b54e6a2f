Protocol models
===============

The link message rules and the track store pipeline are checked in Murphi
before their RTL is written. Both models are explicit-state models for rumur.
They are run by ``make -C murphi`` (or ``murphi/run.sh``), which builds each
verifier with ``-O2 -mcx16``, runs it with a limit of 300 s, compares the state
count with ``murphi/expected.txt`` and prints ``N passed, N failed``. A missing
rumur, a model that does not build, an error, a time-out or a changed state
count is a failure. The models are not part of CI.

Both models are kept at the smallest size at which requests collide: two
slots, two observations a track, one track a batch, two finished-track
buffers. Fields that hold no meaning in a state (an empty stage, a freed
buffer, the observations of an empty slot) are undefined, so that they do not
multiply the states.

Link message rules
------------------

``murphi/link_rules.m`` holds the host, the host to engine link, the RX
message FIFO, the core's message handling with its frames, slot table and
finished-track buffers, the control domain's register handling and core reset,
and the engine to host response path. The host sends observations, one batch a
frame and register requests. The link can drop a frame (a CRC error, or a cut
frame that fails its CRC), can go down, which resets the rx domain and flushes
the RX FIFO, and can relock. Strobes start frames and close the frames whose
batch has not come.

.. table:: Sizes of the link model

   =======================  =====  ============================================
   Item                     Model  Engine
   =======================  =====  ============================================
   slots                    2      256
   observations a track     2      16
   finished tracks a batch  1      96
   clones kept              2      16
   slot generation          2 bit  5 bit (decision 1)
   frame id                 age    8 bit
   RX FIFO                  1      several messages
   register tags            2      256
   =======================  =====  ============================================

Frame ids are held as ages relative to the newest frame (0 is the newest,
3 stands for three or more). This leaves out frame id wrap, which decision 3
makes harmless because no stored observation is older than the window.

The host starts a track in a free slot with its next generation, and sends at
most one observation of a track in a frame. It may finish a track (it is then
listed in the next batch) or abandon it. A batch lists every finished slot, so
a batch with two entries is cut after the first and the second slot is
cleared. The core handles every message kind in every frame state on purpose.
An observation of a frame that is not live is dropped, a batch of a closed
frame is dropped as late, and a second batch for the current frame is an
error. A response with an old tag is expected by the host (it answers a
repeat). The model also states the timing that the frame budget gives. The
update of frame k is applied before the strobe of frame k + 2, a batch held in
the RX FIFO over a strobe is taken within the next frame, and no message stays
in the link for three frames.

The states of the full model did not fit the time limit, so the model is run in
two configurations set by the constant ``TRAFFIC``. With ``TRAFFIC = 0`` the
host sends track traffic and a core reset can be asserted at any time (as if
written by a register request). With ``TRAFFIC = 1`` the host sends register
requests and core reset requests, while strobes, link loss and relock go on
without observations or batches. A register request queued behind a batch in
the RX FIFO is therefore not checked.

.. table:: Checks of the link model

   ==============================================  ===========================
   Check                                           Kind
   ==============================================  ===========================
   every slot holds observations of one track      invariant and append assert
   a copied track holds only the listed track      assert at the copy
   copied observations are in frame order          assert at the copy
   every stored observation is of a live frame     invariant
   updates resume within two frames of relock      assert at the strobe
   a register request is never executed twice      assert in control
   the reset response is never flushed             assert at the reset
   no deadlock                                     rumur, stuttering
   ==============================================  ===========================

For the relock check the model watches the first whole frame F after a relock.
If the host's batch of F reaches the RX FIFO before the next strobe, and no
frame is dropped and no reset happens meanwhile, the update of F must be
applied by the strobe of F + 2. The ownership check uses a checker-only count
of the tracks that the host has started in a slot since each observation. A
copied track may lack observations that the link dropped. The model does not
check that every observation that was stored reaches the buffer.

Not modelled: log dump control, hram and tx reset requests, pose traffic, the
frame announcement (the host learns the new frame id at the strobe), the
contents of observations and the filter itself.

Track store pipeline
--------------------

``murphi/track_pipeline.m`` is cycle accurate. Every firing of its one rule is
a clock cycle, in which the host offers at most one message and the builder may
free one full buffer. The model holds these tables:

.. table:: Tables of the pipeline model

   ===============  ========================  =================================
   Table            Ports                     Content
   ===============  ========================  =================================
   slot table       1 read, 1 write           generation and count of each slot
   observations     1 read, 1 write           two words a slot
   pending bits     flip-flops                slot listed in an accepted batch
                                              and not yet copied
   buffer table     flip-flops                free, filling or full, count
   buffer memory    1 write                   one track a buffer
   ===============  ========================  =================================

An observation is appended in three stages. Stage R reads the slot table, and
a read sees only writes of earlier cycles. Stage D holds the read state. Stage
W writes the observation word and the new slot state. A new generation clears
the slot, so the word goes to index 0. A batch is accepted when the copy
engine is idle and a buffer is free, otherwise the message stream stops. At
acceptance it claims a buffer and sets the pending bit of every listed slot.
The copy then takes the entries one by one. It reads the slot table, drops an
entry whose generation does not match, copies one word a cycle, and finally
clears the slot (for a copied or cut entry) and its pending bit. The last
entry marks the buffer full.

The stalls in the model are the two the specification states (a batch waits
for a free buffer, and an observation of a listed slot is stored after the
copy of that slot, which is the pending stall) and the three of decisions 5 to
7. There is no bypass.

The checks are: every slot holds words of one track in sequence order
(invariants), the copied track has exactly the observations sent for it before
the batch, in order (asserts at the copy), the slot table is written at most
once a cycle, and no deadlock (rumur, stuttering). The link is lossless here,
so the data check is exact.

Not modelled: the walk of decision 3, message bytes (an observation is one
cycle and a batch is accepted in one cycle), the builder's reads of the buffer
memory, and the memory read latency of the copy, which only lengthens the
copy.

Counterexamples
---------------

Each counterexample below was found with the rule that fixes it left out. The
traces are shortened to the steps that matter. Frames are f, f + 1 and so on.

**1. Generation wrap.** With as many generation values as clones kept
(1 bit against 2 frames, as 4 bits against 16):

1. Frame f: slot 0 track of generation 1 is observed and stored.
2. Frame f + 1: the host abandons it and starts generation 0 in slot 0. Its
   only observation is dropped by a CRC error. The batch lists (0, gen 0) and
   the entry is dropped because the slot holds generation 1. The update of
   f + 1 has not been applied yet, so frame f is still live.
3. Frame f + 2: the host starts generation 1 in slot 0. The observation
   matches the stored generation and is appended to the track of step 1.

**2. Two tracks started in one frame.** In frame f the host observes slot 1
with generation 1, then abandons and restarts slot 1 with generations 2, 3
and 0, whose observations are all dropped, and then with generation 1 again in
the same frame. Its observation is appended to the first track.

**3. Stale observations.** Slot 0 is observed in frames f and f + 1 and
finished, and the host sends the batch late. By the time the batch is taken,
the frames of both observations have left the window, and the copy carries
them into the buffer. Their frame ids no longer name a clone, and after 256
frames they name a new one.

**4. Batch taken after its strobe.** After a relock frame F starts, the host
sends the batch of F and it enters the RX FIFO. The strobe of F + 1 comes
before the core has taken it. If the batch is judged when the core takes it,
it is dropped as late, and no update is applied by the strobe of F + 2.

**5. Reset response flushed.** The host requests a core reset. Control queues
the response in the core to tx FIFO and asserts the reset. The lone core reset
flushes the tx side of that FIFO, and the response is lost. A repeat of the
request would be answered from the kept tag, but only after the host's time-out.

**6. Back-to-back appends.** Slot 0 gets a new track's first observation
(sequence 0) in cycle 1 and its second (sequence 1) in cycle 2. In cycle 2
stage R reads count 0, because the first write happens in cycle 3. Both
observations are written at index 0 and the first is lost.

**7. Copy before an earlier append.** Slot 0's second observation enters R in
cycle 2 and the batch listing slot 0 is accepted in cycle 3. The copy reads
the slot table in cycle 4, while the observation is in W, and copies a track
of length 1 instead of 2.

**8. Slot table write port.** The copy of slot 1 reaches its final cycle in the
same cycle in which W writes an observation of slot 0. Both need the slot
table's one write port.

**9. Append during a copy** (a stated rule, shown by leaving out the pending
stall). Slot 0 is listed in a batch and its copy starts. The host's next
track in slot 0 sends two observations. The first is written while the copy
runs and is then erased by the copy's clear of slot 0. The second was read
before the clear and lands at index 1 of an empty slot.

Decisions for the specification
-------------------------------

The models needed these rules, which the specification and the interface
specification do not yet state.

1. The slot generation has 5 bits. A stale observation of a slot survives
   while its frame is live, and up to 17 frames are live (16 clones and the
   frame being started), so the generation must take more than 16 values. The
   observation and batch entry carry it in the low 5 bits of their
   generation byte.
2. The host starts at most one new track in a slot in one frame. The first
   observation of a track is of a later frame than the last observation of
   the slot's previous track.
3. When a frame's clone is freed (by its update or by closing the frame
   without one), every slot whose first stored observation is of that frame
   is cleared. The track store walks its slot table to do so.
4. A batch that has entered the RX message FIFO before the strobe that ends
   its frame is accepted, and is dropped as missed only if it is still waiting
   at the following strobe.
5. Control asserts a core reset only after the TX unit has taken the reset
   response out of the core to tx FIFO.
6. Stage R of the append waits while an observation of the same slot is in
   stage D or W (two cycles at most).
7. The copy reads a slot only when no observation of that slot is in stage D
   or W. It clears the slot in a cycle in which stage W writes nothing,
   because the slot table has one write port.
8. The pending bit of a slot is set when its batch is accepted and cleared in
   the cycle of the copy's slot clear. Stage R waits while the bit is set.
9. A batch entry for an empty slot is dropped and counted like one with the
   wrong generation.
10. A batch is accepted when the copy of the previous batch has finished and
    a buffer is free. Until then the message stream behind it waits.

Decisions 6 and 7 share one comparator, and a stall of two cycles costs
nothing at the observation rate (one observation takes 21 link cycles).

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench. The expected
outcome is the one the decision gives.

.. table:: Testbench cases from the models

   ===========================  ==============================================
   Case                         Stimulus and expected outcome
   ===========================  ==============================================
   link_generation_wrap         slot 17 observed in frame k, then one new
                                track in slot 17 in each of frames k + 1 to
                                k + 16, with every observation corrupted but
                                the last, while the update of k + 15 is held
                                back. With 4 bits the last generation equals
                                the first. The batch holds only the last
                                track.
   link_one_track_per_frame     host model starts two tracks in one slot in
                                one frame. The testbench's host checker flags
                                the stimulus.
   link_stale_slot              slot 5 observed in frames k and k + 1, no
                                batch for 17 frames, then a batch listing it.
                                The entry is dropped (empty slot) and counted.
   link_batch_at_strobe         batch whose last byte arrives a few cycles
                                before the next strobe, so that it is still in
                                the RX FIFO at the strobe. The update is
                                applied and counted late.
   link_reset_response          core reset request while the TX unit sends a
                                510-byte log frame, so that the response waits
                                in the core to tx FIFO. The response arrives,
                                then the reset takes effect.
   store_append_back_to_back    two observations of one slot in consecutive
                                cycles, then a batch. Both are copied in order.
   store_copy_after_append      observation of slot 3 immediately followed by
                                a batch listing slot 3. The copy holds it.
   store_clear_port             batch copy finishing while observations of
                                other slots arrive every cycle. Every slot
                                table entry is as the model gives.
   store_append_during_copy     batch listing slot 9 followed at once by two
                                observations of slot 9 with a new generation.
                                The copy holds the old track and slot 9 the
                                two new observations.
   ===========================  ==============================================

Runs
----

Run on a shared 15-core machine with other jobs running, so the times vary.
The state counts do not.

.. table:: Model runs

   =====================  ===========  ============  ========  ======
   Run                    States       Rules fired   Time      Result
   =====================  ===========  ============  ========  ======
   link_rules_tracks      15,397,216   91,028,800    39-107 s  pass
   link_rules_registers   16,291       84,394        1 s       pass
   track_pipeline         840,080      4,346,096     11-15 s   pass
   =====================  ===========  ============  ========  ======

Before the checker's track number was replaced by a relative count, and
before the model was split by ``TRAFFIC``, the link model ran past five minutes (over
100 M states and not finished, and 61.6 M states in 288 s with the register
traffic left out). Liveness checks (updates keep coming, every request is
answered) were tried as well, but rumur's liveness pass on 57 M states would
have taken about 15 minutes, so the link model relies on its relock assert
and on deadlock detection. The pipeline model has no liveness property either.

Broken rules
------------

Each model was shown to fail on a copy with one rule broken. The copies are
made by the edit named below and are not kept.

.. table:: Broken copies

   ======================================  ==================================  ===========
   Edit                                    Failing check                       States
   ======================================  ==================================  ===========
   ``GENS: 2`` in link_rules.m             slot holds two features (1)         377,870
   host may restart a slot in one frame    slot holds two features (2)         952,971
   no slot clear in ``close_frame``        copied observations out of order    926,240
                                           (3, two observations aged out)
   strobe drops a batch held in the FIFO   updates did not resume (4)          12,739
   reset without waiting for the FIFO      reset response flushed (5)          90
   control forgets the last tag            request executed twice              419
   R ignores stages D and W                stored observations in order (6)    123
   copy ignores stages D and W             copied track has the wrong          5,957
                                           length (7)
   copy clear ignores stage W              slot table written twice (8)        1,549
   R ignores the pending bit               undefined word read in a slot       4,708
                                           that claims it (9)
   ======================================  ==================================  ===========

``run.sh`` itself was checked the same way. It fails when rumur is not on the
path, when a model does not build, on a model error, on a time-out (run with a
5 s limit) and on a changed state count.
