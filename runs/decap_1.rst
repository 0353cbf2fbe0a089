decap_1: the kit's decap cells in the fill
==========================================

Releases 1.0 and 1.1 filled the standard-cell rows of both levels with ``sg13g2_fill_1`` to
``sg13g2_fill_8`` only, beside a comment in both route settings that decap cells break Metal1
spacing. No run record showed that. This record is the run that tried them.

Setting
-------

``FILL_CELLS`` in ``flow/feb_lane/route.mk`` and ``flow/fornax_feb/route.mk`` is now
``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1``, the platform's own set. The filler
placement takes the widest cell that fits first, and ``sg13g2_fill_8`` (3.84 um) and
``sg13g2_fill_4`` (1.92 um) are at least as wide as ``sg13g2_decap_8`` (3.36 um, seven sites) and
``sg13g2_decap_4`` (1.92 um), so both are left out: every gap of four sites or more gets decap
cells, and gaps of one to three sites plain fill. The cells are placed before detailed routing
(``flow/fill.tcl``) and again by the ECO and trunk stages, as the fill was before.

Runs
----

Two builds tried the setting. The first was release 1.1 (commit ``2a12c3e``, 8 claim entries)
rebuilt with the new ``FILL_CELLS`` in a clone of its own, four threads. The second is release 1.2
(13 claim entries, ``top_route_8``).

.. list-table::
   :header-rows: 1

   * - Level, build
     - Sign-off DRC
     - Sign-off LVS
     - Router
   * - ``feb_lane``, release 1.1 rebuilt
     - pass, 862 rules (main and extra), 0 markers, 1,043 s
     - pass: 0 opens, shorts, port or device faults
     - 0 violations
   * - ``fornax_feb``, release 1.1 rebuilt
     - pass, 590 rules (main; the extra rules run apart at the top), 0 markers, 1,981 s
     - pass: 340,313 instances compared, 0 faults at the lanes' edge
     - 0 violations
   * - ``feb_lane``, release 1.2 (``top_route_8``)
     - pass, 862 rules, 0 markers (the whole run)
     - pass
     - 0 violations
   * - ``fornax_feb``, release 1.2 (``top_route_8``)
     - pass, main rules in the whole run; 862 rules in ``make drc-extra-top``, 0 markers but the
       three minimum-area pieces inside the lanes that release 1.1 also showed
     - pass
     - 0 violations

No rule failed at either level. ``M1.b`` (Metal1 space or notch) is among the categories of the
main deck's report with no marker. In the kit's cells the decap cells' Metal1 stays at least
0.13 um from the cell edge, so abutment with a neighbour does not bring two Metal1 shapes closer than
the rule. The comment is replaced by the outcome and a pointer to this record.

On the release 1.1 rebuild the lane's sign-off setup slack moved from +0.8973 to +0.8974 ns and
hold from +0.1151 to +0.1150 ns; power rose from 15.807 to 15.834 mW, all of it leakage
(0.0044 to 0.0321 mW), which equals the decap cells' typical-corner Liberty leakage (27.70 uW per
lane). The top's own decap cells add 235.9 uW of leakage at the typical corner.

The first top build of that trial stopped in the trunk stage (``ODB-1219``, a diagonal wire on
``clk_h0_branch_net``): ``trunk_shift_points`` in ``flow/trunk_width.tcl`` moved every point on a
piece's line within the range round the piece, and a collinear segment with one end beyond the
range had only one end moved. The procedure now refuses a move that would leave a segment
diagonal; the piece stays narrow and the trunk stage routes that net again, as it does for other
narrow pieces. The second build routed with 0 violations and no narrow taper left.

Counts and capacitance
----------------------

Neither the kit's Liberty (area, footprint ``DECAP``, leakage, ``is_decap_cell``) nor its LEF
(``CLASS CORE SPACER``, size, Metal1 supply pins) states a capacitance for the decap cells.
``make decap-report`` (``scripts/decap_capacitance.py``) therefore simulates each cell as the kit's
CDL netlist gives it (``sg13g2_decap_8``: an nMOS of 0.84 by 1 um and a pMOS of 2 by 1 um, gates
on the opposite rail; ``sg13g2_decap_4`` half of that) with the kit's typical MOS models, 1.2 V
across the cell and an AC analysis at 100 MHz: 35.46 fF for ``sg13g2_decap_8`` and 17.92 fF for
``sg13g2_decap_4``. It multiplies them by the counts of each final DEF. The figures of release 1.2
are in its run record and in ``doc/integration.rst`` (Supply).
