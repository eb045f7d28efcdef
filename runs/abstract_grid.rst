M7 abstract and supply stacks
=============================

The tile leaves one third of its M7 tracks to the chip's lookup bus, in 19
groups of 64 tracks (4.096 um every 12.288 um), which the layout keeps free as
routing blockages. Two faults touched these groups. The LEF abstract obstructed
them while leaving paths open below M7, and the M7 landing pads of the supply
stacks broke the kit's maximum M7 width (M7.W.2, 58 markers in the first
sign-off).

Abstract
--------

The abstract writer puts the routing blockages into the abstract as M7
obstructions, merged with the tile's own M7 shapes, and the views stage then
added the 19 groups once more. A chip router reading that abstract could use
none of the reserved tracks. The writer's obstructions also left about a third
of the open M7 uncovered, where the chip could have routed on tracks that the
tile uses. The views stage now drops every M7 obstruction that the writer gives
and writes one rectangle over each open part between the groups, taken from the
database's M7 blockages.

Below M7 the writer's obstructions lie between the tile's own shapes, and the
largest open region of each layer reached across the die, so a chip router
could have routed over the tile on M1 to M6. They also covered 1,089 of the
1,097 signal pins, for example with a 37 nm M4 strip along the west edge. The views stage now drops every obstruction of the writer on M1 to M6
as well. It writes one rectangle over the die on M1, M2, M3 and M6, and on M4
and M5 covers the die except a cut-out around each pin of the layer. The
cut-out is the pin bloated by the layer's minimum spacing in the kit's
technology LEF (24 nm on M4 and M5) and clipped to the die, so every pin stays
open to the die edge. The M8 and M9 obstructions and the implant layers are
kept as the writer gives them.

``scripts/abstract_check.py`` holds the abstract and the routed DEF to the
reservation geometry of the flow settings, and ``scripts/own_checks.sh`` runs
it. It also requires M1 to M3 and M6 to be covered over the die, and M4 and M5
everywhere outside the bloated pin cut-outs with no obstruction inside one, and
every signal pin to have an edge on the die edge and no obstruction of its
layer over it. The spacing is read from the technology LEF. The abstracts
below were all written from the routed database of run F2, the fixed ones by
the tt views stage alone::

    make FLOW_BUILD=build/gridfix THREADS=4 -o build/gridfix/final/ppe_tile.def build/gridfix/views/ppe_tile_tt.lib
    python3 scripts/abstract_check.py --lef build/gridfix/views/ppe_tile.lef \
      --def build/gridfix/final/ppe_tile.def --settings flow/settings.tcl

The first fix changed M7 alone, and the second the layers below it. The views
log of the second gives::

    views: 646 M4 pin cut-outs, bloated by 0.024 um
    views: 451 M5 pin cut-outs, bloated by 0.024 um
    views: 11194 obstructions of the abstract writer on M1 to M7 replaced by 1126, 19 M7 groups left free, 1097 pin cut-outs

.. list-table::
   :header-rows: 1

   * - abstract
     - before
     - M7 fixed
     - M1 to M6 fixed
   * - M7 obstructions
     - 1,676
     - 19
     - 19
   * - obstructions on a reserved group
     - 1,020
     - 0
     - 0
   * - open M7 without obstruction
     - 8,040.8 of 22,249.8 um2
     - 0
     - 0
   * - reserved M7 tracks
     - 1,216 of 3,618 (33.61%)
     - 1,216 of 3,618 (33.61%)
     - 1,216 of 3,618 (33.61%)
   * - die obstructed on M1, M2, M3, M6
     - 92.71%, 95.11%, 92.46%, 92.03%
     - as before
     - 100% each, one rectangle
   * - die outside the pin cut-outs obstructed on M4, M5
     - 95.01%, 74.83%
     - as before
     - 100% each, 649 and 454 rectangles
   * - obstructions in a pin cut-out on M4, M5
     - 1,389 and 985
     - as before
     - 0
   * - signal pins under an obstruction
     - 1,089 of 1,097
     - as before
     - 0
   * - check, M7 only
     - FAIL, 2,133 faults
     - PASS
     - PASS
   * - check with the layers below M7
     - FAIL, 2,142 faults
     - FAIL, 9 faults
     - PASS

In the routed DEF none of the 20,687 M7 wire shapes, the 39,381 M7 via shapes
(the router's VIA67 and VIA78 and the 247 supply stacks) or the pins (none on
M7) lies on a reserved group, so the grid needed no change for the reservation.

The check was seen to fail on the cases in ``tests/cases/abstract``, each with
``--settings flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - abstract and DEF
     - result
   * - ``abstract_case.lef``, ``abstract_case.def``
     - PASS
   * - ``obstructed_groups.lef``, ``abstract_case.def``
     - FAIL, 3 obstructions on groups and 3 open parts not covered
   * - ``abstract_case.lef``, ``shapes_on_groups.def``
     - FAIL, one M7 wire, two supply via pads, one VIA67 and one M7 pin on a group
   * - ``polygon_obstruction.lef``, ``abstract_case.def``
     - FAIL, cannot run (M7 polygon)
   * - ``abstract_case.lef``, ``abstract_case.def``, ``--reserved-tracks 48``
     - FAIL, reserved share 144 of 575 tracks, and blockages that differ
   * - ``open_layers.lef``, ``abstract_case.def``
     - FAIL, M1 not obstructed, an open row across M3 and an M4 hole outside
       the cut-outs
   * - ``covered_pins.lef``, ``abstract_case.def``
     - FAIL, an M5 obstruction in the pin cut-out and over the pin, and an M4
       pin 48 nm inside the die edge

