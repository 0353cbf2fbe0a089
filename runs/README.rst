Runs
====

Each row is one run of ``make`` on the RTL and constraints named by the hash of the synthesis
inputs (``build/<level>/synth.stamp``). Slacks are the flow's own, setup at the slow corner and
hold at the fast corner. A placed row has estimated parasitics and ideal clocks in the ``func``
mode, and its hold is shown for completeness only. A routed row has the built tree and the
extracted parasitics, with the test pins free as in the flow's constraints. Overflow is that of
global routing after its extra iterations, and DRC the router's count of violations. Area is the
cell and macro area without fill, and its share of the core. Rows before ``top_route_2`` were
extracted with the platform's cut resistance, a tenth of the technology LEF's, and read higher
than sign-off. Sign-off's own figures are in the run records.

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
   * - `top_place_2`_
     - ``fornax_feb``
     - ``9b6823e821dc``
     - placed
     - +0.009
     - 0.000
     - -0.404
     - not routed
     - not routed
     - 5,491,285 (57%)
   * - `lane_route_1`_
     - ``feb_lane``
     - ``0f5db390171d``
     - routed
     - +0.918
     - 0.000
     - +0.038
     - 0
     - 0
     - 537,019 (50%)
   * - `top_route_1`_
     - ``fornax_feb``
     - ``ad0eedda75fc``
     - routed
     - +0.730
     - 0.000
     - +0.044
     - 0
     - 21
     - 5,505,064 (57%)
   * - `top_route_2`_
     - ``feb_lane``
     - ``3110c17186b8``
     - routed, ECO
     - +0.613
     - 0.000
     - +0.134
     - 0
     - 0
     - 538,980 (51%)
   * - `top_route_2`_
     - ``fornax_feb``
     - ``d9005670df89``
     - routed, ECO
     - +0.540
     - 0.000
     - +0.112
     - 0
     - 0
     - 5,522,513 (57%)
   * - `top_route_3`_
     - ``fornax_feb``
     - ``d9005670df89``
     - routed, ECO, trunk stage
     - +0.590
     - 0.000
     - +0.110
     - 2
     - 0
     - 5,525,839 (57%)

   * - `top_route_4`_
     - ``feb_lane``
     - ``d193ac358540``
     - routed, ECO
     - +0.897
     - 0.000
     - +0.120
     - 0
     - 0
     - 541,397 (51%)
   * - `top_route_4`_
     - ``fornax_feb``
     - ``5b7a5faac673``
     - routed, ECO, trunk stage
     - +0.585
     - 0.000
     - +0.109
     - 2
     - 0
     - 5,528,306 (57%)
   * - `top_route_5`_
     - ``fornax_feb``
     - ``5b7a5faac673``
     - routed, ECO, trunk stage
     - +0.585
     - 0.000
     - +0.109
     - 2
     - 0
     - 5,528,306 (57%)
   * - `top_route_6`_
     - ``feb_lane``
     - ``d2e8d5e2c94d``
     - routed, ECO
     - +0.796
     - 0.000
     - +0.119
     - 2
     - 0
     - 540,287 (52%)
   * - `top_route_6`_
     - ``fornax_feb``
     - ``8c23f078d8af``
     - routed, ECO, trunk stage
     - +0.575
     - 0.000
     - +0.111
     - 17
     - 0
     - 5,364,700 (57%)
   * - `top_route_7`_
     - ``feb_lane``
     - ``d2e8d5e2c94d``
     - routed, ECO
     - +0.796
     - 0.000
     - +0.119
     - 2
     - 0
     - 540,287 (52%)
   * - `top_route_7`_
     - ``fornax_feb``
     - ``b8740b242a44``
     - routed, ECO, trunk stage
     - +0.576
     - 0.000
     - +0.111
     - 10
     - 0
     - 5,369,536 (57%)
   * - `top_route_8`_
     - ``feb_lane``
     - ``3482936e55e4``
     - routed, ECO
     - +0.783
     - 0.000
     - +0.119
     - 0
     - 0
     - 540,250 (52%)
   * - `top_route_8`_
     - ``fornax_feb``
     - ``498bd79b0693``
     - routed, ECO, trunk stage
     - +0.438
     - 0.000
     - +0.107
     - 2
     - 0
     - 5,455,549 (58%)
   * - `top_route_9`_
     - ``feb_lane``
     - ``4c03bc6aab0e``
     - routed, ECO
     - +0.783
     - 0.000
     - +0.119
     - 0
     - 0
     - 540,250 (52%)
   * - `top_route_9`_
     - ``fornax_feb``
     - ``bb1eeea0f769``
     - routed, ECO, trunk stage
     - +0.207
     - 0.000
     - +0.107
     - 18
     - 0
     - 5,471,197 (58%)

