Second sign-off
===============

The second and third whole sign-off runs judged the base revision's layout of
the second route record (RTL of commit bc5066f), from the flow's own output::

    signoff run signoff/ppe_tile.toml --record -j 8

Run 2 ended ``SIGNOFF FAIL`` with 27 checks passed. Its only failure was the
pending row of the slew limit, which nothing failed under any more::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row ppe_tile:electrical: remove the row

With the row removed, run 3 on the same layout and sources (the bench had one
more phase in ``+test=egress_full``) took 44 minutes and ended::

    SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - run 3
   * - setup slack, SS / TT / FF (func)
     - +113.0 / +248.7 / +309.3 ps
     - +100.7 / +222.3 / +279.1 ps
   * - hold slack, SS / TT / FF (func)
     - +16.1 / +22.1 / +10.9 ps
     - +18.8 / +13.3 / +7.7 ps
   * - slew pins over the limit at SS
     - 14
     - 0
   * - DRC markers judged
     - 58 (M7.W.2)
     - 0
   * - power on the workload (macros by the specification's figures)
     - 55.4 mW
     - 55.7 mW, 44.3 mW of it the macros
   * - static IR drop
     - 1.0% (7.0 mV)
     - 1.07% (7.5 mV), fed at the M9 supply pins
   * - coverage, lines and branches
     - 100.0%, 99.8%
     - 100.0%, 100.0%
   * - mutants, all and control
     - 83.3%, 95%
     - 90%, 95%
   * - synthesized cells (sign-off's count)
     - 46,222
     - 46,890
   * - clock latency and skew (sign-off's figures)
     - n/a
     - 372.6 ps, 62.7 ps

What changed between the two layouts, each with its own record: the supply
stacks' M7 pads (the abstract and grid record), the ingress, the outline
frozen in the settings and the soft blockages at the memories' pin edges (the
second route record), and the bench (runs and checks in tb/README.rst).

Not judged or left out by the command: the DRC deck ran on 72 of the 360
windows of the die, and 42,849 markers in 14 rules that stock blocks break as
well are not judged. Power and IR drop rest on the macros' stated power and
their typical-only timing views, so they are estimates. The project's own
checks still miss two of the plan's targets (utilization 53.4% routed, clock
skew 83.4 ps and insertion 391.8 ps at SS on the project's own SPEF), which
stand in ``signoff/pending``.
