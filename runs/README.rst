Run records
===========

This folder keeps the figures of every run that decided something, and a
short record of it. A run that failed is recorded as well, because the fix
that followed it is only understood next to the failure. Logs, netlists and
bitstreams stay in ``build/`` and are never committed here.

Collecting the figures
----------------------

After ``make pnr`` the figures of all four seeds are copied with::

    make record RUN=grade8-core-closure

which writes ``runs/NAME/summary.txt``, ``runs/NAME/placement.png`` and
``runs/NAME/wire-demand.txt``. The
summary holds the commit the run came from (with a note when the checkout had
local changes), the side-by-side seed table, each seed's utilisation, clock,
hold, crossing and worst-path report, and the colour legend of the picture.
The picture shows every placed cell of the committed seed as one square a
tile, coloured by the first level of its instance name (``qr``, ``cov`` and so
on), so a floorplan region that moved between two records can be seen at a
glance. It is a palette PNG of about 500 x 400 pixels and must stay under
100 kB, which ``flow/record.py`` checks. The wire demand is the
half-perimeter length of every net of the committed seed's placement, summed
by the unit that drives it and by fanout, so a record of a congested run
shows which units ask for the most routing.

A run record holds nothing that the tools did not print. When a figure is
needed that the summary does not carry, the command that produced it goes
into the record with the figure.

Writing the record
------------------

Each record is one short reStructuredText file, ``runs/NAME/record.rst``,
next to the figures. It has these parts, in this order:

Purpose
    One or two sentences on what the run was meant to decide.

Commit
    The commit the run came from, as printed at the top of ``summary.txt``.
    A run from a checkout with local changes says which files differed.

Result
    A few lines copied unchanged from ``summary.txt``, usually the seed table
    rows of the clocks that decided the run, its ``result`` row and the
    failure lines under it.

Cause and fix
    A few brief paragraphs. For a failed run we say what caused the failure
    and what was changed. For a run that passed we say what it showed.

Before and after
    A table of the figures that moved, naming the record it is compared
    with. Its rows are figures as ``summary.txt`` prints them, such as the
    achieved frequency of a clock on the committed seed, the worst crossing
    delay or the DP16KD count, with the before and after values in two
    columns.

Not checked
    Whatever failed, was skipped or was not looked at in this run, for
    example seeds that were not run, a grade that was not tried, or a
    crossing whose bound was not set.

Names
-----

A record is named after what it decided, with a short prefix that sorts the
folder (``grade8-first-closure``, ``grade8-cov-port-retime``,
``grade7-widened-array``). A record is never edited after it is committed,
apart from fixing a typo. A later run that changes the conclusion gets its
own record that names the earlier one.
