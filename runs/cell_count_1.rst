cell_count_1: sizing the claim table
====================================

The first synthesis of both levels (``lane_place_1`` and ``top_place_1``) counted the cells with
``flow/cell_count.py`` on the synthesized netlists, with the claim table at 16 entries. The lane
came to 16,314 cells (739 buffers) and the top's own logic to 32,593 (2,392 buffers), so the four
lanes and the top held 97,849 cells against the planned 81,000. The claim table alone was about
19,000 of the top's cells in a trial synthesis of the top's units: each entry holds a 128-bit
context and two claims, and its conflict comparators grow with the entries.

``CLAIM_ENTRIES`` was then set to 8, the lowest accepted value, and both levels were built again
(``top_place_2``). The lane does not depend on the parameter.

.. list-table::
   :header-rows: 1

   * - ``CLAIM_ENTRIES``
     - Lane cells (without buffers)
     - Top cells (without buffers)
     - Four lanes and top (without buffers)
   * - 16
     - 16,314 (15,575)
     - 32,593 (30,201)
     - 97,849 (92,501)
   * - 8
     - 16,314 (15,575)
     - 20,948 (19,480)
     - 86,204 (81,780)

At 8 entries the total without buffers is within 1% of the plan, and with buffers 6% above it. The
excess comes from the lane, 4% above its estimate of 17,000 cells once its buffers are counted, and
from the top's own logic, 61% above its estimate of 13,000. Of the top's extra cells, most are the
claim table's context and claim registers with their write enables, the lanes' holding registers for
context returns and estimates, and the result FIFO of eight 128-bit estimates. No logic was padded
or cut to reach the figure.
