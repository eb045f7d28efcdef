Metal revision 1 on the trial database
======================================

Metal revision 1 (the error responses of the AXI4-Lite port and ``REVISION``
reading 1, in ``eco/axil_errors.patch``) was laid onto a trial build of
release 1.3 with its spare cells, for both revisions, through the targets of
``metal.mk`` (since folded into the Makefile) with ``METAL_BASE`` naming the
trial build of each revision::

    make -f Makefile -f metal.mk THREADS=4 FLOW_BUILD=build/metal METAL_BASE=TRIAL metal-eco
    make -f Makefile -f metal.mk THREADS=4 FLOW_BUILD=build/metal metal-equivalence
    make -f Makefile -f metal.mk THREADS=4 FLOW_BUILD=build/hash_metal METAL_BASE=TRIAL_HASH metal-eco
    make -f Makefile -f metal.mk THREADS=4 FLOW_BUILD=build/hash_metal metal-equivalence

Each ``metal-eco`` took 3 to 5.5 minutes at four threads, and each
equivalence proof under half a minute.

The trial's synthesized netlist equals, byte for byte below its first line,
a synthesis of the release 1.3 RTL. The change was then judged by the sign-off
command on its equivalence, frozen and slack groups, with the base layers,
pins, pin order and outline of the trial held, and each trial release on its
slack group alone.

Results
-------

Six endpoints changed in both revisions: ``req`` and ``bvalid``, the new
``write_whole`` and ``response_error`` registers, and ``s_axil_bresp[1]`` and
``s_axil_rresp[1]``. Of the other endpoints, 8,781 (base) and 8,811
(flow-hash) were also proved equal over all their inputs. The cone above the
cut points held 31 and 32 cells of the resynthesized netlist, and mapped onto
61 and 62 spare gates. No cell was added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - spare kind
     - base
     - flow-hash
   * - SDFHx1 (``lite_clk``)
     - 2
     - 2
   * - NAND2x1
     - 16
     - 16
   * - NOR2x1
     - 18
     - 20
   * - INVx1
     - 11
     - 10
   * - AOI21x1
     - 9
     - 9
   * - OAI21x1
     - 7
     - 7
   * - BUFx4 (four strobe loads, two response drivers)
     - 6
     - 6
   * - HB1xp67, HB3xp67 (hold)
     - 3, 0
     - 5, 1

.. list-table::
   :header-rows: 1

   * - figure
     - base, trial release
     - base, metal revision 1
     - flow-hash, trial release
     - flow-hash, metal revision 1
   * - sign-off setup slack, SS
     - +83.0 ps
     - +82.9 ps
     - +52.0 ps
     - +52.4 ps
   * - sign-off hold slack, SS
     - +35.7 ps
     - +35.7 ps
     - +44.6 ps
     - +43.2 ps
   * - sign-off hold slack, FF
     - +15.1 ps
     - +15.1 ps
     - +14.2 ps
     - +14.2 ps
   * - ``clk``, ``lite_clk`` setup skew, flow report
     - 261.0, 83.0 ps
     - 261.0, 84.1 ps
     - 243.8, 84.6 ps
     - 243.8, 82.8 ps
   * - nets rerouted (frozen check)
     -
     - 137, all touched by the edits
     -
     - 143, one (``clk``) not touched
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ``lite_clk`` skew of the base revision changed because a used spare flop
(``spare_south_3_15``) is now a timed sink and ends the worst pair. The
flow-hash trial's FF hold of +14.2 ps, under the 15 ps floor, is the
release's own and stays as it was. The worst hold slack at FF through a
patched net is +26.2 ps (base) and +19.9 ps (flow-hash), and the worst setup
slack through one +238.9 ps (base). The longest patched net is 103.7 um. The
equivalence checker proved both netlists equal to their patched RTL, and the
sign-off command's equivalence proved every register's next state against
the resynthesized netlist (9,204 in the base revision).

Findings
--------

The first equivalence run found a difference at ``s_axil_bvalid``, with
``scan_mode`` going high in the counterexample. Cut points had been
matched with ``scan_mode`` held low, so the cone read a net that equals the
synchronized reset only in functional mode. The functions are now compared
with ``scan_mode`` free and only ``scan_en`` held.

Random words miss a difference that only a few inputs reach, such as one
address of the register map. A mapped cone with one NAND2 turned into a NOR2
passed the word comparison. Cut points, constants and narrow endpoints are
therefore compared over all their inputs, and each output of the mapped cone
over all its inputs, split into cofactors above 20 inputs. The same faulty
cone now stops the placement step (``the mapped cone differs from the change
at end_2, end_3``).

On a scratch copy of the release 1.2 database with spares added by hand, the
router moved seven untouched nets, a ``lite_clk`` leaf net among them. Untouched nets are now held in place during the route, so none moved in the
base revision. Nets with a non-default rule (the clock trees) stay free,
because held clock wires let new wires inside their wider spacing at 11
places. In the flow-hash revision the router moved the ``clk`` root net,
with the ``clk`` skew unchanged at 243.8 ps.

Not run or not checked
----------------------

The second try of a route that stops on a pin without access has not run. The
hold padding rests on an estimate of the least delays at FF with a derate
spread of 35 ps, checked only by the timing after the route. One output of
each mapped cone is too wide for the exhaustive comparison and rests on the
word comparison and the equivalence checker. Neither revision was judged by
the other sign-off groups, and neither revision ran the bench or
the gate simulation of the patched netlist.
