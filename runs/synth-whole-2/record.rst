Whole design, synthesis and packing after the area work, grade 8
==================================================================

Purpose
-------

Check that the whole design fits the LFE5U-85F after the changes that
followed ``runs/synth-whole-1``, so that it can be placed and routed.

Commit
------

b393eaf. Command::

    make synth pack

Result
------

It fits. nextpnr's packer counts 72,042 LUT4 and 75,005 logic cells
(``TRELLIS_COMB``, 89.7 %), 64,682 flip-flops (77 %), 203 of 208 block RAMs
(97.6 %) and 100 of 156 multipliers. ``pack-utilisation.txt`` and
``synth-utilisation.txt`` hold the tools' tables.

==================  =================  =================  ==================
Resource            synth-whole-1      synth-whole-2      Change
==================  =================  =================  ==================
LUT4 (nextpnr)      87,556             72,042             −15,514
TRELLIS_COMB        92,763             75,005             −17,758
TRELLIS_FF          69,721             64,682             −5,039
DP16KD              155                203                +48
MULT18X18D          108                100                −8
==================  =================  =================  ==================

The first column is the last commit of ``runs/synth-whole-1`` (0912e62)
packed again. Per block, as Yosys maps each alone (LUT4 column as nextpnr
counts it, LUT4 + 2 · CCU2C + 6 · DPR16X4):

=================  ======  =====  ===  ======  ===  ====  ============
Block              LUT4    CCU2C  DPR  FF      EBR  MULT  nextpnr LUT4
=================  ======  =====  ===  ======  ===  ====  ============
qr_array           18,590  3,087  204  26,032  40   48    25,988
cov_unit           12,982  1,862  144  15,305  69   24    17,570
null_proj × 2      2,936   368    99   3,746   8    8     8,532 (both)
track_engine × 2   2,285   223    10   2,533   13   4     5,582 (both)
imu_prop           2,494   237    9    2,126   6    4     3,022
track_store        2,850   68     0    1,451   29   0     2,986
everything else    6,986   800    18   7,422   17   0     8,694
=================  ======  =====  ===  ======  ===  ====  ============

Cause and fix
-------------

Three things closed the gap of 9,100 logic cells.

The QR array went from 12 to 10 pair lanes (review row 22). A dense
full-load frame then takes 1,495,429 cycles instead of 1,187,596 in the
array's own testbench harness, about 26 % more.

Distributed RAM costs six logic cells for 64 bits in nextpnr, and the design
had 1,697 of them, mostly 36-bit delay lines and stores. Block RAMs and
flip-flops took them over where a block saves the most: two delays a QR lane,
the covariance unit's g, W and pivot stores, the track store's slot table,
the projection's delays, the log slots and the asynchronous FIFOs. 585
remain.

nextpnr gives every carry chain two more CCU2C, for the constant carry-in
and for the carry brought out to the fabric, so a short chain costs more
than LUTs. Adders and compares of up to 8 bits are now mapped to LUTs. On
the design of ``runs/synth-whole-1`` this alone saved 1,956 logic cells
(92,763 to 90,807); a limit of 6 bits gave 91,479 and 10 bits 90,745.

The rest came from smaller control in the covariance unit (its lane
rotations as three 2:1 stages), the iterative reciprocal in the projection
units, and small changes in the IMU unit, the track engines and the log.

Weaknesses
----------

Block RAM is now the fullest resource at 97.6 %. The 280-track store at
grade 7 needs two more blocks, which leaves three.
