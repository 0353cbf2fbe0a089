top_route_3: the trunk at full width, a stiffer TopMetal2 grid, and the top signed off
=====================================================================================

The top was rebuilt from its floorplan with ``make all`` on 8 threads (synthesis inputs
``3110c17186b8`` for the lane and ``d9005670df89`` for the top, both as in ``top_route_2``); the
lane's layout is that of ``top_route_2``, its ECO stage giving the same DEF. Each fix below was found
on a sign-off run or a project check of the layout before it, and tried in a build folder of its
own before it went into the flow.

.. image:: fornax_feb_final.png
   :width: 700

Faults and fixes
----------------

Trunk width. The router left four pieces of the trunk at the default 0.2 um, writing them as
tapers, which it otherwise keeps for the last microns into a pin: 10.3 um of Metal3 from the clk
port to the trunk's first via, and three short pieces of a Metal5 jog beside a strap's via pad.
A stage after the ECO (``flow/trunk_stage.tcl``, ``flow/trunk_width.tcl``) now writes each trunk
net's wire again with the trunk's rule on every such piece that does not lie within 3 um of one
of its net's pins. A piece that at full width would come closer than the rule's 0.42 um to a
supply shape is moved sideways by the shortfall, with the ends of the pieces that meet it: on
this layout a jog on ``clk_root_net`` by 0.2 um and one on ``clk_h1_branch_net`` by 0.04 um. The
kit's DRC deck found no marker around the widened pieces on a clip of the first such layout.

IR drop at the top. The first whole run of the top with the trunk fix (on the grid of
``top_route_2``) counted each lane at the 25.8 mW of its own run, which the run of ``top_route_2``
had not yet found, and read 1.03% on VSS and 0.95% on VDD against the top's 1.0% share. The solver's
segment currents put two thirds of the loss on TopMetal2, four fifths of that within 100 um of the
taps, where the 5 um straps gather each tap's 30 mA. The TopMetal2 straps are now 10 um wide at
the same 40 um pitch, still 5 um apart (``flow/pdn_top.tcl``), and both levels' feed points were
written again (``scripts/power_sources.py``).

Slew on a long wire. With the new grid the router took a different course, and sign-off found one
far pin at 2.57 ns against Liberty's 2.51 ns, at the end of a 1,300 um wire from one inverter,
where the flow read 2.27 ns: the repair sizes a routed net's driver but does not buffer it. The ECO
stage now takes the wires off each net that has a pin over 60% of the slew limit on the extracted
wires (``ECO_SLOW_NET_PCT``, 29 nets), so that the repair buffers them, and routes them again with
the rest. A first try with repeaters every 600 um (``repair_design -max_wire_length``) put 2,362
of the smallest buffers on long wires and left setup at -0.153 ns in sign-off; it was dropped.

Setup margin. Sign-off read the top's setup about 0.25 ns below the flow's on every layout so far,
and +0.021 ns on this one with the old margin; the top's ECO now keeps 0.4 ns
(``ECO_SETUP_MARGIN``).

DRC rules. In the first whole run of this pass the kit's extra rules ran one deck to a core:
three took 15 to 36 minutes and found nothing (``LU.a``, ``LU.d``, ``LU.d1``), and three had not
ended after 80 minutes when the run was stopped for the changes above. The top's whole run now
leaves them out, as sign-off does at a release of over 10,000 cells, and ``make drc-extra-top``
runs them alone.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Router violations
   * - routed, before the ECO
     - ``fornax_feb``
     - +0.087
     - +0.088
     - 0
   * - after the ECO and the trunk stage
     - ``fornax_feb``
     - +0.590
     - +0.110
     - 0
   * - after the ECO (as ``top_route_2``)
     - ``feb_lane``
     - +0.613
     - +0.134
     - 0

Global routing of the top ended with 2 tracks of overflow on 2 gcell edges, which detailed
routing resolved.

Sign-off
--------

The lane's whole run (``build/signoff/feb_lane``, 6 threads, 13:37 to 14:17) ended in **SIGNOFF
PASS** with its new feed points: 28 checks passed, setup +0.609 ns, hold +0.112 ns, 25.8 mW, IR drop
0.038%, mutants 28 of 30; its row in ``runs/signoff.csv`` is unchanged. See `signoff_feb_lane_4
<signoff_feb_lane_4.txt>`_.

