QR array timing
===============

Purpose
-------

Raise the QR array's out-of-context frequency toward 120 MHz after
``runs/ooc-grade8-1`` measured 93.91 MHz, without changing its ports, port
latencies or arithmetic.

Commit
------

Working tree on top of the commit that added the column map σ, with the
``rtl/qr/`` changes of the commit that follows this record. The runs used the
options of ``make ooc`` by hand (``--85k --package CABGA381 --speed 8
--out-of-context --freq 120 --placer static --threads 1``).

Result
------

==========  ===============================  ====  =========  =================================================
Run         Content                          Seed  Fmax MHz   Limiting path
==========  ===============================  ====  =========  =================================================
base        as in ooc-grade8-1               1     93.91      shared rmul_b coefficient register to multipliers
v1          per-lane coefficient copies      1     108.98     group lane, row_ready, accept, pending data
v3          plus lane selects, r̄ address     1     99.28      word compare, accept, slot state
v4 (final)  plus loader flags a cycle ahead  1     112.13     vectoring adder into the reciprocal's first stage
v4          same                             2     109.30     factor read: DP16KD output into the lane OR
v4          same                             3     110.71     same factor read path
==========  ===============================  ====  =========  =================================================

The base path::

    clk-to-q 0.40  lane[7].pair.rmul_b.c_sig  (one register shared by all lanes)
    routing  6.11  lane[0].pair.rmul_b.c_sig[7] (24,62) -> (100,10)
    logic    3.07  lane[5] MULT18X18D -> high   total 10.65 ns, 7.19 ns routing

Cause and fix
-------------

Yosys found the twelve lanes' coefficient registers equal and kept one, so
each bit drove 24 multiplier pins across the device, and two second-form
select registers each drove 432 LUTs. Each lane now has its own registered
copy of c_x, s̄ and the selects, fed a stage earlier and kept from merging
with ``(* keep *)`` on the always block (on the register alone it does not
stop the merge). The r̄ write address is formed a stage ahead inside each
lane, and the loader's word-position and ring-full conditions are flags
computed a cycle ahead, so ``row_ready`` starts at flip-flops.

The remaining limits are the factor read port, whose two-cycle latency is
part of the port, and the vectoring adder into the reciprocal, which would
need a register that changes the vectoring latency.

Before and after
----------------

==============  ========  ========
Figure          base      v4
==============  ========  ========
Fmax, seed 1    93.91     112.13
TRELLIS_COMB    46,177    46,458
TRELLIS_FF      27,164    28,230
DP16KD          24        24
MULT18X18D      56        56
==============  ========  ========

``make tb-qr`` passes 74,512 of 74,512 checks on every variant, and a
side-by-side comparison of the old and new array on the same stimulus found
no difference at the ports over four seeds.

Not checked
-----------

The base was placed on seed 1 only. Only the worst path of each run was read.
The side-by-side comparison is not committed.
