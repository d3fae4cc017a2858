Release 1.0
===========

Release 1.0 is commit 466a904. From a clean checkout of it, ``make signoff`` rebuilt both
levels from RTL to GDS, ran the sign-off command at each level and then the project's own
checks, in 50 minutes on four flow threads and six check threads, while other runs shared the
machine:

::

    == sign-off
    etc_channel SIGNOFF PASS etc_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    kinross_etc SIGNOFF PASS kinross_etc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    checks PASS

The lock check has nothing to compare in a checkout outside the project's folder, and was run
by the recorded runs 21 and 22 and by the release runs below. The rebuilt layouts are the
same as those of runs 16 and 20: both final DEFs have the same checksum as the working
build's, and the record check compared the main figures with runs/signoff.csv.

``signoff run --release`` at both levels, on the working copy, whose files differ from that
commit only in documents that sign-off does not read. The release bars any open item and
counts no extra bench, so the partition's mutants are judged on the top's bench alone:

::

    SIGNOFF PASS etc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kinross_etc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then built every view of both levels from the clean checkout and read each
back. Five of its six steps pass; the timing read-back of the top misses at seven AXI4-Lite
checks, as record handoff_views describes, and that item stands in signoff/pending.

::

    handoff-etc_channel-views passed
    handoff-etc_channel-abstract passed
    handoff-etc_channel-timing passed
    handoff-kinross_etc-views passed
    handoff-kinross_etc-abstract passed
    handoff-kinross_etc-timing FAILED

A CI trial on a clean checkout of the same commit, with an empty HOME and four threads for the
function checks, gave ``ci: 10 passed, 0 failed`` in 20 minutes.

Not run for the release: a shift-mode timing view, chip-level DRC of the abstracts, and the
typical views' read-back.
