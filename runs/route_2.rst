Second route
============

The layout of the base revision was built again from the sources after the
ingress change of review row S6 (``make final eco views``, RTL of commit
bc5066f, flow of commit 43a2aaf). Synthesis gave 46,899 cells, 668 more than
the first run, for the second-beat register of the ingress. The outline stays
frozen at 231.552 x 144.720 um. The figures are the project's own extraction
at SS and FF.

Two faults decided the run.

The floorplan first stopped with ``memory pins lie on 2 different M4 track
offsets``. The outline was still derived from the synthesized area, and the
added flops grew it by a row, which moved the memories off the track offset
that the M4 grid is laid on. The outline is now read from the flow settings
(528 rows of 4,248 sites), which also keeps it frozen for the flow-hash
revision.

Global routing then overflowed 21 gcell edges by one track, against an
allowance of 10. All but two lay in one column at x = 81.5 to 82.7 um, the pin
edge of the two flipped engine memories, where the placer had packed cells up
to the halo::

    comment: capacity:24 usage:25 congestion:1
    bbox = (81.5100, 47.3100) - (82.0800, 47.8800) on Layer -

A soft blockage 3 um wide beyond the halo on the pin side of every memory
keeps the global placer's cells back and leaves the legalizer and the taps
free to use it. The overflow fell to 5 edges.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - other
   * - placement
     - +152.2 (SS)
     - n/a
     - 47.7% utilization
   * - clock tree, before hold repair
     - +57.8 / +253.7
     - -61.5 / -38.5
     - 834 and 2,280 failing hold endpoints, 7,758 hold buffers inserted
   * - global route, after repair
     - +60.2 / +267.3
     - +26.5 / +10.1
     - 5 edges one track over the reserve, 4 slew pins
   * - final
     - +91.2 / +283.1
     - +18.7 / +8.1
     - 0 router markers, 2 slew pins
   * - after the ECO round
     - +91.2 / +283.1
     - +18.7 / +8.1
     - 0 slew pins, 8 nets rerouted, no cell added

The routed design holds 11,487 hold buffers of 69,542 standard cells, and the
standard cells cover 53.4% of the core less the macros. The clock targets of
the plan are still missed (SS skew 83.4 ps, insertion 391.8 ps by
``scripts/clock_report.sh``). The whole sign-off of this layout is recorded in
the second sign-off record.
