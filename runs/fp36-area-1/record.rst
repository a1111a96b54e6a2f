fp36 adder area, grade 8
========================

Purpose
-------

Shrink the fp36 adder, which the design holds about thirty times (one adder
and one subtractor a QR lane, the covariance lanes, the projection, the IMU
unit), because the whole design does not route at 91 % of the logic cells
(``runs/pnr-grade8-4``).

Commit
------

The RTL of the commit that carries this record, run before it was made, with
the recipe of a81fc97. Commands, seeds 1 to 3 in their own build folders::

    make ooc UNIT=fp36_add PNR_SEED=n
    make ooc UNIT=fp36_sub PNR_SEED=n

Change
------

The last step of the alignment shift is made by the inputs of the adding
carry chain, and the last step of the normalization shift by the inputs of
the rounding chain, which removes two LUT levels of about 30 LUTs each. The
normalization counts leading zeros in whole nibbles and shifts by them, then
by up to three places from the top three bits. The exponent minus the count
is formed once, one low, and the rounding chain adds the one back, so its
sign gives the flush. The compare and the exponent distance share one chain,
as do the exponent and the rounding. The 28-bit all-ones check is gone,
because the output register writes the largest value when the rounding
carry reaches exponent 255.

The adder is a pipeline without feedback, so with every register taken as
transparent it is one combinational function. ABC proved that function
equal to the earlier RTL over all 2^72 inputs, for the new RTL's simulation
code, for its CCU2C path with Yosys's cell models and for the netlists of
``make ooc`` of both units. Copies with two RTL edits and one flipped LUT bit
failed the proof. The proofs were run outside the repository and are not a
CI check. The latency stays at seven stages.

Result
------

==============  ============  ====  =====  ===  ========================
Unit            TRELLIS_COMB  LUT4  CCU2C  FF   Seeds 1, 2, 3 (MHz)
==============  ============  ====  =====  ===  ========================
fp36_add        624           478   62     388  142.65 (seed 1)
  reworked      484           344   63     383  171.67, 167.45, 164.96
fp36_sub        627           481   62     388  148.72 (seed 1)
  reworked      486           346   63     383  166.86, 167.48, 162.97
==============  ============  ====  =====  ===  ========================

LUT4 and CCU2C are Yosys's counts. The limiting path is still stage 2, the
compare and exponent distance. ``tb-fp36`` (400,000 vectors),
``tb-fp36-netlist`` (20,000 through the synthesized adder), the arithmetic
model tests and ``tb-qr``, ``tb-cov``, ``tb-proj``, ``tb-imu``, ``tb-eng``,
``tb-core`` and ``tb-core-cases`` pass.

Not checked
-----------

The saving in the whole design (about 140 logic cells an instance) is
measured in ``runs/synth-whole-4``, not here. Joining all chains into one
gave 480 logic cells but 132.9 MHz in a trial run that is not recorded. The
carry through a joined chain is timed although it never changes the result.
The CCU2C tricks rest on the Yosys and nextpnr model of the cell and have not
been tried on a board.
