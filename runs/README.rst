Runs
====

Each row is one run of ``make`` on the RTL and constraints named by the hash of the synthesis
inputs (``build/<level>/synth.stamp``). Slacks are from the placed database with estimated
parasitics and ideal clocks, setup at the slow corner and hold at the fast corner, in the ``func``
mode. Hold before the clock tree is built is shown for completeness only. Overflow and DRC belong
to routing, which no run has reached yet. Area is the cell and macro area that the placement
reports, and its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Inputs
     - Stage
     - Setup worst slack (ns)
     - Setup TNS (ns)
     - Hold worst slack (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `lane_place_1`_
     - ``feb_lane``
     - ``5e43bcfab413``
     - placed
     - +0.946
     - 0.000
     - -0.443
     - not routed
     - not routed
     - 526,858 (49%)
   * - `top_place_1`_
     - ``fornax_feb``
     - ``e1c9a42f2613``
     - placed
     - +0.134
     - 0.000
     - -0.616
     - not routed
     - not routed
     - 5,742,476 (59%)

.. _lane_place_1: lane_place_1.rst
.. _top_place_1: top_place_1.rst

`ci_checks_1 <ci_checks_1.rst>`_ records the flow's checks on inputs made bad on purpose.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Cells
     - Buffers
     - Cells without buffers
     - Flip-flops
   * - ``feb_lane``
     - synthesis
     - 16,314
     - 739
     - 15,575
     - 2,243
   * - ``feb_lane``
     - placed (scan stitched, repaired)
     - 18,423
     - 1,884
     - 16,539
     - 2,243
   * - ``fornax_feb``
     - synthesis
     - 32,593
     - 2,392
     - 30,201
     - 6,642
   * - ``fornax_feb``
     - placed (scan stitched, repaired)
     - 39,644
     - 5,332
     - 34,312
     - 6,642

Buffers are the ``sg13g2_buf`` and ``sg13g2_dlygate`` cells (``flow/cell_count.py``). The top's
counts leave out the four lanes, which it holds as blocks, and include its four ring memories.
