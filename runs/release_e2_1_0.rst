Release E2-1.0 sign-off
=======================

Release E2-1.0 is the two-engine derivative (Merlon-PPE plan, section
Two-engine derivative). Both revisions were built from a clean checkout of
commit 8dc5437 with ``build/`` empty, at eight threads, by ``make -k
e2-signoff e2-hash-signoff SIGNOFF_JOBS=12``: the whole flow to GDS with the
routed round and views, the project's own checks, and ``signoff run
--record``. The base revision's final DEF of that run equals, to the byte,
the one built earlier in the working tree (whole-DEF digest f7d6a0e9), so the
stage-slack, hold-cell and spare reports read on that build hold for it.

Both sign-off runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS ppe_tile_e2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile_e2-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no locked limits
beside it; ``signoff lock`` passes in the working tree. The own checks pass 8
of 9 in each revision. The clock check fails on the open target
(``signoff/pending``)::

    FAIL clock ss: clk skew 74.4 ps, clk insertion 385.3 ps, lite_clk insertion 361.4 ps, skew between clk and lite_clk registers 74.4 ps
    FAIL clock ss: clk skew 72.6 ps, clk insertion 404.6 ps, lite_clk insertion 367.5 ps, skew between clk and lite_clk registers 72.6 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flow-hash
     - source
   * - synthesized cells (limit 144,000)
     - 76,070
     - 77,604
     - check ``size``
   * - setup slack, worst mode, SS
     - +76.6 ps
     - +72.6 ps
     - check ``slack``
   * - hold slack, worst mode, SS / FF
     - +45.3 / +19.6 ps
     - +49.5 / +16.3 ps
     - check ``slack``
   * - workload power (macros at their stated power)
     - 62.22 mW, 42.14 mW of it in the macros
     - 62.77 mW, 42.17 mW of it in the macros
     - check ``power``
   * - static drop, ``VDD`` / ``VSS``
     - 0.61% / 0.85% (at the descriptor store)
     - 0.73% / 0.85% (at the descriptor store)
     - check ``ir``
   * - standard-cell utilization, routed
     - 44.7%
     - 45.3%
     - ``scripts/utilization.py``
   * - SLVT share of cells
     - 1.8%
     - 1.2%
     - ``scripts/slvt_share.py``
   * - placed cells, spares included
     - 105,119
     - 104,905
     - check ``placement``
   * - spare cells
     - 2,033, 221.9 um2, 1.45% of the cell area
     - 2,033, 221.9 um2, 1.43%
     - ``scripts/spare_report.py``
   * - hold cells (scan, port input, macro input, register, port output)
     - 14,255 (9,272, 1,299, 393, 3,175, 116)
     - 12,971 (9,473, 1,403, 584, 1,508, 3)
     - ``scripts/hold_classes.tcl``
   * - scan chains
     - 16, 17,135 flops, shift simulation passes
     - 16, 17,200 flops, shift simulation passes
     - ``scripts/scan_shift.py``
   * - clock check at SS, ``clk`` skew / insertion
     - 74.4 / 385.3 ps
     - 72.6 / 404.6 ps
     - ``scripts/clock_report.sh``
   * - mean register arrival, ``clk`` at SS / TT / FF
     - 327.3 / 243.3 / 196.0 ps
     - 348.7 / 258.7 / 207.7 ps
     - ``views/ppe_tile_*.arrival``
   * - M7 tracks left to the chip
     - 1,536 of 4,590 (33.5%), free in the LEF abstract
     - the same
     - ``scripts/abstract_check.py``
   * - cycles per packet, workload / uneven
     - 14.08 / 14.91, two engines
     - 14.08 / 14.91, two engines
     - bench, check ``goals``
   * - coverage, lines / branches
     - 99.8% / 100%
     - 99.8% / 100%
     - check ``coverage``
   * - mutants caught, all / control
     - 93.3% / 95%
     - 90.0% / 95%
     - check ``mutants``
   * - DRC
     - 0 markers judged on 114 of 570 windows
     - 0 markers judged on the sampled windows
     - check ``drc``
   * - die area
     - 53,934.3 um2 (293.760 x 183.600 um)
     - the same
     - check ``goals`` figures

