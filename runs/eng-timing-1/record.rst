Track engine out of context, microcode sequencer off the ROM output
===================================================================

Purpose
-------

Bring the track engine to 120 MHz out of context on grade 8 with the
synthesis recipe of a81fc97 (no wide LUTs, sync resets folded).

Commit
------

The RTL of the commit that carries this record, run before it was made, with
the recipe of a81fc97. Command, seeds 1 to 3 in their own build folders::

    make ooc UNIT=track_engine PNR_SEED=n

Cause
-----

With this recipe the committed engine reached 108.93, 114.16 and 113.87 MHz
against 120. Every worst path began at the microcode ROM's block RAM output,
which has no output register and arrives 4.10 ns after the clock edge, and
ran through five or six LUTs into the ``pc + 1`` carry chain or the hold
flag. The LUT mapper has no arrival time for a block RAM output, so it put
the ROM bits at the start of long cones::

    before, seed 1:
      clk-to-q  4.10  4.10 Source microcode.0.0.DOA1
       routing  0.47  4.57 Net instruction[1] ... Sink more_LUT4_B_D_LUT4_Z.C
         logic  0.18  7.37 Source rom_address_LUT4_Z_4.F      (fifth LUT)
       routing  0.82  8.19 Net rom_address[1] -> pc_next CCU2C chain
         setup  0.00  9.18 Source pc_next_TRELLIS_FF_Q_1.DI

Fix
---

The sequencer reads its control words from ROM bits that are zero in every
operation word (bits 2:0 for NEXT, AGAIN and ROWS, bit 3 for a WAIT, and a
mark field for END, LOOP and STATUS) and decodes neither op nor sub. It forms
``pc + 1`` from the pc register, loads a 10-bit hold count on every cycle
without a hold, counts a loop's passes from the cycle after its LOOP word,
and keeps its register terms as nets of their own. Operations no longer
carry a wait, so the ROM, regenerated with ``rtl/eng/track_microcode.py``,
holds 560 words in the same four block RAMs.

Result
------

=============  ============  =====  =====  ===  ====  =======================
Engine         TRELLIS_COMB  LUT4   FF     EBR  MULT  Seeds 1, 2, 3 (MHz)
=============  ============  =====  =====  ===  ====  =======================
before         3,131         3,049  2,530  13   4     108.93, 114.16, 113.87
after          3,141         3,059  2,515  13   4     121.24, 122.47, 125.19
=============  ============  =====  =====  ===  ====  =======================

The datapath compare now limits every seed (8.25, 8.17 and 7.99 ns into
``compare_result``), with 0.08 to 0.34 ns of slack. ``tb-eng`` gives the
same words and cycle counts as before (11,904 cycles for a 16-observation
track), and the output record of ``tb-core`` is byte-identical to one made
with the earlier engine.

Not checked
-----------

The whole design was not synthesized or placed with this change, and
``tb-core-full`` was not run. The fix relies on Yosys keeping the wires
marked ``keep`` and on the generator's rules, and no flow check guards
either. The slack left on the ROM paths is not known, because nextpnr
reports only the worst path.
