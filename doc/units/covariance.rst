Covariance store and update
===========================

The covariance unit holds the 111 × 111 covariance as a packed upper triangle
in two banks and runs every pass that changes it: initialization, sync and
augmentation, update and marginalization. Each pass reads one bank and writes
the other. Its ports are fixed; the operation, order of arithmetic and memory
map sections follow.

.. table:: Ports of cov_unit (core clock)

   ==================  ====  ====  ====================================================
   Port                Dir   Bits  Meaning
   ==================  ====  ====  ====================================================
   clk                 in    1     core clock
   rst                 in    1     synchronous reset, active high
   cmd_valid           in    1     command valid
   cmd_ready           out   1     command accepted (high only while idle)
   cmd_op              in    3     0 init, 1 sync and augment, 2 update, 3 marginalize
   cmd_slot            in    4     clone slot to augment, or to marginalize
   cmd_anchor          in    4     next anchor slot (marginalize)
   cmd_first           in    1     sync and augment: first clone, it becomes the anchor
   done                out   1     pulse when a command's pass has finished
   init_valid          in    1     init: 15 IMU diagonal variances, indices 0..14
   init_ready          out   1
   init_data           in    36
   held_read           out   1     read strobe to the IMU unit's held pair
   held_addr           out   9     0..224 Φ_held row-major (15i + j),
                                   225..449 Q_held row-major
   held_data           in    36    two cycles after held_read
   factor_read         out   1     read port of the QR array (see its ports)
   factor_row          out   7
   factor_col          out   7
   factor_data         in    36    two cycles after factor_read
   factor_ready        in    1     the factor may be read
   update_dmin         in    36    pivot threshold (fp36), the UPDATE_DMIN
                                   register, sampled when an update command is taken
   dx_valid            out   1     update: correction, 111 words in state order,
   dx_ready            in    1     absolute form (anchor δp added back)
   dx_data             out   36
   dx_last             out   1
   snap_request        in    1     log snapshot of the last finished bank
   snap_valid          out   1     6,216 words, packed row-major upper triangle
   snap_ready          in    1
   snap_data           out   36
   snap_last           out   1
   update_rejected     out   1     pulse: a pivot of S was not positive, P kept
   sat_flag            out   1     sticky saturation, cleared by init
   ==================  ====  ====  ====================================================

The packed index of element (i, j), i ≤ j, is 111i − i(i − 1)/2 + (j − i).
A pass in progress has priority over the snapshot on a bank's read port.

A reset returns the unit to idle from any point of a pass. The lane and copy
delays have no reset and drain during it, and no bank, workspace, small store
or FIFO takes a write while rst is high. The lanes' slot stores still can,
which is harmless because every chain starts from zero. The stage bits of the
sync output stream are cleared when a pass enters that stream, so its first
words are always its own.

Order of arithmetic
-------------------

The bit-exact model follows the order below, so the RTL must produce the same
sequence of rounded operations for every element. The lanes may work on
different elements in any order, but the chain of one element is fixed.
Products with an exact zero factor may be skipped, because adding +0 leaves a
value unchanged. P(i, j) reads the stored element (min(i, j), max(i, j)).
Factor column k belongs to state index σ(k) = 15 + k + 3 when k mod 6 < 3 and
15 + k − 3 otherwise, because a row record puts each clone's position columns
before its orientation columns.

Update
~~~~~~

The informed pivots K are the k in 0..95 with d_k ≠ 0 and d_k ≥ update_dmin,
in ascending order, and m = \|K\|. With m = 0 the update does nothing. Index q
runs over positions in K.

1. A = P Hᵀ, 111 × m. For k = K[q]: acc = P(i, σ(k)), then for j = k + 1 .. 95
   acc = add(acc, mul(P(i, σ(j)), r̄_kj)). A[i][q] = acc.