.. _lane_place_1: lane_place_1.rst
.. _top_place_1: top_place_1.rst
.. _top_place_2: top_place_2.rst
.. _lane_route_1: lane_route_1.rst
.. _top_route_1: top_route_1.rst
.. _top_route_2: top_route_2.rst
.. _top_route_3: top_route_3.rst
.. _top_route_4: top_route_4.rst
.. _top_route_5: top_route_5.rst
.. _top_route_6: top_route_6.rst
.. _top_route_7: top_route_7.rst
.. _top_route_8: top_route_8.rst
.. _top_route_9: top_route_9.rst
.. _top_route_9b: top_route_9b.rst

The lane's layout in ``top_route_3`` is that of ``top_route_2``. The top's overflow in
``top_route_3`` and ``top_route_4`` is that of global routing (2 tracks on 2 gcell edges), which
detailed routing resolved. ``top_route_4`` is the clean-checkout run of ``make signoff``, on the
register port's change after RTL freeze. ``top_route_5`` is the next, with the trunk stage's
neighbours routed again; its lane is that of ``top_route_4``, DEF for DEF. ``top_route_6`` is release 1.1, with the
clock gates, the balance step after the tree, the lane sized at 52% and the top's outline that
follows; its top's global routing ends with 17 tracks of overflow, which detailed routing resolves
(0 violations). ``top_route_7`` is release 1.1 as built from a clean clone of
``c394a67``: the top's flow constraints bound the reset into the lanes, its lane is that of
``top_route_6``, DEF for DEF, and its top's global routing ends with 10 tracks of overflow, which
detailed routing resolves (0 violations). ``top_route_8`` is release 1.2 as built from a clean
clone of ``64b6168``: 13 claim entries and decap cells in both levels' fill; the lane's Inputs hash
changed with comments of the RTL and its routing with the fill, and the top's global routing ends
with 2 tracks of overflow, which detailed routing resolves (0 violations). Area leaves out the
decap cells, as it leaves out the fill. ``top_route_9`` is release 1.2 with the repaired TAP,
register port and claim expiry, built from a clean clone of ``de237c3``: the lane's layout is
``top_route_8``'s, DEF for DEF (its Inputs hash changed with the assertions of the lane's RTL), and
the top's global routing ends with 18 tracks of overflow, which detailed routing resolves (0
violations). `top_route_9b`_ has no row of its own: it signs off ``top_route_9``'s layouts, DEF for
DEF, with the bench of ``rst_n``'s new minimum length.

`cell_count_1 <cell_count_1.rst>`_ records how ``CLAIM_ENTRIES`` was set from the cell counts, and
`cell_count_2 <cell_count_2.rst>`_ how it was set again on the gated RTL. `decap_1 <decap_1.rst>`_
records the decap cells' trial in the fill.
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
   * - ``fornax_feb``, 16 entries
     - synthesis
     - 32,593
     - 2,392
     - 30,201
     - 6,642
   * - ``fornax_feb``, 16 entries
     - placed (scan stitched, repaired)
     - 39,644
     - 5,332
     - 34,312
     - 6,642
   * - ``fornax_feb``, 8 entries
     - synthesis
     - 20,948
     - 1,468
     - 19,480
     - 4,137
   * - ``fornax_feb``, 8 entries, packed valid flags (``top_route_2``)
     - synthesis
     - 21,073
     - 1,459
     - 19,614
     - 4,137
   * - ``fornax_feb``, 8 entries
     - placed (scan stitched, repaired)
     - 27,090
     - 4,533
     - 22,557
     - 4,137
   * - ``feb_lane``, clock gates (``top_route_6``)
     - synthesis
     - 15,800
     - 633
     - 15,167
     - 2,247
   * - ``fornax_feb``, clock gates (``top_route_6``)
     - synthesis
     - 13,454
     - 669
     - 12,785
     - 4,139

Buffers are the ``sg13g2_buf`` and ``sg13g2_dlygate`` cells (``flow/cell_count.py``); the clock
gates (28 in the lane, 66 at the top in ``top_route_6``) count among the cells. The top's
counts leave out the four lanes, which it holds as blocks, and include its four ring memories.
