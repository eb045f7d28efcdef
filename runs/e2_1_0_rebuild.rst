Release E2-1.0 rebuilt
======================

Release E2-1.0 keeps no database, so its layouts must rebuild exactly from
commit 8dc5437. A clean checkout of that commit, with ``build/`` empty, ran
the release's own command at its eight threads::

    git checkout 8dc5437
    make e2-eco e2-views THREADS=8
    make e2-hash-eco e2-hash-views THREADS=8
    make e2-signoff SIGNOFF_JOBS=8
    make e2-hash-signoff SIGNOFF_JOBS=8

The layouts took 15.5 minutes (base) and 15 minutes (flow-hash) to the views,
with other runs on the machine. The base revision's final DEF equals the
release's to the byte: its whole-DEF digest is f7d6a0e9, as recorded at
release E2-1.0 (Release E2-1.0 sign-off record). The base sign-off run ended
as the release's did, and its recorded figures equal the ``ppe_tile_e2``
rows of ``runs/signoff.csv`` line for line::

    SIGNOFF PASS ppe_tile_e2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The flow-hash revision's run also ended as the release's did, and its
recorded figures equal the ``ppe_tile_e2-hash`` rows line for line (setup
+72.6 ps at SS, hold +16.3 ps at FF, 62.77 mW, 77,604 cells)::

    SIGNOFF PASS ppe_tile_e2-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its final DEF's whole digest is d0370d14. Neither run's ``--record`` rows were
taken into this tree, since they equal the committed ones.

The digests of both final DEFs are committed as ``eco/e2_1_0_def_base.txt``
and ``eco/e2_1_0_def_hash.txt`` (written by ``scripts/base_layers.py
--whole``), and ``make e2-release-1.0-check E2_1_0_BUILD=<checkout>/build``
checks a later rebuild against them. The base revision's die and pin order
are committed as ``eco/e2_1_0_slot.csv`` (``scripts/slot_check.py``), which
``make e2-signoff`` holds every later base build to.

The rebuild's own checks failed only on the open clock target, as at the
release, so each make call exited with status 2. The base sign-off run took
92 minutes and the flow-hash run 90, with other layouts running beside them.
