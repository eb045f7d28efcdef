Derivative clock tree trials
============================

Release E2-1.0 built the derivative's tree with the one-engine tile's
settings. Its routed skew and insertion at SS were 74.4 / 385.3 ps (base) and
72.6 / 404.6 ps (flow-hash) against the plan's 40 / 300 ps, and it carried
14,255 and 12,971 hold cells. Three structures were tried on the base
revision from E2-1.0's placement, each run through the tree stage and global
route with the release's repair settings (hold margin 25 ps for every
endpoint), and ranked on global routes. The placement rebuilt exactly from
the release's sources, and a tree stage run again at four threads gave a DEF
identical to the release's at eight, so the trials compare with the release
itself.

Reading the E2-1.0 tree
-----------------------

``scripts/clock_levels.tcl`` on the release's tree stage: 17,158 ``clk``
registers, 355 clock gates, 1,526 buffers, 8 to 10 cells between the clock
pin and a register. The builder's top runs from the pin at the south edge to
the register centre (40 ps of wire on the first net) and splits in two to
four per level, so six buffer levels of about 35 ps sit above the gates. The
leaves aim at a slew of 32.6 ps at the registers (the libraries' pace), which
gives 1,153 leaf buffers with a median fanout of 11, most of them BUFx8 to
BUFx16f. Of the 341 register clock gates, 16 clock registers on both sides of
the bank column: 2,415 registers, 508 of them on the side with fewer (the
lookup queue entries, the lookup request register, the ingress first word
and its slice, three CSR stages).

Trials
------

Each trial states the structure and what its depth predicted before it was
run. Figures come from ``scripts/tree_figures.tcl`` on the trial's global
route stage (a fresh global route, SS without derates for skew and
insertion, TT with the default activity for the clock group's power), hold
cells and setup from the stage's own log.

T1, gates split at the column
  Each of the 16 straddling gates gets a copy on the side with fewer of its
  registers, fed from the same clock, enable and test enable
  (``flow/e2/gate_split.tcl``). Expected: the same depth, so the same
  insertion within 10 ps, and shorter leaf wires for 508 registers.

T2, a trunk with one branch per half
  A root buffer at the clock pin drives one BUFx16f at the centre of each
  half's clock sinks, and the builder builds a tree on each branch net and on
  each gated net (``-clk_nets``). Expected: the builder's top two levels
  (53.6 ps to the centre, 111 ps to the third level) replaced by one trunk
  net, about 30 ps less insertion, if the gated nets are balanced against
  each other.

T3, leaves for the derivative's density
  The leaves aim at 1.67 times the libraries' slew (54 ps rather than 33 ps)
  and take up to 64 registers, so a leaf buffer drives its whole cluster.
  Expected: about half the leaf buffers and one level less, 10 to 25 ps less
  insertion, and less clock power.

T4, T3 with a skew limit of 40 ps
  Expected: the builder's own skew of T3 brought back under 40 ps.

T5, T1 and T3 together.

T6, T3 with the builder's evening round (``repair_clock_tree``, judged by
skew).

.. list-table:: Trials on global routes, base revision
   :header-rows: 1

   * - trial
     - ``clk`` skew / insertion (ps)
     - mean ``clk`` / ``lite_clk`` (ps)
     - clock buffers / gates
     - hold cells
     - clock group power (mW)
     - setup SS (ps)
     - edges over
   * - E2-1.0
     - 84.1 / 427.6
     - 391.9 / 374.0
     - 1,555 / 355
     - 14,255
     - 9.07
     - +45.3
     - 56
   * - T1
     - 82.6 / 409.5
     - 373.2 / 370.4
     - 1,872 / 371
     - 13,944
     - 8.96
     - +20.2
     - 63
   * - T2
     - not read
     - not read
     - not read
     - not read
     - not read
     - -56.7 before repair
     - 139
   * - T3
     - 87.6 / 403.7
     - 367.5 / 373.8
     - 1,353 / 355
     - 14,289
     - 8.24
     - +38.4
     - 90
   * - T5
     - 79.0 / 409.9
     - 376.1 / 372.2
     - 1,503 / 371
     - 11,649
     - 8.77
     - +44.9
     - 29

T1 took 18 ps off the insertion but 25 ps of setup, on the
``lkup_req_ready`` input to the lookup request gate, one of the split gates.
T2 failed: with each gated net given a tree of its own below its gate, the
gated branches were not balanced against each other (100 to 170 ps below
each gate), global route overflowed 139 edges after repair, and setup read
-56.7 ps before it. T3 met its prediction on insertion (-24 ps) and clock
power (-9%) and cut 200 buffers, but the builder's own skew rose from 26 to
41 ps, 3.5 ps more on global routes. T4 built the same tree as T3: the
limit holds back a reserve for routing and did not bind the builder's skew.
T6's round was taken back by the builder (skew 70.3 ps against the limit),
which left T3's tree. T5 kept T3's insertion and T1's balance: the skew and
insertion are below E2-1.0's, 2,600 fewer hold cells at the same margin,
3% less clock group power, setup within 0.4 ps and the fewest edges over.
T5 went on to full builds.

Routed skew moves 20 to 30 ps between netlists, and on global routes a run
at two threads read 4 to 15 ps more skew than one at four threads on the
same database (E2-1.0: 84.1 against 79.9 ps, flow-hash 95.7 against 80.5 ps),
so the table compares runs of one thread count only.

Confirmation on the final parasitics
------------------------------------

T5 was built through the routed round twice in both revisions: once with
hold margins read from E2-1.0 (first full build), and once with this
release's ``lite_clk`` spares and its hold margins by endpoint class (third
build of the hold record). The project's clock check on each final database
and SPEF at SS:

.. list-table::
   :header-rows: 1

   * - build
     - base skew / insertion (ps)
     - flow-hash skew / insertion (ps)
   * - E2-1.0
     - 74.4 / 385.3
     - 72.6 / 404.6
   * - T5, first full build
     - 68.4 / 368.7
     - 74.9 / 367.7
   * - T5, with spares and class margins
     - 81.1 / 360.6
     - 80.3 / 341.4

The insertion fell by 17 to 63 ps, as the depth predicted, but the skew came
out over E2-1.0's in three of the four builds, by 2.3 to 7.7 ps. On global
routes of the last build the skew read 93.5 ps (base) against E2-1.0's 84.1
ps, and 91.3 ps (flow-hash) against 95.7 ps, with 8.30 and 7.93 mW of clock
group power against 9.07 and 8.32 mW. The extremes are single registers at
the ends of the spread (an engine 0 window register against an engine 1
operand register in the base, an egress register against a spare flop in the
flow-hash revision), which move from build to build. By the keep rule T5 is
not kept, and the derivative keeps the one-engine tree settings. Its tree
netlist with split gates was also not proven by the project's equivalence
job (``make e2-cts-equivalence``, inconclusive after 19 minutes, tools
README), while the sign-off command's equivalence check passed on the routed
netlist of the first full build (``signoff run --only equiv``).

Not run
-------

No trunk built by hand below the builder's subtrees, no split of clock gates
by engine fence rather than by the column line, and no tree on the
extraction rules' wire values were tried on the derivative. Each trial ran
once on the base revision only, and the flow-hash revision saw T5 alone.
