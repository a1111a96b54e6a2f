Track store out of context, early compares and late pending updates
===================================================================

Purpose
-------

Bring the track store back above its 120 MHz out-of-context target on grade 8
with the committed synthesis recipe (no wide LUTs, sync resets folded), on
seeds 1 to 3, without moving any port by a cycle.

Commit
------

On top of 4ad9d48 with the changes described, in ``rtl/track/track_store.v``
and ``rtl/track/track_counter.v``. Yosys 0.69, nextpnr-ecp5 0.11.1. The
before runs are 4ad9d48 itself, run again in their own folders. Commands::

    make ooc UNIT=track_store PNR_SEED=1 BUILD=<folder>/s1
    make ooc UNIT=track_store PNR_SEED=2 BUILD=<folder>/s2
    make ooc UNIT=track_store PNR_SEED=3 BUILD=<folder>/s3

``track_store.txt`` is the seed 1 summary.

Result
------

From the three summaries, seed 1, 2 and 3 in turn::

    clk                        120.00   120.00    133.83  PASS
      posedge clk -> posedge clk: 7.47  buffer_one.0.0 -> held_one_TRELLIS_FF_Q_21
    clk                        120.00   120.00    131.42  PASS
      posedge clk -> posedge clk: 7.61  obs_memory.0.13 -> copy_word_TRELLIS_FF_Q_59
    clk                        120.00   120.00    137.49  PASS
      posedge clk -> posedge clk: 7.27  table_b.0.0 -> same_generation_b_TRELLIS_FF_Q

No run has a hold violation.

Cause and fix
-------------

4ad9d48 gave the figures of ``runs/ooc-grade8-4`` again (116.69, 122.28 and
119.57 MHz). Seeds 1 and 2 ran from the reset walk flags through the batch
entry handshake (``ports_open``, ``entry_take``, ``enqueue``) and the set
decode into a pending bit, ten LUTs with 6.38 ns of routing on seed 1.
Seed 3 ran from ``r_slot`` through stage R's busy compare, ``stream_open``,
the header acceptance and the buffer select into ``tracks_one``, nine LUTs.
Both are compares or decodes in front of a handshake or a 256-way register
input::

    before, seed 1:
      clk-to-q  0.40  0.40 Source walk_active_TRELLIS_FF_Q.Q
         logic  0.18  3.58 Source enqueue_LUT4_Z.F        (fifth LUT)
       routing  1.07  4.65 Net enqueue (61,71) -> (61,59)
         setup  0.00  8.57 Source pending_TRELLIS_FF_Q_24.DI

