Hold repair at its causes
=========================

The second route carried 11,487 hold buffers, a quarter of the tile's cells,
and took the standard cells from 47.7% at placement to 53.4% routed. The
clock study names the causes: scan hops between clock leaves, the port
registers, and a few paths behind logic and at the memories. This record
follows the changes made against each, from the base placement at the tree
stage (``build/ctsx*``, four threads) and on global routes, and then the
rebuilt layouts of both revisions.

Hold buffers are counted by ``scripts/hold_classes.tcl``, which follows each
chain of hold buffers back to the cell ahead of it and on to its loads. A
chain from a port or a port buffer is a port input, one from a flop that ends
only at scan inputs is a scan shift hop, one that ends at a macro is a memory
input, and one behind a gate is counted as logic, whatever launched it.

Scan hops
---------

The chains were stitched by location at placement, before the tree, and
10,235 of the hops joined flops on different leaf nets. Such a hop has only
the clock-to-output delay of its flop (about 38 ps at FF) against the hold
time, the uncertainty, the margin and the derates on the part of the two
clock paths that is not shared, so a hop whose leaves split high in the tree
fails even when both arrive together::

    u_egress.g_descriptor[16].slot_desc[13]$_DFF_P_/QN    38.5   246.9
    u_egress.g_descriptor[33].slot_desc[6]$_DFF_P_/SI      0.1   247.1
    clock network delay (propagated)                            237.5
    clock uncertainty                                      10.0   247.5
    clock reconvergence pessimism                         -17.8   229.7
    library hold time                                       7.4   237.1
    slack (MET)                                                   10.0

After the tree, ``flow/scan_restitch.tcl`` deals the core flops out again
leaf net by leaf net: the leaves in strips of equal flop count west to east
(a leaf on a border is split), each strip up its west half and down its east
half in bands, and each leaf's flops nearest first. Every core chain keeps
877 or 878 flops, and the chain file is written anew for the shift test.
Hops between leaves fell to 997, and the scan wire grew from 18.6 mm to
52.8 mm on placement estimates, about 4% of the tile's routed wire.

Slew behind delay cells
-----------------------

The flow-hash trial of the chain order (clock study) failed setup on a header
input through two ``HB1xp67`` cells named ``load_slew``. The same was found on
the base revision: hold repair, with the delay cells free, resizes repair
buffers into delay cells (10 at the baseline's tree stage, 13 on its global
routes), which then drive their repair buffer's long wire. The remaining slew
pins on global routes were all at the outputs of new delay cells in front of
memory inputs, placed at the driver 70 to 80 um from the memory::

    hold14609/Y (HB1xp67_ASAP7_75t_R)   limit 320.00  slew 435.02  -115.02
      -> g_engine[0].u_engine.u_context_ram.u_macro/wd_in[164]

``repair_hold`` in ``flow/settings.tcl`` now holds the repair buffers at their
size during hold repair and repairs slew and load behind the new delay cells
with buffers, the delay cells held. On global routes the slew pins after
repair fell from 4 (baseline) and 24 (restitch alone) to none.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers at the tree stage (scan / port / logic / memory)
     - on global routes
     - setup SS after repair, global routes
     - overflow edges
   * - baseline (commit f7ee86b)
     - 7,799 (6,277 / 764 / 601 / 68)
     - 11,487 (8,874 / 874 / 1,214 / 223)
     - +60.2 ps
     - 5
   * - T3 restitch
     - 1,958 (403 / 864 / 622 / 54)
     - 4,305 (868 / 1,087 / 1,969 / 322)
     - +69.7 ps
     - 7
   * - T4 T3, ``repair_hold``, input registers' gates one level higher
     - 1,782 (402 / 622 / 641 / 100)
     - 4,635 (771 / 1,313 / 1,800 / 655)
     - +67.8 ps
     - 4
   * - T5 T3 and ``repair_hold``
     - 1,860 (399 / 762 / 630 / 54)
     - 3,957 (893 / 1,223 / 1,608 / 195)
     - +57.4 ps
     - 7
   * - T6 T5 and clock gates at the centre of their registers
     - 1,219 (347 / 485 / 332 / 38)
     - 3,533 (745 / 1,193 / 1,440 / 90)
     - +82.6 ps
     - 9
   * - T7 T5, chains equal in length, scan output buffers by their ports
       (the flow now in use)
     - 1,872 (406 / 762 / 630 / 55)
     - 4,175 routed (855 / 1,504 / 1,621 / 156)
     - +112.2 ps routed
     - 3, 7 after repair

Flop-to-flop chains (15 to 96 in every run) are left out of the class
columns. T5 built to the end gave 51.0% routed utilization. T6 looked best on
global routes, but its clock gates drive long nets that the router puts on
thin layers, and on extracted parasitics its skew at SS was 135.0 ps against
92.1 ps for T7 (clock study, attempt A3), so it was taken out. T7 keeps the
chains equal in length, as the plan's scan budget wants, and stands the scan
output buffers by their ports. With the buffers beside the chains' last
flops, the chains of the east half reached their ports along the south edge
through the pin edge of the first instruction bank, and global route stopped
at 11 edges, nine scan_out nets in one of them. T7's row is from a routed
build at four threads (``build/ctsx21``), and the sign-off figures of both
revisions are in the third sign-off record.

Port registers
--------------

The registers that capture ``hdr_in`` and ``lkup_rsp`` keep about 1,200 hold
buffers on global routes. Their minimum input delay of 0 counts from the mean
register arrival with no clock path shared, so the derates alone put the
capture clock about 35 ps behind the reference at FF. T4 hung the three clock
gates of these registers one tree level higher. At the tree stage the header
input's buffers fell from 486 to 364, but on global routes the port inputs
took 1,313 against 1,223, and the change was taken out.

The padding was measured later on the release layout. The release database
of the tree stage was read again before repair, with both corners loaded. The
header-input registers hang on the two input clock gates, 7 and 8 levels
above the gates and 2 below, and their capture clock sits within 8 ps of the
mean register arrival at FF, so the registers are neither late nor far from
their pins (28 um for the header input, 5 um for the lookup response). The
35 ps at FF is the early-late spread of two whole clock paths with no credit
for the shared part. Before repair on global routes only 28 header-input ends
and no lookup-response end were under the 10 ps margin, yet the repair added
742 delay cells on port inputs, 737 of them on ends that already met the
margin. The layout tool's hold repair pads such ends by default.

A trial repaired only real misses through a hook of the layout tool (an
option of its own, so the hook lived in ``tools/``). On the release placement
it took the hold buffers at global route from 4,175 to 1,594 (port inputs
1,504 to 754) with hold at +27.0 ps (SS) and +10.0 ps (FF) and setup 7.6 ps
lower. The trial build was not routed further. With the descriptor store's
first floorplans the same hook left fast-corner hold at -7.6 ps on 36 ends
after the repaired netlist was routed again, where the padded repair keeps a
margin, so it was taken out again (Descriptor store record).

Utilization
-----------

On T7's routed layout the standard cells take 9,871 um2, 51.1% of the core
less the macros. The flops alone are 49.3% of that area and the logic from
synthesis 37.4%, which with the taps come to 44.9% of the core before any
tree, repair or hold cell. The clock tree adds 4.0% of the cell area, repair
buffers 4.5%, hold buffers 2.7% and port and scan buffers 1.0%. The
specification's 46% would leave about 1% of the core for all of these, so it
is not reached with this netlist in the frozen outline. Recovering area from
setup slack (``repair_timing -recover_power 100`` on T6's global routes) took
30 um2 (0.3%) and 55 ps of setup, and was not kept.
