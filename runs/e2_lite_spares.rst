Spare lite_clk flops in the derivative
======================================

Release E2-1.0's spare report put one cell of the base revision's AXI4-Lite
slave 158.1 um from the nearest spare ``lite_clk`` flop (20.7 um in the
flow-hash revision), so a metal-only change to the slave had no flop within
reach. All 29 of those flops stand in the south edge groups.
``scripts/lite_spare_reach.py`` measures from the whole logic of the
``lite_clk`` domain (Merlon-PPE plan, section Spares at two engines). On
E2-1.0's placed base revision it reads::

    lite_clk logic: 120 registers and 400 gates, 0 clock tree cells left out; 29 spare lite_clk flops
        158.1 um  u_axil_slave.w_data\[28\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R at 131.9, 160.8) to spare_south_13_flop_lite_clk
        157.8 um  rebuffer10541 (BUFx6f_ASAP7_75t_L at 132.1, 160.5) to spare_south_13_flop_lite_clk
        137.0 um  u_axil_slave.w_data\[18\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R at 142.6, 139.7) to spare_south_13_flop_lite_clk

Cause
-----

The 38 cells farther than 25 um are seven write data registers (``w_data[2]``,
``[4]``, ``[8]``, ``[9]``, ``[18]``, ``[26]`` and ``[28]``), their enable
multiplexers and the buffers and inverters on their outputs. The registers
stand in the bank column, in the channel between the egress banks, in the one
between the inner instruction banks and north of them. Each of the 32 write
data bits reaches 46 to 79 register and macro pins through logic alone: 32 or
64 table words in the two engines' table copies, six counters, three code
staging words and the write data of all four instruction banks. The centres of
those loads lie in the bank column (x 123 to 138 um, y 48 to 149 um), and
timing-driven global placement puts a register among them. The multiplexer
that holds the register's value hangs on the same buffer tree, so its buffers
reach into engine 0's half (x 55 to 68 um). The spare rule of the one-engine
tile puts ``lite_clk`` flops on the south edge alone. In the flow-hash
revision, whose loads lie in the same column, global placement happened to
keep every ``lite_clk`` register below y = 23.1 um.

Fix
---

``flow/e2/lite_spares.tcl`` runs in the derivative's copy of the spare step,
after the edge groups, and adds a tie cell and a ``lite_clk`` flop at the
centre of every cluster of ``lite_clk`` logic beyond 17.7 um of such a flop,
where global placement left it. ``flow/e2/flow.patch`` sources it from the
copied ``spares.tcl``, and the place stage's stamp lists the copied file when
it exists, so the one-engine stamps stay as they were. The base revision got
nine flops, the flow-hash revision two::

    spares: lite_clk flop 1 at 131.9 160.7 for 2 cells, the farthest 158.0 um from a flop
    spares: lite_clk flop 2 at 64.9 97.5 for 7 cells, the farthest 89.5 um from a flop
    spares: lite_clk flop 3 at 142.5 60.9 for 17 cells, the farthest 69.3 um from a flop
    ...
    spares: lite_clk flop 9 at 105.2 20.7 for 4 cells, the farthest 18.6 um from a flop
    spares: 9 lite_clk flops added for 517 cells of lite_clk logic

Runs
----

A clone at 886eedf with E2-1.0's ``build/e2`` and ``build/e2_hash`` copied
in, ``make e2-place THREADS=4`` and ``make e2-cts THREADS=4``, then the same
for ``e2-hash``. Synthesis, floorplan, scan and global placement did not
rerun. E2-1.0 was built at eight threads. Its place stage of both revisions
and the base revision's tree stage, rerun unchanged at four threads in a
scratch folder, gave the released DEFs to the byte, so the differences below
come from the change. Place-stage timing is at SS with ideal clocks, and its
hold is before hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - base, E2-1.0
     - base, new
     - flow-hash, E2-1.0
     - flow-hash, new
   * - greatest distance to a ``lite_clk`` flop, place (um)
     - 158.1
     - 18.3
     - 20.6
     - 11.5
   * - the same at the tree stage (um)
     - 158.1
     - 57.1
     - 20.9
     - 11.5
   * - spare ``lite_clk`` flops, spare cells, spare area (um2)
     - 29, 2,033, 221.94
     - 38, 2,051, 225.61
     - 29, 2,033, 221.94
     - 31, 2,037, 222.75
   * - setup WNS at place, all / ``lite_clk`` (ps)
     - +82.1 / +369.7
     - +112.8 / +457.2
     - +118.8 / +284.0
     - +102.5 / +355.8
   * - hold at place, worst / TNS / endpoints
     - -9.7 / -1,372.1 / 308
     - -9.7 / -1,371.0 / 308
     - -7.5 / -2,108.8 / 445
     - -7.5 / -2,108.6 / 445
   * - instances at place
     - 95,805
     - 97,654
     - 96,817
     - 96,931
   * - tree stage, setup SS / FF (ps)
     - +45.0 / +222.8
     - +21.5 / +216.5
     - +26.2 / +236.0
     - +5.7 / +210.1
   * - tree stage, hold SS / FF (ps)
     - +32.6 / +24.6
     - +36.4 / +24.8
     - +42.4 / +24.6
     - +44.8 / +24.6
   * - hold buffers inserted at the tree stage
     - 11,092
     - 10,986
     - 11,047
     - 11,066
   * - ``lite_clk`` tree: sinks, buffers, levels, wire (um)
     - 149, 22, 4, 1,137
     - 158, 32, 5, 1,589
     - 149, 18, 4, 886
     - 151, 16, 3, 761
   * - ``lite_clk`` mean against ``clk`` mean after balancing (ps)
     - 381.3 / 379.6
     - 382.2 / 359.6
     - 389.1 / 396.5
     - 359.9 / 359.4
   * - utilization at the tree stage
     - 44.0%
     - 44.1%
     - 44.7%
     - 44.8%

