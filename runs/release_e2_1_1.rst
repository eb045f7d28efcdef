Release E2-1.1 sign-off
=======================

Release E2-1.1 is the two-engine derivative at commit 449c685: the hold
repair by endpoint class, the port buffering after hold repair and the spare
``lite_clk`` flops by the AXI4-Lite slave's logic (Merlon-PPE plan, sections
Hold and Spares at two engines), on release E2-1.0's outline, pins, tree
settings, RTL and bench. It was judged by one ``make signoff``, run in one
piece in a clean clone of commit 449c685 with ``build/`` an empty folder, at
the Makefile's eight threads and eight sign-off jobs, from 15:38 to 22:04
UTC on 2026-12-21 (6 h 25 min; times of each target below). The run builds each layout from the sources and
judges the six configurations in turn, each whatever the ones before gave:
the derivative's base and flow-hash revisions, then the one-engine base,
flow-hash and both metal revisions. It was started at the beginning of a
session, and nothing else was built in that clone while it ran; the
class inventories below were read in the same clone after each derivative
sign-off had ended.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - target
     - sign-off command
     - project's own checks
     - make
     - ran (UTC)
   * - ``e2-signoff``
     - ``SIGNOFF PASS ppe_tile_e2``, 27 passed
     - 9 of 10 (clock); slot passes
     - exit 2
     - 15:38 to 17:07
   * - ``e2-hash-signoff``
     - ``SIGNOFF PASS ppe_tile_e2-hash``, 28 passed
     - 9 of 10 (clock)
     - exit 2
     - 17:07 to 18:50
   * - ``base-signoff``
     - ``SIGNOFF PASS ppe_tile``, 27 passed; whole DEF matches
       ``eco/final_def_base.txt``
     - 9 of 10 (clock)
     - exit 2
     - 18:50 to 19:39
   * - ``hash-signoff``
     - ``SIGNOFF PASS ppe_tile-hash``, 28 passed; whole DEF matches
       ``eco/final_def_hash.txt``
     - 9 of 10 (clock)
     - exit 2
     - 19:39 to 20:28
   * - ``metal-signoff``
     - ``SIGNOFF PASS ppe_tile-metal``, 28 passed; base layers and whole DEF
       match ``eco/base_layers_base.txt`` and ``eco/final_def_metal.txt``
     - 9 of 10 (clock)
     - exit 2
     - 20:28 to 21:11
   * - ``hash-metal-signoff``
     - ``SIGNOFF PASS ppe_tile-hash-metal``, 28 passed; base layers and whole DEF match ``eco/base_layers_hash.txt`` and ``eco/final_def_hash_metal.txt``
     - 9 of 10 (clock)
     - exit 2
     - 21:11 to 22:04

Every target ends with an error after the sign-off command's verdict, since
the project's own clock check fails on the open target
(``signoff/pending``, row ``clock_targets``), so ``make signoff`` lists
every target as failed and exits with an error. The lock check is not
applicable in a checkout that has no locked limits beside it; ``signoff
lock`` passes in the working tree. The sign-off lines and the clock check::

    SIGNOFF PASS ppe_tile_e2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile_e2-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    FAIL clock ss: clk skew 71.8 ps, clk insertion 369.4 ps, lite_clk insertion 371.3 ps, skew between clk and lite_clk registers 73.7 ps
    FAIL clock ss: clk skew 62.0 ps, clk insertion 373.8 ps, lite_clk insertion 345.2 ps, skew between clk and lite_clk registers 62.0 ps

