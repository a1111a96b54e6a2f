Whole design, synthesis and packing, grade 8
=============================================

Purpose
-------

The first synthesis and packing of the whole design with the filter core
connected, to see whether it fits the LFE5U-85F before place and route.

Commit
------

8fe598a with the pack ceiling of ``flow/pack_misses.tsv`` added in the commit
that carries this record. Command::

    make synth pack

Synthesis is bottom up: the six blocks of ``flow/synth_blocks.tsv`` alone and
side by side, the rest as glue, joined and flattened (4 min 11 s of wall time
on the shared machine, of which the QR array takes 3 min 15 s).

Result
------

It does not fit. nextpnr's packer counts 87,447 LUT4 and 92,650 logic cells
(``TRELLIS_COMB``) against 83,640, so placement cannot start and ``make pnr``
has not been run. Flip-flops (69,660, 83 %), block RAMs (155 of 208, 75 %) and
multipliers (108 of 156, 69 %) fit. ``pack-utilisation.txt`` and
``synth-utilisation.txt`` hold the tools' tables.

The blocks as Yosys maps them alone (``block-*.log`` and ``glue.log`` of the
run). The LUT4 column of nextpnr is LUT4 + 2 · CCU2C + 6 · TRELLIS_DPR16X4,
which the sum reproduces to within 1.5 % (flattening removes a little more):

=================  ======  =====  =====  ======  ===  ====  ================
Block              LUT4    CCU2C  DPR    FF      EBR  MULT  nextpnr LUT4
=================  ======  =====  =====  ======  ===  ====  ================
qr_array           21,046  3,975  657    27,556  24   56    32,938
cov_unit           13,113  2,274  400    14,881  56   24    20,061
null_proj × 2      2,982   863    184    5,433   4    8     11,624 (both)
track_engine × 2   2,391   333    10     2,578   13   4     6,234 (both)
track_store        3,116   106    128    1,400   27   0     4,096
imu_prop           2,672   305    0      2,447   6    4     3,282
everything else    6,687   1,034  132    7,566   8    0     9,547
=================  ======  =====  =====  ======  ===  ====  ================

Cause
-----

The QR array's twelve lanes and the covariance unit take 60 % of the device
between them. A lane is two fp36 adders (616 LUT4-equivalent each after the
adder was made smaller), two coefficient multipliers and its slot logic, and
the covariance unit's own sequencing and memory selects are still about
twice its six multiply-add lanes. The requirements' estimate for the whole
engine is 53,900 LUTs; the QR array alone is 33,000 here against its 15,000
and the covariance unit 20,000 against 8,000.

Four reductions were made before this run and are in the commit: a smaller
adder and reciprocal (about 950 to 616 and 1,755 to 963 LUT4-equivalent),
the covariance unit's indexing and selects (26,738 to 17,715 out of context,
``runs/cov-area-1``), the QR array's and projection unit's own logic (a third
less each), and an iterative reciprocal in the track engines. Out of
context before them the QR array took 43,147 LUT4, the covariance unit
28,178 and a projection unit 8,404 (``runs/ooc-grade8-1``), against 32,938,
20,061 and 5,812 here. What remains is listed in the README's known issues
with the next steps.

Not run
-------

Place and route, timing, the crossing check and the placement picture, all
of which need a design that fits.
