top_route_6: clock gates and memory enables, release 1.1 from a clean clone
===========================================================================

Both levels were built from a clean clone of commit ``101fa34`` with ``build/`` empty, by
``make signoff NUM_CORES=8 SIGNOFF_CORES=11``. It started at 08:26:57 and ended at 09:37:47 with exit
status 2 (71 minutes): both levels to GDS, and the whole sign-off runs of the lane and then of the
top, each with ``--record``, ended in SIGNOFF PASS (28 and 29 checks), but one project check
failed: flat timing in the capture mode (below). ``signoff run --release`` then ran at both
levels on the same build, and ``make handoff`` wrote the views.

.. image:: fornax_feb_final.png
   :width: 700

The lane's final layout is ``feb_lane_final.png`` and the placed layouts ``feb_lane_place.png`` and
``fornax_feb_place.png``, all from this run (``top_route_7`` left them unchanged, byte for byte);
``fornax_feb_final.png`` now shows the top of ``top_route_7``, and this run's picture of it stays in
the repository's history. The drop maps of ``make handoff`` on this build are
``ir_map_VDD_top_route_6.png`` and ``ir_map_VSS_top_route_6.png``.

What changed
------------

Release 1.0 clocked every register in every cycle: a register with a load enable was a flip-flop
with a feedback multiplexer. The specification's new section on clock gating plans 28 gates in
each lane and 66 at the top, each in front of a group of registers whose enable is the OR of their
load conditions, with the rule by which a group pays for its gate (at least 8 flip-flops and
``N x (1 - d) >= 4``, ``d`` the share of workload cycles with the enable high). ``make gate-duty``
measures each gate's duty in the bench's ``test=workload`` run and writes the table that the
specification includes (``doc/gate_duty.rst``): the lane's gated flip-flops are enabled in 24.6%
of cycles on average (the FFT datapath runs through most of a window) and the top's in 2.2%.
Every gate is the one wrapper ``feb_clock_gate`` around the kit's ``sg13g2_slgcp_1``, with
``scan_en`` on its test enable. The bench's logs are those of release 1.0 line for line, but for
the duty lines, in all twelve runs. The memories' enables were already asserted only in cycles that
read or write, at both levels; no fix was needed.

Faults found on the way, and their fixes
----------------------------------------

- The top's tree (G1). The trunk and H-tree are the top's own, and the tree builder builds only the
  nets that it is given: the register tap, the gates' new tap and each gate's output net, each as a
  tree of its own and none balanced against another. The free flip-flops arrived at 1.79 ns, the
  gated ones from 2.23 to 2.91 ns and the lanes' from 2.26 to 2.45 ns (slow), 1.116 ns of skew over
  every sink of ``clk``, and sign-off's skew at the port registers read 0.741 ns against 0.5 ns.
  ``flow/clock_balance.tcl`` now groups the sinks by the root of their branch after the tree, times
  them at the slow corner, and brings each early group to the latest group's mean by delay cells
  at its root (the tap's input, a gate's clock pin, a lane's clock pin, a memory's clock buffer),
  in rounds timed again. At the top it added 101 cells and took the skew at CTS from 0.996 to
  0.288 ns (slow, placement parasitics, lanes by their timing views).
- The lane's memories (G2). In the gated lane nearly every leaf of the tree is gated, and the
  memories' clock buffers hang on the nearest ungated leaf, which feeds the gates: the memories
  were clocked at 0.53 ns against the flip-flops' 1.00 to 1.10 ns. The balance step runs in the
  lane too and brings each memory's branch to the flip-flops: 0.156 ns of skew at CTS (0.603
  before).
- Asynchronous resets behind a closed gate (G3). A simulation that starts with the reset already
  low applies it only at a clock edge, so gated registers kept random values in the bench's runs
  from a random start (``regs`` read ``CLAIM_TOL`` as 0x40a). Every gate of a group with an
  asynchronous reset also opens while the reset is low.
- The TAP's cells (G4) drifted 619 um west of its pins, after the gated BIST controller, and failed
  the floorplan check's 300 um. A fence beside the pins holds them (``flow/tap_region.tcl``).
- Memories with eight write clocks. The claim table's per-entry fields and the result packer's
  store, each entry behind its own gate, were unpacked arrays written under eight clocks, which
  sign-off's readers take as memories with eight write clocks: its mutant prover could not model
  the design (``Cannot find the model for subcircuit $mem_v2``), so no survivor was tried, and the
  top caught 25 of 30 against the bar of 26; its ``rtl`` check stopped with an ERROR on the same
  cells. As packed vectors they read as registers: the prover ran, the top's mutants caught 26 of
  30 and 17 of 20, and ``rtl`` passed.
