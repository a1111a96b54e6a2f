Place and route of the whole design, grade 8: no legal placement
=================================================================

Purpose
-------

The first place and route of the whole design on the LFE5U-85F-8 in
CABGA381, after it fitted at packing (``runs/synth-whole-2``).

Commit
------

b393eaf, the netlist of ``runs/synth-whole-2``. Command::

    make pnr

which runs nextpnr-ecp5 0.11.1 with ``--placer static`` on seeds 1 to 4
side by side. The other runs below used the same netlist and options except
the ones named.

Result
------

No run reached a legal placement, so nothing was routed, and there is no
timing, crossing report, placement picture or bitstream.

===  ==============================  ================  =========================================
Run  Placer and options              Netlist           Outcome
===  ==============================  ================  =========================================
1    static, seeds 1 to 4            b393eaf           analytic placement ended at 10 % logic
                                                       cell overlap, and strict legalisation of
                                                       89,539 cells had not finished when the
                                                       runs were stopped, after 115 minutes on
                                                       seeds 1 and 2 and 62 on seeds 3 and 4
2    heap, seed 1                    b393eaf           after 10 minutes, no legal place for the
                                                       flip-flop ``core.imu.pose_stamp[45]`` in
                                                       10,001 attempts
3    heap without an attempt limit,  b393eaf           after 18 minutes, "Unable to find legal
     density 0.9 and 0.95                              placement for all cells, design is
                                                       probably at utilisation limit"
4    heap, seed 1                    control sets cut  no legal place for the flip-flop
                                                       ``core.qr.lane[0].pair.rmul_a.a_sig[22]``
5    heap without an attempt limit,  control sets cut  as run 3
     density 0.9 and 0.98
6    static                          control sets cut  strict legalisation of 90,185 cells had
                                                       not finished when the run was stopped,
                                                       after 87 minutes
===  ==============================  ================  =========================================

Runs 4 to 6 used a netlist in which Yosys ``dfflegalize -mince 8 -minsrst 8``
had moved every clock enable and sync reset shared by fewer than eight
flip-flops into the LUTs. That cut the control sets from 1,555 to 680 (499
to 9 with a single flip-flop) and cost 2,736 logic cells (77,741, 92.9 %).
With sync resets shared by fewer than 64 flip-flops moved as well, the
design no longer fits (84,494 logic cells). Neither variant is in the
committed flow.

To find how far the design must shrink, cells were deleted by name from the
committed netlist before placement (heap, seed 1), by a short script kept
outside the repository. These netlists are not circuits, only loads for the
placer:

==============================  ===========  ==========  ======  ==========================================
Cells deleted                   Logic cells  Flip-flops  Blocks  Outcome
==============================  ===========  ==========  ======  ==========================================
none (run 2)                    89.7 %       77 %        97.6 %  no legal place
the 20 QR lane delay blocks     89.7 %       77 %        88 %    no legal place for
                                                                 ``core.cov.workspace[1].block_r[1][9]``
second track engine and         81 %         69 %        87 %    no legal place for
projection (``core.path[1]``)                                    ``core.cov.lanes[0].unit.operand_a[24]``
covariance unit and             58 %         51 %        54 %    placed, routing stopped unfinished
``core.path[1]``
QR array                        57 %         46 %        78 %    placed, routing stopped unfinished
the 5,395 flip-flops fed by     89.7 %       71 %        97.6 %  "Unable to find legal placement for all
block RAMs, their loads moved                                    cells" after 25 minutes
to the block outputs
==============================  ===========  ==========  ======  ==========================================

Cause
-----

nextpnr places an ECP5 flip-flop only where its whole tile agrees with it
(its validity check of a logic tile): the eight flip-flops of a tile share
one clock and one set/reset net, the two of a slice share one clock enable,
and a flip-flop fed from outside its own logic cell takes the cell's M
input, which a LUT5 or wider LUT also uses. In the committed netlist 37,862
of the 64,682 flip-flops are fed from another flip-flop (29,165), a block
RAM (5,395), a multiplier (2,960) or a distributed RAM rather than from a
LUT or carry of their own cell, and 14,846 carry one of 943 set/reset nets.
The counts come from::

    python3 flow/ff_census.py build/synth/msckf_top.json

Block RAM alone is not the reason, because the netlist without the 20 QR
delay blocks failed as well, and so did the one without the registers
behind the blocks (as if the blocks' own output registers held them). At 81 % of the logic cells the legaliser still
failed, and at 58 % it succeeded, so the limit lies between the two and the
design must come down by a fifth or more. Which of the tile rules binds
first was not found.

Next steps
----------

Bring the design down to about 65 % of the logic cells, then find the limit
again. The covariance unit's control (18,428 logic cells against the
requirements' estimate of 8,000) and the QR array's own logic are the
largest parts that do not compute, and the requirements' estimate for the
whole engine is 53,900 LUTs (64 %). The placer settings of runs 2 to 6 are
not worth repeating at this size.
