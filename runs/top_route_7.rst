top_route_7: release 1.1 rebuilt with the reset's bound into the lanes
=======================================================================

Both levels were built from a clean clone of commit ``c394a67`` with ``build/`` empty, by
``make signoff NUM_CORES=8 SIGNOFF_CORES=10``. It started at 10:47:23 and ended at 11:57:07 on
2026-12-26 with exit status 0 (70 minutes): both levels to GDS, the whole sign-off runs of the lane
and then of the top, each with ``--record``, ended in SIGNOFF PASS (28 and 29 checks) with both
power goals met, and every project check passed. ``signoff run --release`` then ran at both levels
on the same build, and ``make handoff`` wrote the views. This is release 1.1; ``top_route_6``
(commit ``101fa34``) holds the clock gates' story and failed one project check, which this run
fixes.

.. image:: fornax_feb_final.png
   :width: 700

The lane's pictures (``feb_lane_final.png``, ``feb_lane_place.png``) and the top's placed picture
(``fornax_feb_place.png``) are those of ``top_route_6`` byte for byte; the top's final picture and
the drop maps of ``make handoff`` (``ir_map_VDD_top_route_7.png``, ``ir_map_VSS_top_route_7.png``)
come from this run.

What changed
------------

One line of the top's flow constraints (``constraints/fornax_feb_flow.sdc``), which only the flow
reads. On ``top_route_6`` flat timing failed setup in the capture mode at the slow corner by
0.133 ns (TNS -1.821 ns, finding G6 in ``doc/design_review.rst``): in capture, ``test_mode``
bypasses the reset synchronizer, and the recovery path from ``rst_n`` reached lane 0's ``rst_n``
pin at 5.85 ns and its registers at 8.40 ns through the lane's reset tree, against the common
constraints' 8.51 ns maximum delay less 0.24 ns of recovery.

