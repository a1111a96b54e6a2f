QR array timing at 10 lanes
===========================

Purpose
-------

Bring the 10-lane QR array to its 120 MHz out-of-context target with the
current synthesis recipe (no wide LUTs, sync resets folded), at a cost of a
few hundred logic cells at most, because the whole design is already too
large to route. The ports, their latencies and the arithmetic stay as they
were.

Commit
------

On top of 4ad9d48 with the changes described, in ``rtl/qr/qr_array.v``,
``rtl/qr/qr_vector.v``, ``rtl/qr/qr_lane.v`` and the unit document. Yosys
0.69, nextpnr-ecp5 0.11.1, Verilator 5.046. Commands, each with its own
scratch build folder ``$B``::

    make ooc UNIT=qr_array BUILD=$B PNR_SEED=1      # and PNR_SEED=2, 3
    make tb-qr BUILD=$B
    LANES=12 OUT=$B/lanes12 tb/qr_array/run.sh
    make tb-core BUILD=$B
    make tb-core-cases BUILD=$B
    make lint BUILD=$B
    make tb-core-full BUILD=$B

The before runs and v1 were plain ``make ooc`` runs. From v3 on, ``make
ooc`` called nextpnr-ecp5 through a wrapper that only appends
``--detailed-timing-report``, so that the JSON report holds the arrival time
of every endpoint. Seed 1 of the unchanged RTL was repeated by hand with the
flow's options and that flag, and gave the same 105.04 MHz, so the flag does
not move placement or routing. The endpoint lists below were sorted from
those reports with::

    python3 -c 'import json, sys
    r = json.load(open(sys.argv[1]))
    e = [(max(p["delay"]), p["cell"], p["port"]) for n in r["detailed_net_timings"] for p in n["endpoints"]]
    for d, c, p in sorted(e, reverse=True)[:300]: print(f"{d:6.2f} {c}.{p}")' $B/ooc/qr_array/report.json

and reduced by hand to one line per register group.

Result
------

Seed 1 of the change, ``summary.txt`` as printed::

    Out-of-context unit qr_array

    Resource          Used  Available
    LUT4             23777      83640
    TRELLIS_COMB     24775      83640
    TRELLIS_FF       26132      83640
    DP16KD              40        208
    MULT18X18D          48        156
    EHXPLLL              0          4

    Clock                      Target  Constr.  Achieved  Verdict
    clk                        120.00   120.00    123.44  PASS
    Hold violations: 0

    Cross-domain paths, worst routed delay of each clock pair (ns)

    Worst paths (ns)
      posedge clk -> posedge clk: 8.10  lane[4].pair.factor_mem.0.0 -> factor_data_TRELLIS_FF_Q_23

    Result: PASS
    1 passed, 0 failed

Seeds 2 and 3::

    clk                        120.00   120.00    122.17  PASS
    Result: PASS

    clk                        120.00   120.00    118.55  FAIL
    Result: FAIL
      nextpnr exited with status 1
      clock clk: nextpnr reports FAIL at 120.00 MHz
      clock clk: 118.55 MHz achieved, target 120.00 MHz

Testbenches and lint, on the RTL that was placed:

* ``make tb-qr``: 74,512 passed, 0 failed.
* ``LANES=12 tb/qr_array/run.sh``: 74,512 passed, 0 failed.
* ``make tb-core``: 5 passed and 7 passed (core and core reset).
* ``make tb-core-cases``: 6 passed, 0 failed.
* ``make lint``: no warning.
* ``make tb-core-full``: 13 passed, 0 failed.
* With the first-group lane mask forced to all ones, ``tb-qr`` failed 3,305
  checks (71,207 passed), so the testbench sees the stage 2 mask.

Cause and fix
-------------

The unchanged RTL reached 105.04, 99.67 and 108.01 MHz on seeds 1 to 3
(24,651 logic cells, fewer than in ``runs/ooc-grade8-4`` because of the
smaller adder). Seeds 1 and 3 were limited by the vectoring search, seed 2
by the frame clear::

    seed 1  9.52 ns  started -> oldest-slot carry chain -> slot encoder -> vcand_slot
                     3.80 ns logic, 5.72 ns routing
    seed 2 10.03 ns  clearing -> clear compare -> pivot_written write enable
                     1.74 ns logic, 8.29 ns routing