2. S, upper triangle q ≤ q'. For k = K[q]: acc = A[σ(k)][q'], then for
   j = k + 1 .. 95 acc = add(acc, mul(r̄_kj, A[σ(j)][q'])). If q = q',
   acc = add(acc, recip(d_k)). S[q][q'] = acc.
3. S = L D Lᵀ, left-looking. For q = 0 .. m − 1 and q' = q .. m − 1:
   t = S[q][q'], then for p = 0 .. q − 1 t = sub(t, mul(U[q'][p], L[q][p])).
   D_q = t for q' = q. If D_q is zero or negative the update is rejected, P is
   written unchanged to the other bank and no correction is sent.
   Otherwise g_q = recip(D_q), and for q' > q U[q'][q] = t and
   L[q'][q] = mul(t, g_q).
4. B = A L⁻ᵀ. For each i and q ascending: t = A[i][q], then for p = 0 .. q − 1
   t = sub(t, mul(B[i][p], L[q][p])). B[i][q] = t.
5. P' = P − B D⁻¹ Bᵀ. W[i][q] = mul(B[i][q], g_q). For i ≤ j:
   acc = mul(W[i][0], B[j][0]), then for q = 1 .. m − 1
   acc = add(acc, mul(W[i][q], B[j][q])). P'(i, j) = sub(P(i, j), acc).
6. Correction. y_q = r̄_{K[q], 96}, then for p = 0 .. q − 1
   y_q = sub(y_q, mul(L[q][p], y_p)). z_q = mul(y_q, g_q).
   δx̃_i = mul(B[i][0], z_0), then for q = 1 .. m − 1
   δx̃_i = add(δx̃_i, mul(B[i][q], z_q)).
7. Absolute form. For each axis α and every position index u of axis α other
   than the anchor's (the IMU's and every live clone's),
   δx_u = add(δx̃_u, δx̃_{a,α}). Terms of free slots are sent as zero.

Sync and augmentation
~~~~~~~~~~~~~~~~~~~~~

The IMU block indices are 0..14. Φ and Q are the held pair.

1. T[i][j] = Σ_k mul(Φ[i][k], P(k, j)) for i, j in 0..14, accumulated from
   k = 0 upwards (the first product starts the sum).
2. P'(i, j) = add(Σ_k mul(T[i][k], Φ[j][k]), Q[i][j]) for i ≤ j in 0..14,
   with the sum accumulated from k = 0 upwards and Q added last.
3. P'(i, c) = Σ_k mul(Φ[i][k], P(k, c)) for every IMU index i and clone index
   c, accumulated from k = 0 upwards. The clone block is copied.
4. Augmentation into slot s copies, exactly, IMU orientation rows 0..2 to
   15 + 6s .. 17 + 6s and IMU position rows 12..14 to 18 + 6s .. 20 + 6s, in
   rows and columns, with the new clone's own 6 × 6 block taken from the IMU
   pose block.
5. If the command is the first clone, slot s becomes the anchor, and the IMU
   position rows and columns 12..14 are then written as zero, because the IMU
   position relative to a clone copied from it is exactly known.

Marginalization
~~~~~~~~~~~~~~~

Marginalizing slot a with next anchor b (b ≠ a) re-anchors and frees slot a.
For each axis α, let a_α = 18 + 6a + α, b_α = 18 + 6b + α, and let Pos_α hold
the IMU position index 12 + α and the position index of every live clone other
than a and b.

1. Rows: R(u, y) = sub(P(u, y), P(b_α, y)) for u in Pos_α,
   R(b_α, y) = add(P(b_α, y), P(a_α, y)), and R(u, y) = P(u, y) otherwise.
2. Columns, for the stored elements u ≤ v:
   P'(u, v) = sub(R(u, v), R(u, b_α)) for v in Pos_α,
   P'(u, b_α) = add(R(u, b_α), R(u, a_α)), and P'(u, v) = R(u, v) otherwise.
3. Every row and column of slot a is written as zero.

With b = a the last clone goes and the IMU position returns to absolute form:
R(u, y) = add(P(u, y), P(a_α, y)) and P'(u, v) = add(R(u, v), R(u, a_α)) for u
and v in Pos_α, then slot a is zeroed.

Operation
---------

The unit runs one pass at a time. A pass reads the last finished bank and
writes the other one, and the bank pointer changes when the pass ends, so a
pass never reads an element that it has already rewritten. Between passes the
unit is idle and cmd_ready is high. A command is taken in a cycle in which
cmd_valid and cmd_ready are both high, and done pulses once when its pass has
finished, after the last correction word of an update has been taken.
The unit holds the command in registers and decodes its pass in the next
cycle, so every pass starts one cycle after its command is taken and
cmd_ready stays low in between. This keeps cmd_valid and the operation code
out of the next-phase logic, which is otherwise the unit's longest path.

The arithmetic runs on ``LANES`` multiply-add lanes (6 at grade 8, 8 at
grade 7). Every lane has its own fp36 multiplier and adder, and every
operation of a lane forms a + x · y, where x and y go through the multiplier
and a is zero, the running sum of a chain or a side operand. A chain is the
rounded sequence of one element in the order of arithmetic. A start value s
enters a chain as add(0, mul(s, 1)) and a final term t as add(sum, mul(1, t)),
both exact, so every chain is a plain run of multiply-adds.

The adder has a latency of ``FP36_ADD_LAT`` cycles, so a chain can take one
add only every ``FP36_ADD_LAT`` + 2 cycles (the sum is written back to the
lane's slot store and read again). Each lane therefore works on a group of N
slots, one chain a slot, and issues slot 0, 1, .. N − 1 of the group and then
starts again at slot 0 with the next term. One round over the slots is a
sweep. N is never below 9. All lanes run in lock step: in one cycle every
lane works on the same slot and the same sweep of its own chain, and a lane
without a chain in that slot is idle.

Within a sweep, the term that every chain of the group shares (an element of
R̄, of L, of Φ or of the W row) is the broadcast operand. It is fetched once,
at the start of the previous sweep, from the QR array's port, the IMU unit's
port or the bank that is being written. The term that differs between
chains is the lane operand, read from the workspace.

As an example, step 1 of the update forms the column q of A for pivot
k = K[q]. Lane l takes the rows i = 6s + l for slots s = 0 .. 18, which
covers the 111 rows. Sweep 0 starts every chain with P(i, σ(k)), and sweep p
adds mul(P(i, σ(k + p)), r̄_{k,k+p}), with r̄_{k,k+p} as the broadcast
operand. The group takes 19 · (96 − k) cycles, and each chain is written back
to the workspace in its last sweep.

Update
~~~~~~

The update passes through the following phases. The column and row
references are those of the order of arithmetic.

.. table:: Update phases

   =================  ==========================================================
   Phase              Work
   =================  ==========================================================
   scan               reads every d_k through the factor port, lists the
                      informed pivots K and counts m, reads r̄_{K[q],96},
                      then reads d_k of each pivot again and forms
                      recip(d_k). With m = 0 the pass ends after the first
                      reads.
   copy               copies P(i, σ(j)) for every row i and column j of the
                      clone block into the A region of the workspace
   step 1             one group for each q: lanes over rows, sweeps over j
   step 2             one group for each q: lanes over q', sweeps over j
                      reading rows σ(j) of A, then a sweep that adds
                      recip(d_k) to the diagonal chain
   step 3             one group for each column q: lanes over q', sweeps over
                      p. D_q is read back, checked and inverted, and L[q'][q]
                      is formed on lane 0 and written to the bank.
   residual row       copies r̄_{K[q],96} into row 111 of A
   step 4             one group for each q ≥ 1: lanes over rows 0 .. 111.
                      Row 111 carries y, because y_q has the form of a row of B.
   step 6             z_q on lane 0, then one group for δx̃: lanes over rows,
                      sweeps over q with z_q as the broadcast operand
   step 7             adds the anchor terms to the position terms on lane 0
   step 5             one group for each row i of P′, lanes over j ≥ i. W[i][·]
                      is formed first, 6 words a cycle, into a small store.
   correction         streams the 111 words of δx on the dx port
   =================  ==========================================================

The scan and step 3 share one iterative reciprocal (``fp36_recip_iter``).
Its result appears ``FP36_RECIP_LAT`` cycles after the start, as with a
pipelined one, but it takes a new operand only while its idle output is high,
which is 15 cycles after its last start. The scan therefore lists K and reads
the residual column at one word a cycle first, and then reads the d_k of the
pivots again, one every 15 cycles. The reciprocals come back in the order of
K and are written to the recip(d_k) vector of the bank (see the memory map).
A pivot of step 3 reads D_q only while the reciprocal is idle. It always is
by then, because every pivot waits for its own result, and the simulation
stops on a start while the reciprocal is busy.

Step 3 rejects the update when D_q has its sign bit set or a zero exponent.
update_rejected then pulses with done, no correction is sent and the bank
pointer is left unchanged. The bank then holds P exactly as before, which is
what a copy to the other bank would give. The same holds for m = 0, which
pulses done only.

The step 1 result A[i][q] is written over the copy of P(i, σ(q)). This is
safe because K[q] ≥ q, so no later group reads column q again. B is written
over A in place in the same way, and U[q'][q] is written over S[q][q'].

In step 5 a row i of P′ needs P(i, j) for its final subtraction and leaves
P′(i, j) for the bank. A mover in the background fetches row i + 1 of P into
the row buffer while row i is being summed, and writes row i − 1 of P′ from
its buffer to the bank. The lanes read P(i, j) from the buffer in the last
sweep of the row and write P′(i, j) back into the same place.

Sync and augmentation
~~~~~~~~~~~~~~~~~~~~~

Rows 0 .. 14 of P, in full, and Q_held are first copied into the workspace.
One group for each IMU row i then forms (Φ P)[i][y] for every column y, with
Φ[i][k] as the broadcast operand, which gives T and P′_IC at once. One group
for each j forms P′_II(i, j) for i ≤ j with Φ[j][k] as the broadcast operand,
and a last sweep adds Q[i][j]. The bank is then written in packed order, one
word a cycle. Each word comes from P′_II, from Φ P or from the old bank,
after mapping the indices of slot s to the IMU terms that it copies, and the
first clone writes zero in rows and columns 12 .. 14. live[s] is set, and
slot s becomes the anchor when cmd_first is set.

Marginalization
~~~~~~~~~~~~~~~

Rows b_0 .. b_2 and a_0 .. a_2 of P are first copied, in full, into the
workspace. The bank is then written in packed order on two adders in series:
lane 0 forms the row value R(u, v) = P(u, v) ± P(r, v), with the sign and
row r of the row operation of u, and lane 1 adds the column term
± R(u, b_β) or R(u, a_β) of v. A row without a row operation multiplies by
zero, and a column without a column operation adds zero, both exact. Before
the elements of row u, lane 0 forms the six column terms R(u, b_β) and
R(u, a_β) into registers. Elements of slot a are written as zero. live[a] is
cleared, and b becomes the anchor (with b = a no anchor is left).

Initialization
~~~~~~~~~~~~~~

The bank is written in packed order, with the 15 diagonal words of the IMU
block taken from the init port (init_ready is high while the pass waits for
one) and zero elsewhere. Init clears sat_flag, the live slots and the anchor.

Snapshot
~~~~~~~~

A snap_request pulse asks for a snapshot of the last finished bank. It starts
when no other snapshot is running, and a request that arrives during one is
kept and served afterwards. A pass that reads the same bank has that bank's
read port in every cycle it needs it, and the snapshot reads in the other
cycles, so it waits but never delays the pass. A pass ends by making the
snapshot's bank the one that the next pass will write, so while that
snapshot is still running, cmd_ready stays low.

Interface notes
~~~~~~~~~~~~~~~

* The factor is read in the scan and in steps 1 and 2 only. The pass waits in
  the scan until factor_ready is high, and the QR array must not start a new
  frame before done, because no port tells when step 2 has ended.
* The unit copies update_dmin into a register when it takes an update
  command, so a new threshold takes effect at the next update and never in
  the middle of one. The scan compares d_k with it in the order of the
  model: words with a zero exponent are zero, an exponent of 255 reads as
  the largest value, and a zero threshold keeps every positive d_k.
* The unit keeps the live slots and the anchor itself, from the sync
  commands (cmd_slot, cmd_first) and the marginalization commands (cmd_slot,
  cmd_anchor). An update uses them for step 7.
* sat_flag collects the flags of every lane and of the reciprocal for
  operations that belong to a pass.

Memory map
----------

Banks
~~~~~

Each bank is 13 blocks of 512 × 36 and holds the packed upper triangle at its
packed index z, in block ⌊z / 512⌋ and word z mod 512. A bank block has one
read port and one write port, and the read data passes two registers, so a
bank read takes three cycles. The register behind each block is cleared
unless that block was addressed, and the bank's read data is the OR of the
13 registers, which is cheaper than a 13-to-1 select.

A block read of the word that is written in the same cycle is undefined in
the DP16KD, and the blocks are mapped without collision logic
(``no_rw_check``). The schedule never uses such a read, and the simulation
model of a block returns a marker word (0xAAAAAAAAA) for it, so a read that
the schedule did use would show as a mismatch in the testbench.

During an update the bank that is being written is free until step 5, and it
holds the update vectors:

.. table:: Vectors in the bank being written (update, 96 columns)

   ============  ===========  ==============================================
   Words         Content      Index
   ============  ===========  ==============================================
   0-4559        L[q][p]      q(q − 1)/2 + p, p < q
   4560-4655     recip(d_k)   4560 + q, for k = K[q]
   4656-4751     r̄_{k,96}     4656 + q
   4752-4847     z_q          4752 + q
   ============  ===========  ==============================================

Workspace
~~~~~~~~~

The workspace is ``LANES`` memories of 5 blocks (4 at 8 lanes). Lane l reads
memory (l + rot) mod ``LANES``, where the rotation rot is set for each
cycle, so the lanes of one cycle always read different memories. This
rotation, and the one that brings the lane results back to their memories,
is built from steps of 1, 2 and 4 memories with one 2:1 select a bit each,
which packs into fewer logic cells than a ``LANES``-to-1 select. Every
memory gets its own lane read address and has one registered write port. The
copies and the step 5 mover read and write one word of one memory. As in
the banks, the lane data of a memory is the OR of its block registers, each
cleared unless the lane address points at it and a valid lane or a copy
reads that memory.

Apart from the step 5 mover, a copy never runs beside the lanes, and the
unit uses that to share their paths instead of giving the copies selects of
their own:

* A copy write never meets a lane write in any memory in the same cycle, so
  it enters the result rotation in place of lane 0, with its memory as the
  rotation, and takes the write address sum with a zero stride.
* A copy read never meets a valid lane read, so it takes the read address
  sum of every memory, and the other memories' lane data is cleared. The
  copy word is then the OR of the six lane data registers.
* The mover is the one exception. It reads its row buffer while the lanes
  read B, so the block that holds the buffers has a second read address for
  it. No valid lane reads that block while the mover runs, so the mover's
  word is the OR of the six buffer registers.

The simulation reports a copy write that meets a lane write, a copy read
that meets a valid lane read, and a mover read that meets a valid lane read
of the buffer block.

A matrix whose rows and columns are both walked by the lanes is stored
skewed: element (r, c) of A (111 + 1 rows, 96 columns) lies in memory
(r + c) mod 6 at word 16 r + ⌊c / 6⌋. Six lanes on rows r .. r + 5 of one
column, or on columns c .. c + 5 of one row, then meet six different memories.
For example A[14][3] lies in memory 5, word 224, and A[15][3] in memory 0,
word 240.

S (becoming U) is only walked along its rows, so it is stored folded and
striped: row a and row 95 − a of the upper triangle (a < 48) share one line
of 97 words, which packs the 4,656 words of the triangle without a gap. With
zz(a) = 96 a for a < 48 and 97 (95 − a) + 1 otherwise, element (a, b) has
the line index z = zz(a) + b and lies in memory z mod 6 at word
1776 + ⌊z / 6⌋. Each memory then holds exactly 776 words of S.

.. table:: Workspace regions, words of each memory (6 lanes)

   ===========  ======================================  ====================
   Words        Content                                 Used by
   ===========  ======================================  ====================
   0-1775       A, then B, rows 0-110                   update
   1776-1791    row 111 of A and B (r̄, then y)          update steps 4, 6
   1776-2551    S, then U                               update steps 2, 3
   1792-1810    δx, element i in memory i mod 6         update steps 6, 7
   2048-2111    row buffers of step 5, two rows         update step 5
   0-284        rows 0-14 of P, 19 words a row          sync
   285-569      Φ P, rows 0-14                          sync
   570-614      Q_held, 3 words a row                   sync
   615-659      P′_II, 3 words a row                    sync
   0-113        rows b_0 .. a_2 of P                    marginalization
   ===========  ======================================  ====================

Regions that overlap are never live at the same time: row 111 is written
after step 3 has finished with S, δx after step 4, and the row buffers in
step 5. The row buffers sit in the last block so that the mover's serial port
never meets the lanes, which read B from blocks 0 to 3.

Small stores
~~~~~~~~~~~~

Each lane has two small stores in block RAM: g_q = recip(D_q) (16 words, g_q
in the store of lane q mod 6) and the W row of step 5 in the same arrangement
for two rows (32 words). One more block holds the list K, in which an entry
holds k, its quotient and remainder by ``LANES`` and k mod 6 (18 bits). These
stores use only a few words of their blocks. In distributed RAM they took 256
DPR16X4, which the packer counts as 1,536 logic cells, while the device has
blocks to spare. The slot store of every lane (32 words, slot 31 for
operations outside a chain), the correction and snapshot FIFOs, the anchor
terms and the partner registers of the marginalization stay in distributed
RAM.

A block read is registered, so each of these reads is addressed earlier than
the distributed RAM needed:

* g for step 5 is addressed from cycle 2 of the lane pipeline and registered
  once more behind the block, so it meets the operand register at cycle 5 as
  before.
* g for step 6 shares that read port (word ⌊q / 6⌋ in the store of lane
  q mod 6) and passes the same register, so step 6 takes four cycles a
  word instead of two. The other lanes' stores are cleared during step 6,
  so the word is the OR of the six registers instead of a 6-to-1 select.
* W is read for the broadcast of step 5 and registered behind the block, so
  it reaches the broadcast register two cycles after the request instead of
  one. The row setup of step 5 waits one cycle more for it, and the fetches
  inside a row are at least 9 slots ahead of their use. Only the store of
  the lane that is fetched is read, and the word is again an OR.
* K is read one cycle after ``group`` changes. The scan's reads of the
  residual column address the entry after the current one, its second reads
  of d_k (15 cycles apart) the current one, and steps 1 and 2 take their
  pivot in the second cycle of their setup instead of the first.

g is written only by the pivots of step 3 and read only by steps 5 and 6, W
is written at least one cycle before it is read, and K is written by the
scan before any pass reads it. No store block therefore sees a read of the
word that is written in the same cycle, and they are mapped without
collision logic, like the banks. The g and W stores use the same block model
as the banks, whose simulation returns the marker word for such a read.

.. table:: Block RAM budget

   ==========================  ==========  ==========
   Memory                      6 lanes     8 lanes
   ==========================  ==========  ==========
   Banks                       26          26
   Workspace                   30          32
   g and W stores              12          16
   List K                      1           1
   Total (plan: 56)            69          75
   ==========================  ==========  ==========

With 6 lanes the 30 workspace blocks are just enough, because A (1,776 words
a memory) and S (776) together fill 2,552 of the 2,560 words. With 8 lanes a
memory holds 1,344 + 582 words and needs 4 blocks. The small stores then
take 13 blocks more than the plan at 6 lanes and 17 more at 8 lanes.

Lane schedule
-------------

.. table:: Lane pipeline, cycles after an operation is issued

   =======  ==============================================================
   Cycle    Stage
   =======  ==============================================================
   0        issue register: rotation, base address, stride, slot, sources
   1        one address for each memory, registered
   2        block read
   3        block output register, cleared unless addressed
   4        OR of the block registers of each memory, registered
   5        rotation to the lanes, multiplier operands registered
   10       adder operands registered (sum read from the slot store)
   18       sum ready, written to the slot store
   19       result rotated to its memory and written
   =======  ==============================================================

A result can be read by an operation issued 19 cycles later, and a bank word
written from a lane by a read issued 20 cycles later. The sequencer waits
these distances between dependent phases.

.. table:: Groups of each pass (6 lanes, 96 columns, m = 96)

   ===========  =================  =========  =====================  =============
   Phase        Group              Slots      Sweeps                 Broadcast
   ===========  =================  =========  =====================  =============
   step 1       q                  19         96 − k                 r̄_kj
   step 2       q                  9-16       97 − k                 r̄_kj, 1/d_k
   step 3       column q           9-16       q + 1                  L[q][p]
   step 4       q ≥ 1              19         q + 1                  L[q][p]
   step 6       one                19         m                      z_q
   step 5       row i              9-19       m + 1                  W[i][q]
   sync Φ P     i                  19         15                     Φ[i][k]
   sync P′_II   j                  9          16                     Φ[j][k]
   ===========  =================  =========  =====================  =============

Step 3 cannot overlap its columns, because column q + 1 needs L[q + 1][q].
Each column therefore waits for its last chain (19 cycles), reads D_q back,
waits for the reciprocal (30 cycles) and forms its column of L on lane 0,
about 80 cycles a column beyond the multiply-adds.

Cycle budget
------------

The figures below were measured in a full-size simulation of the RTL
(Icarus), with m = 96 informed pivots, every clone slot live, the correction
port always ready and no snapshot running. The count runs from the cycle in
which the command is taken to done. The figures were taken before the decode
cycle described under Operation was added, which lengthens every pass by one
cycle. The block reads of the small stores later added 303 cycles to the
update at both lane counts, 111 in the row setups of step 5 and 2m in step 6.
That difference was measured in Verilator with m = 96 against the RTL before
the change, and the tables below include it. The iterative reciprocal
lengthened the scan by 1,429 cycles at both lane counts, measured in the
same way, because the 96 reciprocals now start 15 cycles apart instead of one
a cycle. The tables include that as well.

The multiply-adds of the update, counted from the order of arithmetic, are
506,160 for A, 294,880 for S, 152,000 for the factorization with its
scaling, 510,720 for B and y, 10,656 for W, 596,736 for P′ and 10,752 for the
correction, 2.08 M in all. The plan's figure of 2.23 M counts S as a full
square.

.. table:: Cycles of each pass

   ====================  ==========  ==========  ==========
   Pass                  Cycles      90 MHz      75 MHz
   ====================  ==========  ==========  ==========
   update, 6 lanes       435,898      4.84 ms
   update, 8 lanes       358,842                  4.78 ms
   sync and augment      14,793       0.16 ms     0.20 ms
   marginalize           7,923        0.09 ms     0.11 ms
   ====================  ==========  ==========  ==========

.. table:: Update at 6 lanes by phase

   =================  ==========
   Phase              Cycles
   =================  ==========
   scan               1,667
   copy               10,677
   step 1             88,965
   step 2             57,129
   step 3             44,988
   step 3 pivots      12,240
   step 4             88,941
   step 6             2,256
   step 7             148
   step 5             128,612
   others             274
   =================  ==========

The lanes are busy for 80 % of the update at 6 lanes and 73 % at 8 lanes
(2.08 M multiply-adds). "Others" is the residual row and the correction
stream. The losses are the copy of the clone block, the pivot work of
step 3, the reciprocals of the scan, and the groups of steps 2, 3 and 5
that have fewer chains than lanes times 9 slots. The update fits the plan's
4.9 ms at 90 MHz. At grade 7 the 8 lanes take 4.78 ms against the plan's
4.4 ms. That is within the slack of the frame budget but must be confirmed
by the first full-load measurement. A snapshot during a pass delays nothing.

Timing
------

Every memory port is registered on both sides. A workspace read passes four
registers between the issue and the lane (address, block output, block OR,
rotation), a bank read three, and a lane result is registered once
more before it is rotated to its memory. The sequencer never divides by
``LANES``. Every index that it needs by ``LANES`` is carried as a quotient
and remainder pair and stepped with the index, for example in the list K, in
the row counters of step 5 and in the sync stream, and the anchor's position
is divided by repeated subtraction while a pass starts. The pivot threshold
compare is registered with the factor word, one cycle before the scan uses
it.

The unit was synthesized alone with ``synth_ecp5`` and placed and routed
out of context for the LFE5U-85F, CABGA381, speed 8, at a 120 MHz target,
with the flags of ``make ooc UNIT=cov_unit`` (static placer, one thread).
The run is recorded in ``runs/cov-area-1``. The first two columns use the
fp36 adder and reciprocal as they were before they were made smaller, so
that they compare the unit alone. The last column is the unit with the
present primitives.

.. table:: Resources and speed, 6 lanes, out of context

   =====================  ============  ============  ==============
   Item                   Before        Now           Now, present
                                                      adder and
                                                      reciprocal
   =====================  ============  ============  ==============
   LUT4                   21,696        15,317        13,165
   CCU2C (carry pairs)    2,521         2,495         2,275
   LUT4 + 2 · CCU2C       26,738        20,307        17,715
   TRELLIS_DPR16X4        376           400           400
   TRELLIS_FF             17,324        14,899        14,881
   DP16KD                 56            56            56
   MULT18X18D             24            24            24
   Fmax, seed 1           103.4 MHz     111.5 MHz     108.6 MHz
   Fmax, seed 2                         111.0 MHz     104.5 MHz
   Fmax, seed 3                         106.9 MHz     112.8 MHz
   =====================  ============  ============  ==============

The unit misses the 16,000 LUT4 equivalents that the device budget needs.
Roughly 8,000 of the present figure are the datapath (six lanes and the
reciprocal, estimated from the primitives' own synthesis). Of the rest, the
rotations between the lanes and the memories take about 2,400 LUT4, and most
of the remainder is the sequencer, which
forms the read and write address sums of each phase separately and selects
between them in wide multiplexers. The worst paths of the routed runs are in
the sequencer (from the group, sweep and pivot counters into the address,
operand and bank index registers), with 6.4 to 7.3 ns of routing in 8.9 to
9.6 ns. The unit meets 90 MHz on every seed and misses 120 MHz.

The small stores were then moved into block RAM and the two rotations were
built from 2:1 steps. The table compares the unit before and after that
change, both synthesized with the Makefile's recipe (which maps adders and
compares of up to 8 bits to LUTs) and counted by the packer
(``nextpnr-ecp5 --pack-only``). The speeds come from routing the same two
netlists out of context with the flags of ``make ooc UNIT=cov_unit`` on
seeds 1 to 3. Seed 3 of the netlist before the change was stopped in the
router after 27 minutes.

.. table:: Small stores in block RAM, 6 lanes, out of context

   =========================  ============  ============
   Item                       Before        After
   =========================  ============  ============
   LUT4 (Yosys)               13,844        12,982
   CCU2C (Yosys)              1,854         1,862
   TRELLIS_DPR16X4            400           144
   TRELLIS_COMB (packer)      20,802        18,428
   TRELLIS_FF                 14,881        15,305
   DP16KD                     56            69
   MULT18X18D                 24            24
   Fmax, seed 1               114.7 MHz     109.6 MHz
   Fmax, seed 2               119.5 MHz     111.9 MHz
   Fmax, seed 3                             114.9 MHz
   =========================  ============  ============

Moving the stores gave about 2,000 logic cells and the rotations about 550.
Most of the 424 added flip-flops are the 432 registers behind the g and W
blocks. The worst routed path of each seed is still in the sequencer (from
the phase, pivot or group registers into the issue registers), not through
a block, and only that path of each run was read. The speed fell by 5 and
8 MHz on seeds 1 and 2. The seeds of one netlist spread by 5 MHz, so the
loss was not separated from placement noise. A variant that registered the
two read selects of the K and g blocks reached 102.7, 104.4 and 110.6 MHz
and was not kept.

The remaining 108 distributed RAMs are the slot stores of the lanes, which
would need six blocks more and a bypass for the sum written in the cycle
before it is read.

The sequencer paths were then worked on directly in five variants (command
registers loaded on every idle cycle, issue fields loaded on every cycle of
a phase, a registered pivot check, a one-hot phase). Each removed the path
it aimed at, but the next worst path was again in the sequencer, mostly
routing, and each cost 350 to 480 logic cells, so none was kept
(runs/ooc-grade8-3).

The unit's own logic (the sequencer, the addresses, the selects and the copy
paths, without the lanes and the reciprocal) was then made smaller without
moving any cycle at the ports. We traced every LUT4 and carry cell of the
synthesized netlist forward to the registers it feeds and summed it by
register. About a quarter of the own logic went into the two rotations, the
lane data ORs and the bank ORs, which stay. The rest was spread over the
copy paths, which had their own selects beside the lane paths, and over
address sums that each phase formed with adders of its own. The changes are:

* The copies share the lane paths, as described under Workspace.
* A single-word read of the g or W stores clears the other lanes' outputs,
  so the word is an OR instead of a 6-to-1 select.
* The base addresses of the issue word are carried as a row part and a
  column part. The read base is summed once behind the issue register and
  the write base in the first cycle of its delay, instead of one adder for
  each phase.
* Each lane mask comes from one subtraction, limit minus base, and a limit
  one higher shifts the mask by one lane.
* The bank address walks down a column share one adder, the addresses of
  the partner terms of the marginalization are stepped when they are read
  instead of all six at the end of each row, the fold of S adds one offset,
  the pivot threshold test makes one magnitude compare and one equality test,
  and the workspace rows of the sync stream come from a table.

The table counts both netlists with the Makefile's recipe and the present
primitives (the one before was synthesized with the same recipe outside the
Makefile) and routes them with the flags of ``make ooc``. Seed 3 of the
netlist before was not routed with the present adder. With the adder before
it, seed 3 reached 102.6 MHz (runs/ooc-grade8-4).

.. table:: Shared paths, 6 lanes, out of context

   =========================  ============  ============
   Item                       Before        After
   =========================  ============  ============
   TRELLIS_COMB (packer)      17,351        15,887
   LUT4 (packer)              16,541        15,233
   TRELLIS_FF                 15,222        15,194
   DP16KD                     69            69
   MULT18X18D                 24            24
   Fmax, seed 1               109.8 MHz     116.6 MHz
   Fmax, seed 2               103.4 MHz     105.3 MHz
   Fmax, seed 3                             105.5 MHz
   =========================  ============  ============

The worst paths after the change are again in the sequencer (``group`` into
``issue_valid``, ``sweep`` into ``issue_y``, ``v`` into ``copy_bank_addr``).

The own logic fell by about 1,300 LUT4 equivalents in Yosys (from about
9,850 to 8,570), most of it in the copy paths (270), the issue addresses
(210), the rotations (180, the copy write select), the lane masks (140), the
fold of S (130) and the per-memory addresses (100). The testbench of the unit
and the core testbenches pass unchanged.

The pipelined reciprocal was then replaced by the iterative one described
under Update, and the tags that followed the scan's reciprocals through
their latency by a counter, because the results come back in order. Two
sequencer paths were changed with it. The operand and write fields of the
issue word are loaded in every cycle, where they were held behind one
enable over 66 registers, and the partner addresses ``head_z`` of the
marginalization are kept in registers, where Yosys had registered their
write address from the next value of ``group``. Neither moves a cycle. The
table counts the netlists with the Makefile's recipe and routes them with
the flags of ``make ooc`` (runs/cov-area-3).

.. table:: Iterative reciprocal, 6 lanes, out of context

   =========================  ============  ============  ============
   Item                       Before        Reciprocal    Reciprocal
                                            alone         and paths
   =========================  ============  ============  ============
   TRELLIS_COMB (packer)      15,887        15,040        15,079
   LUT4 (packer)              15,233        14,478        14,521
   TRELLIS_FF                 15,194        12,894        12,865
   DP16KD                     69            69            69
   MULT18X18D                 24            24            24
   Fmax, seed 1               116.6 MHz     100.6 MHz     108.3 MHz
   Fmax, seed 2               105.3 MHz     111.2 MHz     113.4 MHz
   Fmax, seed 3               105.5 MHz     117.1 MHz     110.9 MHz
   =========================  ============  ============  ============

The reciprocal saves 847 logic cells and 2,300 flip-flops, and the two
paths cost 39 logic cells back. The seeds of one netlist spread by up to
17 MHz, while the means over the three seeds are 109.1, 109.6 and
110.8 MHz, so the columns do not differ in speed by this measure. No seed
meets 120 MHz. The worst routed paths are still in the sequencer
(``group`` into ``issue_wmask`` through a lane mask, ``phase`` into
``copy_bank_addr``, ``u`` into ``copy_bank_data``), with 6 to 7 ns of
routing in 9 ns. Counted on the synthesized netlist, 29 of the
sequencer's register groups sit nine LUT levels behind another register.
In netlists built only to count the levels, with every loop-end compare
replaced by a register and the phase by a one-hot code, the deepest paths
were still nine levels. Local fixes therefore move the worst path rather
than remove it, and 120 MHz will likely need a sequencer that decodes each
step a cycle ahead.