The cause is in how the top sees a lane. Flat timing follows ``rst_n`` through the lane's own
reset tree (2.55 ns at slow from the lane's pin) and, since the maximum delay ignores clock
latency, counts no clock arrival at the lane's registers. The lane's timing view holds the same
tree as a setup arc from ``rst_n`` to ``clk`` of 1.86 to 1.92 ns, net of the lane's own clock
latency (about 1.2 ns, its view's ``max_clock_tree_path``), so the flow and sign-off saw about
0.9 ns more room at the lane's pin than flat timing does: the flow read lane 0's pin at 5.48 ns
against 6.59 ns required (+1.10 ns), and repair left a 0.62 ns hold delay cell on the shared net
after the bypass multiplexer and a chain of repair buffers.

The flow now bounds ``rst_n`` into each lane's ``rst_n`` pin by the period less 1.5 ns (the lane's
clock insertion at slow, 1.2 ns, and 0.3 ns for the longer wire delay that flat timing read on this
net). It only tightens the common bound, and sign-off's constraints are unchanged. The lane is
unchanged: its synthesis netlist and DEF equal ``top_route_6``'s byte for byte and its stream
record for record but the date records, and the top's synthesis netlist equals ``top_route_6``'s.
In the top's final database (the flow's own extraction, slow corner) ``rst_n`` now reaches the
lanes' pins at 4.52, 3.46, 3.67 and 4.42 ns against 5.14 to 5.17 ns required, with no delay cell
on the path; repair placed 367 more ``rebuffer`` and 180 more ``fanout`` buffers than on
``top_route_6`` and 10 fewer hold cells (25,011 placed cells in sign-off's count against 24,441).


Release 1.0 and release 1.1
---------------------------

Release 1.0 is ``top_route_5``; the power tables by group of release 1.0 against the gated design
are in ``top_route_6.rst``, and the top's figures there change as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``top_route_5``)
     - ``top_route_6``
     - Release 1.1 (this run)
   * - Workload power, lane; top with lanes
     - 25.11 mW; 133.96 mW
     - 15.81 mW; 74.00 mW
     - 15.81 mW; 74.02 mW
   * - Cells after synthesis, lane; top's own
     - 16,314; 21,367
     - 15,800; 13,454
     - 15,800; 13,454
   * - Flip-flops, lane; top's own
     - 2,243; 4,135
     - 2,247; 4,139
     - 2,247; 4,139
   * - Clock gates, lane; top
     - none
     - 28; 66
     - 28; 66
   * - Die, lane
     - 1,052.08 x 1,053.28 um
     - 1,037.68 x 1,038.16 um
     - 1,037.68 x 1,038.16 um
   * - Die, top
     - 4,431.28 x 2,217.52 um (9.826 mm2)
     - 4,368.88 x 2,187.28 um (9.556 mm2)
     - 4,368.88 x 2,187.28 um (9.556 mm2)
   * - Utilization routed, lane; top
     - 50.8%; 57%
     - 52.2%; 57.0%
     - 52.2%; 57.0%
   * - Sign-off setup slack, lane; top
     - +0.825 ns; +0.556 ns
     - +0.897 ns; +0.367 ns
     - +0.897 ns; +0.522 ns
   * - Sign-off hold slack, lane; top
     - +0.113 ns; +0.109 ns
     - +0.115 ns; +0.109 ns
     - +0.115 ns; +0.110 ns
   * - Flat setup; hold
     - +0.556 ns; +0.109 ns
     - +0.319 ns in func, shift and mbist, -0.133 ns in capture (slow); +0.097 ns
     - +0.521 ns in every mode (slow); +0.103 ns (fast)
   * - Gating checks at the 178 gates, setup; hold
     - no gates
     - +0.579 ns; +0.174 ns
     - +0.794 ns; +0.174 ns
   * - Flat skew over every sink of clk, slow; fast
     - 0.368 ns; 0.178 ns (12,996 sinks)
     - 0.423 ns; 0.233 ns (13,016 sinks)
     - 0.410 ns; 0.225 ns (13,016 sinks)
   * - Insertion from the corner pin, slow; fast
     - 2.453 ns; 1.119 ns
     - 3.112 ns; 1.392 ns
     - 3.101 ns; 1.385 ns
   * - Clock-pin slew, least margin (slow)
     - not measured
     - +0.375 ns
     - +0.364 ns
   * - Flat IR drop at the workload's power, VDD; VSS
     - 0.697%; 0.682%
     - 0.442%; 0.404%
     - 0.446%; 0.403%
   * - Flat IR drop at 1.25 times, VDD; VSS
     - 0.871%; 0.852%
     - 0.552%; 0.505%
     - 0.557%; 0.503%
   * - Sign-off IR drop, lane; top (VDD, VSS)
     - 0.014%, 0.019%; 0.607%, 0.718%
     - 0.016%, 0.021%; 0.438%, 0.498%
     - 0.016%, 0.021%; 0.438%, 0.451%
   * - Current density at 1.25 times the workload's power
     - 48.5%
     - 28.0%
     - 28.0%
   * - Mutants, top; lane (all, control)
     - 27 and 18; 29 and 16
     - 26 and 17; 30 and 16
     - 26 and 17; 30 and 16
   * - Coverage, lane; top (lines, branches)
     - 99.85%, 99.09%; 99.81%, 99.35%
     - 99.86%, 98.16%; 99.82%, 98.78%
     - 99.86%, 98.16%; 99.82%, 98.78%

The top's power by group (``scripts/power_groups.py`` on the power instance tables of
``top_route_6`` and of this run): flip-flops 2.26 mW, clock tree and gates 2.81 mW, memories
4.38 mW (estimate, from their typical-corner Liberty), other logic 1.34 mW and the four lanes
63.23 mW, 74.02 mW in all (``top_route_6``: 2.26, 2.80, 4.38, 1.33 and 63.23 mW). Against release
1.0 the top's own flip-flops fell from 19.66 to 2.26 mW, its tree from 8.06 to 2.81 mW and the
four lanes from 100.44 to 63.23 mW; each lane's table is that of ``top_route_6``.


Sign-off and checks
-------------------

The lane's whole run ended in SIGNOFF PASS (28 checks) and the top's in SIGNOFF PASS (29 checks),
with both power goals met (excerpts ``signoff_feb_lane_10.txt`` and ``signoff_fornax_feb_10.txt``).
``signoff run --release`` passed at the lane (29 checks, ``signoff_feb_lane_release_7.txt``) and
at the top (30 checks, ``signoff_fornax_feb_release_7.txt``).

