Power inventory
===============

The release 1.1 layouts draw 60.0 mW (base) and 61.1 mW (flow-hash) on the
bench workload, and the sign-off report gives that power only as totals and
four groups. To see where it goes, and what a clock gate at each memory
clock pin would save, every instance of both runs is given one class by
``scripts/power_inventory.py`` (``make power-inventory``). The script reads a
sign-off run folder: ``power/instances.tsv`` (the power of every leaf
instance at TT, from the workload's activity with extracted parasitics), the
macros' Liberty views in ``power/``, ``activity/activity.tcl`` (the workload
activity of every pin) and ``report.json``. It adds the assumed array power of
each macro from ``signoff/ppe_tile.limits.toml`` and
``signoff/ppe_tile.common.toml``, as the sign-off power figure does. The
macros' views are typical only, so every figure in this record is an
estimate.

The runs read are the release 1.1 sign-off runs of commit 2648c11, built from
a clean checkout of 3aa95e4 (Release 1.1 sign-off record), and the release 1.2
runs (Release 1.2 sign-off record), in which every memory clock pin is behind
a gate of its own. The base revision is ``build/signoff/ppe_tile`` and the
flow-hash revision ``build/signoff/ppe_tile-hash`` of each build. The tables
below are the output of ``scripts/power_inventory.py``, unchanged but for the
section titles, from::

    make -s power-inventory

run in a working tree whose ``build/signoff/ppe_tile`` and
``build/signoff/ppe_tile-hash`` point at each release's folders. Other runs
are given with ``POWER_RUNS``. The command exited with status 0.

Classes
-------

The first rule that matches an instance gives its class.

.. list-table::
   :header-rows: 1

   * - class
     - instances counted
   * - memory clock pins
     - internal power of each macro with an assumed array figure. The views
       charge 1.345 pJ on every toggle of each clock pin whatever the enables
       hold, and a little on the other inputs, which stays in this row (1.345
       to 1.349 pJ a clock toggle in all)
   * - memory outputs and leakage
     - switching power and leakage of the same macros
   * - memory arrays (assumed)
     - 3.0 mW for each ``fakeram_256x128``, 2.0 mW for each
       ``fakeram7_64x256`` and 0.5 mW for the ``fakeregfile_64x64``
   * - clock gates
     - ICG cells
   * - flops
     - DFF and SDF cells
   * - taps, fill, decap and tie
     - TAPCELL, FILLER, DECAP, TIEHI and TIELO cells
   * - hold buffers
     - instances named ``hold<N>``
   * - clock tree
     - instances named by the tree builder (``clkbuf``, ``clkload``,
       ``clkinv``, ``delaybuf``, ``cts_``), and the ``memory_clock`` and
       ``lite_clk_delay`` buffers of the clock tree script
   * - repair buffers
     - instances named by the repair steps, with the pattern of the area
       inventory (``rebuffer``, ``split``, ``load_slew``, ``port_buffer``,
       ``remap``, ``max_cap``, ``scan_out_buffer`` and the others)
   * - logic
     - every other standard cell

A cell that is neither an ASAP7 standard cell nor a macro with an assumed
figure stops the script. The classes must add up to the figures of
``report.json``. The total is held to ``power_mw`` within 0.1 mW, and the
internal, switching and leakage columns to their figures within the same
margin. The report's own groups are held to 1 uW: ``clock_power_mw`` to the
clock tree and clock gates, ``sequential_power_mw`` to the flops,
``combinational_power_mw`` to the hold and repair buffers, logic and physical
cells, and ``macro_power_mw`` to the three memory rows. A clock buffer outside
the name rule therefore shows as a difference in the clock group. A difference
fails the script with status 1. A missing file, figure, activity line or
macro figure, or a line that cannot be read, stops it with status 2.

The duty of a memory clock pin is the static probability of its enable on the
workload: ``ce_in`` for ``clk`` of an SRAM, ``wen_in`` for ``wclk`` and
``ren_in`` for ``rclk`` of the register file. The register file's internal
power is shared between its two clock pins in proportion to their toggles.
The gated figure is the pin's power times the duty, which assumes a gate that
passes the clock edge of each cycle with the enable asserted and no other.

