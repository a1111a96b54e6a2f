Place and route of the whole design, grade 8: placed, not routed
================================================================

Purpose
-------

The first place and route of the whole design on the LFE5U-85F-8 in
CABGA381, with the netlist of ``runs/synth-whole-3``, in which the sync
resets that kept the placer from a legal placement (``runs/pnr-grade8-3``)
are folded into the LUTs.

Commit
------

cca92a1, whose netlist is that of a81fc97 (the commits between change only
the flow's place-and-route step and its checks). Command::

    make pnr
    make record RUN=pnr-grade8-4

which runs nextpnr-ecp5 0.11.1 with the HeAP placer and router2 on seeds 1
to 4 side by side, each stopped after 100 minutes. ``summary.txt`` holds the
seed table and each seed's summary, and ``placement.png`` the committed
seed's placement, drawn from the placement that nextpnr writes before it
routes.

Result
------

Every seed reached a legal placement and was stopped in routing at the
100-minute limit (exit status 124). router2's overused wires fell for four
iterations, to between 74,965 and 86,012, and then rose again on every
seed, to between 94,053 and 116,826 at the stop, so routing was not
converging. From ``summary.txt``::

    seed 1: last router line: iter=10 wires=1766206 overused=114267 overuse=121128
    seed 2: last router line: iter=9 wires=1763680 overused=116826 overuse=124101
    seed 3: last router line: iter=8 wires=1729036 overused=94053 overuse=98658
    seed 4: last router line: iter=11 wires=1774284 overused=114481 overuse=120758

=========================  =======  =======  =======  =======
Figure                     Seed 1   Seed 2   Seed 3   Seed 4
=========================  =======  =======  =======  =======
HeAP placer (s)            585      601      839      694
Annealing (s)              1,104    1,140    1,572    1,214
router2 iterations         10       9        8        11
Fewest overused wires      81,485   86,012   74,965   75,333
Overused wires at stop     114,267  116,826  94,053   114,481
clk_core estimate (MHz)    42.43    39.97    40.08    40.24
clk_tx estimate (MHz)      36.52    37.20    32.94    40.10
clk_hram estimate (MHz)    82.88    80.98    75.66    76.07
=========================  =======  =======  =======  =======

The frequencies are the placer's own estimates before routing, with its
delay model, not routed timing. The logic cells are at 91 % (76,083 of
83,640), the flip-flops at 77 %, the block RAMs at 203 of 208 and the
multipliers at 100 of 156. No seed produced routed timing, a crossing
report or a bitstream.

Earlier runs of the same netlist
--------------------------------

These ran the same netlist with the flow of a81fc97 and f283a8f, in scratch
folders, and were stopped by hand:

==========================================  =====================================================
Run                                         Outcome
==========================================  =====================================================
HeAP and router1, seed 1                    placed in 28 minutes (HeAP 494 s, annealing 1,198 s),
                                            then 262,918 of 330,706 arcs still unrouted after
                                            38 minutes of routing
HeAP and router2, seeds 1 to 4, no limit    overused wires after 6 to 8 iterations: 93,860,
                                            94,758, 80,110 and 94,193, rising on seeds 1, 2 and 4
router2 with its alternative weights, the   78,026 overused wires after 9 iterations, down
placement of seed 1 reloaded                by about 500 an iteration
static placer, seed 1                       analytic placement had not settled after 13 minutes
                                            (chain distance rising from 4 to about 6,300) and
                                            was stopped
HeAP and router2, seed 1, wide LUTs kept    placed (78,080 logic cells), 92,115 overused wires
(the recipe without ``-nowidelut``)         after 4 iterations against 81,485 without wide LUTs
==========================================  =====================================================

Two more runs used the netlist of e6c733c, after the smaller adder and the
track engine change, at 71,367 logic cells (85.3 %), with the flow of
cca92a1 but no time limit:

==========================================  =====================================================
Run                                         Outcome
==========================================  =====================================================
seeds 1 and 2                               fewest overused wires 71,206 and 89,737 after 4
                                            iterations, then rising (101,898 at iteration 10 on
                                            seed 1); core clock estimates 39.00 and 38.38 MHz
seed 1 without timing-driven placement      fewest 86,899 after 4 iterations, then rising
(``--no-tmdriv``)                           (100,665 at iteration 6)
==========================================  =====================================================

Cause
-----

router2's congestion map of seed 1 after three iterations (``--router2-heatmap``
on the reloaded placement) shows no hot spot. Overuse is spread over the
whole core of the device, with the row and column sums within a factor of
two of each other away from the edges, and over every kind of general wire:

==================  ===========  ========
Wire type           Used         Overused
==================  ===========  ========
V02 (span 2)        138,276      19,699
H06 (span 6)        60,868       10,991
H02 (span 2)        135,797      9,162
H01 (span 1)        37,236       7,359
V06 (span 6)        61,176       5,464
V01 (span 1)        32,350       4,574
H00, V00            58,235       4,823
local multiplexers  486,029      22,189
==================  ===========  ========

So the device runs out of general routing as a whole, and taking the design
from 91 % to 85 % of the logic cells did not change that. The design fills 91 %
of the logic cells against the requirements' total of 53,900 LUTs (64 %),
mainly because the covariance unit (17,400 logic cells against 8,000) and
the QR array (26,400 at 10 lanes against 15,000 at 12) are larger than
planned. Keeping wide LUTs makes the routing worse, not better, although it
shortens the logic paths.

Next steps
----------

The design must shrink much further before it can route, and its logic
paths must shorten before it can reach 90 MHz. The smaller fp36 adder
(``runs/fp36-area-1``), the track engine's sequencer (``runs/eng-timing-1``)
and the smaller covariance control (``runs/cov-area-2``) have since brought
it to 69,888 logic cells (83.6 %, ``runs/synth-whole-4``), which was not
placed. The covariance unit's sequencer, the QR array's control, the other
fp36 units and the 585 distributed RAMs (3,510 logic cells) are the next
targets. A placement floorplan that keeps the QR lanes next to their block
RAMs was not tried.

Not checked
-----------

Routed timing, hold, the clock crossings, the floorplan and the bitstream,
because no seed finished routing. Whether router2 would converge with much
more time than 100 minutes a seed.
