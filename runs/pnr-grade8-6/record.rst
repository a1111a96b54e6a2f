Place and route of the whole design at 82.5 %, grade 8: placed, not routed
==========================================================================

Purpose
-------

Place the netlist of ``runs/synth-whole-5`` (887 logic cells and 2,062
flip-flops fewer than that of ``runs/pnr-grade8-5``) and see whether the
smaller covariance unit changes router2's course.

Commit
------

73ab204. Commands::

    make pnr PNR_TIME_LIMIT=105m
    make record RUN=pnr-grade8-6

The four seeds were stopped by hand after 50 minutes (exit status 143), when
the overused wires had risen for two to five iterations on every seed.

Result
------

From ``summary.txt``::

    seed 1: fewest overused wires: 48239 at iteration 6 of 8
    seed 2: fewest overused wires: 43260 at iteration 6 of 11
    seed 3: fewest overused wires: 48687 at iteration 6 of 7
    seed 4: fewest overused wires: 44286 at iteration 6 of 8

=========================  =======  =======  =======  =======
Figure                     Seed 1   Seed 2   Seed 3   Seed 4
=========================  =======  =======  =======  =======
Annealing (s)              952      852      1,067    899
Wire length after it       800,107  774,905  778,968  767,419
Fewest overused wires      48,239   43,260   48,687   44,286
clk_core estimate (MHz)    49.72    48.39    48.37    47.76
=========================  =======  =======  =======  =======

The course is that of ``runs/pnr-grade8-5``: the overuse falls for six
iterations to about the same floor (42,088 to 53,068 there) and then rises.
In ``wire-demand.txt`` the covariance unit's share of the wire length fell
from 29.5 % to 25.4 % (7.42 tiles a cell), and the QR array's rose to
32.8 %.

Not checked
-----------

Routed timing, hold, the crossings and the bitstream, as no seed routed.
