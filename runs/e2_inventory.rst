Area and power by class, release E2-1.0
=======================================

Release E2-1.0 of the two-engine derivative routes at 44.7% (base) and 45.3%
(flow-hash) utilization, draws 62.22 and 62.77 mW on the workload and carries
14,255 and 12,971 hold cells (Release E2-1.0 sign-off record). This record
splits each revision's standard-cell area, points of utilization and workload
power by class, with the hold cells by the class of the endpoint they serve,
so that later releases can be compared row by row.

Layouts and runs
----------------

Both revisions were read from a rebuild of commit 8dc5437 in a checkout of its
own. Its layouts were made by ``make e2-eco e2-views THREADS=8`` and ``make
e2-hash-eco e2-hash-views THREADS=8``, and its sign-off runs by ``make
e2-signoff SIGNOFF_JOBS=8`` and ``make e2-hash-signoff SIGNOFF_JOBS=8``. The
base revision's final DEF has the release's whole-DEF digest (f7d6a0e9, from
``scripts/base_layers.py --whole``). No digest of the flow-hash revision's
DEF is committed, but its hold cells by class and stage equal the release
record's. Both runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS ppe_tile_e2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile_e2-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Each make call exited 2, because the project's own clock check fails on the
open clock target (``signoff/pending``), as in the release record (base
revision shown)::

    FAIL clock ss: clk skew 74.4 ps, clk insertion 385.3 ps, lite_clk insertion 361.4 ps, skew between clk and lite_clk registers 74.4 ps
    own checks: 8 passed, 1 failed

Method
------

``make class-inventory`` runs ``scripts/hold_classes.tcl`` on the final
database with ``HOLD_LIST`` set, which writes one ``cell,class,stage`` row for
each hold cell beside its usual report, and then
``scripts/class_inventory.py`` on the final DEF, that list and the sign-off
run folder. Every instance takes its class from the rules of the Power
inventory record, with three changes:

* hold cells (``hold<N>``) take the class that the list gives them, by the
  rules of the Hold cells by class and stage record
* spare cells (``spare_*``) are split into gates, flops and ties
* physical cells are split by their LEF class into taps and ties (``CORE
  WELLTAP``, ``TIEHIGH``, ``TIELOW``), which the utilization counts, and
  fillers and decaps (``CORE SPACER``), which it does not

Area is the LEF footprint of each cell. A point is 1% of the core less the
macro footprints inside it, which is the denominator of
``scripts/utilization.py``: 52,907.9 - 18,300.8 = 34,607.1 um2 in both
revisions, so one point is 346.1 um2. Power is each instance's figure in
``power/instances.tsv`` of the sign-off run, which the power check computes
at its corner with the workload's activity and extracted parasitics
(``62.22 mW on the run test=workload, mode func, corner TT`` in the base
run). Each memory also carries its assumed array power (3.0 mW a bank,
2.0 mW a 64x256 memory, 0.5 mW the descriptor store), as the sign-off figure
does. The macros' views
are typical only, so the memory rows and the totals are estimates.

The table must reconcile with the layout and the run, or the script fails
with status 1:

.. list-table::
   :header-rows: 1

   * - figure
     - rows that must add up to it
     - tolerance
   * - cell area and count of ``scripts/utilization.py`` (the ``standard
       cells`` row)
     - every row but fillers and decaps, and memories
     - 0.01 um2, exact count
   * - ``power_mw`` of ``report.json`` (the ``total`` row)
     - every row
     - 0.1 mW
   * - ``clock_power_mw``
     - clock buffers, clock gates
     - 1 uW
   * - ``sequential_power_mw``
     - registers, spare flops
     - 1 uW
   * - ``combinational_power_mw``
     - hold cells, repair buffers, logic, spare gates and ties, taps and
       ties, fillers and decaps
     - 1 uW
   * - ``macro_power_mw``
     - memories
     - 1 uW

It stops with status 2 when the DEF and ``power/instances.tsv`` do not hold
the same instances with the same cells, or when the hold list cannot be read,
lists a cell that is not a hold cell of the DEF, or misses one.