The case abstracts carry a west M4 pin and a north M5 pin. All but
``open_layers.lef`` and ``covered_pins.lef`` are obstructed below M7 as the
views stage now writes them, so the M7 cases fail on M7 alone.

OpenROAD (``openroad -no_init -exit``) read the technology LEF and the new
abstract with no warning or error and found 1,099 pins in the macro, with 1
obstruction on each of M1, M2, M3 and M6, 649 on M4, 454 on M5 and 19 on M7.

Supply stacks
-------------

Each crossing of an M6 strap (0.288 um) with an M9 strap (1.6 um) of the same
net carries a stack of V6, V7 and V8. With a cut pitch of 0.34 by 0.114 um the
grid generator took the kit's wide V6 bars (288 by 32 nm) in four columns and V7
in five, which made an M7 pad of 1.392 by 0.260 um at each of the 247 stacks.
M7.W.2 allows at most 0.640 um in x, and M7.W.3 forbids every multiple of
64 nm up to that.

Three ways were weighed. Two columns at the 0.34 um pitch (``-max_columns 2``,
tried) give a 0.628 um pad but keep only 6 V6 bars, 6 V7 and 4 V8 cuts, since
the bars need that pitch. Narrower M9 straps (not tried) narrow the pad with
the strap, so they would lose M9 width and M8 to M9 vias for the same cut
count. M7 straps under the M9 straps (not tried) would take about ten open M7
tracks per M9 strap over the whole height, against the plan's grid, in which
M8 and M9 reach M6 through via stacks only. The grid now uses single cuts at
0.114 um in both directions, the y pitch already in use, at most six columns,
with the wide V6 rule left out. The pad is 0.602 by 0.282 um and covers about
12 fewer M7 tracks at each stack.

.. list-table:: Cuts at one M6 by M9 crossing
   :header-rows: 1

   * - item
     - before
     - two columns at 0.34 um
     - after
   * - V6
     - 12 bars of 288 x 32 nm (3 x 4)
     - 6 bars (3 x 2)
     - 18 cuts of 32 x 32 nm (3 x 6)
   * - V7
     - 15 (3 x 5)
     - 6 (3 x 2)
     - 18 (3 x 6)
   * - V8
     - 10 (2 x 5)
     - 4 (2 x 2)
     - 12 (2 x 6)
   * - M7 pad
     - 1.392 x 0.260 um
     - 0.628 x 0.260 um
     - 0.602 x 0.282 um
   * - cut spacing, x by y
     - V6 52 x 82, V7 308 x 82, V8 300 x 74 nm
     - as before
     - V6 and V7 82 x 82, V8 74 x 74 nm

The via definitions and pads were read from the floorplan DEF of
``make FLOW_BUILD=build/gridfix floorplan``, whose log gives ``All shapes on
net VDD are connected`` and the same for VSS. With the kit's resistance per cut
(8.2 ohm for V6 and V7, 6.3 ohm for V8) a stack falls from 1.86 to 1.44 ohm.
Counting each V6 bar as the eight cuts of its class, it rises from 1.26 to
1.44 ohm. These are estimates, not an IR run.

The kit's own KLayout deck (``drc/asap7.lydrc`` of the platform, run with two
threads) was run as a trial on both floorplans, streamed with ``flow/gds.py``.
Unplaced cells were left out and only M5 to M9 and V5 to V8 kept, so this is
the kit's deck on the grid alone. The AUX.2 rules are counted once per via
definition in this hierarchical run, and they are the classes that the first
sign-off also reported.

.. list-table::
   :header-rows: 1

   * - rule
     - before
     - after
   * - M7.W.2
     - 247
     - 0
   * - M7.W.3
     - 0
     - 0
   * - V6, V7 and V8 spacing and enclosure
     - 0
     - 0
   * - V6.M7.AUX.2
     - 12
     - 12
   * - V7.M8.AUX.2
     - 15
     - 18
   * - V5.M6.AUX.2
     - 2
     - 2

Not checked
-----------

The new grid was built at the floorplan stage only. No placement, routing, IR
drop or sign-off DRC has run with it, so the routed layout and its views still
carry the old stacks and the M7.W.2 miss stands until the layout is rebuilt.
The first sign-off measured 1.0% (7.0 mV) of static IR drop with the old
stacks.

The 0.602 um pad is not one of the widths in the kit's M7 width table (0.032 to
0.544 um). Neither was the 1.392 um pad, which the router accepted with no
marker, but the router's view of the new pad was not seen.

The abstract's obstructions end on the group boundary, half a pitch from the
outer reserved track. A chip wire on that track is 16 nm from the obstruction,
while the tile's nearest M7 is at least 32 nm away. Whether the chip's router takes the
outer tracks was not checked.

The kit's technology LEF sets ``USEMINSPACING OBS OFF``, and its M4 and M5
spacing table asks 72 nm next to metal wider than 25 nm. A chip router that
takes the large obstructions as wide metal may want 72 nm rather than 24 nm
beside a wire inside a cut-out. No chip router was run on the abstract, so
whether every pin can be reached was not seen.

Only the tt views stage was rerun, since it alone writes the abstract. The ss
and ff timing models and the GDS were not written again.
