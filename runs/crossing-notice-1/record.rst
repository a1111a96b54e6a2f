Crossings during a far side's reset: announced lone resets
==========================================================

Purpose
-------

Decide whether a crossing accepts words while the logic on its other side
is in reset, with the crossing check's four-cycle allowance removed, and
check the mend.

Commit
------

Before: 3da52cc with the new checks and no RTL change. After: the commit
that carries this record, in ``make test``. Commands::

    make tb-common
    make tb-top
    make tb-hram

``tb-common`` now offers a word in every write cycle with the reader always
ready and resets each side alone twelve times at points spread over the
other side's period, and the crossing check counts any transfer while the
other side is in reset from its first cycle. ``tb-top`` watches the ports of
all seven FIFOs and adds eight core and eight hram resets into a stream of
host messages. ``tb-hram`` counts the words that the partner sides of its two
FIFOs take from the hram reset notice until the flush ends.

Result
------

Before the mend::

    tb-common: write 11.110 ns, read 10.000 ns: words written into a read-side reset: async_fifo 27, handshake_sync 4; read during a write-side reset: 20, 5
    tb-common: 99 passed, 12 failed
    tb-top: 13 FIFO words written into a read-side reset, 8 read in a write-side reset, over the run
    tb-top: 69 passed, 9 failed
    tb-hram (halts tied low): words taken from the hram notice to the flush end: 13 by the core side, 8 by the tx side

After: ``tb-common`` 111 and 19 passed, ``tb-top`` 82 passed, ``tb-hram``
1,200 passed, every count of words taken in a reset zero.

Cause and fix
-------------

A side learnt of the other side's reset only through ``flush_control``'s
synchronizers, so its port stayed ready for up to about four of its cycles
after that reset began, and the flush then dropped the words it took.
Every lone reset is now announced. The control unit's reset outputs are
notices, ``msckf_top`` passes each through a two-flop synchronizer into the
clocks of the far sides, where it drives the new ``wr_halt`` and
``rd_halt`` inputs of the crossings, and the reset itself is the notice
delayed by 8 control cycles (160 ns). A halt acts on the flush like the
side's own reset. A far side stops within four of its periods, 53 ns into
core at grade 7. A system reset needs no notice. Four synchronizers were
added and listed in ``flow/crossings.tsv``. The loss of the host clock is
announced the same way, so the core now drops the words still queued in
``rx_to_core_fifo`` when the loss is declared instead of draining them.

Whole-design synthesis in ``make test`` on a clean clone of 3fb11cb, which
also holds the core changes of the same session: 69,201 logic cells, 66,750
LUT4 and 62,386 flip-flops, against 69,001, 66,562 and 62,316 in
``runs/synth-whole-5``. This unit's own share, synthesized alone on top of
3da52cc, was 48 flip-flops more (the delay and the four synchronizers).

Not checked
-----------

A host clock that pauses for less than the loss limit across a core reset's
lead and returns during the reset lets ``link_rx`` write at its first two rx
edges, and the flush drops those words. The new synchronizers have no
routed delays, because the whole design does not route. The lone tx reset
is covered only by the FIFO watch over the existing top-level cases, and the
write-side halt of ``log_fifo`` is not driven in ``tb-hram``.