The crossings between ``clk`` and ``lite_clk`` in the views
(``scripts/lite_crossings.py``) let ``lite_clk`` lag ``clk`` at the pins by up
to 34.7 ps and lead it by up to 50.3 ps in both revisions (flow-hash, FF).
``make e2-pin-order-check`` on the release builds: identical, 1,097 signal
pins. The spare ``lite_clk`` flops stand along the south edge, and in the base
revision one cell of the AXI4-Lite slave was placed 158.1 um from the nearest
of them (20.7 um in the flow-hash revision).

Power is the workload's, with each macro at the power the limits assume
(3.0 mW a bank, 2.0 mW a 64x256 memory, 0.5 mW the descriptor store). The
base revision's worst ``VSS`` drop sits at the descriptor store, which stands
east of the column rather than on the east bank as in the one-engine tile.

The hold cells are the price of the derivative's 25 ps hold margin: 9,003 of
the base revision's 9,272 scan hold cells were added at the clock tree, on
hops between neighbouring flops whose hold slack is little more than the
flop's own delay. The routed round added none, as intended. A margin of 20 ps
was not tried on the derivative.

Mutant survivors
----------------

The base revision's draw left two of 30 and one of the 20 control mutants,
the flow-hash revision's three of 30 and one of 20:

.. list-table::
   :header-rows: 1

   * - survivor
     - revisions
     - reading
   * - ``ppe_engine.sv`` line 252 (256 in the flow-hash copy), the result
       slot marked needed after dispatch
     - both
     - the known survivor of the one-engine tile, in tb/README.rst
   * - ``ppe_datapath.sv`` line 113, bit 0 of an op code compared with 7
     - flow-hash
     - the known equivalent mutant of the one-engine flow-hash draw, in
       tb/README.rst
   * - ``ppe_sched.sv`` line 372, the pick term of ``start_packet`` inverted
       (control draw)
     - both
     - equivalent under the specification, with its reason in the
       derivative's tb/README.rst (through ``eco/e2.patch``)
   * - ``ppe_engine.sv`` line 271 (275), bit 3 of the beat word's index in
       ``d_needs`` stuck at 1
     - both
     - a beat word's rewrite that issues before its load lands is lost;
       the hazards run now rewrites window words right after every switch
       (commit be09bee, after the release runs). It passes on both benches
       (``--only bench`` on ``ppe_tile`` and ``ppe_tile_e2``); run against the
       mutant (the derivative's RTL with the index's bit 3 forced, bench
       built without the bound assertions, as sign-off builds it) it passes,
       so the mutant survives: in every sequence the bench reaches, the
       beat's load lands before the rewrite reads the word. No proof was
       made.

Both draws pass their limits (85% and 70%).


One-engine releases
-------------------

The one-engine releases were rebuilt from a clean checkout of commit 91a6305,
whose one-engine stage inputs equal release 1.3's, and all four final DEFs
matched their whole-DEF digests (Whole-DEF digests of the one-engine releases
record). In that checkout, moved to commit b43c2f6 with no stage run again,
``make -k base-signoff hash-signoff SIGNOFF_JOBS=14`` checked the digests
again and gave::

    SIGNOFF PASS ppe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with recorded figures equal to release 1.3's rows of ``runs/signoff.csv``.
``make metal-signoff`` followed at commit be09bee, whose metal stage rebuilt
release 1.3-M1's base DEF exactly (base layers and whole DEF both pass), and
gave ``SIGNOFF PASS ppe_tile-metal: 28 passed``. ``make hash-metal-signoff``
was not run in this release; its metal stage had rebuilt release 1.3-M1's
flow-hash DEF exactly in the same checkout.
``make signoff`` was not run in one piece: its six whole sign-off runs take
about three and a half hours on this machine.

The bench gained the hazards phase of beat rewrites (commit be09bee) after
the derivative's release runs and after the one-engine base and flow-hash
runs; it passes on both benches alone, and CI passed on that commit.

Not run or not checked
----------------------

The mutant draw and DRC ran on one seed each. Power and drop rest on the
macros' assumed power and typical views. No clock trunk or other tree trial
was run on the derivative, so the clock targets stay open with the
one-engine tree settings.
