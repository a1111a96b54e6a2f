Whole design, synthesis and packing with folded sync resets, grade 8
====================================================================

Purpose
-------

Make the whole design placeable. With the netlist of ``runs/synth-whole-2``
nextpnr found no legal placement (``runs/pnr-grade8-3``).

Commit
------

a81fc97. Command::

    make synth pack

The flip-flop census comes from ``python3 flow/ff_census.py
build/synth/msckf_top.json``, which ``make pack`` runs since b91d68c.

Cause
-----

nextpnr puts a flip-flop in a logic tile only if all eight flip-flops of
the tile share one clock and one set/reset net. The design had 14,846
flip-flops on 943 set/reset nets, almost all of them sync resets that Yosys
had found in the RTL (a register cleared on a condition), and 541 of those
nets had fewer than eight flip-flops. Every small group strands the rest of
its tile. At 90 % of the logic cells the HeAP legaliser then found no place
for some of these flip-flops.

Two netlists were placed (HeAP, seed 1) to find which rule binds, both made
from the netlist with the new synthesis recipe below but before the reset
folding, by editing the JSON. They are loads for the placer, not circuits:

==================================  ==========================================
Netlist                             HeAP legaliser
==================================  ==========================================
every clock enable removed          no legal place for
                                    ``core.cov.workspace[1].block_r[1]``, as
                                    with the real netlist
every sync reset removed            legal placement, annealing reached
==================================  ==========================================

Fix
---

Synthesis now folds a sync reset into the D logic wherever D comes from
logic, before the LUT mapping, so that the reset mostly takes a free input of
the LUT that is there already. It stays on the flip-flop where D comes from
another register, a carry chain, a block RAM or a multiplier, because there
it would cost a LUT a bit. The covariance unit's bank and workspace blocks
are now cleared by the block's own output reset, as the QR lanes' factor
blocks already were, instead of by a cleared register behind the block
(2,016 flip-flops). Synthesis also maps without wide LUTs (``-nowidelut``),
because a wide LUT's select takes the M input that a flip-flop fed from
outside its own cell needs. That alone made the design 1,216 logic cells
smaller (75,005 to 73,789 on b393eaf).

Result
------

It fits and it places (``runs/pnr-grade8-4``). ``pack-utilisation.txt``,
``synth-utilisation.txt`` and the two censuses hold the tools' figures.

=============================  =============  =============  =========
Figure                         synth-whole-2  synth-whole-3  Change
=============================  =============  =============  =========
LUT4 (nextpnr)                 72,042         73,120         +1,078
TRELLIS_COMB                   75,005         76,083         +1,078
TRELLIS_FF                     64,682         64,606         −76
DP16KD                         203            203            0
MULT18X18D                     100            100            0
flip-flops on a set/reset      14,846         6,140          −8,706
set/reset nets                 943            289            −654
control sets                   1,555          859            −696
sync resets fed by a LUT       6,112          38             −6,074
=============================  =============  =============  =========

The logic cells are at 91.0 % of 83,640. The folding cost 2,408 logic cells
(73,789 to 76,197) and the block clears saved 114. Folding the resets of
flip-flops with a clock enable accounts for about 1,900 of the cost, against
74,201 logic cells and 9,264 sync-reset flip-flops when only those without an
enable are folded. The fuller folding was kept because it leaves the fewest
stranded tiles. The 38 LUT-fed resets left are mostly counter top bits,
which the LUT mapping puts behind a LUT after the folding has run.

Not checked
-----------

Whether the netlist with only the resets without a clock enable folded would
also place and route was not finished. Equivalence of the folded netlist to
the RTL is not checked by a tool. The folding is a Yosys ``dfflegalize``
on the selected flip-flops, and the testbenches run on the RTL, not on this
netlist.