``make checks`` passed every check (excerpt ``checks_top_route_7.txt``):

- Flat timing: setup +0.521 ns in every mode at the slow corner (capture: +0.932 ns on the paths
  from the top into the lanes, against -0.133 ns on ``top_route_6``), hold +0.103 ns at the fast
  corner, at the output ports no hold below +0.100 ns, and the gating checks at all 178 gates
  +0.794 ns setup and +0.174 ns hold.
- Flat clock: 0.410 ns of skew and 3.101 ns of insertion at the slow corner over 13,016 sinks
  (0.225 and 1.385 ns fast). Clock-pin slew: least margin +0.364 ns over 19,091 pins.
- Flat IR: 0.446% VDD and 0.403% VSS at the workload's power; current density 28.0% of the LEF's
  limit at 1.25 times it. TopMetal2 spacing, the trunk's width and spacing (0 of 184 segments
  narrow), the floorplan (lane 52.2%, channels 39.9 um, the TAP's cells 182 um from its farthest
  pin), the scan shift through all 44 chains, the four-state reset and March C- on all 16
  memories through the TAP passed.

``make handoff`` (excerpt ``handoff_top_route_7.txt``) wrote 37 files; at 1.25 times the
workload's power the drop is 0.557% VDD and 0.503% VSS (22% and 25% of it from the memories'
estimated currents), and ``clk`` arrives at its reference register
``u_claim_table.context_q[739]`` at 2.526 to 2.792 ns at slow, 1.611 to 1.780 ns typical and
1.099 to 1.214 ns fast.

The CI dry run on ``2bd945a`` (clean clone, empty ``HOME``), which adds the run record files and
documents to ``c394a67``, passed all 17 steps in 19.1 minutes, beside the top's release run.


The kit's extra DRC rules
-------------------------

``make drc-extra-top SIGNOFF_CORES=4`` ran sign-off's DRC of the top with the kit's extra rules
on this layout: on the working build of ``c394a67``, whose DEFs equal those of this run and whose
stream differs from this run's only in its date records. It started at 10:52 and ended at 13:52
(11,010 s; excerpt ``drc_extra_top_route_7.txt``) in PASS: 862 KLayout rules, 0 violations
counted, with each lane a black box that its own run had checked and the ring memories the kit's.
The lane's run that sign-off took is the working build's lane run of 06:34 on that day, on a lane
stream that differs from this run's only in its date records: its DRC with the extra rules (862
rules) and its LVS passed, while its ``ir`` check had stopped in ERROR on a feed point that lay on
no wire (those of the outline before, which that session wrote again); the lane's whole run of this
release passed all its checks. The
main rules marked nothing: release 1.0's 6,144 off-grid pin shapes inside the kit's memories are
gone. Of the extra decks, only ``extra5`` reported markers: three minimum-area pieces of Metal3 and
Metal4 (rules M3.d and M4.d) inside lanes 1 to 3, beside their pins, which sign-off does not count
since they lie inside the lanes. The longest deck (``extra4``, latch-up) took 10,336 s.

``make drc-extra-areas`` measures each minimum-area marker on the top's own stream: each of the
three merged pieces is 0.1449 um2 against 0.144 um2 (PASS). Run on sign-off's checked copy of the
top instead, the bad input, it reads 0.104, 0.133 and 0.136 um2 and fails. The lane's own whole
run passes M3.d and M4.d on the same lane stream, and in its checked copy each piece is again
0.1449 um2. Sign-off's checked copy of the top holds the lanes' metal but none of their Via2 or
Via3 cuts (0 in ``u_lane1``'s area, against 122,032 and 76,335 in the lane's own copy), so the
via pads that complete each piece are missing there.


What stays open
---------------

``drc_extra_top``, open since release 1.0 as a fault of the sign-off command, is closed by the run
above.

- ``mutants_top``, ``mutants_lane``: the same survivors as ``top_route_6``, each with its reason;
  the testbench is locked, so none got a new test.