The ten worst endpoints of seed 1:

=======  ========  ===================================================
ns       MHz       Endpoint
=======  ========  ===================================================
9.52     105.04    vcand_slot (vectoring search and encoder)
8.84     113.13    cur_first_mask (next pivot, group and lane decode)
8.29     120.63    factor_data (factor read port)
8.12     123.15    rmul_a.y of lane 6 (rounding in fp36_rmul)
8.12     123.21    vector.mul_b.s1_exp (phase compare into the operands)
7.86     127.29    r_addr of lane 5 (issue group into the factor address)
7.84     127.55    cur_catch_lane (next pivot, lane decode)
7.84     127.57    vector.coef_c.y (inside fp36_coef)
7.73     129.37    rmul_b.y of lane 2
7.68     130.21    rmul_b.y of lane 3
=======  ========  ===================================================


Most misses were decodes and compares in series with a long route from a
register that feeds many places. Each decode was moved a cycle ahead into a
register, or made shallower.

* Vectoring search. The oldest-slot search is registered one-hot
  (vsearch), and the slot number, pivot and zero flag of the candidate are
  formed from that register a cycle later. The vectoring starts only every
  third cycle, so a start in phase 0 now takes the search of phase 1 instead
  of phase 2. Eligibility only grows between search and start, except by a
  start, and the slot started last is masked out as before.
* Pivot-written bits. Write enable, address and value go through one
  register, so the bit is set two cycles after the take, and the d_k clear
  uses the same registers. The row behind still reads the bit no sooner
  than COOL cycles later.
* First-group lanes. The lane of column k + 1 is decoded from cur_pivot
  into a register at stage 1 and the lanes below it are dropped from the
  enables at stage 2, instead of forming a mask at the take. The capture
  lane number enters its delay line at stage 1. The group and lane of
  column k + 1 are tables indexed by the pivot, which keeps the increment
  out of the decode (8 LUT levels before). A burst's end group is the
  constant last group, so cur_end was removed, and cur_first became a
  one-bit flag.
* Burst length at the take. The identity and form flags of each slot are
  in flip-flops and selected with the rotation candidate, so cur_last no
  longer waits for a read of the coefficient memory (9.67 ns on seed 2, of
  which 8.19 ns routing). A skip no longer writes the coefficient memory.
* Vectoring counts. Both writes of the 32 counts take a value that was
  incremented into a register a cycle earlier (qr_vector's d_count and the
  skip count).
* Others found in the endpoint lists: the vectoring operand selects are
  flip-flops decoded from the phase a cycle ahead, the d_k read address is
  selected by factor_ready alone (the pipeline is idle then), the COOL line
  decodes its slot one-hot in its last stage, and a finished row clears its
  busy bit through the one-hot head.
* Factor addresses. Each lane keeps its own copy of the issue group and
  pivot and of the write-back group and pivot, under a keep attribute, and
  forms both addresses behind them. Without the copies Yosys shared parts of
  the lanes' base tables across lanes, and the address of lane 1 ran
  through LUTs of lane 5 (8.98 ns on seed 2, of which 7.15 ns routing).

A version that also shared one base table and adder between the factor
read port and the issue in each lane (v6) lost 15 MHz, because the read
select then led into the shared adder and Yosys merged that logic across
the lanes again. It was dropped.

=======  ==========================================  ======  ======  ======  =====================================
Run      Content                                     Seed 1  Seed 2  Seed 3  Limiting path
=======  ==========================================  ======  ======  ======  =====================================
before   4ad9d48                                     105.04  99.67   108.01  vectoring search, frame clear
v1       search, first-group mask at stage 1,        125.34                  lane decode of cur_pivot + 1
         pivot-written write registered
v3       lane decode at stage 1, mask at stage 2,    116.96  103.42          factor read port, coefficient
         vectoring operand selects                                           memory into cur_last
v4       flags, counts, d_k read select, COOL        120.32  111.35          issue group into lane addresses
         decode, busy clear
v6       pivot tables, lane copies, shared adder     107.94  101.13          read select into the shared adder
v7       pivot tables, lane copies, two adders       123.44  122.17  118.55  factor read port
=======  ==========================================  ======  ======  ======  =====================================

