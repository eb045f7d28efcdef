Crossing uncertainty between clk and lite_clk
=============================================

The Merlon-PPE plan, section Clocking, gives the paths between ``clk`` and
``lite_clk``, both ways, the larger setup uncertainty of 70 ps, the
specification's figure at 425 MHz. The functional constraints set the
uncertainty of each clock alone (35 ps on ``clk``, 70 ps on ``lite_clk``),
and the timer applies the capturing clock's value, so every path from
``lite_clk`` to ``clk`` was timed with 35 ps in every layout session, view
and sign-off run up to release E2-1.1. The sign-off command checks each
clock's own uncertainty against the specification's limits, and so passed.

Cause and fix
-------------

Three SS flops in the timer (``lite_clk``, then ``clk``, then ``lite_clk``)
with the four per-clock lines read::

    lite_clk -> clk   -35.00   clock uncertainty
    clk -> lite_clk   -70.00   clock uncertainty

Two inter-clock lines in ``constraints/ppe_tile.func.sdc`` (commit 8cff150)
give 70 ps of setup uncertainty both ways, and hold keeps 10 ps::

    lite_clk -> clk   -70.00   inter-clock uncertainty   (setup)
    clk -> lite_clk   -70.00   inter-clock uncertainty   (setup)
    lite_clk -> clk    10.00   clock uncertainty         (hold)
    clk -> lite_clk    10.00   clock uncertainty         (hold)

Every layout session reads the constraints through the flow settings, so
repair after placement, the tree and global route, the derivative's hold
repair by class and the routed round take the same lines. The sign-off
command's effective constraints carry them (``timing/func/SS/effective.sdc``
of each run below holds the eight rise and fall pairs at 0.070 ns).

``scripts/crossing_uncertainty.sh`` reads the worst path of each crossing,
both ways, and asks for 70 ps of setup and 10 ps of hold uncertainty as the
timer applies them. CI runs it on the placed one-engine design and on the
constraints with the two lines taken out, which must be rejected, and the
own checks of every sign-off target do the same on the final database. On
the placed design of commit 8cff150 it passed, and on the constraints of
commit 449c685 it failed with exit 1::

    crossing lite_clk to clk setup: uncertainty 35.0 ps, needs 70 ps
    crossing clk to lite_clk setup: uncertainty 70.0 ps
    crossing lite_clk to clk hold: uncertainty 10.0 ps
    crossing clk to lite_clk hold: uncertainty 10.0 ps
    FAIL crossing uncertainty

Layouts
-------

With the corrected constraints the flow no longer rebuilds the released
layouts. In a clean clone of commit 8cff150 at eight threads the one-engine
base revision's final DEF differed from its release 1.3 digest (components,
nets and the whole DEF), and the derivative's base revision stopped at
global route::

    global route after repair: 146 gcell edges over the reserve
    Error: global_route.tcl, 60 global route: overflow on 146 gcell edges after repair

Synthesis and the layout's timing-driven steps read the constraints. Which
step first differed was not looked for, neither layout was taken further,
and the overflow was not diagnosed. The released layouts are
to stay as they are wherever every path passes, so the sign-off targets now
lay each release out with the constraints it was made with and judge it
with the corrected ones. ``eco/release_constraints.patch`` takes the two
lines out of a copy (``build/release/ppe_tile.func.sdc``, equal byte for byte
to the constraints of commits 0744c0b, abc1907 and 449c685), which synthesis
and the layout sessions read through ``LAYOUT_SDC``. Views, the own checks
and the sign-off command read the functional constraints.

Re-timing
---------

The six release targets ran in a clean clone of commit 8812cdd with
``build/`` an empty folder, at the Makefile's eight layout threads. In a
first session the layouts were built ahead of the targets, two or three at
a time (04:06 to 04:36 UTC on 2026-12-22), and the targets then ran one
after another, each with its sign-off command
at 8 jobs (base) or 13 jobs (the rest): ``base-signoff`` 04:14 to 04:48,
``metal-signoff`` to 05:25, ``hash-signoff`` to 06:00,
``hash-metal-signoff`` to 06:34, ``e2-signoff`` 06:34 to 07:49, and
``e2-hash-signoff`` in a second session of the same day: its first run
(09:16 to 10:30) gave ``SIGNOFF FAIL`` on the ``frozen`` check alone
(``there is no file build/e2/final/ppe_tile.def``: the check reads the
derivative base revision's final DEF, which the new build folder did not
hold), so the base layout was built by ``make e2-eco`` with the release
constraints (11:22 to 11:35, matching its digest) and the target ran again
from 11:35 to 12:41. Every layout equals its release
to the byte::

    PASS whole DEF: build/flow/final/ppe_tile.def matches eco/final_def_base.txt (whole_def 87abe9a0...)
    PASS whole DEF: build/hash/final/ppe_tile.def matches eco/final_def_hash.txt (whole_def 02888580...)
    PASS whole DEF: build/metal/final/ppe_tile.def matches eco/final_def_metal.txt (whole_def 1d1345b0...)
    PASS whole DEF: build/hash_metal/final/ppe_tile.def matches eco/final_def_hash_metal.txt (whole_def 75ca2cc4...)
    PASS whole DEF: build/e2/final/ppe_tile.def matches eco/e2_1_1_def_base.txt (whole_def 452c434e...)
    PASS whole DEF: build/e2_hash/final/ppe_tile.def matches eco/e2_1_1_def_hash.txt (whole_def 9a9e27bf...)

