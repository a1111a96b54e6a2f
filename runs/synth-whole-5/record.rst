Whole design, synthesis and packing after the timing and reciprocal changes
===========================================================================

Purpose
-------

Measure the whole design after the HyperRAM unit's, the track store's and
the QR array's timing changes (``runs/hram-timing-1``,
``runs/track-timing-1``, ``runs/qr-timing-2``) and the covariance unit's
iterative reciprocal (``runs/cov-area-3``).

Commit
------

73ab204. Command::

    make synth pack

Result
------

=========================  =============  =============  =======
Figure                     synth-whole-4  synth-whole-5  Change
=========================  =============  =============  =======
LUT4 (nextpnr)             67,357         66,562         −795
TRELLIS_COMB               69,888         69,001         −887
TRELLIS_FF                 64,378         62,316         −2,062
DP16KD                     203            203            0
MULT18X18D                 100            100            0
flip-flops on a set/reset  5,572          5,650          +78
=========================  =============  =============  =======

The logic cells are at 82.5 % of 83,640. In the flattened netlist (LUT4 as
nextpnr counts it) the covariance unit went from 15,233 to 14,431, the QR
array from 23,627 to 23,751 and the track store from 2,730 to 2,587.
``pack-utilisation.txt``, ``synth-utilisation.txt`` and ``ff-census.txt``
hold the tools' figures.

Not checked
-----------

This netlist was not placed. The place and route of ``runs/pnr-grade8-5``
used the netlist of e91d61e, which has the HyperRAM change only.
