Releases
========

Release 1.2
-----------

Release 1.2 is commit 0ce20ae, the ECO of runs/eco_release_1_2.rst on the partition of release
1.0, inside the top of release 1.1. The commits after it hold records and documents, and one
change to CI (the patched sources made once before the lanes start), which ``make signoff``
does not read.

From a clean checkout of 0ce20ae, with an empty build folder and an empty HOME, one
uninterrupted ``make signoff FLOW_THREADS=4 CHECK_THREADS=8 ECO_THREADS=4`` of 83 minutes
(run 37) rebuilt both levels of release 1.0 to their routed databases, the 1.1 ECO on the top,
the 1.2 ECO on the partition with its views, and the 1.2 top, then ran the sign-off command on
both 1.2 configurations and the project's own checks on release 1.2:

::

    == sign-off
    etc_channel_1_2 SIGNOFF PASS etc_channel_1_2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    kinross_etc_1_2 SIGNOFF PASS kinross_etc_1_2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    checks PASS

    checks: 6 passed, 0 failed

The lock check has nothing to compare in a checkout outside the project's own folder. The
rebuilt final DEFs have the working build's checksums: partition of 1.0 265dd238, partition of
1.2 43acebb6, top of 1.1 and of 1.2 140f051c (the same file content, see eco_release_1_2).
The superseded configurations of 1.0 and 1.1 were not run again; their recorded runs below
stand.

``signoff run signoff/kinross_etc_1_2.toml --release`` on the working build, run 38:

::

    SIGNOFF PASS kinross_etc_1_2: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run signoff/etc_channel_1_2.toml --release`` on the working build, run 36:

::

    SIGNOFF PASS etc_channel_1_2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults


Release 1.1
-----------

Release 1.1 is commit ec706cc, the ECO of runs/eco_release_1_1.rst on release 1.0. The commits
after it hold records only.
From a clean checkout, ``make signoff`` rebuilt release 1.0 at both levels from RTL to GDS,
then the ECO, ran the sign-off command on the partition, the 1.0 top and the ECO, and then the
project's own checks on release 1.1, on four flow threads and six check threads while other
runs shared the machine. The checkout was of commit dd625f6, whose sources are those of the
release, but whose runs/signoff.csv did not yet hold the ECO's record, so its ECO run failed
only its record check:

::

    == sign-off
    etc_channel SIGNOFF PASS etc_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    kinross_etc SIGNOFF PASS kinross_etc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    kinross_etc_eco SIGNOFF FAIL kinross_etc_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
    checks PASS

The same checkout was then brought to commit ec706cc, which adds the record and documents,
and the ECO's sign-off was run again there on the same build:

::

    SIGNOFF PASS kinross_etc_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The rebuilt final DEFs of the partition, the 1.0 top and the ECO have the same checksums as
the working build's (runs 16, 20 and 29).

``signoff run signoff/kinross_etc_eco.toml --release`` on the working copy, run 31 (run 30
had failed only its record, which then lacked ``power_mw``):

::

    SIGNOFF PASS kinross_etc_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0's ``--release`` runs of the partition and the 1.0 top (runs 23, 24) stand, since
neither changed. ``make handoff`` on the working build, whose layouts have those checksums,
passes all six steps; the top's views are those of the ECO:

::

    handoff-etc_channel-views passed
    handoff-etc_channel-abstract passed
    handoff-etc_channel-timing passed
    handoff-kinross_etc-views passed
    handoff-kinross_etc-abstract passed
    handoff-kinross_etc-timing passed

A CI trial on a clean checkout of commit dd625f6, with an empty HOME, two flow threads and
four threads for the function checks, while both sign-off runs above shared the machine,
gave ``ci: 11 passed, 0 failed`` in 46 minutes. The ECO's mutants and coverage took 984 s of
it. Not run on this checkout: the hand-off.

Release 1.0
-----------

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
