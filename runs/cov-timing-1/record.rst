Covariance unit, command decision registered
=============================================

Purpose
-------

Bring the covariance unit back above the 90 MHz core clock out of context.
``runs/ooc-grade8-2`` measured 85.80, 94.53, 87.54 and 101.42 MHz on seeds 1
to 4, with the worst path running from the phase register through the logic
that takes a new command back into the phase register.

Commit
------

The commit that carries this record, on top of b1bdf7f (the RTL is that of
the commit, apart from one comment edited after the netlist was built).
Commands::

    make ooc UNIT=cov_unit
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 \
      --json build/ooc/cov_unit/unit.json --placer static --threads 1 --seed N

Cause and fix
-------------

In the idle phase a command now only loads its fields into registers (op,
slots, anchor bases, first clone and the threshold compare words) and moves
to a new phase, ``P_START``, which decides the pass from those registers.
Every pass therefore starts one cycle later and ``cmd_ready`` is low in that
cycle. ``tb-cov`` passes 105,926 of 105,926, ``tb-core`` passes (5 and 7
checks) and the lint rule is clean.

Result
------

=====================  ======================  ======================
Item                   Before (ooc-grade8-2)   After
=====================  ======================  ======================
LUT4 (nextpnr)         20,061                  20,184
Logic cells            21,403                  21,534
FF                     14,881                  14,881
Seed 1                 85.80 MHz               103.47 MHz
Seed 2                 94.53 MHz               106.00 MHz
Seed 3                 87.54 MHz               109.16 MHz
=====================  ======================  ======================

No critical path names the command inputs any more. The worst paths now run
from the pivot count through a carry chain and the control logic into the
reset pin of ``issue_pair`` (seeds 1 and 2, 9.67 and 9.44 ns, about 7 ns of
it routing) and from the phase register into the same pin (seed 3). The 120
MHz target is still missed.

Not checked
-----------

The seed-to-seed spread is large (the RTL before the area work gave 103 to
112 MHz in ``runs/cov-area-1``), so part of the gain may be placement. The
cycle budget of the covariance section was not measured again; the extra
cycle a pass is worked out, not measured. Seed 4 was not run.