Both derivative layouts of the release run equal, to the byte, those of run
8 of the Derivative hold repair by endpoint class record (final DEF MD5
41a5fb88 base, 850e248f flow-hash), so the stage figures read there hold for
the release. Their whole-DEF digests are committed as
``eco/e2_1_1_def_base.txt`` and ``eco/e2_1_1_def_hash.txt``
(``scripts/base_layers.py --whole --write`` on the release run's DEFs).

Before and after
----------------

E2-1.0 is release E2-1.0's sign-off (Release E2-1.0 sign-off record, and
its rows in ``runs/signoff.csv`` before this release); E2-1.1 is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - base, E2-1.0
     - base, E2-1.1
     - flow-hash, E2-1.0
     - flow-hash, E2-1.1
     - source
   * - synthesized cells
     - 76,070
     - 76,070
     - 77,604
     - 77,604
     - check ``size``
   * - setup slack at SS, worst mode
     - +76.6 ps
     - +53.3 ps
     - +72.6 ps
     - +61.9 ps
     - check ``slack``
   * - hold slack at SS / FF, worst mode
     - +45.3 / +19.6 ps
     - +38.9 / +15.4 ps
     - +49.5 / +16.3 ps
     - +55.7 / +12.8 ps
     - check ``slack``
   * - output hold slack at FF
     - +54.6 ps
     - +53.1 ps
     - +54.2 ps
     - +45.7 ps
     - check ``slack``
   * - workload power (memories at their stated power)
     - 62.22 mW
     - 62.40 mW
     - 62.77 mW
     - 62.70 mW
     - check ``power``
   * - clock power
     - 5.02 mW
     - 5.15 mW
     - 5.00 mW
     - 4.95 mW
     - check ``power``
   * - static drop, ``VDD`` / ``VSS``
     - 0.61% / 0.85%
     - 0.70% / 0.85%
     - 0.73% / 0.85%
     - 0.77% / 0.84%
     - check ``ir``
   * - standard-cell utilization, routed
     - 44.7%
     - 43.7%
     - 45.3%
     - 44.5%
     - ``scripts/utilization.py``
   * - SLVT share of cells
     - 1.8%
     - 3.6%
     - 1.2%
     - 2.0%
     - ``scripts/slvt_share.py``
   * - placed cells (sign-off's count)
     - 105,119
     - 99,007
     - 104,905
     - 100,278
     - check ``placement``
   * - hold cells
     - 14,255
     - 7,031
     - 12,971
     - 7,730
     - ``scripts/hold_classes.tcl``
   * - spare cells
     - 2,033, 221.9 um2
     - 2,051, 225.6 um2, 1.51%
     - 2,033, 221.9 um2
     - 2,037, 222.8 um2, 1.47%
     - ``scripts/spare_report.py``
   * - greatest distance, ``lite_clk`` logic cell to a spare ``lite_clk`` flop
     - 158.1 um
     - 57.1 um
     - 21.0 um
     - 16.0 um
     - ``scripts/lite_spare_reach.py``
   * - clock check at SS, ``clk`` skew / insertion
     - 74.4 / 385.3 ps
     - 71.8 / 369.4 ps
     - 72.6 / 404.6 ps
     - 62.0 / 373.8 ps
     - ``scripts/clock_report.sh``
   * - ``lite_clk`` insertion at SS
     - 361.4 ps
     - 371.3 ps
     - 367.5 ps
     - 345.2 ps
     - ``scripts/clock_report.sh``
   * - mean register arrival, ``clk`` at SS / TT / FF
     - 327.3 / 243.3 / 196.0 ps
     - 318.2 / 237.2 / 191.8 ps
     - 348.7 / 258.7 / 207.7 ps
     - 321.3 / 244.3 / 200.8 ps
     - ``views/ppe_tile_*.arrival``
   * - mean register arrival, ``lite_clk`` at SS / TT / FF
     - 343.2 / 244.6 / 188.4 ps
     - 351.4 / 254.7 / 199.5 ps
     - 350.7 / 249.4 / 190.8 ps
     - 327.6 / 231.5 / 176.1 ps
     - ``views/ppe_tile_*.arrival``
   * - scan chains
     - 16, 17,135 flops
     - 16, 17,135 flops, lengths 118 (``lite_clk``), 1,134 and 1,135
     - 16, 17,200 flops
     - 16, 17,200 flops, lengths 118, 1,138 and 1,139
     - ``scripts/scan_shift.py`` (shift simulation passes)
   * - die and pins
     - 293.760 x 183.600 um, 1,097 signal pins
     - slot check passes against ``eco/e2_1_0_slot.csv``
     - the base's
     - check ``frozen``: 0 changes to outline, pins, pin order
     - ``scripts/slot_check.py``, ``make e2-pin-order-check``
   * - cycles per packet, workload / uneven
     - 14.08 / 14.91
     - 14.08 / 14.91
     - 14.08 / 14.91
     - 14.08 / 14.91
     - bench, check ``goals``
   * - coverage, lines / branches
     - 99.8% / 100%
     - 99.8% / 100%
     - 99.8% / 100%
     - 99.8% / 100%
     - check ``coverage``
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 90.0% / 95%
     - 90.0% / 95%
     - check ``mutants``
   * - DRC
     - 0 markers judged
     - 0 markers judged on 114 of 570 windows
     - 0 markers judged
     - 0 markers judged on 114 of 570 windows
     - check ``drc``

The E2-1.0 output hold figures are read from that release's sign-off
reports in its rebuild (Release E2-1.0 rebuilt record), whose other
figures equal its recorded rows. ``make e2-pin-order-check`` on the release
clone: identical, 1,211 edge shapes, 1,097 of them signal pins. The scan
chain lengths equal E2-1.0's in both revisions. The mutant survivors are
those of E2-1.0 (Release E2-1.0 sign-off record): ``ppe_engine.sv`` lines
252 and 271 of the base copy (256 and 275 in the flow-hash copy),
``ppe_datapath.sv`` line 113 in the flow-hash revision, and the control
draw's ``ppe_sched.sv`` line 372.

Hold at FF under the floor in the sign-off's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow-hash revision's sign-off reads +12.8 and +12.9 ps of FF hold at
``u_ifetch.g_bank[3].u_bank.u_macro`` pins ``wd_in[79]`` and ``wd_in[68]``,
from ``u_csr.g_stage[2].stage_word[15]`` and ``[4]``, under the plan's 15 ps
floor; the next endpoint reads +16.8 ps. The flow's final report on the same
layout (``build/e2_hash/final/hold_ff.rpt``, both corners loaded, the SPEF
read for each) reads +15.4 and +15.8 ps there: the sign-off's capture clock
at the memory arrives 1.8 ps later (194.9 against 193.1 ps) and its data
0.8 ps earlier. The routed round, which judges in the flow's view, found no
endpoint under the floor and added no cell. Sign-off's limit is a slack of
0 and passes; the floor is the plan's, and this miss stays open in
``signoff/pending``. The outputs that the project's own one-corner session
read at 14.65 and 14.91 ps before the release (run 8 of the Derivative hold
repair by endpoint class record) read +45.7 ps and more in the sign-off.

Setup at SS
~~~~~~~~~~~

The rule for a kept change is setup within 10 ps of E2-1.0, or the path and
its cause stated. Neither revision is within 10 ps. In the base revision the worst path
is E2-1.0's, ``lkup_req_ready`` into the enable of
``u_lookup.u_request_gate``: its data path is 52.5 ps longer, of which a
delay cell (``hold21781``, 37.4 ps) that the port input class put on the
port buffer's output, a net shared with the hold endpoints in
``u_lookup``, and an inverter pair that setup repair then added; the
reference register of the port's delay arrives 12 ps earlier and the
gate's setup time is 19 ps less, so the path lost 23.3 ps. In the flow-hash
revision (10.7 ps worse) the worst path is new: ``u_axil_slave.req`` on
``lite_clk`` into ``u_csr.select_control`` on ``clk``, a crossing that the
SDC times with the two clocks related. It carries eight hold cells (0.47
ns), four of the register class and three of the scan class added at global
route and one of the register class at the tree; E2-1.0's worst path there
was ``lkup_req_ready``, as in the base. Timed at FF alone, as the sign-off
times it (``scripts/hold_through.tcl`` on the release database with the
hand-off SDC and the final SPEF, read-only, after the derivative's sign-off
runs), the hold path from ``u_axil_slave.req`` to ``u_csr.ack`` through the
first four of those cells reads +106.1 ps: ``lite_clk`` reaches the slave's
register at 168.7 ps and ``clk`` the CSR's at 237.5 ps, and the five hold
cells on the path give 132.5 ps, about 80 ps more than the register class's
26 ps margin needs. Why the repair padded that far was not found. Neither
loss was fixed in this release.

Hold by class
~~~~~~~~~~~~~

Hold cells by endpoint class (``make e2-class-inventory``, which runs
``scripts/hold_classes.tcl`` on the final database):

.. list-table::
   :header-rows: 1

   * - class
     - base, E2-1.0
     - base, E2-1.1
     - flow-hash, E2-1.0
     - flow-hash, E2-1.1
   * - scan
     - 9,272
     - 1,977
     - 9,473
     - 2,531
   * - port input
     - 1,299
     - 1,005
     - 1,403
     - 1,358
   * - macro input
     - 393
     - 739
     - 584
     - 420
   * - register to register
     - 3,175
     - 3,119
     - 1,508
     - 3,412
   * - port output
     - 116
     - 191
     - 3
     - 9
   * - all
     - 14,255
     - 7,031
     - 12,971
     - 7,730
   * - half of E2-1.0 (the target)
     - 
     - 7,127, met
     - 
     - 6,485, missed

These equal run 8 of the Derivative hold repair by endpoint class record,
whose layouts the release run rebuilt to the byte; that record gives the
margins, the stages and the causes.

Area and power by class
~~~~~~~~~~~~~~~~~~~~~~~

``make e2-class-inventory`` and ``make e2-hash-class-inventory`` in the
release clone (area from the final DEF, power from the release run's
``power`` check, memories at their assumed array power); E2-1.0's columns
are those of the Area and power by class, release E2-1.0 record.

Workload power fell in the flow-hash revision (62.70 against 62.77 mW) and
rose in the base revision (62.40 against 62.22 mW), so the target of power
below E2-1.0's in both revisions is not met. In the base revision the hold
cells took 0.10 mW less and the logic 0.12 mW less, while the clock buffers
took 0.15 mW more and the repair buffers 0.24 mW more. The tree settings are
E2-1.0's; the tree builder made 1,650 ``clk`` buffers (1,259 of them leaf
buffers) on the release's placement against 1,526 (1,153) on E2-1.0's
(``build/e2/cts/cts.log`` of each build), the placement having changed with
the spare ``lite_clk`` flops placed before it. The repair buffers gained
593 rebuffers, 306 slew buffers and 110 remapped cells (instance name
prefixes of the two final DEFs). In the flow-hash revision the register
class of hold cells doubled (1,508 to 3,412, +0.09 mW) and the other hold
classes fell by 0.12 mW; clock gates and logic took 0.04 mW less each.