Commands
--------

The tables below are the output of these two commands, run in a working tree
of this commit with ``RELEASE`` set to the rebuilt checkout. They are
unchanged but for the section titles, the wrapping of the first paragraph and
the folder names, which are given relative to that checkout::

    make class-inventory THREADS=2 FLOW_BUILD=$RELEASE/build/e2 FLOW_DIR=$RELEASE/build/e2/src/flow \
      SIGNOFF_CONFIG=signoff/ppe_tile_e2.toml INVENTORY_RUN=$RELEASE/build/signoff/ppe_tile_e2 \
      INVENTORY_DIR=build/inventory/e2
    make class-inventory THREADS=2 FLOW_BUILD=$RELEASE/build/e2_hash FLOW_DIR=$RELEASE/build/e2_hash/src/flow \
      SIGNOFF_CONFIG=signoff/ppe_tile_e2_hash.toml INVENTORY_RUN=$RELEASE/build/signoff/ppe_tile_e2-hash \
      INVENTORY_DIR=build/inventory/e2_hash

Each took about a minute and exited 0. In the checkout of a later release,
once its sign-off has run, one command per revision gives the same table::

    make e2-class-inventory
    make e2-hash-class-inventory

They read ``build/e2`` (``build/e2_hash``) and the run folder named by the
configuration (``build/signoff/ppe_tile_e2``,
``build/signoff/ppe_tile_e2-hash``), run no stage of the flow, and leave the
hold list, the hold report and the table in ``build/e2/inventory/``
(``build/e2_hash/inventory/``). ``make
e2-class-inventory`` was run in this way once, with ``build/e2`` and
``build/signoff/ppe_tile_e2`` linked to the rebuilt checkout's folders, and
gave the same list and table. ``INVENTORY_RUN`` and ``INVENTORY_DIR`` point
elsewhere where needed.

Base revision
-------------

Area from ``build/e2/final/ppe_tile.def``, power from
``build/signoff/ppe_tile_e2``. A point is 1% of the core less the macro
footprints (52,907.9 - 18,300.8 = 34,607.1 um2), the denominator of
``scripts/utilization.py``. Power is in mW on the workload at TT, with the
memories at their assumed array power.

================================  =======  ==========  ======  ==========
class                               cells  area (um2)  points  power (mW)
================================  =======  ==========  ======  ==========
clock buffers                       1,555       305.4    0.88       4.714
clock gates                           355       169.3    0.49       0.310
hold cells, scan                    9,272       550.8    1.59       0.129
hold cells, port input              1,299       102.6    0.30       0.030
hold cells, macro input               393        23.2    0.07       0.020
hold cells, register to register    3,175       187.8    0.54       0.142
hold cells, port output               116         6.8    0.02       0.002
repair buffers                     11,743     1,068.2    3.09       3.395
registers                          17,139     6,270.1   18.12       5.876
logic                              57,707     6,347.4   18.34       5.307
spare gates                         1,726       154.6    0.45       0.001
spare flops                           168        61.2    0.18       0.158
spare ties                            139         6.1    0.02       0.000
taps and ties                       7,635       227.5    0.66       0.000
standard cells                    112,422    15,481.0   44.73      20.087
fillers and decaps                574,780    16,238.0               0.000
memories                               13    18,300.8              42.137
total                             687,215                          62.224
================================  =======  ==========  ======  ==========

Utilization and the report's figures against the table:

========================  ================  =========  ==========
figure                    layout or report      table  difference
========================  ================  =========  ==========
standard-cell area (um2)         15480.986  15480.986       0.000
standard cells                      112422     112422           0
power_mw                            62.224     62.224       0.000
clock_power_mw                       5.024      5.024       0.000
sequential_power_mw                  6.035      6.035       0.000
combinational_power_mw               9.029      9.029       0.000
macro_power_mw                      42.137     42.137       0.000
========================  ================  =========  ==========

Flow-hash revision
------------------

