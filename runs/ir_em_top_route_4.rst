ir_em_top_route_4: IR and EM reports of the flat grid on the final layouts of top_route_4
=========================================================================================

The hand-off's IR and EM reports come from ``make ir-em-report`` (``scripts/ir_em_report.py``),
which reads the flat solution of ``scripts/flat_ir.py``: the top and its four lanes as one
resistive network, fed only at the ten TopMetal2 taps. These reports were made on the final layouts
of ``top_route_4`` in the clean clone whose ``make signoff`` built and signed off that run
(``top_route_4.rst``). Its project checks solved the network (64.2 s for VDD and 65.2 s for VSS,
numpy on 2 threads), and ``make handoff`` then wrote the reports from the same solution, which it
found unchanged. The whole hand-off took 47 s (``handoff_top_route_4.txt``). The drop maps are
``ir_map_VDD_top_route_4.png`` and ``ir_map_VSS_top_route_4.png`` in this folder, copied from the
reports.

.. image:: ir_map_VDD_top_route_4.png
   :width: 700

.. image:: ir_map_VSS_top_route_4.png
   :width: 700

Power and activity
------------------

Each instance's power is that of the power check in the whole sign-off run of its own level, which
``make signoff`` ran in the clean clone: the final netlist with its typical parasitics on the
testbench's sustained four-packet workload (``test=workload``, 40 windows and 4 estimates in
475.6 us at 8.51 ns), in the ``func`` mode at the typical corner (1.20 V, 25 C). The top counts
133.96 mW with the lanes, and every lane carries the 25.11 mW of the lane's own run, whose power is
that of ``u_lane0`` in the top's workload. The memories take 29.08 mW of it (4.39 mW for the four
ring memories and 6.17 mW in each lane). Their power comes from the kit's typical Liberty, and their
current is spread evenly over the vias onto their LEF pins, so every figure below gives the part
that the memories' loads alone would cause, by superposition. Figures with 10% or more from the
memories are marked as estimates. The drop and the currents at 1.25 times the power are those at
the workload's power times 1.25, because the network is resistive and every load is a fixed
current.

What the analysis leaves out: the package and pad ring (each tap is an ideal source), the
memories' own grid, dynamic drop, glitch power (the activity comes from a run without cell delays),
power at other corners, the different activity of lanes 1 to 3, and resistance beyond the LEF's
sheet and cut values. Current density is the average DC current against the LEF's
``DCCURRENTDENSITY AVERAGE``, read per um of width for wires and per cut for vias.

Figures
-------

