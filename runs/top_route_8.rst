top_route_8: release 1.2, the claim table at 13 entries and decap cells in the fill
===================================================================================

Both levels were built from a clean clone of commit ``64b6168`` with ``build/`` empty, by
``make signoff NUM_CORES=8 SIGNOFF_CORES=10``. It started at 17:46 and ended at 19:46 on 2026-12-26 (120 minutes,
beside other runs on the machine): both levels were built to GDS, and the whole sign-off runs of
the lane and then of the top, each with ``--record``, ended in SIGNOFF PASS (28 and 29 checks) with
both power goals met. ``make checks`` then passed every check but one item of ``check-flat-ir``,
its agreement with sign-off's VDD drop at the top, so ``make signoff`` ended with exit status 2
(below). ``signoff run --release`` ran at both levels on the same build, and ``make handoff``
wrote the views.

.. image:: fornax_feb_final.png
   :width: 700

The pictures (``feb_lane_final.png``, ``fornax_feb_place.png``, ``fornax_feb_final.png`` and the
top's placement by unit, ``fornax_feb_units.png``) come from this run; the lane's placed picture
is that of release 1.1 byte for byte, since the fill comes after placement.

What changed
------------

- The claim table has 13 entries (``runs/cell_count_2.rst``, finding Q1): the four lanes and the
  top come to 81,003 cells after synthesis (77,555 without buffers), each lane 15,800 and the top
  17,803, of which 4,894 flip-flops and 81 clock gates (release 1.1: 13,454, 4,139 and 66).
- Both levels fill their rows with the kit's decap cells (``runs/decap_1.rst``, finding Q2): the
  lane holds 33,527 ``sg13g2_decap_8`` and 2,965 ``sg13g2_decap_4`` (1,242 pF), the top's own rows
  287,197 and 7,716 (10,323 pF), 15.29 nF in the block (``make decap-report``).
- After the tree, a clock port that drives more than eight pins gets a level of buffers
  (``flow/post_cts.tcl``). The first build of the 13-entry top hung ten leaf buffers of the
  ``tck`` tree on the port itself, and sign-off's ``electrical`` check failed on ``tck``'s fanout
  (10 against Liberty's 8) in every mode and corner; the port now drives two buffers of five
  leaves each.
- The trunk stage no longer moves one end of a collinear segment (``flow/trunk_width.tcl``; a
  trial build of ``runs/decap_1.rst`` stopped on a diagonal wire).
- The bench, the model and the cases take 13 entries, and the mbist run starts BIST runs during a
  transform and a peak search; five checkers more are bound into the lanes, and
  ``make check-survivors`` shows each of them catching its mutant (``tb/README.rst``).

The larger table at placement and global route
-----------------------------------------------

The top was judged at placement and global route before it was routed. At placement (estimated
wires, ideal clocks) the worst setup paths run from lane 0's result pins to the claim table's
return register (``u_claim_table.ret_result_q``, -0.08 ns, TNS -0.86 ns): lane 0 sits at the west
end and the table in the middle of the band. On an earlier placement of the same RTL with the lanes
of release 1.1, before the fill changed their views, the worst path was the table's own overlap
select (``claim_last_q`` to ``sel_overlap_q``, -0.50 ns), the deepest logic that grows with the
entries. After the tree and repair, global routing read +0.48 ns of setup slack and no negative
hold, with 2 tracks of overflow on Metal4 and TopMetal1 (release 1.1: 10); the tightest area
(117% of what detailed routing can fill) lies under lane 1's south edge, among the lanes' claim and
result wires, and detailed routing ended with 0 violations.

``make check-claim-place`` reads the placement by unit (``fornax_feb_units.png``: claim table red,
dispatcher green, ring writer blue, result packer yellow). The claim table's 3,210 named cells
have their centroid at (2,489, 700) um, inside the span of the lanes' 1,840 claim and result pins
(x 185 to 4,303 um, along the lanes' south edges at y 1,138 um) and between those pins and the ring
memories' south edge (y 616 um); the middle 80% of its cells spans x 1,898 to 3,158 um under lanes
1 and 2 and down round ring slots 1 and 2. The dispatcher sits under lane 1 (1,755, 1,005 um), the
ring writer between ring slots 0 and 1 and the result packer under lane 3, beside the output
pins. The table is placed from its data flow: its two largest fans are the four lanes' claim and
result ports to the north and the ring writer's headers and the packer's push to the sides.

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``top_route_7``)
     - Release 1.2 (this run)
   * - Claim entries (packets tracked at once)
     - 8
     - 13
   * - Cells after synthesis, lane; top's own; four lanes and top
     - 15,800; 13,454; 76,654
     - 15,800; 17,803; 81,003
   * - Flip-flops, lane; top's own
     - 2,247; 4,139
     - 2,247; 4,894
   * - Clock gates, lane; top
     - 28; 66
     - 28; 81
   * - Decap cells, lane; top's own rows (decoupling)
     - none
     - 36,492; 294,913 (15.29 nF in the block)
   * - Die, lane; top
     - 1,037.68 x 1,038.16 um; 4,368.88 x 2,187.28 um
     - the same
   * - Utilization routed, lane; top
     - 52.2%; 57.0%
     - 52.2%; 57.9%
   * - Workload power, lane; top with lanes
     - 15.81 mW; 74.02 mW
     - 15.83 mW; 74.94 mW
   * - Sign-off setup slack, lane; top
     - +0.897 ns; +0.522 ns
     - +0.897 ns; +0.401 ns
   * - Sign-off hold slack, lane; top
     - +0.115 ns; +0.110 ns
     - +0.115 ns; +0.077 ns
   * - Flat setup; hold
     - +0.521 ns in every mode (slow); +0.103 ns (fast)
     - +0.398 ns in every mode (slow); +0.105 ns (fast)
   * - Gating checks, setup; hold (gates)
     - +0.794 ns; +0.174 ns (178)
     - +0.953 ns; +0.228 ns (193)
   * - Flat skew over every sink of clk, slow; fast
     - 0.410 ns; 0.225 ns (13,016 sinks)
     - 0.447 ns; 0.231 ns (13,771 sinks)
   * - Insertion from the corner pin, slow; fast
     - 3.101 ns; 1.385 ns
     - 3.139 ns; 1.409 ns
   * - Clock-pin slew, least margin (slow)
     - +0.364 ns
     - +0.371 ns
   * - Flat IR drop at 1.25 times, VDD; VSS
     - 0.557%; 0.503%
     - 0.579%; 0.499%
   * - Sign-off IR drop, lane; top (VDD, VSS)
     - 0.016%, 0.021%; 0.438%, 0.451%
     - 0.018%, 0.021%; 0.760%, 0.427%
   * - Current density at 1.25 times
     - 28.0%
     - 28.3%
   * - Coverage, lane; top (lines, branches)
     - 99.86%, 98.16%; 99.82%, 98.78%
     - 99.86%, 98.16%; 99.82%, 98.78%
   * - Mutants, top; lane (all, control)
     - 26 and 17; 30 and 16
     - 26 and 17; 30 and 16
   * - Survivors caught by the project's checkers (make check-survivors)
     - not run
     - 10 of 11

The workload's power by group (``scripts/power_groups.py`` on the power instance tables of
``top_route_7`` and of this run). In the lane: flip-flops 4.58 mW, clock tree and gates 1.85 mW,
memories 6.17 mW (estimate), other logic 3.23 mW (3.20), of which the decap cells' leakage is
0.03 mW; 15.83 mW in all. At the top: flip-flops 2.54 mW (2.26), clock tree and gates 3.09 mW
(2.81), memories 4.39 mW (estimate, 4.38), other logic 1.58 mW (1.34) and the four lanes
63.34 mW (63.23), 74.94 mW in all (74.02). The larger table costs the top 755 flip-flops, 15 clock
gates and 0.56 mW in flip-flops and clock tree; the top's other logic grew by 0.24 mW, about its
decap cells' Liberty leakage (0.236 mW), and the decap cells add 0.35 mW of leakage in the block.

Setup at the top fell from +0.522 to +0.401 ns in sign-off and from +0.521 to +0.398 ns flat; the
worst paths are now in the top itself, and the flow's own reading after the ECO was +0.438 ns.
Hold at the top fell from +0.110 to +0.077 ns in sign-off (fast corner), against the 50 ps that the
limits leave as hold uncertainty; the flat check reads +0.105 ns.

Sign-off and checks
-------------------

The lane's whole run ended in SIGNOFF PASS (28 checks) and the top's in SIGNOFF PASS (29 checks),
with both power goals met (excerpts ``signoff_feb_lane_11.txt`` and ``signoff_fornax_feb_11.txt``).
In the top's run, ``electrical`` now passes on ``tck``; on the first 13-entry layout, before the
port's buffer level, it failed with a fanout of 10 at the port in every mode and corner.
``signoff run --release`` passed at the lane (29 checks, ``signoff_feb_lane_release_8.txt``) and
at the top (30 checks, ``signoff_fornax_feb_release_8.txt``), each on four cores beside the other
runs.

``make checks`` (excerpt ``checks_top_route_8.txt``):

- Flat timing: setup +0.398 ns in every mode at the slow corner, hold +0.105 ns at the fast corner,
  at the output ports no hold below +0.130 ns, and the gating checks at all 193 gates +0.953 ns
  setup and +0.228 ns hold.
- Flat clock: 0.447 ns of skew and 3.139 ns of insertion at the slow corner over 13,771 sinks
  (0.231 and 1.409 ns fast). Clock-pin slew: least margin +0.371 ns.
- Flat IR: 0.463% VDD and 0.399% VSS at the workload's power (0.579% and 0.499% at 1.25 times);
  current density 28.3% of the LEF's limit at 1.25 times. The check failed its VDD model item:
  the flat analysis of the top alone reads 0.477% where sign-off's top analysis reads 0.76%, more
  than the 0.15% that the check allows. Both place the worst VDD drop on the same Metal1 rail at
  (2,035, 643) um, at the west end of the 301 um channel between ring slots 1 and 2, where the
  claim table now has cells. In that channel the VDD rails reach the grid through one via stack
  (x 2,187.72 um) and the VSS rails through three (x 2,065.96, 2,173.72 and 2,281.48 um), so the
  VDD current runs about 150 um along Metal1; the two analyses weigh that run differently, and
  which is right was not settled. VSS agrees (0.415% against 0.43%). Every drop limit holds on
  either figure: sign-off's 0.76% at the workload's power is 0.95% at 1.25 times, against the
  top's share of 1.25% and the block's 2%. The item stays open in ``signoff/pending``; the
  channel's VDD straps were not added in this release.
- TopMetal2 spacing, the trunk's width and spacing (0 of 220 segments narrow), the floorplan (lane
  52.2%, channels 39.9 um, outline 1.997 to 1, the register port's pins 253 um and the TAP's
  207 um from their cells), the claim table's placement, the scan shift through all 44 chains
  (13,808 flops), the four-state reset and March C- on all 16 memories through the TAP passed.