and the sign-off lines::

    SIGNOFF PASS ppe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile_e2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile_e2-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks passed 11 of 12 in every target, the crossing check among
them and its case without the inter-clock lines rejected; the clock check
failed on the open ``clock_targets`` row as before, so every ``make``
target ended with an error after its sign-off verdict.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS, worst
     - hold at FF, worst
     - ``lite_clk`` to ``clk`` setup at SS, views
     - lag / lead allowed, views
   * - base, release 1.3
     - +83.0 ps
     - +15.1 ps
     - +133.1 ps
     - 25.9 / 46.9 ps
   * - flow-hash, release 1.3
     - +52.0 ps
     - +19.8 ps
     - +131.1 ps
     - 30.3 / 43.3 ps
   * - base, metal revision 1
     - +82.9 ps
     - +15.1 ps
     - +130.4 ps
     - 25.1 / 47.5 ps
   * - flow-hash, metal revision 1
     - +54.1 ps
     - +19.8 ps
     - +126.0 ps
     - 29.2 / 44.7 ps
   * - derivative base, E2-1.1
     - +53.3 ps
     - +15.4 ps
     - +90.5 ps
     - 31.8 / 52.3 ps
   * - derivative flow-hash, E2-1.1
     - +26.9 ps
     - +12.8 ps
     - +6.6 ps
     - 6.6 / 68.5 ps

Setup and hold are the sign-off command's (check ``slack``, every mode).
The view figures are register to register, from each revision's
``views/checks_*.rpt`` read by ``scripts/lite_crossings.py``. Every path
from ``lite_clk`` to ``clk`` moves by the same 35 ps, so under the old
constraints each ``lite_clk`` to ``clk`` figure above would read 35 ps
more. The derivative's flow-hash revision's worst
setup path at SS is one of these crossings, from ``u_axil_slave.req`` on
``lite_clk`` into ``u_csr.select_control`` on ``clk``, +26.9 ps in the
sign-off against +61.9 ps in the release E2-1.1 record. Its views read the
same path at +6.6 ps: against the sign-off's report the launch clock arrives
8.7 ps earlier, the data takes 12.9 ps longer and the capture clock arrives
16.2 ps earlier. The two reports rest on different parasitics (the views on
the flow's extraction, the sign-off on its own); which nets differ was not
looked for. The lag limit is taken from the views, which are what the chip
times the tile with. Every other limit falls at FF; this one falls at SS.
Hold at FF is the flow-hash revision's 12.8 ps at two memory inputs, under
the plan's floor as in release E2-1.1 (``signoff/pending``).

Not run
-------

- No layout was made with the corrected constraints beyond the two above:
  the flow-hash revisions, the metal revisions and the derivative's
  flow-hash revision were not laid out with them, and the derivative base
  revision's global route overflow was not diagnosed.
- The six targets were not judged by one ``make signoff``: the layouts were
  built ahead of the sign-off runs, and the targets ran one by one at the
  sign-off jobs given above. The machine stopped during the first
  session's run of ``e2-hash-signoff``, which was run again from an empty
  build folder in the second session, as given above.
- The view figures come from ``scripts/lite_crossings.py`` as it reads
  register to register paths only (commit dbee70e), run on the views of
  these runs; the tree of commit 8812cdd also reads port paths, which set the
  base revision's FF lag to 8.0 ps through ``scan_in[15]``, an input port
  timed against ``clk`` by its port budget rather than a path between the
  two clock pins.
- The sign-off command's ``record`` check is not applicable to these
  targets, so ``runs/signoff.csv`` holds no line for them.
- No path was changed to widen the derivative's flow-hash lag limit of
  6.6 ps, since every path passes and the layouts stay as released.
- CI (``make THREADS=4 ci``) passed in a clean clone of commit 51dfb81,
  18 steps passed and none failed.