- The floorplan. Sized at 52% from the gated lane's cells (finding P4), the lane shrank to
  1,037.68 by 1,038.16 um and the top to 4,368.88 by 2,187.28 um. The lanes' pitch first came out
  off the grid that the TopMetal1 risers need at a fifth of it (``PDN-0191``); it is now snapped to
  2.4 um, and the channels share the rest (39.9 um between lanes, 38.9 and 39.4 um beside the outer
  ones). Both levels' supply feed points were written again from the new outline
  (``scripts/power_sources.py``); a lane run on the old ones stopped in ``ir`` with a feed point on
  no wire.
- The trunk. On the new outline one jog of the H-tree (``clk_h0_net``) ran beside a TopMetal1
  strap's via stack and the trunk stage could neither widen nor move it: ``make check-trunk``
  failed with 2 of 176 segments at 0.2 um on a trial build. The trunk stage now routes such a trunk
  net again with a blockage over the via's pad and the rule's spacing round it, and widens again.

Power by group
--------------

Sign-off's power check on the workload run (typical corner, the run ``test=workload``), grouped by
``scripts/power_groups.py`` from the power instance tables of release 1.0's release run
(``top_route_5``) and of this run. The clock tree and gates group holds the clock gates and every
cell whose name starts with ``clk`` (tree buffers, trunk, the memories' clock buffers and the
balance step's delay cells). The memories' figures come from their typical-corner Liberty alone
and are estimates. Instance counts are those of the power table, fill and tap cells included in
other logic. The top's table counts each lane with its own run's power.

.. list-table::
   :header-rows: 1

   * - ``feb_lane``
     - before (mW)
     - instances
     - after (mW)
     - instances
     - change (mW)
   * - flip-flops
     - 11.87
     - 2,243
     - 4.58
     - 2,247
     - -7.29
   * - clock tree and gates
     - 3.74
     - 436
     - 1.85
     - 453
     - -1.89
   * - memories (estimate)
     - 6.17
     - 3
     - 6.17
     - 3
     - -0.01
   * - other logic
     - 3.32
     - 60,815
     - 3.20
     - 57,182
     - -0.12
   * - total
     - 25.11
     -
     - 15.81
     -
     - -9.30

.. list-table::
   :header-rows: 1

   * - ``fornax_feb``
     - before (mW)
     - instances
     - after (mW)
     - instances
     - change (mW)
   * - flip-flops
     - 19.66
     - 4,135
     - 2.26
     - 4,139
     - -17.40
   * - clock tree and gates
     - 8.06
     - 838
     - 2.80
     - 1,146
     - -5.27
   * - memories (estimate)
     - 4.39
     - 4
     - 4.38
     - 4
     - -0.00
   * - other logic
     - 1.40
     - 316,738
     - 1.33
     - 299,513
     - -0.08
   * - 4 x feb_lane
     - 100.44
     - 4
     - 63.23
     - 4
     - -37.22
   * - total
     - 133.96
     -
     - 74.00
     -
     - -59.96

In the lane the flip-flops' power fell by 7.29 mW and the tree's by 1.89 mW; the memories' power is
that of their accesses, which the gates do not change. At the top the flip-flops fell by 17.40 mW
and the tree by 5.27 mW, and the four lanes by 37.22 mW.


Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``top_route_5``)
     - Release 1.1 (this run)
   * - Workload power, lane; top with lanes
     - 25.11 mW; 133.96 mW
     - 15.81 mW; 74.00 mW
   * - Cells after synthesis, lane; top's own
     - 16,314; 21,367
     - 15,800; 13,454
   * - Flip-flops, lane; top's own
     - 2,243; 4,135
     - 2,247; 4,139
   * - Clock gates, lane; top
     - none
     - 28; 66
   * - Die, lane
     - 1,052.08 x 1,053.28 um
     - 1,037.68 x 1,038.16 um
   * - Die, top
     - 4,431.28 x 2,217.52 um (9.826 mm2)
     - 4,368.88 x 2,187.28 um (9.556 mm2)
   * - Utilization routed, lane; top
     - 50.8%; 57%
     - 52.2%; 57.0%
   * - Sign-off setup slack, lane; top
     - +0.825 ns; +0.556 ns
     - +0.897 ns; +0.367 ns
   * - Sign-off hold slack, lane; top
     - +0.113 ns; +0.109 ns
     - +0.115 ns; +0.109 ns
   * - Flat setup; hold
     - +0.556 ns; +0.109 ns
     - +0.319 ns in func, shift and mbist, -0.133 ns in capture (slow); +0.097 ns
   * - Flat skew over every sink of clk, slow; fast
     - 0.368 ns; 0.178 ns (12,996 sinks)
     - 0.423 ns; 0.233 ns (13,016 sinks)
   * - Insertion from the corner pin, slow; fast
     - 2.453 ns; 1.119 ns
     - 3.112 ns; 1.392 ns
   * - Flat IR drop at the workload's power, VDD; VSS
     - 0.697%; 0.682%
     - 0.442%; 0.404%
   * - Sign-off IR drop, lane; top (VDD, VSS)
     - 0.014%, 0.019%; 0.607%, 0.718%
     - 0.016%, 0.021%; 0.438%, 0.498%
   * - Current density at 1.25 times the workload's power
     - 48.5%
     - 28.0%
   * - Mutants, top; lane (all, control)
     - 27 and 18; 29 and 16
     - 26 and 17; 30 and 16
   * - Coverage, lane; top (lines, branches)
     - 99.85%, 99.09%; 99.81%, 99.35%
     - 99.86%, 98.16%; 99.82%, 98.78%

