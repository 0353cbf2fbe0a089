lane_place_1: first placement of the lane
==========================================

The lane was synthesized from the RTL whose synthesis inputs hash to ``5e43bcfab413`` and taken
through floorplan, power grid, scan and placement with ``make ci-flow abstract-lane`` on 8 threads.
``make ci-flow`` took 45 s from an empty build folder, equivalence proof included. Of the flow's
steps, global placement took under 6 s, and no other took more than about 2 s.

.. image:: feb_lane_place.png
   :width: 400

Floorplan
---------

The generator (``flow/floorplan.py``) counts 273,385 um2 of standard cells, with every flip-flop
taken at the size of its scan twin, and 239,160 um2 for the three memories. At 15% for the clock
tree and repair and 52% utilization the core is 1032.00 by 1031.94 um, and the die is 1052.08 by
1053.28 um. Bank 0 and the window memory stand in the north corners with their pins facing south,
bank 1 is mirrored under bank 0 with a channel of 103.5 um between the two pin rows, and every
signal pin is on the south edge.

The first placement left the channel between the banks empty. The macro placer, which the flow
runs after the fixed places are set, had filled it with soft blockages. ``flow/macro_halos.tcl``
now removes them and keeps only the 10 um hard halos, and the registers at the banks' data pins
moved into the channel.

The scan pins were first given a stretch of 28 um at the west end of the edge. The chains are cut
into eight strips across the whole lane, so the tail of an eastern chain drove ``scan_out`` over
about 1 mm of wire and set the worst setup path. The scan pins may now go anywhere on the south
edge, next to their chains. Both rows below come from the same RTL and settings.

.. list-table::
   :header-rows: 1

   * - Scan pins
     - Worst setup path
     - Slack (ns)
   * - at the west end
     - ``u_cmul.is_low_q[3]`` to ``scan_out[0]``
     - +0.73
   * - anywhere on the south edge
     - ``bank0_data_q[3]`` to ``u_cmul.ic_low_q[23]``, the butterfly's multiply
     - +0.95

The butterfly's multiply now sets the worst path, followed by the memory reads into the registers
at the banks' pins (+0.96 ns). The plan expects both to be the lane's tightest paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup worst slack, slow corner
     - +0.946 ns (TNS 0)
   * - hold worst slack, fast corner, ideal clocks
     - -0.443 ns (TNS -22.4 ns)
   * - placed cells
     - 18,423, of them 1,884 buffers
   * - scan flops and chains
     - 2,243 flops in 8 chains of 280 or 281
   * - design area
     - 526,858 um2, 49% of the core

The hold misses are the memories' data and address pins (a library hold of 0.31 ns at the fast
corner) fed straight from flip-flops. They are left to hold repair after the clock tree.
``scripts/check_floorplan.py lane`` passed all its targets on this placement.

Not done or not checked
-----------------------

The grid has Metal5 straps over the memories only. Straps over the standard cells, aligned to the
rails, cut the rails' via stacks to TopMetal1 and left parts of the rows unconnected, so the rows
reach TopMetal1 directly. No run has reached the clock tree or routing, so overflow, DRC, IR drop
and the flat timing with the top are not known.