Release 1.1, base
-----------------

Read from ``build/signoff/ppe_tile``. Power is in mW on
the workload.

==========================  =========  ========  =========  =======  ======  =========
class                       instances  internal  switching  leakage   total  share (%)
==========================  =========  ========  =========  =======  ======  =========
memory clock pins                  10    25.206                      25.206       42.0
memory outputs and leakage                           0.484    1.289   1.773        3.0
memory arrays (assumed)                                              22.500       37.5
clock tree                        989     1.052      1.654    0.004   2.710        4.5
clock gates                       173     0.089      0.018    0.000   0.107        0.2
flops                            9191     2.967      0.323    0.003   3.292        5.5
hold buffers                     3641     0.046      0.051    0.001   0.098        0.2
repair buffers                   6630     0.294      1.591    0.014   1.898        3.2
logic                           30101     0.966      1.439    0.030   2.435        4.1
taps, fill, decap and tie      335701     0.000      0.000    0.000   0.000        0.0
total                          386436    30.619      5.560    1.340  60.019      100.0
==========================  =========  ========  =========  =======  ======  =========

The report's totals and groups against the classes:

======================  ======  =========  ==========
report.json figure      report  inventory  difference
======================  ======  =========  ==========
power_mw                60.019     60.019       0.000
internal_power_mw       30.619     30.619       0.000
switching_power_mw       5.560      5.560       0.000
leakage_power_mw         1.340      1.340       0.000
clock_power_mw           2.817      2.817       0.000
sequential_power_mw      3.292      3.292       0.000
combinational_power_mw   4.431      4.431       0.000
macro_power_mw          49.479     49.479       0.000
======================  ======  =========  ==========

Clock tree and repair buffers by name:

==============  ===============  =========  =====
class           name             instances  total
==============  ===============  =========  =====
clock tree      clkbuf                 973  2.569
clock tree      memory_clock            10  0.134
clock tree      lite_clk_delay           6  0.007
repair buffers  rebuffer              4939  1.675
repair buffers  remap                  488  0.087
repair buffers  port_buffer           1019  0.075
repair buffers  load_slew              167  0.057
repair buffers  scan_out_buffer         16  0.003
repair buffers  max_cap                  1  0.000
==============  ===============  =========  =====

Memories:

==============================================  =================  ========  =========  =======  =====  =====
memory                                          cell               internal  switching  leakage  array  total
==============================================  =================  ========  =========  =======  =====  =====
``g_engine[0].u_engine.u_context_ram.u_macro``  fakeram7_64x256       2.293      0.035    0.129  2.000  4.456
``g_engine[0].u_engine.u_result_ram.u_macro``   fakeram7_64x256       2.295      0.121    0.129  2.000  4.545
``g_engine[0].u_engine.u_window_ram.u_macro``   fakeram7_64x256       2.293      0.103    0.129  2.000  4.524
``u_egress.g_bank[0].u_bank.u_macro``           fakeram7_64x256       2.290      0.020    0.129  2.000  4.439
``u_egress.g_bank[1].u_bank.u_macro``           fakeram7_64x256       2.290      0.008    0.129  2.000  4.427
``u_egress.u_descriptors.u_macro``              fakeregfile_64x64     4.576      0.001    0.129  0.500  5.206
``u_ifetch.g_bank[0].u_bank.u_macro``           fakeram_256x128       2.293      0.073    0.129  3.000  5.494
``u_ifetch.g_bank[1].u_bank.u_macro``           fakeram_256x128       2.293      0.024    0.129  3.000  5.446
``u_ifetch.g_bank[2].u_bank.u_macro``           fakeram_256x128       2.293      0.028    0.129  3.000  5.450
``u_ifetch.g_bank[3].u_bank.u_macro``           fakeram_256x128       2.293      0.071    0.129  3.000  5.492
==============================================  =================  ========  =========  =======  =====  =====

Memory clock pins. Edges are rising edges per 1.176 ns cycle, duty is the
static probability of the pin's enable, and pJ/toggle is the macro's internal
energy per clock toggle. The pin's power is given as it is now, with one edge
pair in each enabled cycle, and as the saving.