Area from ``build/e2_hash/final/ppe_tile.def``, power from
``build/signoff/ppe_tile_e2-hash``. A point is 1% of the core less the macro
footprints (52,907.9 - 18,300.8 = 34,607.1 um2), the denominator of
``scripts/utilization.py``. Power is in mW on the workload at TT, with the
memories at their assumed array power.

================================  =======  ==========  ======  ==========
class                               cells  area (um2)  points  power (mW)
================================  =======  ==========  ======  ==========
clock buffers                       1,338       248.2    0.72       4.650
clock gates                           355       200.6    0.58       0.350
hold cells, scan                    9,473       561.9    1.62       0.124
hold cells, port input              1,403       112.6    0.33       0.033
hold cells, macro input               584        35.6    0.10       0.034
hold cells, register to register    1,508        90.1    0.26       0.051
hold cells, port output                 3         0.2    0.00       0.000
repair buffers                     11,845     1,115.8    3.22       3.493
registers                          17,204     6,302.2   18.21       5.969
logic                              58,827     6,565.3   18.97       5.738
spare gates                         1,726       154.6    0.45       0.001
spare flops                           168        61.2    0.18       0.158
spare ties                            139         6.1    0.02       0.000
taps and ties                       7,635       227.5    0.66       0.000
standard cells                    112,208    15,682.0   45.31      20.600
fillers and decaps                567,842    16,036.9               0.000
memories                               13    18,300.8              42.172
total                             680,063                          62.773
================================  =======  ==========  ======  ==========

Utilization and the report's figures against the table:

========================  ================  =========  ==========
figure                    layout or report      table  difference
========================  ================  =========  ==========
standard-cell area (um2)         15682.044  15682.044       0.000
standard cells                      112208     112208           0
power_mw                            62.773     62.773       0.000
clock_power_mw                       5.000      5.000       0.000
sequential_power_mw                  6.128      6.128       0.000
combinational_power_mw               9.473      9.473       0.000
macro_power_mw                      42.172     42.172       0.000
========================  ================  =========  ==========

Findings
--------

Points are rounded in each row, so the rows add up to the total within 0.02.
In both revisions the hold cells take over two points of utilization (871.2
um2 and 2.52 points in the base revision, 800.4 um2 and 2.31 points in the
flow-hash revision) but draw only 0.323 and 0.242 mW, about half a percent of
the workload power. The scan class holds two thirds of them in the base
revision and nearly three quarters in the flow-hash revision, and draws 0.129
and 0.124 mW. The 3,175 register-to-register cells of the base revision draw
more than its 9,272 scan cells (0.142 mW).

The standard cells draw 20.09 mW (base) and 20.60 mW (flow-hash). The clock
buffers and gates take 5.02 and 5.00 mW of it, a quarter, on 1.37 and 1.30
points, and the registers and logic 11.18 and 11.71 mW. The 168 spare flops
draw 0.158 mW from their clock pins alone, against 1 uW for the 1,726 spare
gates. The memories take 42.14 and 42.17 mW (68% and 67% of the tile), of
which 28.5 mW is their assumed array power.

The flow-hash revision has 1,120 more logic cells (217.9 um2, 0.431 mW more),
65 more registers and 217 fewer clock buffers than the base revision. It has
1,284 fewer hold cells. Its register-to-register class falls from 3,175 to
1,508 cells and its port output class from 116 to 3, while the scan, port
input and macro input classes grow by 201, 104 and 191 cells.

The hold split agrees with the two older inventories. ``make
power-inventory`` with ``HOLD_LISTS`` set to the same list gives the same
hold rows, and ``scripts/area_inventory.py --hold-list`` on the final netlist
gives the same hold areas (550.8, 102.6, 23.2, 187.8 and 6.8 um2 in the base
revision), in both revisions. Without a list, ``scripts/hold_classes.tcl``,
``scripts/area_inventory.py`` and ``scripts/power_inventory.py`` print exactly
what they printed before this change, on the base revision's final database,
netlist and run. With a list, ``scripts/hold_classes.tcl`` prints the same
report as before in both revisions.

Bad input
---------

