Place and route of the whole design on the static placer, grade 8: placed, not routed
=====================================================================================

Purpose
-------

Place the whole design with the static placer, which had not reached a
legal placement before the sync resets were folded (``runs/pnr-grade8-3``),
and see whether router2 converges on its shorter placement where it did not
on HeAP's (``runs/pnr-grade8-4``).

Commit
------

e91d61e, whose netlist is that of ea711ec (83.7 % of the logic cells, 70,000
TRELLIS_COMB and 64,401 TRELLIS_FF after packing). Yosys 0.69, nextpnr-ecp5
0.11.1. Commands::

    make pnr
    make record RUN=pnr-grade8-5
    python3 flow/wire_demand.py build/synth/msckf_top.json \
        build/pnr/seed-1/placement.tsv --out runs/pnr-grade8-5/wire-demand.txt

The last command used ``flow/wire_demand.py`` of dda6747, which is newer than
the run. The four seeds ran side by side with a 230-minute limit each and
were stopped by hand after 71 to 75 minutes (exit status 143), once the
overused wires had risen for two to six router2 iterations on every seed.
``summary.txt`` holds the seed table and each seed's summary,
``placement.png`` the committed seed's placement and ``wire-demand.txt``
the half-perimeter wire length of that placement by unit.

Result
------

Every seed reached a legal placement in 33 to 37 minutes. router2's
overused wires fell for five or six iterations and then rose again on every
seed:

=========================  =======  =======  =======  =======
Figure                     Seed 1   Seed 2   Seed 3   Seed 4
=========================  =======  =======  =======  =======
Annealing (s)              1,341    1,033    1,499    1,439
Wire length after it       807,584  753,673  821,980  762,707
router2 iterations         9        9        8        12
Fewest overused wires      52,719   43,522   53,068   42,088
at iteration               5        6        5        6
Overused wires at stop     62,073   48,630   58,586   57,425
clk_core estimate (MHz)    50.81    49.83    47.80    49.89
clk_tx estimate (MHz)      76.83    71.17    71.14    72.19
clk_hram estimate (MHz)    52.39    83.10    59.53    48.18
=========================  =======  =======  =======  =======

The wire lengths are the annealer's own figures, and the frequencies are
the placer's estimates before routing, not routed timing. Against HeAP on
the netlist of ``runs/pnr-grade8-4`` the fewest overused wires fell from
74,965 to 86,012 to 42,088 to 53,068 and the core clock estimate rose from
about 40 to about 50 MHz, but no seed routed. No seed produced routed
timing, a crossing report or a bitstream.

Other runs of this stage
------------------------

These ran in scratch folders with the netlist named, each on one seed, and
were stopped by hand unless a limit is given:

===================================  ================================================
Run                                  Outcome
===================================  ================================================
Static placer, router2, netlist of   placed in 35 minutes, wire length 841,552 against
4ad9d48 (same as 2c2e4fe)            948,485 for HeAP on the same seed; fewest overused
                                     wires 60,312 at iteration 5, 73,856 at iteration 9
HeAP, router2, same netlist, seeds   79,825 at iteration 4 and rising at 5 (seed 1),
1 and 2, 280-minute limit            76,514 at iteration 4 (seed 2)
HeAP, router2 with its alternative   89,431, 85,246, 82,296, 80,158 in iterations 1 to 4
weights, same netlist
Probe: the same netlist with the     62,768 TRELLIS_COMB (75 %), 58,152 flip-flops,
second projection and track engine   182 block RAMs; static placer, wire length 633,796;
path deleted in Yosys, router2       fewest overused wires 16,089 at iteration 10,
                                     rising from iteration 11
Probe, router1                       41,308 of 286,156 arcs still unrouted after 51
                                     minutes of routing, 666 fewer than 13 minutes
                                     before
Static placer, router1, netlist of   245,337 of 319,056 arcs still unrouted after 47
e91d61e, seed 2                      minutes of routing, the count flat for its last
                                     27 minutes
===================================  ================================================

The probe is not a design: the deleted path's outputs are left undriven.
It was run only to see how the routing behaves with fewer logic cells.

Cause
-----

Neither router converges even on the probe at 75 % of the logic cells, so
the fill alone does not explain it. Its congestion report (``--router2-heatmap``)
of the probe at iteration 10 shows where the remaining overuse is:

==================================  ==============  =================
Unit                                Overused wires  Share of the wire
                                    (by net)        length (probe)
==================================  ==============  =================
covariance unit                     55.3 %          31.3 %
QR array                            14.6 %          34.5 %
track store                         6.6 %           6.3 %
projection and track engine path    4.2 %           8.2 %
core log                            3.9 %           2.4 %
IMU unit                            3.1 %           4.1 %
==================================  ==============  =================

Within the covariance unit the overuse is spread over its memory
crossbars: the lane datapaths (3,660), the workspace blocks' outputs
(1,026), the write data to the workspace memories (972), the lane results
on their way back through the rotation (948), the bank write data (630) and
the bank blocks' read paths (about 1,600). Across the device the probe's
overuse is highest in columns 40 to 60 of 127, where the covariance unit's
cells are centred (its median column is 53) and the QR array's begin, and
it is spread over every kind of general wire (V02 3,350, H02 3,194, H06
2,537, local multiplexers 2,499, V06 1,638, H01 1,211 at iteration 10).
It is about one and a half times denser in the five tile rows around each
block RAM row than elsewhere (31.7 % of it in 21 % of the rows), and the
design uses 203 of the 208 block RAMs. In ``wire-demand.txt`` the covariance unit
drives 29.5 % of the wire length with 23 % of the cells (7.80 tiles a cell,
against 4.75 for the QR array), and its bank and workspace blocks fill
many block RAM rows, so its 36-bit crossbars run across much of the device.

Next steps
----------

The covariance unit's memory organisation must change before the design
can route: fewer and narrower crossbar paths between its six lanes and its
workspace and bank blocks, and block RAM that a region constraint can keep
together. The block RAM use must come down toward the plan's 130 blocks,
and the design must shrink further, because even the probe at 75 % did not
converge with either router. Register copies of the broadcast controls and
a floorplan were not tried.

Not checked
-----------

Routed timing, hold, the clock crossings, the floorplan and the bitstream,
because no seed finished routing. The netlist of ``runs/synth-whole-5``
(73ab204, 82.5 %) was not placed.