==============================================  ====  =====  ======  =====  =========  ======  =====  ======
memory                                          pin   edges  enable   duty  pJ/toggle     now  gated  saving
==============================================  ====  =====  ======  =====  =========  ======  =====  ======
``g_engine[0].u_engine.u_context_ram.u_macro``  clk   1.000  ce_in   0.423      1.348   2.293  0.970   1.323
``g_engine[0].u_engine.u_result_ram.u_macro``   clk   1.000  ce_in   0.423      1.349   2.295  0.971   1.324
``g_engine[0].u_engine.u_window_ram.u_macro``   clk   1.000  ce_in   0.346      1.348   2.293  0.794   1.499
``u_egress.g_bank[0].u_bank.u_macro``           clk   1.000  ce_in   0.077      1.347   2.290  0.176   2.114
``u_egress.g_bank[1].u_bank.u_macro``           clk   1.000  ce_in   0.077      1.347   2.290  0.176   2.114
``u_egress.u_descriptors.u_macro``              rclk  1.000  ren_in  1.000      1.345   2.288  2.288   0.000
``u_egress.u_descriptors.u_macro``              wclk  1.000  wen_in  0.038      1.345   2.288  0.088   2.200
``u_ifetch.g_bank[0].u_bank.u_macro``           clk   1.000  ce_in   0.269      1.348   2.293  0.617   1.675
``u_ifetch.g_bank[1].u_bank.u_macro``           clk   1.000  ce_in   0.231      1.348   2.293  0.529   1.763
``u_ifetch.g_bank[2].u_bank.u_macro``           clk   1.000  ce_in   0.231      1.348   2.293  0.529   1.763
``u_ifetch.g_bank[3].u_bank.u_macro``           clk   1.000  ce_in   0.269      1.348   2.293  0.617   1.675
total                                                                                  25.206  7.755  17.451
==============================================  ====  =====  ======  =====  =========  ======  =====  ======

Release 1.1, flow-hash
----------------------

Read from ``build/signoff/ppe_tile-hash``. Power is in
mW on the workload.

==========================  =========  ========  =========  =======  ======  =========
class                       instances  internal  switching  leakage   total  share (%)
==========================  =========  ========  =========  =======  ======  =========
memory clock pins                  10    25.206                      25.206       41.3
memory outputs and leakage                           0.473    1.289   1.762        2.9
memory arrays (assumed)                                              22.500       36.8
clock tree                       1070     1.529      1.734    0.005   3.269        5.3
clock gates                       173     0.086      0.018    0.000   0.105        0.2
flops                            9224     3.031      0.322    0.003   3.356        5.5
hold buffers                     5054     0.082      0.096    0.000   0.179        0.3
repair buffers                   7361     0.326      1.729    0.014   2.070        3.4
logic                           30883     1.039      1.581    0.031   2.651        4.3
taps, fill, decap and tie      324004     0.000      0.000    0.000   0.000        0.0
total                          377779    31.299      5.954    1.343  61.096      100.0
==========================  =========  ========  =========  =======  ======  =========

The report's totals and groups against the classes:

======================  ======  =========  ==========
report.json figure      report  inventory  difference
======================  ======  =========  ==========
power_mw                61.096     61.096       0.000
internal_power_mw       31.299     31.299       0.000
switching_power_mw       5.954      5.954       0.000
leakage_power_mw         1.343      1.343       0.000
clock_power_mw           3.373      3.373       0.000
sequential_power_mw      3.356      3.356       0.000
combinational_power_mw   4.899      4.899       0.000
macro_power_mw          49.467     49.467       0.000
======================  ======  =========  ==========

Clock tree and repair buffers by name:

==============  ===============  =========  =====
class           name             instances  total
==============  ===============  =========  =====
clock tree      clkbuf                1050  3.125
clock tree      memory_clock            10  0.134
clock tree      lite_clk_delay          10  0.009
repair buffers  rebuffer              5519  1.767
repair buffers  remap                  552  0.116
repair buffers  load_slew              260  0.110
repair buffers  port_buffer           1013  0.072
repair buffers  scan_out_buffer         16  0.005
repair buffers  wire                     1  0.001
==============  ===============  =========  =====

