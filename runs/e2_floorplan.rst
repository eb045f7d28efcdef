Two-engine derivative: floorplan and first routes
=================================================

The derivative's first placement followed the plan's arrangement with no
other guide: the bank column in the centre, engine 0's memories on the west
edge and engine 1's on the east. The placer spread each engine over the
whole die (engine 0's datapath registers from x 3 to 285 um), and the first
global route overflowed 7,527 gcell edges, mostly horizontal, in the
column's x range south of y 90 um. The run was stopped there.

Each engine is now fenced into its half for global placement alone
(``flow/e2/engine_regions.tcl``). Cells are labelled by engine from their
register names (and the per-engine control-register copies), and every
other cell takes the label that most of its neighbours on nets of up to 64
pins carry; four rounds label all but about a dozen. The shared units keep
the edge strips, the strips north and south of the column and the corner by
the descriptor store. The fences are removed after global placement, so
repair, the tree and legalizing work as in the one-engine tile.

Runs
----

Slack is the worst clk setup slack at SS on global routes after repair;
edges are gcell edges over the router's reserve (first route, after repair).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges
     - slack (ps)
     - outcome
   * - 1 (6ac679f)
     - plan's arrangement, no fences
     - 7,527 / not reached
     - -793.9 (first route)
     - stopped
   * - 2 (3080d32)
     - engine fences
     - 291 / 370
     - -121.8
     - egress writes late, column pin edges over
   * - 3
     - both egress banks face east, engine 1 fenced up to the descriptor store
     - 26 / 28
     - -6.1
     - overflow one track over along memory pin edges
   * - 4 (48f5e3c)
     - hold margin 25 ps, M2 and M4 reserve 0.15 and 0.20
     - not kept / 9
     - +58.9
     - routed, 0 violations; setup +74.9 ps SS, hold +23.4 ps FF; no slices yet
   * - 5 (91a6305)
     - register slices in the RTL
     - 129 / 137
     - +12.8
     - engine 1's fence 1,550 um2 smaller than engine 0's, overflow under its stack
   * - 6
     - engines take 25 um of the strips round the column, ingress slice held in the middle channel
     - placement stopped
     - n/a
     - the channel holds 60 um2 of rows (GPL-0301)
   * - 7
     - 15 um strip shares, ingress slice held in the south strip, egress slice held at mid-span, column 6.48 um west
     - 956 / 1,368
     - -259.5
     - the strips carry the traffic round the column
   * - 8
     - no strip shares, egress slice held at mid-span, lookup queues fenced with their engines
     - 420 / 416
     - -75.7
     - engine 1 cut into pieces round the slice box
   * - 9
     - slices free, column 4.32 um west (fences 15,027 and 15,014 um2)
     - 21 / 42
     - -71.1
     - egress writes (done_last to the egress banks) late
   * - 10
     - egress banks clocked with the mean register, placement density 0.55
     - 94 / 99
     - -1.7
     - density 0.55 spread the engines into more crowded edges
   * - 11 (9ad0a7f)
     - density 0.60 again; up to 100 edges one or two tracks over may pass
     - not kept / 47
     - +20.7
     - routed, 0 violations; setup +49.1 ps, hold +17.3 ps; utilization 46.0%, over the bound
   * - 12 (0465dc0)
     - outline 672 rows by 5,400 sites
     - not kept / 56
     - +45.3
     - routed, 0 violations; setup +69.5 ps SS, hold +20.5 ps FF, utilization 44.7%

Runs 3 and 4 took the first open issue of run 2, the egress banks. Back to
back, egress bank 0 faced engine 0, so engine 1's first beats and the output
stage's reads crossed the column to reach it; both banks now face east, bank
0 into the middle channel under the inner instruction banks. Run 9's late
paths were the egress writes: the egress banks were clocked 124 ps ahead of
the launching register (the memories' 50 ps lead and a late branch), while
their reads into the output stage had hundreds of ps to spare, so run 10
clocks them with the mean register (``memory_clock_leads`` in
``flow/e2/settings.tcl``, read by ``flow/e2/flow.patch``'s change to the
tree script).

Holding the slices at mid-span failed twice (runs 7 and 8). The midpoint of
the ingress crossing lies on the bank column, and the strips round it carry
the wires that pass the column; cells held there took that room. The slices
therefore stand where the placer puts them. ``make e2-stage-slack`` on run
12's placement (SS, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - length (um)
   * - engine 0 X, F1
     - +82.1, +513.8
     - n/a
   * - engine 1 X, F1
     - +93.4, +437.6
     - n/a
   * - held beats to the ingress slice
     - +587.9
     - 256.7
   * - ingress slice to engine 1's window memory
     - +260.0
     - 171.5
   * - egress banks to the egress slice
     - +715.9
     - 175.3
   * - egress slice to the output stage
     - +483.7
     - 102.5

Lengths are between the cells at the ends of each worst path. Neither slice
stands at mid-span: the ingress slice's worst path from the held beats is
longer than the one after it, and the egress slice's worst path from the banks
is longer than the one to the output stage. Both crossings have more than
250 ps to spare on either side of their slice at placement.

The router's gate was raised for the derivative from 10 to 100 edges over the
reserve, since twice the memory pin edges left 21 to 99 such edges in every
run, each one or two tracks over the reserve with free tracks beyond it, and
detailed routing ended with no violation in runs 4, 11 and 12. The
placement density of run 10 was not kept, and no other density was tried.
