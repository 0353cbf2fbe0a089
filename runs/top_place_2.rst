top_place_2: the top at eight claim entries
===========================================

The top was synthesized from the RTL whose synthesis inputs hash to ``9b6823e821dc``, with
``CLAIM_ENTRIES`` at 8 and the memory test comparing the ring's registered read data, and placed
with ``make all`` on 8 threads on the lane views of ``lane_place_1`` (lane inputs ``41fc7569e1ce``,
unchanged). The outline, band and grid are those of ``top_place_1``.

.. image:: fornax_feb_place.png
   :width: 700

Two changes since ``top_place_1`` came from its paths. ``u_mbist.ring_data`` now loads
``u_ring.slot_data``, the register at each memory's pins, one cycle later, so no ring memory output
crosses the band before its first flop. The claim table shrank to 8 entries (``cell_count_1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_place_1``
     - ``top_place_2``
   * - cells after synthesis (without buffers)
     - 32,593 (30,201)
     - 20,948 (19,480)
   * - flip-flops
     - 6,642
     - 4,137
   * - placed cells (without buffers)
     - 39,644 (34,312)
     - 27,090 (22,557)
   * - setup worst slack, slow corner, ideal clocks (ns)
     - +0.134
     - +0.009
   * - setup TNS (ns)
     - 0
     - 0
   * - hold worst slack, fast corner, before the tree (ns)
     - -0.616
     - -0.404
   * - design area, share of the core
     - 5,742,476 um2, 59%
     - 5,491,285 um2, 57%
   * - scan
     - 11 ``clk`` chains of 591 or 592, one ``hclk`` chain of 59
     - 12 chains of 59 to 364 flops

The worst setup paths now end on the claim table's context registers
(``u_claim_table.ret_valid_q`` to ``u_claim_table.context_q[7][13]``, +0.01 ns): one return-valid
flop selects the write of 128 bits in each of the 8 entries, and the placer spreads those entries
over the band. The reset tree from ``u_core_reset_sync`` to the result packer at the east end has
2.1 ns of recovery slack. The memory-test paths no longer appear among the worst.

``scripts/check_floorplan.py top`` passes every target on this placement. ``check_setup`` still
reports ``rst_n``, ``hresetn`` and ``trst_n`` without an input delay; the constraints bound them by
``set_max_delay``, and early sign-off accepts that. Clock tree, routing, IR drop and flat timing
with the lanes are not built.
