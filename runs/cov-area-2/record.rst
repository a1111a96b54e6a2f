Covariance unit control area, grade 8
=====================================

Purpose
-------

Shrink the covariance unit's own logic (sequencer, addresses, operand and
write-data selects, copy streams), about 9,850 logic cells of its 17,351,
because the whole design does not route (``runs/pnr-grade8-4``). The lanes,
the reciprocal and every cycle at the ports stay as they are.

Commit
------

The RTL of the commit that carries this record, run before it was made, with
the recipe of a81fc97 and the adder of e6c733c. Commands::

    make ooc UNIT=cov_unit PNR_SEED=n

"Before" is the unit of e6c733c synthesized and routed with the same
commands, so that the smaller adder counts on both sides.

Changes
-------

* The copy streams share the lane paths. A serial write enters the result
  rotation in place of lane 0, and a serial read sets the base address of
  every memory. A memory's lane data is cleared unless a valid lane or the
  serial port reads it, so the serial word is the OR of the six memories,
  and the step 5 mover's word is the OR of the six buffer registers. This
  rests on three rules: no serial write beside a lane write, no serial read
  beside a valid lane read, and no lane read of the buffer block beside a
  mover read. The RTL stops a simulation on a breach of any of them
  (``$fatal``), and a copy with one check made to fire on every serial read
  failed ``tb-cov``.
* A g read of step 6 or a W fetch clears the other lanes' store outputs, so
  the word is an OR instead of a 6-to-1 select.
* The issue base addresses are formed once as row plus column, the read sum
  behind the issue register and the write sum in the first stage of its
  delay line, modulo 2^12 and 2^13 as before.
* Each lane mask comes from one subtraction, limit minus base, checked over
  all 8-bit bases and limits outside the repository.
* Smaller arithmetic: one adder for the fold step of S, one magnitude
  compare and an equality test for the pivot threshold (208,100 cases
  against the earlier form, no mismatch), one shared adder for the bank
  address walks down a column, stepped partner addresses, and a table for
  the sync-stream workspace rows.

Result
------

==================  ============  ======  ======  ===  ====  ========================
Netlist             TRELLIS_COMB  LUT4    FF      EBR  MULT  Seeds 1, 2, 3 (MHz)
==================  ============  ======  ======  ===  ====  ========================
ooc-grade8-4        18,199        17,341  15,252  69   24    99.00, 104.35, 102.64
before (e6c733c)    17,351        16,541  15,222  69   24    109.76, 103.38, not run
after               15,887        15,233  15,194  69   24    116.62, 105.33, 105.46
==================  ============  ======  ======  ===  ====  ========================

The worst paths are still in the sequencer: ``group`` into ``issue_valid``,
``sweep`` into ``issue_y`` and ``v`` into ``copy_bank_addr``. About 2,300 of
the unit's own logic cells are the rotations, the ORs of the bank and
workspace reads and the operand selects; the rest is spread over about 150
sequencer registers at 20 to 100 cells each, so a larger cut needs a new
sequencer. ``tb-cov`` (105,926 checks), ``tb-core``, ``tb-core-cases``,
``tb-top`` and the lint pass.

Not checked
-----------

``tb-core-full`` and any formal equivalence. Exactness rests on the
arguments above and the bit-exact testbenches. The target of 2,500 logic
cells was missed by about 1,000.
