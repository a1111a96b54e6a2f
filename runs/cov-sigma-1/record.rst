Covariance unit with the column map σ
=====================================

Purpose
-------

Add the specification's column map σ to the covariance unit, so that factor
column k reads state 15 + k + 3 for k mod 6 < 3 and 15 + k − 3 otherwise, and
see what it costs in timing.

Commit
------

Working tree on top of the commit that recorded the planted-fault runs, with
``rtl/cov/cov_unit.v``, ``model/covupdate.py`` and the test changes of the
commit that follows this record.

Commands: ``make tb-cov`` (seeds 1, 2, 3 and 6216, Verilator and Icarus),
``make lint``, and out-of-context place and route with the flags of
``make ooc`` (120 MHz, static placer, one thread), seeds 1 to 3, on the RTL
before and after.

Result
------

The testbench passes 105,926 of 105,926 checks on every seed, the original
RTL fails against the σ vectors, and lint is clean.

=========  ==========  ==========  ==========
RTL        Seed 1      Seed 2      Seed 3
=========  ==========  ==========  ==========
before     107.91 MHz  103.00 MHz  108.53 MHz
after      101.04 MHz  105.10 MHz  102.79 MHz
=========  ==========  ==========  ==========

Cause and fix
-------------

The copy phase writes column CI + v of P into workspace column σ′(v), walked
by a step of +1, −5 or +7 from a one-hot ring, and step 2 walks rows σ(k + p)
of A with the same three steps, chosen by registered bits. Steps 3 to 7 are
unchanged because A keeps its rows in state order. The unit grew by 182 LUT4
and 15 FF. In every run after the change the worst path is still in the
existing sequencer control (7.4 to 8.3 ns of routing in about 9.7 ns), so the
drop of about 3.5 MHz on average is placement as much as logic. The unit
still meets 90 MHz and still misses 120 MHz.

Not checked
-----------

Only the worst path of each run was read, so the new walk logic may be near
critical. Grade 7 and the 8-lane variant were not placed.