- ``make check-survivors``: the unmodified RTL passes all twelve runs with the 28 checkers, and
  each of the ten survivors that change a register or gate is caught (top 4, 5, 90 at the lanes'
  clock gates, 12 and lane 102 in the ``mbist`` run's BIST starts during a transform and a peak
  search, 94 and 95 at the fit, lane 94 and 103 at the window memory, lane 96 at the
  interpolator); top 3 passes every run, as listed.

``make handoff`` (excerpt ``handoff_top_route_8.txt``) wrote 37 files; ``clk`` arrives at its
reference register ``u_claim_table.context_q[1231]`` at 2.528 to 2.794 ns at slow, 1.616 to
1.786 ns typical and 1.108 to 1.225 ns fast. The drop maps are ``ir_map_VDD_top_route_8.png`` and
``ir_map_VSS_top_route_8.png``.

The kit's extra DRC rules
-------------------------

``make drc-extra-top SIGNOFF_CORES=5`` ran sign-off's DRC of the top with the kit's extra rules on
this layout: on the working build of ``64b6168``, whose DEFs equal those of this run and whose
stream differs from this run's only in its date records. It started at 18:10 and ended at 19:44
(5,357 s; excerpt ``drc_extra_top_route_8.txt``) in PASS: 862 KLayout rules, 0 violations counted,
with each lane a black box that the working build's own lane run (SIGNOFF PASS, on the same lane
DEF) had checked with the same rules, and the ring memories the kit's. The main rules marked
nothing with the decap cells in. Of the extra decks only ``extra5`` reported markers, the same
three minimum-area pieces of Metal3 and Metal4 (M3.d, M4.d) inside lanes 1 to 3 as on release 1.1,
and ``make drc-extra-areas`` measures each at 0.1449 um2 against 0.144 um2 in the top's stream
(PASS). The decks ran in under a third of release 1.1's time (its latch-up deck ``extra4`` took
1,260 s against 10,336 s); the cause was not looked into.
The same target on the release build itself, in the clean clone from 19:44 to 21:22, passed too
(5,829 s), with the release's own lane run as the lanes' check and the same three markers in
``extra5`` only.

What stays open
---------------

- ``flat_ir_model``: the flat IR check's VDD model item, above.
- ``mutants_top``, ``mutants_lane``: the same survivors as release 1.1 in sign-off's count (top 3,
  4, 5, 12, 90, 94, 95; lane 94, 96, 102, 103); ten of them are caught by the project's checkers
  (``make check-survivors``), and top 3 is reached by no input.
- The bench's twelve runs take about 75 s together, against sign-off's advice of 40 s.
