Covariance unit with the iterative reciprocal, grade 8
======================================================

Purpose
-------

Replace the covariance unit's pipelined reciprocal (``fp36_recip``, about
960 LUT4 and 2,272 flip-flops) by ``fp36_recip_iter`` without changing a
result word, measure what it costs in update cycles, and work on the
sequencer paths that keep the unit below 120 MHz out of context.

Commit
------

On top of 4ad9d48 with the changes described, in ``rtl/cov/cov_unit.v`` only.
"Before" is the unit of 4ad9d48, whose RTL is that of 2c2e4fe, with the
figures of ``runs/cov-area-2`` (not rerun). Commands, each seed in its own
build folder::

    make tb-cov BUILD=...
    make tb-core BUILD=...
    make tb-core-cases BUILD=...
    make tb-top BUILD=...
    make lint BUILD=...
    make ooc UNIT=cov_unit BUILD=.../sN PNR_SEED=N      (N = 1, 2, 3)

Changes
-------

* The iterative reciprocal takes a new operand only while its ``idle``
  output is high, 15 cycles after its last start, and gives the same
  result and sat flag after ``FP36_RECIP_LAT`` cycles. The scan used to
  start one reciprocal a cycle while it read the diagonal. It now lists K
  and reads the residual column as before, and then reads the d_k of K a
  second time, one word every 15 cycles, and starts a reciprocal on each.
* The results come back in the order of K, so the 7-bit tag that followed
  each operand through a 30-stage delay line is replaced by a counter of
  results (210 flip-flops fewer). The delay line keeps the valid bit.
* A pivot of step 3 reads D_q only while ``idle`` is high. It always is at
  that point, because each pivot waits for its own result.
* The simulation stops on a start while the reciprocal is busy. With the
  issue interval set to 14 instead of 15, ``tb-cov`` stopped with
  ``cov_unit: reciprocal started while busy``.
* Sequencer paths: the operand and write fields of the issue word are
  loaded in every cycle (only a valid lane or a set write mask reads them),
  which removes the enable net over 66 registers that ended the worst
  routed path on seeds 1 and 3 of the earlier form below. The partner
  addresses ``head_z`` of the marginalization carry ``(* mem2reg *)``. As a
  memory, Yosys registered their write address from the next value of
  ``group``, a path of ten LUT levels, which was the worst path of seed 2
  with the reciprocal alone. Neither change moves a cycle.

Result
------

Cycles of one pass, counted from the cycle the command is taken to done, in
a full-load simulation outside the repository (a copy of the ``tb-cov``
testbench with a cycle counter, Verilator, vectors from the bit-exact model:
16 live slots, an update with all 96 pivots informed from a 120-row factor,
the correction port always ready). Every correction and bank word matched
the model before and after (118,253 checks).

=========================  ==========  ==========  ==========
Pass                       Before      After       Change
=========================  ==========  ==========  ==========
update, 6 lanes            434,436     435,865     +1,429
update, 8 lanes            357,362     358,791     +1,429
scan phase alone           231         1,628       +1,397
sync and augment, 6 lanes  14,795      14,795      0
marginalize, 6 lanes       7,925       7,925       0
=========================  ==========  ==========  ==========

The other 32 cycles are the wait after the scan, which now covers the last
reciprocal. Every other phase took the same cycles as before. The unit's
document gives its cycle figures in its own count, 33 cycles above this
harness for the update, and they were raised by the same 1,429.

