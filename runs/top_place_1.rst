top_place_1: first placement of the top
========================================

The top was synthesized from the RTL whose synthesis inputs hash to ``e1c9a42f2613``, with the
four lanes as the hardened block of `lane_place_1 <lane_place_1.rst>`_ (its LEF and its slow
timing view), and taken through floorplan, power grid, scan and placement with ``make all`` on 8
threads. Because the RTL was being edited while the flow ran, both levels were run from one copy
of the tree, so that their figures belong together. ``make all ci-flow`` took 125 s from an empty
build folder. At the top, global placement took 17 s and no other step more than 5 s.

.. image:: fornax_feb_place.png
   :width: 700

Floorplan
---------

The top is sized from the lane: four lanes of 1052.08 by 1053.28 um in a row along the north edge,
with channels of 39.9 um between them and beside the outer two for the grid's TopMetal1 risers.
With the 2:1 outline that gives a die of 4431.28 by 2217.52 um. The channel band under the lanes is
300 um high. The four ring memories stand in a row under it, mirrored so that their pins face
north, and the south strip holds the register port, the tap and the memory test logic. The sample
stream pins are on the west edge and the result pins on the east edge, both at the height of the
band. ``clk`` and ``rst_n`` are within 50 um of the south-west corner, and the other pins lie along
the south edge.

The grid has Metal1 rails, TopMetal1 risers (two straps of 8 um) in each channel beside a lane,
TopMetal1 straps of 5 um at a fifth of the lanes' pitch elsewhere, which the lanes cut, TopMetal2
straps of 5 um, 5 um apart, from west to east over the whole die, and Metal5 straps across the ring
memories' Metal4 supply pins. The TopMetal2 straps reach the lanes' TopMetal1 pins through a macro
grid that only adds the vias. Five VDD and five VSS taps on TopMetal2 join the outermost straps to
the north edge (three of each) and the south edge (two of each). Both supply nets passed the grid
check with the taps as their only pins.

A band of 500 um was tried as well, to give the claim table more room in the band. It lengthened
the reset and memory test paths, so the band stays at 300 um. Both rows come from a first outline
of 4431.28 by 2209.96 um, whose height the generator rounded less closely to half the width.

.. list-table::
   :header-rows: 1

   * - Band
     - Worst setup path
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - 300 um
     - ``u_ring.u_slot0.u_macro/B_DOUT[16]`` to ``u_mbist.ring_data[16]``
     - -0.03
     - -0.03
   * - 500 um
     - ``u_core_reset_sync.stage2`` to ``u_lane0/rst_n``
     - -0.68
     - -2.58

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 32,593, of them 2,392 buffers (30,201 without) and 6,642 flip-flops
   * - placed cells
     - 39,644, of them 5,332 buffers (34,312 without)
   * - setup worst slack, slow corner, ideal clocks
     - +0.134 ns (TNS 0)
   * - hold worst slack, fast corner, ideal clocks
     - -0.616 ns (TNS -9.0 ns), into the ring memories' data pins
   * - scan
     - 6,509 flops in 11 chains of 591 or 592 on ``clk``, 59 in one chain on ``hclk``; the 74 flops
       of the tap stay off the chains
   * - design area
     - 5,742,476 um2, 59% of the core

The top's own logic is two and a half times the plan's estimate of 13,000 cells. It fills the band
and runs south between the middle ring memories to the south edge.

The worst setup paths are the memory test's compare registers (``u_ring.u_slot1.u_macro`` to
``u_mbist.ring_data[50]``, +0.13 ns). ``u_mbist.ring_data`` takes the read data of all four ring
memories, through a multiplexer, into one register of 128 bits in the memory test unit, so a read
(6.90 ns) crosses the band before its register. The same read also feeds the ring's own register
at the memory's pins (``u_ring.slot_data``), which shares the wire. In the first outline this path
missed by 0.03 ns, with ``u_ring.slot_data[16]`` at +0.02 ns. Registering the test data at each
memory's pins, or comparing from ``u_ring.slot_data`` one cycle later, would remove these paths.
That is a change of the RTL, so it is left to its owner.

Not done or not checked
-----------------------

The 11 core chains hold 591 or 592 flops each, against the limit of 600. The interface fixes 11
chains, so a top that grows by about 90 flops more will stop the stitching.
``scripts/check_floorplan.py top`` fails its ``scan flops`` target on the 74 tap flops, which the
plan keeps off the chains on purpose. ``check_setup`` reports ``rst_n``, ``hresetn`` and
``trst_n`` without an input delay, since the constraints bound them by ``set_max_delay`` instead.
No run has reached the clock tree, routing, IR drop or flat timing with the lanes.