Memories:

==============================================  =================  ========  =========  =======  =====  =====
memory                                          cell               internal  switching  leakage  array  total
==============================================  =================  ========  =========  =======  =====  =====
``g_engine[0].u_engine.u_context_ram.u_macro``  fakeram7_64x256       2.293      0.037    0.129  2.000  4.458
``g_engine[0].u_engine.u_result_ram.u_macro``   fakeram7_64x256       2.295      0.123    0.129  2.000  4.547
``g_engine[0].u_engine.u_window_ram.u_macro``   fakeram7_64x256       2.293      0.100    0.129  2.000  4.521
``u_egress.g_bank[0].u_bank.u_macro``           fakeram7_64x256       2.290      0.020    0.129  2.000  4.439
``u_egress.g_bank[1].u_bank.u_macro``           fakeram7_64x256       2.290      0.007    0.129  2.000  4.426
``u_egress.u_descriptors.u_macro``              fakeregfile_64x64     4.576      0.002    0.129  0.500  5.206
``u_ifetch.g_bank[0].u_bank.u_macro``           fakeram_256x128       2.293      0.068    0.129  3.000  5.490
``u_ifetch.g_bank[1].u_bank.u_macro``           fakeram_256x128       2.293      0.018    0.129  3.000  5.440
``u_ifetch.g_bank[2].u_bank.u_macro``           fakeram_256x128       2.293      0.025    0.129  3.000  5.446
``u_ifetch.g_bank[3].u_bank.u_macro``           fakeram_256x128       2.293      0.073    0.129  3.000  5.494
==============================================  =================  ========  =========  =======  =====  =====

Memory clock pins. Edges are rising edges per 1.176 ns cycle, duty is the
static probability of the pin's enable, and pJ/toggle is the macro's internal
energy per clock toggle. The pin's power is given as it is now, with one edge
pair in each enabled cycle, and as the saving.

==============================================  ====  =====  ======  =====  =========  ======  =====  ======
memory                                          pin   edges  enable   duty  pJ/toggle     now  gated  saving
==============================================  ====  =====  ======  =====  =========  ======  =====  ======
``g_engine[0].u_engine.u_context_ram.u_macro``  clk   1.000  ce_in   0.423      1.348   2.293  0.970   1.323
``g_engine[0].u_engine.u_result_ram.u_macro``   clk   1.000  ce_in   0.423      1.349   2.295  0.971   1.324
``g_engine[0].u_engine.u_window_ram.u_macro``   clk   1.000  ce_in   0.346      1.348   2.293  0.794   1.499
``u_egress.g_bank[0].u_bank.u_macro``           clk   1.000  ce_in   0.077      1.347   2.290  0.176   2.114
``u_egress.g_bank[1].u_bank.u_macro``           clk   1.000  ce_in   0.077      1.347   2.290  0.176   2.114
``u_egress.u_descriptors.u_macro``              rclk  1.000  ren_in  1.000      1.345   2.288  2.288   0.000
``u_egress.u_descriptors.u_macro``              wclk  1.000  wen_in  0.038      1.345   2.288  0.088   2.200
``u_ifetch.g_bank[0].u_bank.u_macro``           clk   1.000  ce_in   0.269      1.348   2.293  0.617   1.675
``u_ifetch.g_bank[1].u_bank.u_macro``           clk   1.000  ce_in   0.231      1.348   2.293  0.529   1.763
``u_ifetch.g_bank[2].u_bank.u_macro``           clk   1.000  ce_in   0.231      1.348   2.293  0.529   1.763
``u_ifetch.g_bank[3].u_bank.u_macro``           clk   1.000  ce_in   0.269      1.348   2.293  0.617   1.675
total                                                                                  25.206  7.755  17.451
==============================================  ====  =====  ======  =====  =========  ======  =====  ======

Findings at release 1.1
-----------------------