The fix makes each such compare a cycle early, against the value the
registers will hold after the edge, and keeps the result in a one-bit
register (stage R's and the copy's busy compares, the walk's clash compares).
The pending bits take their set and clear one cycle late, and every lookup
applies the late set and clear by comparison. Stage R's pending register
updates itself while its slot is held instead of looking the slot up. A
header waits for ``filling`` alone, which is the old test because no entry
is queued and the copy is idle whenever no batch fills.

Cutting these brought further paths forward, each read from the worst path of
a run and fixed the same way. A first netlist, placed by hand with the same
options, reached 115.62 and 122.00 MHz on seeds 1 and 2, limited by the entry
queue's block output (4.26 ns clock to output) into the new busy compare. The
copy now takes the head from a register behind the block, which holds because
the copy pops at most once in three cycles. With this and a change to the
event counters (each forms its next backlog with and without an event from its
own registers, and the late event only selects), ``make ooc`` gave 128.88,
130.38 and 128.47 MHz, limited by port B's block output through the walk's hit
compare (seeds 1 and 2) and by the queue's empty compare through the read
pointer into the bypass flag (seed 3). The hit compare was split into parts
registered with the word, and the empty flag became a register stepped by the
enqueue and the pop, which gave 132.61, 132.26 and 133.44 MHz. To see whether
the counter change was needed, it was taken out again, and seeds 1 to 3 gave
125.22, 135.34 and 123.46 MHz, limited by port B's word through the copy's
generation test into the dropped-entry counter (seed 1, ten LUTs) and by the
new observation's pending lookup into ``r_pending`` (seeds 2 and 3). The
counter change was therefore kept, the generation test is now registered with
the word like the hit test, and the pending lookup selects between the two
values of ``r_pending`` formed without it. The unit document describes each
register, in its section on early compares and late updates.

Before and after
----------------

Compared with 4ad9d48 run again here, which matches ``runs/ooc-grade8-4``.

==================  ======================  ======================
Figure              Before                  After
==================  ======================  ======================
Seeds 1, 2, 3 MHz   116.69, 122.28, 119.57  133.83, 131.42, 137.49
TRELLIS_COMB        3,058                   2,905
LUT4                3,016                   2,863
TRELLIS_FF          1,451                   1,490
DP16KD              29                      29
==================  ======================  ======================

The logic shrinks mainly because stage R's held slot is no longer looked up in
the pending bits. The flip-flops grow by 39 (2.7 %). Every seed is now limited
by a block output and two to four LUTs behind it.

Checks
------

``make tb-track`` passes its 72 cases (24 each with Icarus at 256 and 280
slots and with Verilator at 256). ``make tb-core`` passes its 5 core cases and
7 reset cases, and ``make tb-core-cases`` its 6 cases. Both were also run on
4ad9d48, and the ``outputs.txt``, ``check.log`` and ``sim.log`` of the core
run and of the cases run are identical to those of 4ad9d48 but for the
simulator's wall time. The cases run prints the cycles in which a burst of
observations and batch entries is taken, and these did not move. ``make lint``
gives no warning on any of its 21 tops, and a Verilator lint of the track
store alone with ``SLOTS`` at 280 is clean as well.

Because the change is meant to leave every port in the same cycle, the new RTL
was also run in lockstep with the RTL of 4ad9d48, both driven by the same
random traffic (observations and batch entries crowded onto a few slots,
malformed fields, repeats, cuts, moving live ranges, walks, releases, reads
and resets) and compared on every output in every cycle. This testbench is
kept outside the repository. At 256 slots (seeds 1, 3 and 21) and at 280 slots
(seeds 7 and 22), 400,000 cycles each and a million for seeds 21 and 22, no
cycle differed. Seed 21 took 490,306 observations and 112,247 batch entries,
with 38,911 repeats, 44,933 busy cycles of stage R, 1,972 of the copy and
4,674 walk clears. Sixteen copies of the new RTL, each with one of the changes
broken, were run the same way for 200,000 cycles. Fourteen failed within
45,000 cycles: the late set missing from the repeat lookup, the late set or
the late clear missing from the new observation's lookup, the set and clear
order swapped, the held pending bit ignoring this cycle's clear, the copy's W
compare ignoring the pop, stage R's W compare ignoring the take, the copy's
generation test left out, the walk's clash compare ignoring the stream, port
B's tests ignoring the write register, the queue head without its bypass, the
empty flag without the one-entry case, a header accepted while filling, and a
counter that counts an event twice when it meets a step. Two agreed on every
cycle, because what they break cannot reach a port: stage R's D compare when
no observation is taken (stage D is then empty or stage R is), and the queue
bypass without the pop (the copy cannot pop again before the block output
holds the entry).

Not checked
-----------

The 280-slot store and grade 7 were not synthesized. The whole design was not
synthesized or placed with this change, and ``tb-core-full`` and the Murphi
model were not run, because the pipeline that the model describes did not
change. The netlist was not simulated. Only the worst path of each seed was
read, so the slack of the new observation's pending lookup, which limited
seeds of the intermediate netlists, is not known for the final runs. Its
select comes from the ``obs_slot`` port, which out of context is not timed, so
in the core the path is longer by the dispatcher's output register and its
routing. The lockstep testbench and its broken copies are not in the
repository.
