Whole design, synthesis and packing after the adder and covariance area work
============================================================================

Purpose
-------

Measure the whole design after the smaller fp36 adder (``runs/fp36-area-1``),
the track engine's sequencer (``runs/eng-timing-1``) and the smaller
covariance control (``runs/cov-area-2``).

Commit
------

2c2e4fe. Command::

    make synth pack

Result
------

=========================  =============  =============  =======
Figure                     synth-whole-3  synth-whole-4  Change
=========================  =============  =============  =======
LUT4 (nextpnr)             73,120         67,357         −5,763
TRELLIS_COMB               76,083         69,888         −6,195
TRELLIS_FF                 64,606         64,378         −228
DP16KD                     203            203            0
MULT18X18D                 100            100            0
flip-flops on a set/reset  6,140          5,572          −568
=========================  =============  =============  =======

The logic cells are at 83.6 % of 83,640. In the flattened netlist (LUT4 as
nextpnr counts it), the QR array went from 26,407 to 23,627, the covariance
unit from 17,341 to 15,233 and each track engine and projection pair from
7,286 to 6,917. ``pack-utilisation.txt``, ``synth-utilisation.txt`` and
``ff-census.txt`` hold the tools' figures.

Not checked
-----------

This netlist was not placed. An earlier one at 85.3 % (e6c733c) placed but
did not route either (``runs/pnr-grade8-4``).