Base revision, E2-1.0 / E2-1.1:

==================================  =================  =====================  =============  =================
class                               cells              area (um2)             points         power (mW)
==================================  =================  =====================  =============  =================
clock buffers                       1,555 / 1,687      305.4 / 337.2          0.88 / 0.97    4.714 / 4.860
clock gates                         355 / 355          169.3 / 165.9          0.49 / 0.48    0.310 / 0.288
hold cells, scan                    9,272 / 1,977      550.8 / 130.2          1.59 / 0.38    0.129 / 0.024
hold cells, port input              1,299 / 1,005      102.6 / 84.4           0.30 / 0.24    0.030 / 0.024
hold cells, macro input             393 / 739          23.2 / 43.6            0.07 / 0.13    0.020 / 0.038
hold cells, register to register    3,175 / 3,119      187.8 / 187.0          0.54 / 0.54    0.142 / 0.134
hold cells, port output             116 / 191          6.8 / 11.1             0.02 / 0.03    0.002 / 0.003
repair buffers                      11,743 / 12,734    1,068.2 / 1,114.3      3.09 / 3.22    3.395 / 3.635
registers                           17,139 / 17,139    6,270.1 / 6,272.4      18.12 / 18.12  5.876 / 5.903
logic                               57,707 / 57,678    6,347.4 / 6,328.7      18.34 / 18.29  5.307 / 5.188
spare gates                         1,726 / 1,726      154.6 / 154.6          0.45 / 0.45    0.001 / 0.001
spare flops                         168 / 177          61.2 / 64.5            0.18 / 0.19    0.158 / 0.163
spare ties                          139 / 148          6.1 / 6.5              0.02 / 0.02    0.000 / 0.000
taps and ties                       7,635 / 7,635      227.5 / 227.5          0.66 / 0.66    0.000 / 0.000
standard cells                      112,422 / 106,310  15,481.0 / 15,128.0    44.73 / 43.71  20.087 / 20.262
fillers and decaps                  574,780 / 586,007  16,238.0 / 16,590.9                   0.000 / 0.000
memories                            13 / 13            18,300.8 / 18,300.8                   42.137 / 42.138
total                               687,215 / 692,330                                        62.224 / 62.400
==================================  =================  =====================  =============  =================

