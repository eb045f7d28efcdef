First sign-off
==============

The first whole sign-off run judged the routed layout of run F2 (RTL of commit
7f91e63), from a frozen copy of the flow's output::

    signoff run signoff/ppe_tile.toml -D flow=build/snap -j 10 --record

It took 41 minutes and ended ``SIGNOFF FAIL``: 22 checks passed, six failed. The
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +113.0 / +248.7 / +309.3 ps
   * - hold slack, SS / TT / FF (func)
     - +16.1 / +22.1 / +10.9 ps
   * - power on the workload (macros by the specification's figures)
     - 55.4 mW, 44.6 mW of it the macros
   * - static IR drop
     - 1.0% (7.0 mV), fed at the M9 supply pins
   * - coverage, lines and branches
     - 100.0%, 99.8%
   * - cell area, core area
     - 10,187 um2, 32,702 um2

Lines of the failing checks::

    FAIL  structure    5 of 7 items passed
            fail constant_output: ... s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: ... s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  bench        14 of 16 items passed
            fail run/test=random,seed=1: ... tile not idle after the second burst: 111 beats to send, 64 headers expected
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 14 pins over; worst _050491_/B1 0.5108 ns (at most 0.32)
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=random,seed=1 of ppe_tile_tb does not pass
    FAIL  gatesim      20 of 24 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 58 of 'Max. horizontal width of M7 : 640nm'

The structure items are what the interface specifies (responses always OKAY,
the two low address bits ignored), so they are now listed under ``[[allow]]``
with that reason. The bench, gate-simulation and mutant items are one fault:
in the Verilator build of the bench the sink stops raising ``hdr_out_tready`` in
the second burst of the random test, while the tile holds ``hdr_out_tvalid``
high with 64 headers inside. The same run passes in the project's simulator.
The fault was in the bench's random draws in that build and is fixed since
(Random runs in the Verilator build, in this folder); this run's figures stand
as they were measured. The slew misses and the M7 width
markers are layout work, listed in ``signoff/pending`` with the project's
clock targets.

Not run here: the hash revision, the ECO candidate with no slew misses, and a
second draw of the DRC windows (the deck ran on 72 of the die's 360).
