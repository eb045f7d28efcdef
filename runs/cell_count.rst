Cell count
==========

The first synthesis of the whole RTL (commit fb5110e, ``make cell-counts``)
gave the counts below at the slow corner with the functional SDC. The rule of
the plan sets ``ENGINES`` to the value nearest 48,000 cells, so it is 1.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - cells
     - registers
     - area with macros (um2)
   * - 1
     - 46,231
     - 13,031
     - 20,590
   * - 2
     - 81,091
     - 20,398
     - 30,317
   * - 3
     - 115,409
     - 27,767
     - 40,048

An engine is about 34,900 cells against the plan's 15,000. About 5,600 of them
are inverters on the QN output of the DFFHQN flops, the only flops with a scan
twin, because synthesis keeps every register's polarity. The five operand
multiplexers of 59 sources take about 5,000 and the register-set write
multiplexers about 3,000. The tile outside the engine is about 11,300 cells, of
which the 64 x 64 egress descriptor array is the largest part.

Nothing was cut to reach the figure. The plan's Engine count section records
the decision, and the single-engine tile has nine macros instead of twelve.
