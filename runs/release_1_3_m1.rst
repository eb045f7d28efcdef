Metal revision 1 sign-off
=========================

Metal revision 1 (release 1.3-M1) makes the AXI4-Lite error responses of
``eco/axil_errors.patch`` on the release 1.3 databases of both revisions in
metal alone. The runs were made in the checkout that built release 1.3
(runs/release_1_3.rst), moved to commit abc1907, at eight threads: ``make
metal-signoff`` and then ``make hash-metal-signoff``, each with ``--record``.
Between commit 7653842 and abc1907 no release stage input changed, so each
target found its release database up to date, and ``make base-layers-check``
matched it to the committed digest::

    PASS base layers: build/flow/final/ppe_tile.def matches eco/base_layers_base.txt (base_layers 039cbd52b720...)
    PASS base layers: build/hash/final/ppe_tile.def matches eco/base_layers_hash.txt (base_layers 86c75a9cd9dc...)

Both metal revisions end in ``SIGNOFF PASS``, the ``frozen`` check holding
base layers, pins, pin order and outline to the release 1.3 DEF::

    SIGNOFF PASS ppe_tile-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks pass 8 of 9 in each, the clock check failing on the open
target with the release's trees: ``clk`` skew 73.4 ps and insertion 351.0 ps
at SS in the base revision (350.8 ps in the release), and 67.5 ps and
322.0 ps in the flow-hash revision. The mutant draws caught 93.3% (base) and
96.7% (flow-hash) of all mutants and 95% of the control mutants, with the
survivors of release 1.3 and none in the changed slave. Release 1.3-M1 is
commit abc1907.

The change
----------

Six endpoints changed in each revision: the ``req`` and ``bvalid`` registers
of ``ppe_axil_slave``, its new ``write_whole`` and ``response_error``
registers, and the ports ``s_axil_bresp[1]`` and ``s_axil_rresp[1]``. Their
fan-in cones were cut at 49 nets that the routed netlist already had, which
left 31 cells of the patched netlist as new logic. Mapped onto the spare
kinds, these took 61 spare gates; REVISION bit 0 moved its one load from its
low tie to its high tie.

.. list-table::
   :header-rows: 1

   * - spares used
     - base
     - flow-hash
   * - SDFHx1 on ``lite_clk`` (``write_whole``, ``response_error``)
     - 2
     - 2
   * - NAND2x1, NOR2x1, INVx1
     - 16, 18, 11
     - 16, 20, 10
   * - AOI21x1, OAI21x1, XOR2x2
     - 9, 7, 0
     - 9, 7, 0
   * - BUFx4 (four strobe pins, two response ports)
     - 6
     - 6
   * - HB1xp67, HB3xp67 (hold on the strobe paths)
     - 3, 0
     - 5, 1
   * - all
     - 72
     - 76

Each spare, its place and its connections are listed in
``build/metal/eco/spares.rst`` and ``build/hash_metal/eco/spares.rst``,
copied as `the base revision's spares <metal_1_spares_base.rst>`_ and `the
flow-hash revision's spares <metal_1_spares_hash.rst>`_. The two flops are the ``lite_clk`` flops of
the south-edge groups 3 and 4 at (37.1, 2.8) and (47.0, 3.1) um in the base
revision, and of groups 4 and 5 at (47.0, 3.4) and (57.1, 3.1) um in the
flow-hash revision, beside the slave.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.3
     - base, metal 1
     - flow-hash, release 1.3
     - flow-hash, metal 1
   * - setup slack, SS
     - +83.0 ps
     - +82.9 ps
     - +52.0 ps
     - +54.1 ps
   * - hold slack, FF
     - +15.1 ps
     - +15.1 ps
     - +19.8 ps
     - +19.8 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 137
     -
     - 143
   * - nets rerouted that the edits did not touch
     -
     - 0
     -
     - 1, the ``clk`` root net (moved by the router)
   * - workload power
     - 40.65 mW
     - 40.65 mW
     - 40.97 mW
     - 40.97 mW
   * - static drop, ``VDD`` / ``VSS``
     - 0.94% / 0.75%
     - 0.94% / 0.75%
     - 0.90% / 0.75%
     - 0.90% / 0.75%
   * - ``clk``, ``lite_clk`` setup skew, layout tool's report
     - 261.0, 83.0 ps
     - 261.0, 84.1 ps
     - 243.8, 84.6 ps
     - 243.8, 82.7 ps

Of the patched nets, the worst hold slack at FF is +26.2 ps (base) and
+20.1 ps (flow-hash), the worst setup slack at SS +238.9 and +498.9 ps, and
the longest net 103.7 and 59.3 um. The router left 0 markers and the antenna
check 0 violations in both. In the base revision the ``lite_clk`` skew rose by
1.1 ps because a used spare flop is now a timed sink at the end of the worst
pair. In the flow-hash revision the router moved the ``clk`` root net, which
the route leaves free since held clock wires let new wires into their wider
spacing, and the ``clk`` skew read the same 243.8 ps after it. The metal revisions' views were written again from their databases
(``build/metal/views``, ``build/hash_metal/views``), and their timing models
now carry the arcs of ``s_axil_bresp[1]``, ``s_axil_rresp[1]`` and
``s_axil_wstrb``.

The cost of the spares
----------------------

The base revision of release 1.3 was built once more at eight threads with
the spare groups left out and everything else unchanged, and judged by the
sign-off command's slack, power and drop checks:

=========================  ===========  ==============
figure                     with spares  without spares
=========================  ===========  ==============
setup slack, SS            +83.0 ps     +87.0 ps
hold slack, FF             +15.1 ps     +15.4 ps
workload power             40.65 mW     40.38 mW
drop, ``VDD`` / ``VSS``    0.94% / 0.75%  0.69% / 0.75%
utilization, routed        42.6%        42.0%
hold buffers               4,038        4,002
=========================  ===========  ==============

The spares cost 0.6 points of utilization, 0.27 mW and 0.25
points of drop on ``VDD``, whose worst point moved to another clock buffer
of the ``clk`` tree. By the power inventory the spare flops' clock pins
draw 0.11 mW and the clock tree, with 964 buffers against 900, 0.19 mW more,
while the other classes moved by a few hundredths. The 4 ps of setup and
0.3 ps of hold are of the size that any change to the placement brings.

Not run or not checked
----------------------

The metal stage's second route try, for a pin without access, has not run.
The hold padding of new port paths rests on an estimate with 35 ps of derate
spread, checked only by the timing after the route. The two new registers
are on no scan chain. ``make signoff`` was not run in one piece on a fresh
checkout after commit abc1907: release 1.3 and the metal revisions were run
as its four targets in turn, in one checkout.