The top's whole run (``build/signoff/fornax_feb``, 10 threads, started after the lane's had
passed, 14:18 to 14:58) ended in **SIGNOFF PASS** and wrote the top's row in ``runs/signoff.csv``:
30 checks passed (frozen, rebuilt, faults and record not applicable). Setup +0.324 ns and hold
+0.109 ns over every mode at the slow and fast corners; power 137.4 mW with each lane at the
25.8 mW of its own run; IR drop 0.63% on VDD and 0.77% on VSS against 1.0%; DRC with the kit's main
rules, no marker (the extra rules left out, as above; density not checked); lvs with the lane as a
black box that its own run passed; rtl, equivalence, bench (17 of 17), gate simulation, coverage,
mutants (27 of 30 over all modules, 18 of 20 in control logic), antenna, routing, electrical,
clocks, crossings and levels all pass. See `signoff_fornax_feb_4 <signoff_fornax_feb_4.txt>`_.

.. code-block:: text

   SIGNOFF PASS feb_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fornax_feb: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC with the extra rules (``make drc-extra-top``, run by hand with the same configuration before the
``[decks]`` setting was added, 4 threads, from 13:37): at 16:57, when this record was written, four
of its six extra decks had ended with no marker (the latch-up rules ``LU.a``, ``LU.d`` and
``LU.d1``, and the deck that begins with ``M1.c``), and the ``wells`` deck had ended with none; the
extra deck that begins with the fill and active rules (``AFil.a``, ``Act.c``) and the one with
``LU.c`` and ``LU.c1`` had run for over three hours, one core each, without ending, and the main
decks were running again. That run was left going and its end is not part of this record.

Project checks
--------------

On the same layouts, with the sign-off runs' parasitics and power (``make checks``, 14:58 to
15:05):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode, slow and fast
     - **fail** on hold at the fast corner in every mode: -0.006 ns (TNS -0.009 ns) from
       ``u_core_regs.windows[26]`` to the output port ``scan_out[36]``. The check counts port
       budgets from the mean clock arrival over all 12,976 registers of top and lanes (1.087 ns
       fast); sign-off counts them from the mean over the top's 173 port registers (0.976 ns), and
       its hold passes. Setup passes: +0.249 ns (lane to top, slow); hold inside the lanes +0.112 ns
       and from the lanes to the top +0.378 ns (fast).
   * - Insertion delay and skew of ``clk``, flat
     - pass: latest 2.814 ns slow and 1.231 ns fast (limit 5.9 ns); skew over the 12,976
       flip-flops 0.540 ns slow and 0.246 ns fast (limit 0.7 ns); with the 20 memory clock pins
       1.238 ns and 0.541 ns, the ring memories being reached first
   * - Clock-pin slew
     - not judged: no SDC limits it (worst 0.113 ns slow, at a ring memory)
   * - Trunk width and spacing
     - pass: 124 of 124 segments at 0.6 um or more; 23 tapers within 3 um of a pin, up to 1.46 um
       long, not judged; no other net within 0.42 um
   * - TopMetal2 spacing
     - pass: 114 pairs of lines over 5 um wide side by side for over 50 um, none closer than
       5.00 um; no short
   * - Floorplan measures
     - pass: lane utilization 50.6% routed, channels 39.9 um
   * - Flat IR drop, ten taps only
     - pass: 0.707% VDD, 0.673% VSS (limit 1.6%); the lanes 0.53 to 0.58%
   * - Current density at 1.25 times the power
     - pass: worst 49.7% of the LEF limit, a TopMetal2 tap stub (limit 60%)
   * - Scan shift, reset, MBIST on the final netlists
     - pass: 44 chains of 13,035 flops with every memory enable low; no unknown control output
       after reset; March C- passes on all 16 memories

A try to meet the flat check's port reference as well: the flow's constraints asked for 0.15 ns
more hold at ``s_ready``, the result stream and the core scan outputs (commit ``82c8657``). The
rebuilt top (synthesis inputs ``5770441cb41e``; flow setup +0.423 ns after the ECO) failed
sign-off's hold at the fast corner by 0.008 ns from ``u_ring.wr_data_q[8]`` into
``u_ring.u_slot0.u_macro/A_DIN[8]``, in func, capture and mbist, with every other check that had
ended passing. It was taken back (``f5451c2``), the top rebuilt to the same DEF as the signed-off
layout, and its whole run (12 threads, 15:30 to 16:05) again ended in SIGNOFF PASS with the same
figures; ``make checks`` on it (16:08 to 16:15) gave the same results as below.

The trunk check's 23 tapers into pins and the skew's reading of "core registers" as the
flip-flops are the project's readings of the requirement, as in ``top_route_2``.