The memories take 49.5 mW of the base revision's 60.0 mW (82%), and the same
49.5 mW of the flow-hash revision's 61.1 mW. Of that, 25.2 mW is at the eleven
clock pins and 22.5 mW is the assumed array power. The macros' leakage of 1.29
mW is nearly all of the tile's 1.34 mW. The standard cells take 10.5 mW (base)
and 11.6 mW (flow-hash), mostly in the flops (3.3 and 3.4 mW), the clock tree
(2.7 and 3.3 mW), logic (2.4 and 2.7 mW) and repair buffers (1.9 and 2.1 mW,
mostly ``rebuffer`` cells). Half of the flow-hash revision's additional 1.08
mW is in its clock tree (+0.56 mW), which has 1,050 tree buffers against the
base's 973 and the deeper insertion noted in the Release 1.1 sign-off record.
Logic adds 0.22 mW, repair buffers 0.17 mW, hold buffers 0.08 mW and flops
0.06 mW. The 3,641 and 5,054 hold buffers take 0.10 and 0.18 mW.

Every memory clock pin has a rising edge in every cycle (1.000 edges a cycle),
so each takes 2.29 mW whatever its enable holds. Gated to their enables, the
eleven pins would draw 7.76 mW instead of 25.21 mW. The saving of 17.45 mW is
the same in both runs, whose memory duties agree to the printed digits, and is
29.1% of the base revision's workload power and 28.6% of the flow-hash
revision's. The instruction banks give the most (6.88 mW), each enabled in 23%
to 27% of cycles and the four together in 1.000, one fetch a cycle for the one
engine. The egress banks, enabled in 7.7% of cycles, would save 4.23 mW, the
register file's write clock (3.8%) 2.20 mW, and the engine's context, result
and window memories (35% to 42%) 4.15 mW together.

Some of the memory power is fixed. The 22.5 mW of array power are the sign-off
configuration's assumed figures, which no change to the design moves, and the
same holds for the macros' leakage. The register file's read clock keeps its
2.29 mW, because the egress reads the head descriptor in every cycle with
``ren_in`` tied high (duty 1.000), so that read would have to be made
conditional before a gate could help. With the other ten pins gated, the
table's figures give about 42.6 mW for the base revision. The 173 clock gates
of each run take 0.11 mW together, which suggests that the gates' own power is
small against the saving.

Release 1.2, base
-----------------

Read from ``build/signoff/ppe_tile``. Power is in mW on the workload.

==========================  =========  ========  =========  =======  ======  =========
class                       instances  internal  switching  leakage   total  share (%)
==========================  =========  ========  =========  =======  ======  =========
memory clock pins                  10     5.764                       5.764       14.4
memory outputs and leakage                           0.293    1.289   1.582        3.9
memory arrays (assumed)                                              22.500       56.2
clock tree                        907     0.814      1.471    0.004   2.289        5.7
clock gates                       184     0.110      0.043    0.000   0.153        0.4
flops                            9191     2.967      0.318    0.003   3.288        8.2
hold buffers                     3786     0.063      0.051    0.000   0.115        0.3
repair buffers                   7091     0.322      1.585    0.013   1.920        4.8
logic                           30284     0.946      1.483    0.030   2.458        6.1
taps, fill, decap and tie      332444     0.000      0.000    0.000   0.000        0.0
total                          383897    10.986      5.244    1.339  40.069      100.0
==========================  =========  ========  =========  =======  ======  =========

The report's totals and groups against the classes:

======================  ======  =========  ==========
report.json figure      report  inventory  difference
======================  ======  =========  ==========
power_mw                40.069     40.069       0.000
internal_power_mw       10.986     10.986       0.000
switching_power_mw       5.244      5.244       0.000
leakage_power_mw         1.339      1.339       0.000
clock_power_mw           2.442      2.442       0.000
sequential_power_mw      3.288      3.288       0.000
combinational_power_mw   4.493      4.493       0.000
macro_power_mw          29.846     29.846       0.000
======================  ======  =========  ==========

Clock tree and repair buffers by name:

==============  ===============  =========  =====
class           name             instances  total
==============  ===============  =========  =====
clock tree      clkbuf                 899  2.281
clock tree      lite_clk_delay           8  0.008
repair buffers  rebuffer              5199  1.630
repair buffers  remap                  499  0.109
repair buffers  load_slew              275  0.101
repair buffers  port_buffer           1102  0.078
repair buffers  scan_out_buffer         16  0.002
==============  ===============  =========  =====

