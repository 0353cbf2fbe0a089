lane_route_1: clock tree, routing and stream of the lane
========================================================

The placed lane of ``lane_place_1`` (synthesis inputs now ``0f5db390171d``, whose netlist hashed
the same as before, so the placement was kept) was taken through the clock tree, global route,
detailed route and the stream with ``make cts-lane grt-lane route-lane gds-lane abstract-lane`` on
8 threads. The settings are in ``flow/feb_lane/cts.mk`` and ``flow/feb_lane/route.mk``.

.. image:: feb_lane_final.png
   :width: 400

Clock tree
----------

The tree builder clusters the 2,249 sinks in groups of 8 at most, because Liberty's fanout limit
of 8 binds the clock too. It made 389 buffers in 3 to 6 levels, with 44,550 um of clock wire.
The constraints are then read again on the built tree (``flow/post_cts.tcl``), so that the port
budgets count from the mean clock arrival at the registers, and timing is repaired there with a
hold margin of 0.1 ns for the memories' pins. That read uses ``constraints/feb_lane_flow.sdc``
with ``scan_en`` and ``test_mode`` free, so the shift paths get hold repair as well. Repair resized
960 cells and added 233 hold buffers.

The tree builder reports an insertion delay of 451 to 1044 ps at the registers (593 ps of skew).
Much of that spread is skew that it spends on timing, such as the memory clock pins clocked
earlier than the address registers that feed them (``report_clock_skew``: 1.10 ns source latency
at ``u_seq.bank1_address[8]``, 0.43 ns at ``u_bank1.u_macro/A_CLK``).

Routing
-------

Global routing uses the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
(``flow/fastroute.tcl``). The first routes overflowed by 2,318 tracks, and three extra iterations
brought that to 0, with a total of 1,275,350 um of wire and at most 101% of what detailed routing
can fill in one tile. Repair at global route added 144 buffers and 40 hold buffers. Antenna repair
there put in 7 diodes. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap cells) are placed before
detailed routing (44,041 of them). The router ended with 0 violations. Its antenna check found 97
nets after the first pass, which took 91 jumpers and 26 diodes over three rounds, and then 0.

Results
-------

Slack is from the flow's own sessions: after the tree and at global route with estimated wires,
after routing with the extracted parasitics (one nominal SPEF at both corners).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Hold TNS (ns)
   * - placed (``lane_place_1``, ideal clocks)
     - +0.946
     - 0
     - not reported
     - not reported
     - -0.443
     - -22.4
   * - clock tree, repaired
     - +1.006
     - 0
     - +1.678
     - +0.246
     - +0.100
     - 0
   * - global route, repaired
     - +0.860
     - 0
     - +1.749
     - +0.244
     - +0.085
     - 0
   * - routed, extracted
     - +0.918
     - 0
     - +1.742
     - +0.097
     - +0.038
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - 0 (2,318 tracks before the extra iterations)
   * - router violations
     - 0
   * - antenna violations after routing
     - 0
   * - design area (cells and memories, no fill)
     - 537,019 um2, 50% of the core
   * - instances with fill
     - 63,294

Each stage took under half a minute on 8 threads: the tree 15 s (0.3 GB), global route 9 s
(0.3 GB), detailed route with fill and antenna repair 9 s (0.4 GB), the final report, extraction
and stream 24 s (0.5 GB), and the three views 12 s.

Views and stream
----------------

The lane's LEF and its Liberty views for slow, typical and fast are written from the routed
database and its extracted SPEF, one corner a session (``flow/abstract.tcl``), from copies of the
constraints without ``set_driving_cell``, and now replace the placed views that the top used.
The stream is written where the flow wrote the DEF, because the layer file finds its LEFs from
the DEF's folder, and merges the kit's cell and memory layouts.

Sign-off
--------

``signoff run signoff/feb_lane.toml --out build/signoff/feb_lane.full -j 8`` took 24.6 minutes
in at most 3.4 GB, and ended in SIGNOFF FAIL. Every layout, deck and timing check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup worst slack (``func``, slow corner)
     - +0.899 ns, ``bank0_data_q[9]`` to ``u_cmul.is_low_q[23]``
   * - hold worst slack (all modes and corners)
     - +0.029 ns
   * - registers at ports, farthest from the mean arrival
     - 38 ps at the slow corner (at most 500)
   * - clock slew at the registers (typical)
     - 52 ps (at most 150)
   * - DRC (862 rules, extra rules included), LVS, router rules, antenna
     - 0 markers, clean, 0 violations, 0 nets
   * - signal wire
     - 945,602 um
   * - power on ``test=workload``, IR drop
     - 25.6 mW, 0.018%

The failing checks are ``structure`` (25 constant outputs that no ``[[allow]]`` entry lists:
``est_result[16]`` to ``[24]`` and ``[64]`` to ``[79]``, tied in the netlist), ``record`` (no row
for ``feb_lane`` in ``runs/signoff.csv`` yet), and ``coverage``, ``mutants`` and ``gatesim``,
which all stop on the bench run ``test=resets`` (``CAND_MAX`` reads 0x00000000 where 0x00000004 is
expected, at 136.4 us). That run read the testbench as it stood before its reset sweeps were
retimed. The excerpt is in `signoff_feb_lane_1 <signoff_feb_lane_1.txt>`_.

The function checks were run again on the current bench (``--only bench,coverage,mutants,gatesim``,
`signoff_feb_lane_2 <signoff_feb_lane_2.txt>`_): every bench run and every gate-level run now
passes, mutants pass, and coverage fails at 88.8% of lines and 82.8% of branches against 90%, the misses being
mostly in ``rtl/feb_lane_ctrl.sv``.
