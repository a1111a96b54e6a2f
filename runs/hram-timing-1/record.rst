HyperRAM unit out of context, buffer-full flag and clock decodes registered
===========================================================================

Purpose
-------

Bring the HyperRAM unit (``hram_unit``) back above its 133 MHz out-of-context
target on grade 8 with the synthesis recipe of ``runs/ooc-grade8-4`` (no wide
LUTs, sync resets folded), by pipelining its long paths rather than waiving
them, and keep every cycle at the unit's ports as it was.

Commit
------

On top of 4ad9d48 with the changes described, uncommitted. Yosys 0.69,
nextpnr-ecp5 0.11.1. The "before" runs are of 4ad9d48 itself. Commands, each
in its own build folder under ``$B``::

    make ooc UNIT=hram PNR_SEED=1 BUILD=$B/s1
    make ooc UNIT=hram PNR_SEED=2 BUILD=$B/s2
    make ooc UNIT=hram PNR_SEED=3 BUILD=$B/s3
    make tb-hram BUILD=$B/tb
    make lint BUILD=$B/lint
    make tb-top BUILD=$B/tbtop

``hram.txt`` is the seed 1 summary.

Cause
-----

On seeds 1 and 2 the worst path ran from the log writer's head pointer
through the 11-bit subtraction of the buffer space test (``head - tail !=
1024``), two LUTs of compare, the staging write and pop decision, and the
head's next-value multiplexer back into the head pointer: one carry chain of
seven cells and seven LUTs, two thirds of it routing::

    before, seed 1:
      clk-to-q  0.40  0.40 Source writer.head_TRELLIS_FF_Q.Q
         logic  0.35  1.66 Source ..._CCU2C_S1$CCU2_COMB1.FCO   (log_writer.v:61, space)
         logic  0.29  2.12 Source ..._CCU2C_COUT$CCU2_COMB1.F
         logic  0.18  3.57 Source log_enable_LUT4_A_Z_LUT4_Z_1.F
         logic  0.18  5.72 Source writer.head_TRELLIS_FF_Q_6_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
         setup  0.00  7.65 Source writer.head_TRELLIS_FF_Q.DI
    2.47 ns logic, 5.18 ns routing

Seed 3 took the same path in 7.07 ns. With only that loop cut, the
controller's transaction sequencer came next on all three seeds (7.07, 6.93
and 6.76 ns), from ``clock_number`` through its ``+ 1`` adder and the
compares against the command, latency and fetch clocks into ``dq_drive``,
``rwds_drive`` and ``fetch``. A count of LUT levels on the synthesized
netlist put the dump reader's sender next, from the buffer half's byte count
through the ``- 1`` of its last word index into ``send_word`` and
``send_state``.

Fix
---

Every decision keeps its cycle, and its inputs come from registers instead of
arithmetic on the same cycle's pointers:

* Writer: a ``full`` flag replaces the space subtraction. Its next value is
  chosen with the same priority as the head's move (reset, back to the last
  commit, advance, hold) from compares on the present pointers (``commit -
  tail == 1024``, ``head - tail == 1023``, the flag itself), each cleared when
  the tail steps. ``final_due`` holds ``remaining == 1``, and the head's
  rewind is one term shared with the flag. The fill test is written as
  ``count > ~head[9:0]``.
* Controller: the decodes of the clock being set up (last clock, second and
  third command clocks, data, RWDS lead, capture and fetch windows) are
  registered one clock ahead, loaded in ``S_LEAD`` and on every clock of
  ``S_CLOCK`` from ``clock_number + 2``.
* Dump reader: the last word index of each buffer half is stored next to its
  byte count.

The changes add 23 flip-flops and 73 logic cells.

Result
------

======  ============  =====  ===  ===  ======  ======  ======  ===========================
RTL     TRELLIS_COMB  LUT4   FF   EBR  Seed 1  Seed 2  Seed 3  Worst path (seed 1)
======  ============  =====  ===  ===  ======  ======  ======  ===========================
before  1,798         1,668  873  3    130.65  131.03  141.52  head to head, 7.65 ns
writer  1,827         1,693  875  3    141.40  144.28  147.89  clock_number to dq_drive,
only                                                           7.07 ns
after   1,871         1,737  896  3    154.54  159.77  151.68  head to head, 6.47 ns
======  ============  =====  ===  ===  ======  ======  ======  ===========================

Achieved MHz against 133, no hold violation on any run. The "writer only" row
had the ``full`` and ``final_due`` change alone. The worst paths after the
change are the block fill compare into the head pointer (seed 1 6.47 ns,
seed 3 6.59 ns), a five-cell carry chain and five LUTs, and the burst length
into ``offer_words`` (seed 2, 6.26 ns)::

    after, seed 1:
      clk-to-q  0.40  0.40 Source writer.head_TRELLIS_FF_Q_4.Q
         logic  0.35  2.44 Source writer.stage_write...FCO   (log_writer.v:65, needs_fill)
         logic  0.33  2.94 Source $nextpnr_CCU2C_13$CCU2_COMB0.F
         logic  0.18  5.86 Source writer.head_TRELLIS_FF_Q_DI...F
         setup  0.00  6.47 Source writer.head_TRELLIS_FF_Q.DI

No cycle moves at the unit's ports, so the latencies, burst times and
bandwidth figures of the HyperRAM unit's document still hold. ``make tb-hram``
passes (1,200 checks), and its six logs are byte-identical to those of
4ad9d48, including the calibration times, record and message counts and
device transaction counts. ``make lint`` is clean on every top.
``make tb-top`` passes 66 of 66, among them ``hyperram_device_rules``,
``lone_reset_hram`` and ``log_records`` (4 complete dumps).

The old and new RTL were also run side by side on random stimulus in a
comparison testbench that is not part of the tree, with every output compared
each cycle: the writer alone (three seeds of 400,000 cycles, 139,000 to 243,000
cycles with the buffer full, block fills, drops, flushes and resets), the
controller alone (600,000 cycles with and without calibration, latencies 3,
6 and 7) and the whole unit (two seeds of 1,000,000 cycles, about 50 dumps
each). None differed. Planted faults in each of the three changes (the full
flag's advance term without the tail step, the fetch window one clock long,
the last word index one high) were each reported as thousands of mismatches.

Not checked
-----------

Seeds beyond 3, and the whole design placed with the change. The unit paths
through ``rec_ready``, ``cmd_*`` and the FIFOs at the top level are not timed
out of context. The comparison runs are random, not a proof of equivalence,
and ``tb-top-long`` was not run. nextpnr reports only the worst path of each
run, so the slack of the other paths was judged from a count of LUT levels
on the netlist, not from timing.