Flow-hash revision, E2-1.0 / E2-1.1:

==================================  =================  =====================  =============  =================
class                               cells              area (um2)             points         power (mW)
==================================  =================  =====================  =============  =================
clock buffers                       1,338 / 1,626      248.2 / 296.4          0.72 / 0.86    4.650 / 4.639
clock gates                         355 / 355          200.6 / 182.5          0.58 / 0.53    0.350 / 0.310
hold cells, scan                    9,473 / 2,531      561.9 / 164.6          1.62 / 0.48    0.124 / 0.029
hold cells, port input              1,403 / 1,358      112.6 / 109.2          0.33 / 0.32    0.033 / 0.031
hold cells, macro input             584 / 420          35.6 / 26.1            0.10 / 0.08    0.034 / 0.012
hold cells, register to register    1,508 / 3,412      90.1 / 208.2           0.26 / 0.60    0.051 / 0.142
hold cells, port output             3 / 9              0.2 / 0.6              0.00 / 0.00    0.000 / 0.000
repair buffers                      11,845 / 12,079    1,115.8 / 1,100.9      3.22 / 3.18    3.493 / 3.507
registers                           17,204 / 17,204    6,302.2 / 6,303.6      18.21 / 18.21  5.969 / 6.001
logic                               58,827 / 58,915    6,565.3 / 6,572.8      18.97 / 18.99  5.738 / 5.700
spare gates                         1,726 / 1,726      154.6 / 154.6          0.45 / 0.45    0.001 / 0.001
spare flops                         168 / 170          61.2 / 62.0            0.18 / 0.18    0.158 / 0.160
spare ties                          139 / 141          6.1 / 6.2              0.02 / 0.02    0.000 / 0.000
taps and ties                       7,635 / 7,635      227.5 / 227.5          0.66 / 0.66    0.000 / 0.000
standard cells                      112,208 / 107,581  15,682.0 / 15,415.2    45.31 / 44.54  20.600 / 20.534
fillers and decaps                  567,842 / 576,259  16,036.9 / 16,303.8                   0.000 / 0.000
memories                            13 / 13            18,300.8 / 18,300.8                   42.172 / 42.163
total                               680,063 / 683,853                                        62.773 / 62.697
==================================  =================  =====================  =============  =================