The added flops load ``lite_clk`` with 4.0 fF of clock pins in the base
revision and 0.9 fF in the flow-hash revision (0.448 fF a pin at SS). The
base revision's tree also grew by 452 um of wire, about 78 fF at the M5
capacitance of the flow's clock estimate. The balancing at the root adds
delay buffers of about 35 ps each, so the base revision's ``lite_clk`` now
arrives 22.6 ps after ``clk``, against 1.7 ps in E2-1.0.

The place stage's repair took another course once the netlist held the new
cells. In the base revision its buffer removal step was taken back, where
E2-1.0's removed 3,427 buffers, so the new layout carries 1,831 more
instances than the spares account for at placement (110 in the flow-hash
revision). The
tree stage's worst setup path in both new builds is the lookup interface's
``lkup_req_ready`` into ``u_lookup.u_request_gate``, on the north edge,
where the tree stage's hold repair put an HB1xp67 into the path (35.8 ps in
the base revision, 49.0 ps in the flow-hash revision). No new spare lies on
it. A trial with the flops added after the place repair, which left the place
stage's timing exactly as E2-1.0's, still moved the base revision's tree
stage to +16.3 ps, so the loss of 20 to 24 ps follows the changed netlist
and tree rather than the flops.

At the tree stage the base revision's farthest cell is ``rebuffer737``
(INVx3 at 199.3, 71.7 um) on the output net of ``w_data[7]``, whose register
and multiplexer stand by the south edge. The tree stage's repair took the
branch back to the multiplexer off that inverter, on the way to engine 1's
tables. Every register, and every cell other than a buffer, inverter or delay
cell, lies within 13.0 um of a ``lite_clk`` flop there.

Routed
------

The spares went on through the routed round in every build of the hold
record. In its run 8, the flow at this commit, ``scripts/lite_spare_reach.py``
on the final DEFs reads::

    lite_clk logic: 120 registers and 594 gates, 37 clock tree cells left out; 38 spare lite_clk flops
         57.1 um  rebuffer737 (INVx3_ASAP7_75t_L at 199.3, 71.7) to spare_lite_2_flop_lite_clk
         38.9 um  rebuffer17621 (INVx1_ASAP7_75t_SL at 196.3, 41.2) to spare_south_19_flop_lite_clk
         17.5 um  load_slew16985 (BUFx10_ASAP7_75t_L at 137.4, 44.7) to spare_lite_2_flop_lite_clk

    lite_clk logic: 120 registers and 678 gates, 23 clock tree cells left out; 31 spare lite_clk flops
         16.0 um  hold25603 (HB2xp67_ASAP7_75t_R at 151.9, 18.8) to spare_lite_1_flop_lite_clk

The greatest distance is 57.1 um in the base revision, from two inverters
that repair put on the ``w_data`` output nets after the spares were placed,
and 16.0 um in the flow-hash revision, against E2-1.0's 158.1 and 21.0 um.
Every register and every gate other than a repair buffer or inverter lies
within 17.5 um of a ``lite_clk`` flop. The base revision's nine added flops
and ties cost 3.67 um2 and 4.0 fF of ``lite_clk`` pin load (0.448 fF a flop
at SS), the flow-hash revision's two 0.81 um2 and 0.9 fF; their clock power
was not split out of the ``lite_clk`` tree's.

The added flops load the ``lite_clk`` tree, which the tree stage then
balances against ``clk`` with root delay buffers of about 35 ps each. In the
base build the mean ``lite_clk`` register arrival at SS lands 33.2 ps after
``clk``'s (351.4 against 318.2 ps, views of run 8), against 15.9 ps in
E2-1.0; in the flow-hash build it is 6.3 ps after. A finer last step was not
tried.

Not checked
-----------

The crossing slacks of ``scripts/lite_crossings.py`` were not read on the
routed builds. The
metal change script was not tried on the new flops. Equivalence, the scan
shift simulation and the pin order check were not run. The pins are placed
at the floorplan, which did not rerun, and the new flops are on no chain.
