top_route_1: the top's clock trunk, routing and stream
======================================================

The top was synthesized again on the routed lane's views of ``lane_route_1`` (synthesis inputs
``ad0eedda75fc``), placed as in ``top_place_2``, and taken through the clock tree, routing and the
stream with ``make place-top gds-top`` on 3 threads, beside the lane's sign-off run. The settings
are in ``flow/fornax_feb/cts.mk`` and ``flow/fornax_feb/route.mk``.

.. image:: fornax_feb_final.png
   :width: 700

Clock trunk and H-tree
----------------------

``flow/clock_trunk.tcl`` builds clk's trunk before the tree builder runs. From the port in the
south-west corner, buffers (``sg13g2_buf_16``) at most 400 um apart run north to the middle of the
channel band (y = 1002 um, between the ring memories' tops and the lanes' bottoms), then east to
the H-tree's root, halfway between the clock pins of the two inner lanes. The root drives one
buffer halfway to each branch point, a buffer at each branch point between two lanes, and one
buffer 20 um under each lane's clock pin, so that every lane sees the same number of stages and
the same length of wire. The root also drives a tap, which takes the top's own registers and the
ring memories. The tree builder then builds below that tap only (``-clk_nets``), besides the
trees of ``hclk`` and ``tck``. The trunk and the H-tree are routed at three times the minimum width with double spacing
(non-default rule ``clock_trunk``). The script made 16 buffers.

With the extracted parasitics, the four lanes' clock pins are reached at 1.483, 1.490, 1.527 and
1.528 ns at the slow corner, within 45 ps of one another. The tree below the tap made 598 buffers
for 4,020 sinks, with an insertion delay of 222 to 1000 ps after the tap.

The stock tree, built first on the same placement, put the lanes on one tree with the top's
registers (718 buffers, 1197 to 2404 ps, 1207 ps of skew). Both trees closed timing in the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Hold TNS (ns)
   * - placed (``top_place_2``, ideal clocks)
     - +0.009
     - 0
     - not reported
     - not reported
     - -0.404
     - -3.95
   * - stock tree, repaired
     - +0.554
     - 0
     - +2.521
     - +0.201
     - +0.100
     - 0
   * - stock tree, routed, extracted
     - +0.667
     - 0
     - +2.568
     - +0.153
     - +0.030
     - 0
   * - trunk and H-tree, repaired
     - +0.631
     - 0
     - +2.544
     - +0.200
     - +0.103
     - 0
   * - trunk and H-tree, global route
     - +0.536
     - 0
     - +2.570
     - +0.205
     - +0.101
     - 0
   * - trunk and H-tree, routed, extracted
     - +0.730
     - 0
     - +2.568
     - +0.102
     - +0.044
     - 0

The top's slack covers its own paths and the lanes' Liberty views, not the paths inside a lane.

Routing
-------

Global routing ended with no overflow (53,364 tracks in the first routes), 5,189,926 um of wire,
and 3.8% of the die above what detailed routing can fill, at the lanes' pin rows. Repair there
added 247 buffers and 32 hold buffers. The antenna checks in the detailed-route step found 370
nets over the rule, then 779, then 4, and 965 jumpers and 390 diodes in all cleared them. 291,458
fill cells were placed.

The router leaves 21 violations, all on TopMetal2 at the two VDD supply taps on the south edge
(x = 1447.093 and 2924.187 um): 16 off the manufacturing grid, since their centres are not on the
0.005 um grid, and 5 shorts, because each VDD stub runs from the edge up to the lowest VDD strap
and crosses the VSS strap below it. Sign-off's own trace finds the same fault on the north edge (VDD to VSS on TopMetal2 at
1137.820, 2191.340 um, the VSS tap's stub across a VDD strap), and its LVS a VDD to VSS short.
Both come from the floorplan's supply taps (``flow/floorplan.py`` and ``flow/supply_taps.tcl``),
not from routing, and are not mended here.

On 3 threads the tree took 18 s, global route 18 s, detailed route with fill and antenna repair
42 s, and the final report, extraction and stream 23 s, in at most 0.9 GB.

Antennas at the lanes' inputs
-----------------------------

Sign-off's antenna check failed on this layout with 49 nets, every one at a lane's input
(``u_lane0/win_data[1]`` at a ratio of 372.73, ``u_lane3/clm_ctx[19]`` at 496.39, against 200 on
Metal3). The lane's abstract carries the partial metal inside the lane, which counts toward the
cumulative ratio of the net outside it, and the flow's own check after routing found none.
``flow/block_diodes.tcl`` now puts an ``sg13g2_antennanp`` beside each lane input (816 in all)
before global routing. Routed again from the same tree in a scratch folder, the layout had 2
violating nets left by the same ``check_antennas`` on the DEF (``u_lane0/clm_ctx[0]`` and
``u_lane1/clm_ctx[0]``, 469 on Metal3), against 49 before, with setup +0.596 ns and hold +0.100 ns
at global route. That layout is not the one in ``build/`` and has had no sign-off run, because the
run below was reading the build folder.

Sign-off
--------

The top was signed off in two runs side by side, ``--only`` every group but ``drc``
(``build/signoff/fornax_feb.nodrc``, 5 threads) and ``--only drc`` (``build/signoff/fornax_feb.drc``,
3 threads). The ``drc`` run was stopped after 12 minutes, still reading the GDS, so that its
threads could run the lane's function checks again; the top's DRC has not been run.

The other run took 37.8 minutes in at most 6.0 GB and ended in SIGNOFF FAIL. It passed slack
in every mode and corner (setup +0.061 ns at the slow corner, ``u_lane3/clm_req`` to
``u_claim_table.pend_down_q[3]``, by the lane's Liberty view; hold +0.014 ns at the fast corner,
into ``u_ring.u_slot2.u_macro/A_DIN[12]``), clocks (registers at ports within 71 ps of clk's mean
arrival of 2.079 ns, clock slew 54 ps), power (138 mW), the testbench (17
of 17 runs), gate-level simulation, IR drop, equivalence and crossings. It failed antenna
(49 nets, above), routing and LVS (the supply tap short, above), electrical (``u_lane1/est_ctx[28]``
loads 306.7 fF against the lane view's 300 fF at the slow corner, in every mode), coverage
(branches 88.9% against 90%), mutants (21 of 30, already listed), rtl (161 of 4,137 registers'
next states differ from the RTL, not diagnosed here), levels (the lane's run says FAIL) and record
(no row in ``runs/signoff.csv``). The setup slack at sign-off is 0.67 ns below the flow's, and that
gap has not been looked into. See `signoff_fornax_feb_1 <signoff_fornax_feb_1.txt>`_ for the excerpt.

The capacitance miss is a lane output that crosses the band. A capacitance margin for the repair
at global route (``CAP_MARGIN``) should cover it, since extraction at the slow corner adds 12% to
the estimate, but it has not been tried.
