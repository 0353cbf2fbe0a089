top_route_9: the repaired TAP, register port, claim expiry and assertions
=========================================================================

The RTL of release 1.2 had four faults, each found with its input and cause: an assertion of the
TAP that compared values from before an asynchronous reset, a BIST run that the core ran but the
TAP reported lost, stale claims that outlived the claim table's expiry sweep, and flags that
``rst_n`` set asynchronously into several flops of ``hclk`` and ``tck``. This run builds both
levels with the repairs. ``make all NUM_CORES=6`` ran on a clean clone of commit ``de237c3`` with
``build/`` empty, and ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` then ran in the same clone at
commit ``9ca421d``, whose changes since ``de237c3`` are one bench sweep and ``signoff/pending``, so
that every stage was current. The working build of ``953a551`` (the RTL before a comment edit of
the TAP) gave the same final DEFs at both levels, byte for byte. The lane's whole sign-off run
ended in SIGNOFF PASS and the top's in SIGNOFF OPEN, on its mutant check alone; ``make checks`` is
below.

.. image:: fornax_feb_final.png
   :width: 700

What changed
------------

- The TAP no longer keeps its own view of the core reset. The BIST controller returns a run flag
  (from the start of a run until it has ended and the request is seen low) and a refusal flag (a
  request held that rose before the core saw it low after its reset) beside the acknowledge, each
  through a two-flop synchronizer into ``tck``. ``lost`` follows the refusal, or the fall of the
  run flag or the acknowledge before the result is confirmed; ``done`` rises three TCK edges after
  the result is taken. The request is held until the run is done or lost, the fail bits show with
  ``done``, and the TAP has no ``rst_n`` input.
- The register port follows the core registers' ready flag (the request has been seen low since
  the core's reset) through a two-flop synchronizer without reset, in place of a flag that
  ``rst_n`` set at once and that fed the port's state, ``hreadyout``, ``hresp`` and request flops
  directly. After the acknowledge it holds the request through three check cycles, so that a
  core reset that met a read shows before the transfer ends OKAY. The port has no ``rst_n`` input,
  and no clock ratio is needed: the old port never answered with ``clk`` at 50 ns and ``hclk`` at
  20 ns.
- The claim table compares every entry's claims with the newest header in every cycle and clears
  ages from 2^20 to 7 x 2^20 - 1 (modulo 2^23). The one-entry-a-cycle sweep let a claim pass when
  headers stepped the timestamp by up to 2^21 - 1 back to back.
- Every assertion whose ``$past``, ``$rose``, ``$fell``, ``$stable`` or ``$changed`` history could
  reach back across an asynchronous reset waits for the edges since the reset (``a_edges``,
  simulation only): in the TAP, the register port, the core registers, the BIST controller, the
  claim table, the ring, the result packer, the lane, the FFT sequencer and two of the bench's
  checkers.
- ``rst_n`` reaches only the core's reset synchronizer; its crossing entry says so
  (``to = ["u_core_reset_sync.*"]``), and the synchroniser entry lists the three new flags.

The top synthesizes to 18,701 cells (17,773 without buffers; release 1.2: 17,803), 4,900
flip-flops and 81 clock gates; most of the growth is the thirteen parallel age compares. With the
lanes unchanged (15,800 cells each, the same netlist) the block comes to 81,901 cells after
synthesis (78,441 without buffers), against the planned 81,000. ``CLAIM_ENTRIES`` stays 13.

Each fault before and after
---------------------------

Each test below was run on the RTL of commit ``423454c`` (release 1.2) and on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - Fault
     - Test
     - Release 1.2's RTL
     - Repaired
   * - Assertion across ``trst_n``
     - ``mbist`` run: ``trst_n`` pulsed for 60 ns, 1,020 cycles into a run, with TCK stopped low
       and no TCK edge inside the pulse (and again with one rising edge); unit benches
       ``tb_tap`` and ``tb_mbist`` likewise
     - ``Assertion failed in fornax_feb_tb.dut.u_tap.a_request_held`` at the first TCK edge; with
       an edge inside the pulse it passes
     - MBIST_STATUS 0x00000, MBIST_CTRL 0000, the next run 0x00001
   * - Run reported lost after the core ran it
     - ``resets`` run: ``rst_n`` released in every ``clk`` period from 13 before the run request
       rises to 19 after it; unit benches in quarter ``clk`` periods, with a stand-in core and
       with the real controller
     - ``rst_n released -5 clk periods ... MBIST_STATUS 0x0000c after the run that the core ran,
       expected done 0x00001`` (also -4 and -3); unit benches: 26 failing points
     - 11 runs that read done, the rest refused and lost, each agreeing with what the core did
   * - Stale claims past the sweep
     - claim table's unit bench: the header burst (E's claims, four empty starts stepping by
       2^21 - 1 back to back, F in E's old sections after the wrap) at 16, 8, 32 and 13 entries;
       the top-level cases ``claim_burst`` and ``claim_burst_spread`` in ``claim_expiry``
     - unit bench: ``F's start window refused``, 0 of 39 of F's windows granted at 13 entries and
       0 of 96 at 32; the top-level cases pass, since at the ports the stale claims are swept
       before the timestamp passes them
     - every window of F granted at every size; both cases pass
   * - ``rst_n`` flags set asynchronously in ``hclk`` and ``tck``
     - sign-off's ``crossings`` with the ``rst_n`` entry limited to the core's reset synchronizer
     - ``4 crossings with no [[crossing]] entry: rst_n (asynchronous) to
       u_ahb_port.u_core_reset_sync.stage2 (hclk), rst_n (asynchronous) to
       u_tap.u_core_reset_sync.stage2 (tck)``, in ``func`` and ``mbist``, on a build of
       ``423454c``
     - PASS, 14 of 14 items

Sign-off's ``faults`` check plants the first three again from ``tests/cases/faults`` and passes when
each is caught: the ``mbist`` run fails on the assertion, the ``resets`` run on the TAP's own view
of ``rst_n``, and the claim table's unit bench on the one-entry sweep (3 of 3, 504 s on the working
tree). The register port's unit bench also pulses ``rst_n`` at every tenth of an ``hclk`` period
across a core read and write and checks every transfer for a well-formed two-cycle ERROR, or OKAY
with the value from before the reset; in zero-delay simulation the old port passes those checks,
so the crossing entry is the test of the fourth fault. The ``resets`` run's new read on each of the
first eight ``hclk`` edges after ``rst_n`` checks the port's readiness edge by edge; a copy of the
RTL whose core request synchronizer keeps its second stage through the reset fails it.

Layout
------

The outline, lanes, channels and die are those of release 1.2, and the lane's layout is release
1.2's, DEF for DEF: its netlist did not change. The lane's timing views are written one corner to
a session from constraints without driving cells (``flow/abstract.tcl``), as sign-off's closing
notes now require. At the top, global routing read +0.109 ns of setup and +0.100 ns of hold (fast)
with 18 tracks of overflow on 18 gcell edges; detailed routing ended with 0 violations. After the
ECO and trunk stages the flow read +0.207 ns of setup and +0.107 ns of hold, at 58% utilization
(5,471,197 um2).

Sign-off
--------

``make signoff`` started at 06:40 on 2026-12-27 and ended at 08:31 (111 minutes, beside other runs
on the machine). The lane's whole run ended in SIGNOFF PASS (28 checks; excerpt
``signoff_feb_lane_12.txt``): setup +0.897 ns, hold +0.115 ns, 15.66 mW at the workload (release
1.2: 15.83 mW on the same layout; the workload's activity came out lower, and the cause was not
looked into), IR 0.018% VDD and 0.021% VSS, coverage 99.86% of lines and 98.19% of branches,
mutants 30 of 30 and 16 of 20.

The top's whole run (excerpt ``signoff_fornax_feb_12.txt``) passed 29 checks, the new ``faults``
check among them (3 of 3), and ended in SIGNOFF OPEN on ``mutants``: the draw over the whole
design catches 25 of 30 against its bar of 26, and control 16 of 20 (bar 14). Its figures: setup
+0.261 ns, hold +0.081 ns (fast), 74.22 mW at the workload with the lanes (goal 100.0 mW), IR
0.474% VDD at (1,804, 991) um and 0.432% VSS, coverage 99.71% and 98.83%, and ``crossings`` 14 of
14 with the new ``rst_n`` entry.

The draw of release 1.2 had four survivors in the whole design (3, 4, 5, 12); this one adds 26,
``u_core_regs.u_req_sync.stage2`` without its reset, and in control 100, the TAP's condition for
taking the result inverted for ``fail_mask`` alone. Survivor 26 changes nothing that a reset of the
specified length lets through: ``rst_n`` is low for at least four ``clk`` periods with ``clk``
running, ``stage1`` is held at 1 in that time and a ``stage2`` without reset takes it on the first
edge, so both hold 1 before the core leaves reset. Only an ``rst_n`` pulse with no ``clk`` edge
inside would show it, and the interface does not allow one. A copy of the RTL whose
``stage2`` holds its value through the reset instead is caught by the ``resets`` run's read on each
hclk edge, but that is not this mutant. Survivor 100 loads ``fail_mask`` in the other cycles of a
run, and the result is held stable with the acknowledge until ``done``, when the fail bits first
show. Both stay listed in ``signoff/pending``; no checker holds them, so ``make check-survivors``
does not list them.

Checks
------

``make checks`` in ``make signoff`` failed one check, ``check-flat-clock``: every insertion and
skew item failed with "2 pins behind clock gates not judged, such as ANTENNA_12/A", although
13,770 sinks were reached and the figures lay within their limits (insertion 3.124 ns, skew
0.399 ns at slow). The router's antenna repair had put two ``sg13g2_antennanp`` on the gated clock
of ``u_ring.g_data[3].u_cg_data``, and the check took their pins for lost sinks. Commit
``75d37de`` makes a cell without outputs on a gated clock no sink, listed and counted, and
``make checks`` ran again in the clone at ``113600d``, from 08:38 to 08:57, and every check passed
(excerpt ``checks_top_route_9.txt``):

- Flat timing: setup +0.250 ns at the slow corner in ``func``, ``capture`` and ``mbist`` (+2.250 ns
  in ``shift``), hold +0.081 ns at the fast corner, no hold below +0.170 ns at the output ports,
  and the gating checks at all 193 gates +1.365 ns setup and +0.211 ns hold.
- Flat clock: 0.399 ns of skew and 3.124 ns of insertion at the slow corner over 13,770 sinks
  (0.205 and 1.382 ns fast), with the two diode pins listed. Clock-pin slew: least margin
  +0.476 ns.
- Flat IR: 0.368% VDD and 0.390% VSS at the workload's power (0.460% and 0.488% at 1.25 times);
  current density 28.0% of the LEF's limit at 1.25 times. The model items pass: the top alone
  reads 0.385% VDD against sign-off's 0.47%, and 0.407% VSS against 0.43%. The worst VDD drop
  moved from the channel between ring slots 1 and 2, where release 1.2's flat model and sign-off
  disagreed, to (1,802, 990) um, south of lane 1.
- TopMetal2 spacing, the trunk's width and spacing (0 of 176 segments narrow), the floorplan (lane
  52.2%, top 58.1%, channels 39.9 um, the register port's pins 139 um and the TAP's 207 um from
  their cells), the claim table's placement (3,206 cells, centroid (2,427, 677) um), the scan
  shift through all 44 chains (13,809 flops), the four-state reset and March C- on all 16 memories
  through the TAP passed.
- ``make check-survivors``: the unmodified RTL passes all twelve runs with the 28 checkers, each of
  release 1.2's ten survivors that change a register or gate is caught, and top 3 passes every run,
  as listed.

``make handoff`` (excerpt ``handoff_top_route_9.txt``) wrote 37 files. ``clk`` arrives at its
reference register ``u_claim_table.context_q[647]`` at 2.576 to 2.847 ns at slow, 1.644 to 1.817 ns
typical and 1.122 to 1.240 ns fast. The drop maps are ``ir_map_VDD_top_route_9.png`` and
``ir_map_VSS_top_route_9.png``.

``.ci/run`` on a clean clone of ``bd6940b`` with an empty ``HOME`` passed all 18 steps in 831 s on
15 cores (excerpt ``ci_top_route_9.txt``), the top's mutants among them in SIGNOFF OPEN on the
row of ``signoff/pending``. ``make bench-sim`` passed the twelve runs in the four-state simulator
from reset values and from a random start, on the working tree of ``bd6940b``.

The kit's extra DRC rules
-------------------------

``make drc-extra-top SIGNOFF_CORES=5`` ran sign-off's DRC of the top with the kit's extra rules on
this run's layout, in the clone after its ``make signoff``, from 08:11 to 09:19 (4,095 s, beside
the checks; excerpt ``drc_extra_top_route_9.txt``), and passed: 862 KLayout rules, 0 violations
counted, with each lane a black box that the lane's own run of this build (SIGNOFF PASS) had
checked with the same rules, and the ring memories the kit's. Of the extra decks only ``extra5``
reported markers: two minimum-area pieces of Metal4 (M4.d) where the top's wires meet lane pins
(release 1.2: three, on Metal3 and Metal4), and ``make drc-extra-areas`` measures each at
0.1449 um2 against 0.144 um2 in the top's stream (PASS).

Release 1.2 and this run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``top_route_8``)
     - This run
   * - Cells after synthesis, lane; top's own; four lanes and top
     - 15,800; 17,803; 81,003
     - 15,800; 18,701; 81,901
   * - Flip-flops, lane; top's own
     - 2,247; 4,894
     - 2,247; 4,900
   * - Utilization routed, lane; top
     - 52.2%; 57.9%
     - 52.2%; 58.1%
   * - Workload power, lane; top with lanes
     - 15.83 mW; 74.94 mW
     - 15.66 mW; 74.22 mW
   * - Sign-off setup slack, lane; top
     - +0.897 ns; +0.401 ns
     - +0.897 ns; +0.261 ns
   * - Sign-off hold slack, lane; top
     - +0.115 ns; +0.077 ns
     - +0.115 ns; +0.081 ns
   * - Flat setup; hold
     - +0.398 ns in every mode (slow); +0.105 ns (fast)
     - +0.250 ns in every mode but shift (slow); +0.081 ns (fast)
   * - Gating checks, setup; hold (gates)
     - +0.953 ns; +0.228 ns (193)
     - +1.365 ns; +0.211 ns (193)
   * - Flat skew over every sink of clk, slow; fast
     - 0.447 ns; 0.231 ns (13,771 sinks)
     - 0.399 ns; 0.205 ns (13,770 sinks)
   * - Insertion from the corner pin, slow; fast
     - 3.139 ns; 1.409 ns
     - 3.124 ns; 1.382 ns
   * - Clock-pin slew, least margin (slow)
     - +0.371 ns
     - +0.476 ns
   * - Flat IR drop at 1.25 times, VDD; VSS
     - 0.579%; 0.499%
     - 0.460%; 0.488%
   * - Sign-off IR drop, lane; top (VDD, VSS)
     - 0.018%, 0.021%; 0.760%, 0.427%
     - 0.018%, 0.021%; 0.474%, 0.432%
   * - Current density at 1.25 times
     - 28.3%
     - 28.0%
   * - Coverage, lane; top (lines, branches)
     - 99.86%, 98.16%; 99.82%, 98.78%
     - 99.86%, 98.19%; 99.71%, 98.83%
   * - Mutants, top; lane (all, control)
     - 26 and 17; 30 and 16
     - 25 and 16; 30 and 16

What stays open
---------------

- ``fornax_feb:mutants:all``: the top's draw catches 25 of 30, above.
- ``mutants_top``, ``mutants_lane``: release 1.2's survivors, which survive again; ten of them are
  caught by the project's checkers (``make check-survivors``), and top 3 is reached by no input.
- ``bench_claim_burst``: the top-level bench's burst cases do not show the sweep's fault; the claim
  table's unit bench does.
- The bench's runs take 64 to 77 s together, against sign-off's advice of 40 s.