Clock
~~~~~

The tree keeps the one-engine settings (Derivative clock tree trials
record). The project's clock check on the final SPEF
(``scripts/clock_report.sh``, in the own checks) reads:

.. list-table::
   :header-rows: 1

   * - corner
     - base, E2-1.1
     - flow-hash, E2-1.1
   * - SS
     - ``clk`` skew 71.8 ps, insertion 369.4 ps; ``lite_clk`` insertion
       371.3 ps; skew across both 73.7 ps
     - ``clk`` skew 62.0 ps, insertion 373.8 ps; ``lite_clk`` insertion
       345.2 ps; skew across both 62.0 ps
   * - TT
     - ``clk`` skew 56.5 ps; across both 56.5 ps
     - ``clk`` skew 48.3 ps; across both 56.9 ps
   * - FF
     - ``clk`` skew 48.3 ps; across both 48.3 ps
     - ``clk`` skew 41.9 ps; across both 59.9 ps

Skew and insertion at SS are below E2-1.0's in both revisions (74.4 / 385.3
and 72.6 / 404.6 ps) and still above the plan's 40 / 300 ps, so the check
fails and the ``clock_targets`` row stays open. ``lite_clk``'s mean register
arrival at SS lands 33.2 ps after ``clk``'s in the base revision (15.9 ps in
E2-1.0) and 6.3 ps after it in the flow-hash revision (2.0 ps). The crossing
slacks between the clocks in the views (``scripts/lite_crossings.py``) let
``lite_clk`` lag ``clk`` at the pins by up to 31.8 ps and lead it by up to
52.3 ps (base, FF), against 34.7 and 50.3 ps at E2-1.0; the flow-hash views
allow 41.6 (SS) and 68.5 ps (FF).

