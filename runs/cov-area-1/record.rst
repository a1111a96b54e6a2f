Covariance unit area
====================

Purpose
-------

Find where the LUTs of the covariance unit go, cut them without changing a
result word or slowing the update, and give the unit its ``update_dmin``
port.

Commit
------

Working tree on top of da4db66 with ``rtl/cov/*`` and
``tb/cov_unit/tb_cov_unit.v`` of the commit that follows this record. The
columns before and after use the arithmetic primitives (``rtl/arith``) of
a31ff5c, so that they compare the unit alone. The last column uses those of
0442121, which made the adder and the reciprocal smaller during this work.

Commands: ``make ooc UNIT=cov_unit`` on a copy of the tree with the RTL before
and after, seed 1, and ``nextpnr-ecp5`` with the same flags on the same
netlist for seeds 2 and 3. ``make tb-cov`` and the lint rule after every
change. A full-load run (every clone slot live, m = 96, Verilator) before
and after, comparing every correction word and every bank word after each
pass. A copy of the testbench that drives update_dmin with 30,000 and with
−1.0, against vectors from the model with the same threshold (5, 3 and 0
informed pivots in the three updates at 30,000). The contributors were found with ``synth_ecp5 -noflatten -run
begin:map_luts``, counting the gates of each source line and mapping the
gates of each group alone with ``abc -lut 4``.

Result
------

Synthesis (Yosys ``stat`` of the unit) and routed speed (nextpnr) for the
unit before and after, both with the arithmetic of a31ff5c, and after with
the smaller adder and reciprocal of 0442121 (``make ooc UNIT=cov_unit`` on
the working tree):

=====================  ============  ============  ============
Item                   Before        After         After, 0442121
=====================  ============  ============  ============
LUT4                   21,696        15,317        13,165
CCU2C                  2,521         2,495         2,275
LUT4 + 2 · CCU2C       26,738        20,307        17,715
LUT4 (nextpnr)         28,994        22,707        20,115
TRELLIS_COMB           30,528        24,225        21,465
TRELLIS_FF             17,324        14,899        14,881
TRELLIS_DPR16X4        376           400           400
DP16KD                 56            56            56
MULT18X18D             24            24            24
Fmax, seed 1           103.41 MHz    111.54 MHz    108.58 MHz
Fmax, seed 2                         111.04 MHz    104.53 MHz
Fmax, seed 3                         106.92 MHz    112.82 MHz
=====================  ============  ============  ============

Seeds 2 and 3 of the RTL before were not rerun. The record of the column
map σ gives 101.04, 105.10 and 102.79 MHz for seeds 1 to 3 of that RTL.

Worst paths, after::

  seed 1: 8.97 ns  group -> zcount
  seed 2: 9.01 ns  sweep -> issue_y
  seed 3: 9.35 ns  group -> block_offset
  0442121 seed 1: 9.21 ns  pivots -> issue_rbase
  0442121 seed 2: 9.57 ns  phase -> issue_rbase
  0442121 seed 3: 8.86 ns  u -> copy_bank_addr

and before, seed 1: 9.67 ns, fcopy_en_d -> copy_bank_addr.

The testbench passes 105,926 of 105,926 checks with 6 and with 8 lanes, the
full-load run gives the same words as before, and its cycle counts are
unchanged (update at m = 96: 434,181 cycles in this harness before and
after; sync 14,792; marginalization 7,922). Both threshold runs pass
105,926 checks, and the same vectors at 30,000 fail 2,506 checks when the
port is driven with zero. Lint is clean.

Contributors
------------

Gates of cov_unit's own logic mapped alone, per group, before and after (an
upper estimate, because the mapping of each group cannot share logic with
its neighbours). The collision logic of the blocks is the synthesized count
of the block module.

=====================================================  ==========  ==========
Contributor                                            Before      After
=====================================================  ==========  ==========
Division by LANES as loop tables (quotient)            3,403       41 [#]_
Read-before-write logic of the 56 blocks               2,968       0
Division by LANES as loop tables (remainder)           2,017       (above)
Operand rotation, memories to lanes (op_x)             1,358       1,341
Write multiplexer in front of every workspace block    1,350       30
Copy read select, 30 blocks to one word (sread_q)      1,056       398
Result rotation, lanes to memories                     1,011       1,040
Bank read select, 13 blocks (bank_q)                   680         360
Lane read select, 5 blocks a memory (lane_word)        678         432
g and W store reads of one lane                        458         472
Remainder by 6 as a loop table (mod_6)                 370         0
Stride tables of the lane addresses                    310         310
Read address multiplexer of every workspace block      270         60
=====================================================  ==========  ==========

.. [#] The small tables of the sync stream (values below 16).

Cause and fix
-------------

The largest single item was the division by ``LANES`` written as a
256-entry loop table. Every use built its own table, and one pair of
quotient and remainder tables on an 8-bit value maps to 822 LUT4 alone.
Every index is now carried as a quotient and remainder pair and stepped
with the index. Division operators were tried first, and they put a 12 ns
carry chain into the sync stream (71.7 MHz), so the sync stream now steps
its own pairs as well.

The block RAMs were written with read-before-write behaviour between their
ports, which the DP16KD does not have, so Yosys added 53 LUT4 and 83 FF of
bypass logic to each of the 56 blocks. The schedule never uses a read of the
word being written, so the blocks are mapped with ``no_rw_check`` and the
simulation model returns a marker word for such a read. Both testbenches
pass with the marker.

Each workspace block had its own multiplexer between the lane write port and
the copy write port (45 bits for each of 30 blocks). Copy and lane writes
never meet in one memory, so each memory has one write port. Copy reads use
the lane address of their memory, because the lanes are idle while they
run, except for the step 5 mover, which keeps a second address on the
buffer block. Block reads are cleared in the output register when the block
was not addressed, and the read data is the OR of the registers.

The first routed run of the new RTL reached 96.1 MHz, limited by the
threshold compare in series with the pivot counter. The compare is now
registered with the factor word.

Not checked
-----------

The target of 16,000 LUT4 equivalents is missed. The remaining large parts
are the lane and memory rotations and the sequencer's phase multiplexers,
which would need the address arithmetic of every phase restructured. The
8-lane configuration was simulated but not synthesized. Only the worst path
of each routed run was read.
