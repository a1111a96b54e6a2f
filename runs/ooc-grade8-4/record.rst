Units out of context with the reset folding recipe, grade 8
===========================================================

Purpose
-------

Time the units alone again after the synthesis recipe changed. It now maps
without wide LUTs and folds a sync reset into the D logic wherever D comes
from logic. The track engine was left out because its RTL was being changed.
The core (``msckf_core``) was left out because it holds nearly the whole
design and says little on its own.

Commit
------

b91d68c, whose RTL and synthesis recipe are those of a81fc97 (b91d68c only
adds the flip-flop census to the pack step). The working tree held
uncommitted track engine changes. Yosys removed the track engine as an unused
module in every run, so no netlist here depends on them, but the
``inputs.sha256`` stamps of these runs hash the edited files. Yosys 0.69,
nextpnr-ecp5 0.11.1. Commands::

    make ooc UNIT=name BUILD=build/ooc4-s1
    make ooc UNIT=name PNR_SEED=2 BUILD=build/ooc4-s2
    make ooc UNIT=name PNR_SEED=3 BUILD=build/ooc4-s3

Seeds 2 and 3 were run for the QR array, the covariance unit, the projection
unit, the track store and the IMU unit, each synthesized again in its own
folder. The ``.txt`` files are the seed 1 summaries.

Result
------

===============  ============  ======  ======  ===  ====  ======  ======  ======  ======  ======================
Unit             TRELLIS_COMB  LUT4    FF      EBR  MULT  Seed 1  Seed 2  Seed 3  Target  Before
===============  ============  ======  ======  ===  ====  ======  ======  ======  ======  ======================
qr_array         27,599        26,433  26,032  40   48    103.67  97.55   105.13  120     122.70, 114.89, 110.05
cov_unit         18,199        17,341  15,252  69   24    99.00   104.35  102.64  120     109.57, 111.93, 114.93
null_proj        4,424         4,278   3,738   8    8     125.28  123.75  126.25  120     138.22, 130.86, 130.58
track_store      3,058         3,016   1,451   29   0     116.69  122.28  119.57  120     132.75, 132.00, 125.98
imu_prop         3,131         3,025   2,126   6    4     120.29  124.89  123.73  120     130.60
core_log         1,549         1,499   585     5    0     125.85                  120     122.90
control          2,216         2,146   2,450   0    0     129.58                  67      129.50
hram             1,798         1,668   873     3    0     130.65                  133     144.86
link_rx          1,002         940     609     2    0     148.72                  133     161.45
link_tx          605           587     225     0    0     178.60                  133     194.86
msg_dispatch     260           250     305     0    0     241.84                  120     220.36
fp36_recip       1,079         961     2,272   0    0     203.33                  120     209.47
fp36_add         624           602     388     0    0     142.65                  120     150.20
fp36_sub         627           605     388     0    0     148.72                  120     143.14
fp36_mul         343           313     430     0    4     168.86                  120     171.12
fp36_rmul        285           259     266     0    2     183.22                  120     178.76
fp36_recip_iter  189           175     178     0    0     159.01                  120     155.42
fp36_coef        104           98      65      0    0     210.88                  120     212.63
===============  ============  ======  ======  ===  ====  ======  ======  ======  ======  ======================

Achieved MHz. "Before" is ``runs/ooc-grade8-3`` for the first six units,
``runs/ooc-grade8-2`` for fp36_add, fp36_sub, fp36_recip and fp36_recip_iter,
and ``runs/ooc-grade8-1`` for the rest. Every unit but the covariance unit
has the same RTL as in its Before run, so for those the change is the recipe
and placement noise. The tool versions of the earlier runs were not compared.
No run has a hold violation.

The QR array and the covariance unit miss on all three seeds, the track
store on seeds 1 and 3 and the HyperRAM unit on its one seed (130.65 against
133). The IMU unit passes seed 1 by 0.29 MHz. Every unit still runs above its
own clock (90 MHz core, 100 MHz HyperRAM, 50 MHz control). The worst path of
each miss, with its logic cells in series (LUTs, and carry cells where the
path runs along a chain):

===========  ====  =====  ========================  ========================  ==================  =======
Unit         Seed  ns     From                      To                        Logic cells         Routing
===========  ====  =====  ========================  ========================  ==================  =======
qr_array     1     9.65   ``next_pivot``            ``cur_first_mask`` (D)    11 LUTs             7.27
qr_array     2     10.25  ``clear_addr``            ``pivot_written`` (WRE)   6 LUTs              8.51
qr_array     3     9.51   ``vector_ok``             ``vcand_slot`` (D)        9 LUTs, 18 carry    6.40
cov_unit     1     10.10  ``phase``                 ``issue_y`` (CE)          8 LUTs              8.27
cov_unit     2     9.58   ``phase``                 ``issue_rbase`` (CE)      8 LUTs              7.75
cov_unit     3     9.74   ``sweep``                 ``issue_y`` (D)           7 LUTs, 3 carry     7.38
track_store  1     8.57   ``walk_active``           ``pending`` (D)           10 LUTs             6.38
track_store  3     8.36   ``r_slot``                ``tracks_one`` (D)        9 LUTs              6.35
hram         1     7.65   ``writer.head``           ``writer.head`` (D)       7 LUTs, 7 carry     5.18
===========  ====  =====  ========================  ========================  ==================  =======

In the QR array, seed 1 runs from the next row's pivot through the group
decode (``group_of(next_pivot + 1)``) into the first group mask, seed 2 from
the frame clear counter into the write enable of the distributed pivot flag
memory, and seed 3 is the path of ``runs/ooc-grade8-3``, the vectoring
candidates through the oldest-slot carry chain and the slot encoder. The
covariance unit's worst paths are again in its sequencer, from the phase or
the sweep counter into the issue registers. The track store's are the slot
walk into the pending flags and the append stage's slot into the buffer
track count. The HyperRAM unit's is the log writer's head pointer through
its space and fill compares back into itself. Apart from the carry chains,
these paths are chains of four-input LUTs, and routing takes two thirds to
five sixths of each.

Which half of the recipe
------------------------

The QR array was run once more on seed 1 with each half of the recipe
alone, from worktrees of b91d68c whose Makefile had the other half removed:

==================================  ============  ========
Recipe                              TRELLIS_COMB  Seed 1
==================================  ============  ========
wide LUTs, no folding (before)      27,154        122.70
wide LUTs, resets folded            27,990        122.64
no wide LUTs, no folding            27,018        107.53
no wide LUTs, resets folded (b91d)  27,599        103.67
==================================  ============  ========

The loss comes mostly from mapping without wide LUTs: the sequencer and
decode paths above become longer chains of four-input LUTs where a LUT5 or
LUT6 took one LUT level and a multiplexer. The folding costs about 4 MHz and
400 to 800 logic cells here. The first row is ``runs/ooc-grade8-3``.

Not checked
-----------

Seeds 2 and 3 of every unit but the five named above. The track engine and
the core. The split of the recipe on any unit but the QR array. Only the
worst path of each miss was read.