Memories:

==============================================  =================  ========  =========  =======  =====  =====
memory                                          cell               internal  switching  leakage  array  total
==============================================  =================  ========  =========  =======  =====  =====
``g_engine[0].u_engine.u_context_ram.u_macro``  fakeram7_64x256       0.973      0.039    0.129  2.000  3.141
``g_engine[0].u_engine.u_result_ram.u_macro``   fakeram7_64x256       0.975      0.103    0.129  2.000  3.207
``g_engine[0].u_engine.u_window_ram.u_macro``   fakeram7_64x256       0.797      0.079    0.129  2.000  3.005
``u_egress.g_bank[0].u_bank.u_macro``           fakeram7_64x256       0.179      0.022    0.129  2.000  2.330
``u_egress.g_bank[1].u_bank.u_macro``           fakeram7_64x256       0.179      0.007    0.129  2.000  2.315
``u_egress.u_descriptors.u_macro``              fakeregfile_64x64     0.354      0.001    0.129  0.500  0.983
``u_ifetch.g_bank[0].u_bank.u_macro``           fakeram_256x128       0.621      0.017    0.129  3.000  3.767
``u_ifetch.g_bank[1].u_bank.u_macro``           fakeram_256x128       0.533      0.005    0.129  3.000  3.667
``u_ifetch.g_bank[2].u_bank.u_macro``           fakeram_256x128       0.533      0.005    0.129  3.000  3.667
``u_ifetch.g_bank[3].u_bank.u_macro``           fakeram_256x128       0.621      0.015    0.129  3.000  3.765
==============================================  =================  ========  =========  =======  =====  =====

Memory clock pins. Edges are rising edges per 1.176 ns cycle, duty is the
static probability of the pin's enable, and pJ/toggle is the macro's internal
energy per clock toggle. The pin's power is given as it is now, with one edge
pair in each enabled cycle, and as the saving.

==============================================  ====  =====  ======  =====  =========  =====  =====  ======
memory                                          pin   edges  enable   duty  pJ/toggle    now  gated  saving
==============================================  ====  =====  ======  =====  =========  =====  =====  ======
``g_engine[0].u_engine.u_context_ram.u_macro``  clk   0.423  ce_in   0.423      1.352  0.973  0.973   0.000
``g_engine[0].u_engine.u_result_ram.u_macro``   clk   0.423  ce_in   0.423      1.355  0.975  0.975   0.000
``g_engine[0].u_engine.u_window_ram.u_macro``   clk   0.346  ce_in   0.346      1.354  0.797  0.797   0.000
``u_egress.g_bank[0].u_bank.u_macro``           clk   0.077  ce_in   0.077      1.365  0.179  0.179   0.000
``u_egress.g_bank[1].u_bank.u_macro``           clk   0.077  ce_in   0.077      1.365  0.179  0.179   0.000
``u_egress.u_descriptors.u_macro``              rclk  0.115  ren_in  0.115      1.352  0.265  0.265   0.000
``u_egress.u_descriptors.u_macro``              wclk  0.038  wen_in  0.038      1.352  0.088  0.088   0.000
``u_ifetch.g_bank[0].u_bank.u_macro``           clk   0.269  ce_in   0.269      1.356  0.621  0.621   0.000
``u_ifetch.g_bank[1].u_bank.u_macro``           clk   0.231  ce_in   0.231      1.358  0.533  0.533   0.000
``u_ifetch.g_bank[2].u_bank.u_macro``           clk   0.231  ce_in   0.231      1.358  0.533  0.533   0.000
``u_ifetch.g_bank[3].u_bank.u_macro``           clk   0.269  ce_in   0.269      1.356  0.621  0.621   0.000
total                                                                                  5.764  5.764   0.000
==============================================  ====  =====  ======  =====  =========  =====  =====  ======

Release 1.2, flow-hash
----------------------

Read from ``build/signoff/ppe_tile-hash``. Power is in mW on the workload.