Spares
~~~~~~

``scripts/lite_spare_reach.py`` on the release DEFs::

    lite_clk logic: 120 registers and 594 gates, 37 clock tree cells left out; 38 spare lite_clk flops
         57.1 um  rebuffer737 (INVx3_ASAP7_75t_L at 199.3, 71.7) to spare_lite_2_flop_lite_clk
         38.9 um  rebuffer17621 (INVx1_ASAP7_75t_SL at 196.3, 41.2) to spare_south_19_flop_lite_clk
         17.5 um  load_slew16985 (BUFx10_ASAP7_75t_L at 137.4, 44.7) to spare_lite_2_flop_lite_clk

    lite_clk logic: 120 registers and 678 gates, 23 clock tree cells left out; 31 spare lite_clk flops
         16.0 um  hold25603 (HB2xp67_ASAP7_75t_R at 151.9, 18.8) to spare_lite_1_flop_lite_clk

The two farthest base cells are inverters that repair put on the write data
nets after the spares were placed; every other ``lite_clk`` cell lies within
17.5 um of a spare ``lite_clk`` flop (Spare lite_clk flops in the derivative
record). ``scripts/spare_report.py`` puts a logic cell's farthest spare of
every other kind within 17.9 um in both revisions. The added spares cost
nine flops and ties (3.67 um2) in the base revision and two (0.81 um2) in the
flow-hash revision; the spare flop class takes 0.163 and 0.160 mW against
0.158 mW at E2-1.0.

One-engine configurations
-------------------------

Each one-engine target rebuilds its layout from the sources and checks its
final DEF against the release 1.3 whole-DEF digest before the sign-off
command runs (Whole-DEF digests of the one-engine releases record). The
base revision matched (``whole_def 87abe9a0``), and so did the flow-hash
revision (``02888580``). The metal targets rebuilt release 1.3-M1 on those
databases: the base metal revision's base layers and whole DEF matched
(``1d1345b0``), and so did the flow-hash metal revision's (``75ca2cc4``). The recorded figures of all four equal their
rows in ``runs/signoff.csv`` from release 1.3 and 1.3-M1, so ``--record``
changed none of them. The project's clock check reads 73.4 / 350.8 ps
(base), 67.5 / 322.0 ps (flow-hash) and 73.4 / 351.0 ps (base metal) of
``clk`` skew and insertion at SS, as at those releases.

This is the first ``make signoff`` run in one piece since release 1.0 and
the first sign-off of the flow-hash metal configuration since release
1.3-M1.

Not run or not checked
----------------------

- The sign-off's DRC deck ran on 114 of the die's 570 windows in each
  derivative revision, as at E2-1.0; the other windows were not judged.
- The macros have typical timing views only, so every slack, power and drop
  figure that rests on a memory is an estimate (the sign-off's note).
- The flow-hash revision's FF hold at two memory inputs is under the plan's
  floor in the sign-off's view; the repair was not run one corner at a time,
  as the sign-off times, to find such endpoints.
- The setup losses of both revisions (paths above) were found in this run
  and not fixed; the base revision's power is above E2-1.0's.
- The mutant survivor at ``ppe_engine.sv`` line 271 (275) and the two
  unreached lines of the ingress slice's skid path wait for the bench, which
  is locked; they stay listed in tb/README.rst.
- The clock power of the added spare flops was not split out of the
  ``lite_clk`` tree's.
- The class inventories and the pictures were made in the release clone
  after each derivative sign-off had ended, while the run went on with the
  one-engine configurations; they read only the finished builds.