The insertion delay grew by the balance step's delay cells, which bring every branch to the
latest one; the skew stays within 0.7 ns. The top's setup slack fell from +0.556 to +0.367 ns;
this record does not trace the cause.


Sign-off and checks
-------------------

The lane's whole run ended in SIGNOFF PASS (28 checks) and the top's in SIGNOFF PASS (29 checks),
with both power goals met (excerpts ``signoff_feb_lane_9.txt`` and ``signoff_fornax_feb_9.txt``).
``signoff run --release`` then passed at the lane (29 checks) and at the top (30 checks), on the same
build (``signoff_feb_lane_release_6.txt``, ``signoff_fornax_feb_release_6.txt``).

``make checks`` (excerpt ``checks_top_route_6.txt``) passed every check but one:

- Flat timing fails setup in the capture mode at the slow corner by 0.133 ns (TNS -1.821 ns), on
  recovery paths from ``rst_n`` into lane 0's claim request registers. In capture, ``test_mode``
  bypasses the reset synchronizer, and the path runs from the port through the bypass multiplexer,
  a 0.62 ns delay cell that hold repair put after it and a chain of repair buffers to lane 0's
  ``rst_n`` pin at 5.85 ns; the lane's reset tree then takes 2.55 ns, against the constraints'
  8.51 ns maximum delay less 0.24 ns of recovery. Every other mode and corner passes (setup
  +0.319 ns, hold +0.097 ns), and the gating checks at all 178 gates pass (setup +0.579 ns, hold
  +0.174 ns). Sign-off's timing passes at both levels, since the top times the lane through its
  timing view. A trial build of commit ``2a2d5ed``, before the per-entry fields were packed, passed the flat
  timing check;
  the path is not repaired in this release, and ``signoff/pending`` lists it.
- Flat clock: 0.423 ns of skew and 3.112 ns of insertion at the slow corner over 13,016 sinks
  (0.233 and 1.392 ns fast). Clock-pin slew: least margin +0.375 ns at 19,090 pins.
- Flat IR: 0.442% VDD and 0.404% VSS at the workload's power; current density 28.0% of the LEF's
  limit at 1.25 times it. TopMetal2 spacing, the trunk's width and spacing (0 of 184 segments
  narrow), the floorplan (lane 52.2%, channels 39.9 um, the TAP's cells 182 um from its farthest
  pin), the scan shift through all 44 chains, the four-state reset and March C- on all 16
  memories through the TAP passed.

The CI dry run on ``101fa34`` (clean clone, empty ``HOME``) passed all 17 steps in 16.6 minutes,
beside this run, and a second on ``f3c75b5``, which adds documents and run records, passed all 17
in 18.6 minutes beside the top's release run.


What stays open
---------------

- ``flat_timing_capture``: the flat capture-mode miss above.
- ``drc_extra_top`` (``tool:``): the kit's extra DRC rules last ran on release 1.0's layout
  (about five hours); not run on this layout.
- ``mutants_top``, ``mutants_lane``: the survivors, each with its reason; the testbench is locked,
  so none got a new test.

Release review findings P2 to P5
--------------------------------

- P2: the README's IR row gives the specification's target, 2% per rail at 1.25 times the
  workload's power, with the figures at 1.25 times from ``make handoff``'s IR and EM reports on
  this build: 0.552% VDD and 0.505% VSS.
- P3: ``make handoff`` writes ``fornax_feb_clock_arrivals.csv`` (each clock's early, late and mean
  arrival at its reference register, one timer session a corner) and the drop maps from the
  released database; ``doc/integration.rst`` takes both from this build.
- P4: the lane's core is planned from its synthesis with 10.5% of growth to routing, and the
  floorplan check holds the routed lane to 52% within one point: 52.2%.
- P5: every power figure in the README, this record and the integration notes gives the
  memories' part as an estimate from their typical-corner Liberty.
