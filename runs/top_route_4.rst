top_route_4: every clock sink within the skew target, the review's findings, both levels again
==============================================================================================

Both levels were built from a clean clone of commit ``5530c80`` with ``build/`` empty, by
``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` (synthesis inputs ``d193ac358540`` for the lane and
``5b7a5faac673`` for the top). The run built both levels to GDS, ran the whole sign-off of the lane
and then of the top, each with ``--record``, and then the project's checks. Its DEFs are the same,
byte for byte, as those of the working build on which each fix below was judged. The faults are
those of the implementation review (``doc/design_review.rst``, R1 to R8), and two more that the
fixes brought up.

.. image:: fornax_feb_final.png
   :width: 700

Faults and fixes
----------------

Memory clocks (R1). The ring memories hung on the tap at the H-tree's root, and the tree builder
gave them a short branch of their own, so ``u_ring.u_slot1`` was clocked at 1.576 ns (slow) against
2.274 ns at the earliest flop. The lanes' memories were 0.35 to 0.45 ns ahead of the lanes' flops
for the same reason. At both levels the memories' clock pins now leave the clock net before the
tree is built (``flow/memory_clock_detach.tcl``). After the tree, each memory gets a leaf buffer of
its own, of the same cell as the nearest register leaf and driven from that leaf's input
(``flow/post_cts.tcl``). A first version joined each memory to the nearest leaf itself. Its skew
was 0.389 ns, but sign-off's clocks check found 4 clock pins at 203 ps against 150 ps at the
typical corner, on the leaf that a ring memory had joined, 243 um from its driver. The flat clock
check now judges every sink of ``clk``. On ``top_route_3`` it fails at 1.238 ns (slow).

Port reference (R2). The flat timing check read the project's constraints on the flat netlist,
where the sign-off helper took the mean over all 12,976 registers, lanes included, 0.11 ns later
than the top's own registers that sign-off counts from, and missed hold at ``scan_out[36]`` by
6 ps. The specification now names the reference, one register per clock among the top's own
flip-flops, and the flat checks read the top's SDC as the timer writes it on the final database,
where that register is a plain ``-reference_pin`` (``scripts/handoff.mk``, ``make flat-sdc``). On
the ``top_route_3`` databases the check then passes. No ECO change was needed, since no output
port's hold is below the worst hold of the design.

Bus reset (R3). The register port took ``hresetn`` through a two-flop synchronizer, so a transfer
in the first two ``hclk`` cycles after it rose was ignored. The port's flops now take ``hresetn``
directly, and its release is constrained as an AHB-Lite input (commit ``00353ae``). Sign-off's
crossings check passes with ``hresetn`` out of the reset crossing entries.

South pins (R4). ``flow/floorplan.py`` plans the south edge by interface, and
``flow/scan_pins.tcl`` moves the top's chain ports to their chains' ends after global placement.
The top's chains are stitched on the first, rough placement, before the pins are placed, so the
pin placer put them up to 745 um from their chains' final ends until that step was added. With the
new plan ``clk`` and ``rst_n`` came to adjacent tracks, and sign-off's routing check found the
trunk's wide Metal3 at ``clk`` 0.96 um from ``rst_n``'s wire (a Metal3 spacing marker). They now
have stretches 10 um apart. The floorplan check's first TAP judgement included ``scan_en``, which
drives every scan flop and shares the TAP's stretch; it now judges the six TAP signals.

Mutants (R5), preamble (R8), CI (R7). The three survivors of ``top_route_3`` survive again. None
can be reached from the ports, and a bench checker bound inside a lane is refused by sign-off's
design check, so ``tb/README.rst`` gives each reason. The workload run reports
``preamble_up_cycles`` (43,115) beside ``preamble_cycles`` (53,355). The CI dry run of the new
``scripts/ci_checks.sh`` took 9.6 minutes (16 passed, 0 failed) against 26.5, and 10.1 minutes on
10 cores from a clean clone of the landed tree (commit ``8d39408``, empty ``HOME``).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Overflow at global route
     - DRC after routing
     - Area (um2)
   * - ``feb_lane``
     - +0.897
     - +0.120
     - 0
     - 0
     - 541,397 (51%)
   * - ``fornax_feb``
     - +0.585
     - +0.109
     - 2 tracks on 2 gcell edges
     - 0
     - 5,528,306 (57%)

Sign-off and checks
-------------------

The lane's whole run ended in SIGNOFF PASS (28 checks), the top's in SIGNOFF PASS (29 checks),
and ``signoff run --release`` passed at both levels on the same build (excerpts
``signoff_feb_lane_5.txt``, ``signoff_fornax_feb_5.txt``, ``signoff_feb_lane_release.txt``,
``signoff_fornax_feb_release.txt``). ``make signoff`` ended with exit status 2, because one project
check failed (``make check-trunk``). It took 64 minutes on 8 threads for the flow and 12 for
sign-off. The two release runs took 38 minutes each, on 4 and 8 jobs; the top's compared 19 figures
with ``runs/signoff.csv`` and the lane's 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_3``
     - ``top_route_4``
   * - Lane setup, hold (sign-off, ns)
     - +0.609, +0.112
     - +0.825, +0.113
   * - Top setup, hold (sign-off, ns)
     - +0.324, +0.109
     - +0.556, +0.109
   * - Skew over every sink of ``clk``, slow and fast (ns)
     - 1.238, 0.541 (0.540 and 0.246 over the flops)
     - 0.369, 0.179
   * - Insertion delay, slow (ns)
     - 2.814
     - 2.455
   * - Flat hold, fast (ns)
     - -0.006 at ``scan_out[36]``, with the check's own reference
     - +0.109; output ports +0.140 (``hresp``) and +0.21 (``m_data[38]``, ``clk``)
   * - Farthest AHB-Lite pin from the register port's cells (um)
     - 2,147
     - 251
   * - Farthest TAP signal from the TAP's cells (um)
     - 2,069
     - 295
   * - Farthest scan port from its chain's end (um)
     - 931
     - 99
   * - Flat IR drop, VDD and VSS (workload's power)
     - 0.707%, 0.673%
     - 0.697%, 0.682%
   * - Current density at 1.25 times the power
     - 49.7%
     - 48.5%
   * - Power (mW)
     - 137.4
     - 134.0
   * - Mutants, top
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The project's checks: flat timing, flat clock, flat IR, current density, TopMetal2 spacing, the
floorplan of both final layouts, scan shift through all 44 chains (13,033 flops), the four-state
reset check and March C- on all 16 memories through the TAP passed. The trunk check passed on
width (0 of 120 segments narrow) and failed on spacing at one place: ``clk_root_net`` and net
``_00605_`` 0.360 um apart on Metal5 at (2090.20, 1010.62) um, against the rule's 0.42 um. The
trunk stage widens the router's tapers to the rule's width and moves them clear of supply shapes
only. The fix, moving the neighbouring signal wire clear or rerouting it in the same stage, was
not made in this run.

The flat checks counted port budgets from the registers named in the written SDC: ``clk`` at
``u_claim_table.up_key_q[4][3]`` (0.970 ns at the fast corner), ``hclk`` at
``u_ahb_port.hrdata[1]`` and ``tck`` at ``u_tap.done``. The output-port hold figures come from a run
of ``make check-flat-timing`` on the same databases after this run, once the check reported them.

DRC with the kit's extra rules (R6)
-----------------------------------

``make drc-extra-top`` was started at the session's start, at 17:34, on the layout of
``top_route_3``, with one core a deck, beside the work on this run. Sign-off's DRC ended in ERROR
after 232 minutes: the deck with ``LU.c`` and ``LU.c1`` had not finished after 180 minutes, the
time that sign-off gives a deck at this size, so the run judged no marker. The table gives what
each deck's own report held at that point (excerpt ``drc_extra_top_route_3.txt``).

.. list-table::
   :header-rows: 1

   * - Deck
     - End
     - Markers in its report
   * - Main rules with the extra options
     - ended after 37 minutes
     - 6,144 ``metal1_pin_Offgrid``, all inside the 12 lanes' single-port memories, 512 each
   * - Front end, wells
     - ended
     - none
   * - ``LU.a``, ``LU.d``
     - ended after 88 and 90 minutes
     - none
   * - ``NW.a`` and 180 more rules; ``M1.c`` and 89 more rules
     - ended when the machine ran out of memory (the kernel stopped the largest process)
     - no report
   * - ``LU.c``, ``LU.c1``
     - stopped by sign-off after 180 minutes
     - no report
   * - ``LU.d1``
     - stopped with the run after about 100 minutes
     - no report

The off-grid markers lie in the kit's memory layout, not in the project's own shapes, and the ring's
two-port memories have none. Nothing here counts as passed, and the run was not repeated on the
layout of this run.

What was not checked
--------------------

The top's DRC with the extra rules, as above. The three surviving mutants of the top have no test
or bench assertion. The hand-off views of this run are listed in ``handoff_top_route_4.txt``.
