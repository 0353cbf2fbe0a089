cell_count_2: the claim table sized again on the gated RTL
==========================================================

Release 1.1's clock gates took the feedback multiplexers out of the registers behind them, and the
design that ``cell_count_1`` had sized at 8 claim entries came to 76,654 cells after synthesis,
5.4% under the planned 81,000. The sizing rule of the specification (the value whose four lanes and
top come nearest the plan) was applied again.

``make count-entries`` synthesizes the top at each value of ``CLAIM_COUNTS``, each from a copy of
``rtl/`` whose ``fornax_feb`` default is set to that value, with the same script, constraints,
libraries and lane view as the flow (``build/count/<N>/``), and ``scripts/count_table.py`` adds four
times the lane's cells after synthesis (``build/feb_lane/synth/cell_count.txt``), as the README's
Cells row does. The run was made on the RTL of release 1.1 (commit ``2a12c3e``): first at 8, 12 and
16, then, since 12 and 16 bracket 81,000, at 13, 14 and 15. The lane does not depend on the
parameter: 15,800 cells, 15,167 without buffers.

.. list-table::
   :header-rows: 1

   * - ``CLAIM_ENTRIES``
     - Top's own cells (without buffers)
     - Four lanes and top (without buffers)
     - Against 81,000
   * - 8
     - 13,454 (12,785)
     - 76,654 (73,453)
     - -4,346
   * - 12
     - 17,018 (16,141)
     - 80,218 (76,809)
     - -782
   * - 13
     - 17,803 (16,887)
     - 81,003 (77,555)
     - +3
   * - 14
     - 18,318 (17,391)
     - 81,518 (78,059)
     - +518
   * - 15
     - 19,493 (18,539)
     - 82,693 (79,207)
     - +1,693
   * - 16
     - 20,085 (18,977)
     - 83,285 (79,645)
     - +2,285

``CLAIM_ENTRIES`` is set to 13, whose total with buffers comes within 3 cells of the plan. An entry
costs 600 to 1,200 cells behind the gates, against about 1,450 before them; the step from 14 to 15
is the largest because synthesis buffers the wider selects of the entry comparators differently.
The top's own cells stay under the ceiling of 26,000. Counted without buffers, every value up to 16
stays under the plan (79,645 at 16); the README's Cells row and ``cell_count_1`` count with buffers,
and so does this choice.

The entries are the packets that the bank tracks at once, so the gateway now has 13 packets in
flight, against 8 in releases 1.0 and 1.1 (the plan's value is 16, accepted 8 to 32). The tag field
stays five bits wide; tags 13 to 31 are out of range and counted in ``DROP_TAG``.

Synthesis's own estimate of the clock at 13 entries leaves 0.06 ns (at 8: 0.03 ns), on the claim
table's overlap select (``u_claim_table.est_pend_q`` to ``sel_overlap_q``). Layout figures are in
the release's run record, ``top_route_8.rst``.