Each new failure was seen once. The list cases of the power and class
inventories are in ``tests/cases/class_inventory`` and run against
``tests/cases/power_inventory_mismatch``. The area inventory's were run on the
base revision's final netlist with altered copies of its list.

.. list-table::
   :header-rows: 1

   * - script and input
     - status
     - message
   * - ``hold_classes.tcl``, ``HOLD_LIST`` in a folder that does not exist
     - 2
     - ``FAIL hold: cannot write /nonexistent/folder/cells.csv (couldn't open
       ...: no such file or directory)``
   * - ``area_inventory.py``, a list that does not exist
     - 2
     - ``FAIL area inventory: cannot run (cannot read hold list ...: No such
       file or directory)``
   * - ``area_inventory.py``, a list whose header is ``cell;class;stage``
     - 2
     - ``FAIL area inventory: cannot run (... does not start with the header
       cell,class,stage)``
   * - ``area_inventory.py``, a list with a row ``hold999999,scan,tree``
       added
     - 2
     - ``FAIL area inventory: cannot run (... lists 1 cell (hold999999) that
       .../final/ppe_tile.v does not have as hold cells)``
   * - ``area_inventory.py``, a list without its first row
     - 2
     - ``FAIL area inventory: cannot run (... misses 1 cell (hold16197) that
       .../final/ppe_tile.v has as hold cells)``
   * - ``power_inventory.py``, a list that does not exist
     - 2
     - ``FAIL power inventory: cannot run (cannot read hold list
       tests/cases/class_inventory/no_such_list.csv: No such file or
       directory)``
   * - ``power_inventory.py``, ``hold_extra.csv``
     - 2
     - ``FAIL power inventory: cannot run
       (tests/cases/class_inventory/hold_extra.csv lists 1 cell (hold99) that
       tests/cases/power_inventory_mismatch/power/instances.tsv does not have
       as hold cells)``
   * - ``power_inventory.py``, ``hold_none.csv``
     - 2
     - ``FAIL power inventory: cannot run
       (tests/cases/class_inventory/hold_none.csv misses 1 cell (hold12) that
       tests/cases/power_inventory_mismatch/power/instances.tsv has as hold
       cells)``
   * - ``power_inventory.py``, two lists for one run
     - 2
     - ``FAIL power inventory: cannot run (1 runs and 2 hold lists)``
   * - ``class_inventory.py``, a list that does not exist, ``hold_extra.csv``
       and ``hold_none.csv``
     - 2
     - the three messages above, with ``class inventory`` and
       ``tests/cases/class_inventory/tile.def`` as the layout
   * - ``class_inventory.py``, ``tile.def`` with ``FILLER_0_1`` of another
       cell
     - 2
     - ``FAIL class inventory: cannot run (1 instances of
       tests/cases/power_inventory_mismatch/power/instances.tsv have another
       cell in ...)``
   * - ``class_inventory.py``, ``tile.def`` without ``hold12``
     - 2
     - ``FAIL class inventory: cannot run (... lists 1 instances that ...
       does not place (hold12))``
   * - ``class_inventory.py``, ``tile.def`` with a ``hold13`` added
     - 2
     - ``FAIL class inventory: cannot run (... has no power for 1 components
       of ... (hold13))``
   * - ``class_inventory.py``, ``tile.def`` and ``hold_cells.csv``, whose run
       reports 10 mW
     - 1
     - ``FAIL class inventory of tests/cases/power_inventory_mismatch:
       power_mw is 10.000 in the layout or report and 5.807 in the table``

Not checked
-----------

The classes follow the netlist, not timing, as in the Hold cells by class and
stage record. The power of each instance is taken from the sign-off table and
not computed again, and only at the run's corner. The report's own
``utilisation_pct`` (63.9% in the base run) is computed another way and was
not used. Its ``cell_area_um2`` (15,268.0 um2) is 213.0 um2 below the table's
standard-cell area, which is the area of the 7,303 tap cells.
The flow-hash revision's DEF was not compared with a digest. ``make
e2-hash-class-inventory`` was not run as one command, only through the
explicit variables above.