Out of context, 6 lanes (the packer's counts, ``make ooc``):

======================  ============  ======  ======  ===  ====  ==============================
Netlist                 TRELLIS_COMB  LUT4    FF      EBR  MULT  Seeds 1, 2, 3 (MHz)
======================  ============  ======  ======  ===  ====  ==============================
before (cov-area-2)     15,887        15,233  15,194  69   24    116.62, 105.33, 105.46
reciprocal alone        15,040        14,478  12,894  69   24    100.58, 111.23, 117.10
reciprocal and paths    15,079        14,521  12,865  69   24    108.25, 113.38, 110.86
======================  ============  ======  ======  ===  ====  ==============================

An earlier form of the change, with a separate wait step at the end of the
scan, reached 108.92 and 97.82 MHz on seeds 1 and 3 (seed 2 was stopped in
the router after 27 minutes). The seeds of one netlist spread by up to
17 MHz, while the means of the three rows are 109.1, 109.6 and 110.8 MHz,
so no row is faster than another by this measure. No seed meets 120 MHz.
The reciprocal saves 847 logic cells, 755 LUT4 and 2,300 flip-flops, and
the two path changes cost 39 logic cells back.

Worst paths, from each seed's summary::

    reciprocal alone, seed 1: 9.94 ns  phase -> phase (through cmd_ready and cmd_valid)
    reciprocal alone, seed 2: 8.99 ns  group -> group copy of the head_z write address
    reciprocal alone, seed 3: 8.54 ns  group -> zcount
    earlier form, seed 1:     9.18 ns  phase -> issue_y (enable)
    earlier form, seed 3:    10.22 ns  phase -> issue_rsplit (enable)
    reciprocal and paths, seed 1: 9.24 ns  group -> issue_wmask (lane mask carry chain)
    reciprocal and paths, seed 2: 8.82 ns  phase -> copy_bank_addr
    reciprocal and paths, seed 3: 9.02 ns  u -> copy_bank_data

Every one of them is in the sequencer, with 2 to 3 ns of logic and 6 to
8 ns of routing. The path of seed 1 with the reciprocal alone runs through
the LUTs beside the command ports, which are placed far from the sequencer
out of context.

Sequencer depth
---------------

To see whether more local fixes could reach 120 MHz, the LUT levels between
registers were counted on the synthesized netlists (``unit.json``) with a
script outside the repository, which charges a LUT level 0.85 ns and a
register 0.4 ns. In the final netlist 29 register groups of the sequencer
sit nine LUT levels behind another register (from ``phase``, ``group``,
``pivots``, ``sweep``, ``slot``, ``u``, ``v`` and ``wait_count``, among
others, into the issue fields, ``phase``, ``step``, ``group``, ``u``, ``v``,
``zcount``, ``wait_count``, the bank and copy addresses and the serial read
port). The same count gives 22 for 4ad9d48 and 39 for the earlier form of
the change, so it moves as much with small changes of the RTL as with the
trials below. Two netlists of the earlier form were built
only to count levels and were never simulated. With every loop-end compare
(of ``slot``, ``sweep``, ``group`` and ``wait_count``) replaced by a free
register, 34 groups were nine levels deep, and with the phase as a one-hot
code as well, 23. In every netlist the deepest sequencer paths are nine or
ten levels. The depth is spread over the whole phase case rather than a few
compares, so each fix so far has moved the worst path to another register
at the same depth, as in ``runs/ooc-grade8-3``. A sequencer that decodes
each step a cycle ahead is the likely way to 120 MHz and was not attempted.

Tests
-----

On the final RTL: ``tb-cov`` 105,926 passed, 0 failed, ``tb-core`` 5 and 7
cases passed, ``tb-core-cases`` 6 passed, ``tb-top`` 66 passed, lint clean.
The full-load run above matched the model at 6 and at 8 lanes. A comment in
``cov_unit.v`` was reworded after these runs.

Not checked
-----------

``tb-core-full``, the whole-design synthesis and packing, and any formal
equivalence. Exactness rests on the bit-exact testbenches and the full-load
run. The pivot's wait for ``idle`` never stalled in the full-load run (step 3
took the same cycles as before) and is covered only by the argument above.
Seeds beyond 3 were not routed, and the seed spread was not separated from
the effect of the changes. The README's status, out-of-context and
full-load figures for the unit still give the numbers before this change.

Seed 1 summary (reciprocal and paths)
-------------------------------------

::

    Out-of-context unit cov_unit

    Resource          Used  Available
    LUT4             14521      83640
    TRELLIS_COMB     15079      83640
    TRELLIS_FF       12865      83640
    DP16KD              69        208
    MULT18X18D          24        156
    EHXPLLL              0          4

    Clock                      Target  Constr.  Achieved  Verdict
    clk                        120.00   120.00    108.25  FAIL
    Hold violations: 0

    Cross-domain paths, worst routed delay of each clock pair (ns)

    Worst paths (ns)
      posedge clk -> posedge clk: 9.24  group_TRELLIS_FF_Q_5 -> issue_wmask_TRELLIS_FF_Q

    Result: FAIL
      nextpnr exited with status 1
      clock clk: nextpnr reports FAIL at 120.00 MHz
      clock clk: 108.25 MHz achieved, target 120.00 MHz
    0 passed, 1 failed