==========================  =========  ========  =========  =======  ======  =========
class                       instances  internal  switching  leakage   total  share (%)
==========================  =========  ========  =========  =======  ======  =========
memory clock pins                  10     5.764                       5.764       14.2
memory outputs and leakage                           0.282    1.289   1.571        3.9
memory arrays (assumed)                                              22.500       55.4
clock tree                        894     0.879      1.526    0.004   2.409        5.9
clock gates                       184     0.101      0.041    0.000   0.142        0.3
flops                            9224     3.014      0.325    0.003   3.342        8.2
hold buffers                     3077     0.039      0.078    0.000   0.118        0.3
repair buffers                   7348     0.367      1.793    0.013   2.173        5.3
logic                           31041     1.020      1.570    0.030   2.620        6.4
taps, fill, decap and tie      330972     0.000      0.000    0.000   0.000        0.0
total                          382750    11.182      5.617    1.339  40.638      100.0
==========================  =========  ========  =========  =======  ======  =========

The report's totals and groups against the classes:

======================  ======  =========  ==========
report.json figure      report  inventory  difference
======================  ======  =========  ==========
power_mw                40.638     40.638       0.000
internal_power_mw       11.182     11.182       0.000
switching_power_mw       5.617      5.617       0.000
leakage_power_mw         1.339      1.339       0.000
clock_power_mw           2.550      2.550       0.000
sequential_power_mw      3.342      3.342       0.000
combinational_power_mw   4.911      4.911       0.000
macro_power_mw          29.835     29.835       0.000
======================  ======  =========  ==========

Clock tree and repair buffers by name:

==============  ===============  =========  =====
class           name             instances  total
==============  ===============  =========  =====
clock tree      clkbuf                 886  2.401
clock tree      lite_clk_delay           8  0.007
repair buffers  rebuffer              5175  1.717
repair buffers  load_slew              401  0.197
repair buffers  remap                  709  0.185
repair buffers  port_buffer           1047  0.073
repair buffers  scan_out_buffer         16  0.000
==============  ===============  =========  =====

Memories:

==============================================  =================  ========  =========  =======  =====  =====
memory                                          cell               internal  switching  leakage  array  total
==============================================  =================  ========  =========  =======  =====  =====
``g_engine[0].u_engine.u_context_ram.u_macro``  fakeram7_64x256       0.973      0.028    0.129  2.000  3.130
``g_engine[0].u_engine.u_result_ram.u_macro``   fakeram7_64x256       0.975      0.101    0.129  2.000  3.206
``g_engine[0].u_engine.u_window_ram.u_macro``   fakeram7_64x256       0.797      0.084    0.129  2.000  3.010
``u_egress.g_bank[0].u_bank.u_macro``           fakeram7_64x256       0.179      0.014    0.129  2.000  2.321
``u_egress.g_bank[1].u_bank.u_macro``           fakeram7_64x256       0.179      0.012    0.129  2.000  2.320
``u_egress.u_descriptors.u_macro``              fakeregfile_64x64     0.354      0.001    0.129  0.500  0.983
``u_ifetch.g_bank[0].u_bank.u_macro``           fakeram_256x128       0.621      0.021    0.129  3.000  3.771
``u_ifetch.g_bank[1].u_bank.u_macro``           fakeram_256x128       0.533      0.004    0.129  3.000  3.666
``u_ifetch.g_bank[2].u_bank.u_macro``           fakeram_256x128       0.533      0.003    0.129  3.000  3.665
``u_ifetch.g_bank[3].u_bank.u_macro``           fakeram_256x128       0.621      0.013    0.129  3.000  3.763
==============================================  =================  ========  =========  =======  =====  =====

Memory clock pins. Edges are rising edges per 1.176 ns cycle, duty is the
static probability of the pin's enable, and pJ/toggle is the macro's internal
energy per clock toggle. The pin's power is given as it is now, with one edge
pair in each enabled cycle, and as the saving.