Drop per rail, with the limit of 2% at 1.25 times the power (1.6% at the workload's power):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst, workload's power
     - Worst, 1.25 times
     - Where
     - Memories' part
   * - VDD
     - 8.360 mV (0.697%)
     - 10.450 mV (0.871%)
     - Metal1 at (2784.24, 869.40) um, top's band
     - 13%, estimate
   * - VSS
     - 8.184 mV (0.682%)
     - 10.230 mV (0.852%)
     - Metal1 at (2872.80, 926.10) um, top's band
     - 14%, estimate

Both worst points lie in the top's own grid, so their drop is the top's alone. In each lane the
drop splits at the highest drop where the top's vias land on the lane's TopMetal1. The top's
share runs from the taps to that landing, and the lane's own share from there to its worst point.
At 1.25 times the power the budgets are 1.25% for the top and 0.75% for a lane:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD, to the lane's TopMetal1
     - VDD, inside
     - VSS, to the lane's TopMetal1
     - VSS, inside
   * - ``u_lane0``
     - 0.651%
     - 0.022%
     - 0.653%
     - 0.021%
   * - ``u_lane1``
     - 0.648%
     - 0.020%
     - 0.640%
     - 0.014%
   * - ``u_lane2``
     - 0.665%
     - 0.017%
     - 0.632%
     - 0.019%
   * - ``u_lane3``
     - 0.680%
     - 0.024%
     - 0.639%
     - 0.023%

The top's own grid reaches 0.871% (VDD) and 0.852% (VSS) at 1.25 times. The top alone, with the
lanes as sinks at their pins, drops 0.698% and 0.687% at the workload's power, against 0.61% and
0.72% in the top's sign-off analysis. A lane fed with ideal sources at its 676 TopMetal2 crossings
drops 0.023% (VDD) and 0.027% (VSS) at the workload's power, against 0.01% and 0.02% in the lane's
sign-off analysis.

Worst current density at 1.25 times the power, with the limit of 60%:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst
     - Where
     - Memories' part
   * - Metal1
     - 20.3% (0.089 mA in a 0.44 um rail)
     - VDD, top. In a lane 9.0%.
     - 0%
   * - Via1 to Via4
     - 2.2% (0.108 mA in 12 cuts)
     - VDD, one stacked via of the top. In a lane 0.8%.
     - 0%
   * - Metal5
     - 4.9% (0.198 mA in 2 um)
     - VSS, ``u_lane3``
     - 26%, estimate
   * - TopVia1
     - 2.4% (0.168 mA in 5 cuts)
     - VSS, ``u_lane2``
     - 31%, estimate
   * - TopMetal1
     - 11.6% (13.872 mA in 8 um)
     - VDD, a top riser at x 3309. In a lane 7.7%.
     - 22%, estimate
   * - TopVia2
     - 9.7% (5.790 mA in 6 cuts)
     - VDD, onto ``u_lane1``
     - 23%, estimate
   * - TopMetal2
     - 48.5% (38.821 mA in 5 um)
     - VSS, the north tap stub at x 1137.82
     - 24%, estimate

Metal2, Metal3 and Metal4 carry no grid wire, and their vias stack from Metal1 to Metal5. Current of
each tap, at the workload's power and at 1.25 times it, with the memories' part between 17% and 24%
(estimates):

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - north, west (x 1077.82 and 1137.82)
     - 29.49, 36.86
     - 31.06, 38.82
   * - north, middle (x 2185.64 and 2245.64)
     - 27.90, 34.87
     - 28.85, 36.06
   * - north, east (x 3293.46 and 3353.46)
     - 28.95, 36.19
     - 30.16, 37.70
   * - south, west (x 1447.09 and 1507.09)
     - 12.46, 15.57
     - 8.30, 10.38
   * - south, east (x 2924.19 and 2984.19)
     - 12.83, 16.04
     - 13.27, 16.58
   * - all
     - 111.63, 139.54
     - 111.63, 139.54

All figures are within their limits. The project checks of the same ``make signoff`` read the same
solution and passed: ``check-flat-ir`` with 0.697% (VDD) and 0.682% (VSS) against 1.6%, and
``check-current-density`` with 48.5% against 60%. The run's project checks as a whole failed on
``check-trunk``, which found another net 0.360 um from the clock trunk on Metal5 against 0.42 um,
and which bears on no figure here.

The same reports were made earlier on a copy of the signed-off layouts and sign-off runs of
``top_route_3``. Against them the power fell by 3.5 mW, 2.6 mW of it in the four lanes, and the
drops moved by less than 0.02%:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_3``
     - ``top_route_4``
   * - Power, top with lanes (mW)
     - 137.44
     - 133.96
   * - Power of a lane (mW)
     - 25.77
     - 25.11
   * - Current per rail (mA)
     - 114.53
     - 111.63
   * - Worst drop at 1.25 times, VDD and VSS
     - 0.884%, 0.841%
     - 0.871%, 0.852%
   * - Worst drop inside a lane at 1.25 times
     - 0.022%
     - 0.024%
   * - Worst current density at 1.25 times
     - 49.7%, TopMetal2
     - 48.5%, TopMetal2

Open points
-----------

The two south VSS taps share their current unequally (8.30 and 13.27 mA), which the VDD taps do
not. The lowest VSS strap is cut in three by the gaps for the VDD tap stubs, and the west piece has
no tap of its own. This was not looked into further. Inside the lanes the memories' part of the
VSS share comes out negative in two lanes (-13% in ``u_lane0``, -40% in ``u_lane1``), because that
share is the difference of two drops of nearly the same size. The figures rest on the memories'
typical Liberty and on one lane's activity for all four lanes, as given above.