Achieved MHz against 120. Each run holds the changes of the rows above it
(v3 also the vectoring operand selects, which were not placed alone), except
the shared adder of v6. v7 is the change described here. Seed 3 of v7
misses by 1.45 MHz on the factor read port alone (8.44 ns), and its next
endpoint is at 7.88 ns (126.95 MHz, rmul_b.y of lane 4). The ten worst
endpoints of v7, seed 1 and seed 2:

=======  ========  ===================================================
ns       MHz       Endpoint (seed 1)
=======  ========  ===================================================
8.10     123.44    factor_data (factor read port)
7.79     128.32    rmul_a.y of lane 0
7.64     130.91    rmul_b.y of lane 4
7.62     131.18    vector.mul_b.y
7.59     131.80    factor block address of lane 1
7.53     132.78    slots_full
7.47     133.87    count
7.45     134.14    vector_wait
7.41     134.93    factor block address of lane 9
7.38     135.50    cand
=======  ========  ===================================================

=======  ========  ===================================================
ns       MHz       Endpoint (seed 2)
=======  ========  ===================================================
8.19     122.17    factor_data (factor read port)
8.12     123.17    rmul_b.y of lane 4
7.74     129.13    w_zero
7.71     129.68    rmul_a.y of lane 8
7.64     130.87    factor block address of lane 7
7.54     132.70    at_end (enable)
7.38     135.59    rmul_b.y of lane 1
7.36     135.96    cand
7.34     136.18    x_zero
7.34     136.30    vector.coef_c.y
=======  ========  ===================================================

The factor read port (block output, group OR, final OR, 4.26 ns of it the
block) is fixed by the port's two-cycle latency, and the rounding of the
fp36 rotation multiply is inside the primitive. Both are left.

The vectoring search alone moved the schedule. A row waits one cycle more
per pivot on average before its vectoring starts. Every port and port
latency is unchanged. The core (``msckf_core`` and its frame sequencer) uses
only the array's handshakes, its levels and the two-cycle factor read, so no
consumer had to change. In ``tb-qr`` the 60-row frame took 38,625 cycles
against 38,440 (0.5 % more) and the eight frames 176,430 against 176,190
cycles. At 12 lanes the eight frames took 174,141 against 173,886. The other
changes did not move a single cycle in either testbench.

``make tb-core-full`` (six full-load frames, 13 passed, 0 failed, 11
minutes) gave these QR frame times, against ``runs/full-load-2`` (b393eaf,
which is not the commit of the before runs here):

=====  ==========================  ==========================
Frame  QR frame_start to           Frame event to applied
       factor_ready                update
=====  ==========================  ==========================
15     1,515,066 (1,514,877)       2,824,142 (2,823,953)
16     1,375,837 (1,375,624)       2,685,543 (2,685,330)
17     1,270,311 (1,270,233)       2,580,629 (2,580,551)
18     1,189,698 (1,189,104)       2,500,610 (2,500,016)
19     1,140,670 (1,140,112)       2,459,332 (2,459,332)
20     1,123,254 (1,122,204)       2,435,300 (2,434,250)
=====  ==========================  ==========================

Cycles, ``runs/full-load-2`` in parentheses. At full load the QR frames are
at most 0.1 % longer, and the worst frame still lands 31.38 ms after its
frame event, 1.9 ms inside the 33.3 ms deadline.

Before and after
----------------

Before is the same flow on 4ad9d48 (seeds 1 to 3), not ``runs/ooc-grade8-4``,
whose array predates the smaller adder.

==============  ========  ========
Figure          Before    After
==============  ========  ========
Seed 1 (MHz)    105.04    123.44
Seed 2 (MHz)    99.67     122.17
Seed 3 (MHz)    108.01    118.55
TRELLIS_COMB    24,651    24,775
LUT4            23,653    23,777
TRELLIS_FF      25,927    26,132
DP16KD          40        40
MULT18X18D      48        48
==============  ========  ========

The change costs 124 logic cells and 205 flip-flops. Most of the flip-flops
are the one-hot search and COOL decode (65), the per-slot flags (64) and the
lanes' address copies (40 more than the address registers they replace).

Not checked
-----------

The Icarus runs of the testbenches and any formal equivalence were not run.
The full-load frame table of the unit document (10, 11, 12 and 14 lanes, QR
array alone) was not run again and predates the extra vectoring cycle. The
whole design was not synthesized or placed with the change. The v1, v3, v4
and v6 variants were placed on the seeds shown only.