==============================================  ====  =====  ======  =====  =========  =====  =====  ======
memory                                          pin   edges  enable   duty  pJ/toggle    now  gated  saving
==============================================  ====  =====  ======  =====  =========  =====  =====  ======
``g_engine[0].u_engine.u_context_ram.u_macro``  clk   0.423  ce_in   0.423      1.352  0.973  0.973   0.000
``g_engine[0].u_engine.u_result_ram.u_macro``   clk   0.423  ce_in   0.423      1.355  0.975  0.975   0.000
``g_engine[0].u_engine.u_window_ram.u_macro``   clk   0.346  ce_in   0.346      1.354  0.797  0.797   0.000
``u_egress.g_bank[0].u_bank.u_macro``           clk   0.077  ce_in   0.077      1.365  0.179  0.179   0.000
``u_egress.g_bank[1].u_bank.u_macro``           clk   0.077  ce_in   0.077      1.365  0.179  0.179   0.000
``u_egress.u_descriptors.u_macro``              rclk  0.115  ren_in  0.115      1.352  0.265  0.265   0.000
``u_egress.u_descriptors.u_macro``              wclk  0.038  wen_in  0.038      1.352  0.088  0.088   0.000
``u_ifetch.g_bank[0].u_bank.u_macro``           clk   0.269  ce_in   0.269      1.356  0.621  0.621   0.000
``u_ifetch.g_bank[1].u_bank.u_macro``           clk   0.231  ce_in   0.231      1.358  0.533  0.533   0.000
``u_ifetch.g_bank[2].u_bank.u_macro``           clk   0.231  ce_in   0.231      1.358  0.533  0.533   0.000
``u_ifetch.g_bank[3].u_bank.u_macro``           clk   0.269  ce_in   0.269      1.356  0.621  0.621   0.000
total                                                                                  5.764  5.764   0.000
==============================================  ====  =====  ======  =====  =========  =====  =====  ======

Findings at release 1.2
-----------------------

With each memory clocked only in the cycles that access it, the eleven clock
pins draw 5.76 mW instead of 25.21 mW in both revisions, and each pin has as
many rising edges as its enable has enabled cycles (0.038 to 0.423 a cycle).
That is 1.99 mW below the 7.76 mW that the release 1.1 table predicts for
gating to the enables, because the register file's read now runs only while
the head slot is filled or a second beat arrives (duty 0.115), where release
1.1 read every cycle. The workload power is 40.07 mW (base) and 40.64 mW
(flow-hash), 19.95 and 20.46 mW less than in release 1.1. The eleven memory
gates add about 0.05 mW (base) and 0.04 mW (flow-hash) to the clock gates' row
(0.153 and 0.142 mW for 184 gates), and the clock tree takes 0.42 mW (base) and 0.86 mW
(flow-hash) less than in release 1.1 with its skew limit of 60 ps. The
memories now take 29.8 mW of each revision's power, of which 22.5 mW is the
assumed array power and 1.29 mW their leakage, which no clocking changes.

Bad input
---------

The script was seen to fail on the two cases in ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - command
     - status
     - message
   * - ``python3 scripts/power_inventory.py tests/cases/power_inventory_bad``
     - 2
     - ``FAIL power inventory: cannot run
       (tests/cases/power_inventory_bad/report.json has no figure power_mw)``
   * - ``python3 scripts/power_inventory.py tests/cases/power_inventory_mismatch``
     - 1
     - ``FAIL power inventory of tests/cases/power_inventory_mismatch:
       power_mw is 10.000 mW in report.json and 5.807 mW in the inventory``

Temporary copies of the second case, each with one fault, also stopped it with
status 2: ``power/instances.tsv`` removed, a line in the activity table that
is not an activity, the ``ce_in`` line removed, a line of four fields in
``power/instances.tsv``, no Liberty view, a cell of no known kind, and a macro
power file that does not exist. A copy whose ``clock_power_mw`` was 2 uW off
failed with status 1, and the copy with every figure right passed.

Not checked
-----------

The release 1.1 saving was computed before any gate existed; the release 1.2
runs measure the gated layouts. The share of cycles with an enable
asserted was taken from its static probability and not counted separately. The
script takes each instance's power from the sign-off table and does not
compute it again, and of the activity table it uses only the memory clock and
enable pins. The release 1.0 runs were not inventoried.
