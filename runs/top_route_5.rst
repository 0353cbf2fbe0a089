top_route_5: the trunk's neighbours at its spacing, and release 1.0 from a clean clone
====================================================================================

Both levels were built from a clean clone of commit ``575c2ad`` with ``build/`` empty, by
``make signoff NUM_CORES=8 SIGNOFF_CORES=10``. It started at 23:17:58 and ended at 00:19:53 with
exit status 0 (62 minutes): both levels to GDS, the whole sign-off run of the lane and then of the
top, each with ``--record``, and the project's checks. Its DEFs are the same, byte for byte, as
those of the working build on which the fix below was judged. The lane's DEF is also the same as
that of ``top_route_4``, so only the top's layout changed. ``signoff run --release`` then passed
at both levels on the same build.

.. image:: fornax_feb_final.png
   :width: 700

Fault and fix
-------------

``make check-trunk`` failed on ``top_route_4`` at one place. Net ``_00605_`` ran 0.360 um from
``clk_root_net`` on Metal5 at (2090.20, 1010.62) um, against the trunk rule's 0.42 um. The router
had left a jog of the trunk at the default width, beside a via stack of a TopMetal1 strap, and
the trunk stage widened it and moved it 0.32 um west to keep 0.42 um from the via's Metal5 pad.
That brought it to 0.36 um from ``_00605_``, which steps up a track just west of the jog. Neither
wire can move alone. The space between ``_00605_`` and the pad is 1.38 um, where the widened jog
needs 1.44 um, and ``_00605_`` has 0.025 um to spare before another net's Via4 pad.

The trunk stage (``flow/trunk_stage.tcl``, ``flow/trunk_width.tcl``) now looks for every signal
wire closer to a trunk wire than the rule's spacing, away from the trunk's pins (3 um, as the
check counts them). Each such net loses its wire and is routed again, with thin blockages
(0.02 um) on the facing side of the trunk wire, placed at the technology's spacing from it, so
that the router must keep the net more than the rule's 0.42 um away (0.47 um beside a wide trunk
wire on Metal5). The blockages go once the net is routed.
The router rewrites the trunk's jog as a taper while it routes, so the tapers are widened again
after it. On the top the stage found 6 places on one net, routed ``_00605_`` again in one round
with 0 violations, and then found none:

.. code-block:: text

   widen_trunk: clk_root_net: a Metal5 piece moved by -320 dbu to keep 0.42 um from a supply shape
   trunk: 6 places where a signal wire comes closer than the rule's spacing
   trunk: 1 nets routed again beside 6 blockages
   [INFO DRT-0199]   Number of violations = 0.
   widen_trunk: clk_root_net: a Metal5 piece moved by -200 dbu to keep 0.42 um from a supply shape
   trunk: 0 places left after round 1

Against ``top_route_4``, four nets of the top's DEF changed (``_00605_``, ``clk_root_net``,
``net6827`` and ``net6850``) and no cell. The stage takes about 10 seconds. Its search for close
wires was seen to find the six places on the ECO stage's database before the fix was in the flow.

Other changes in this run: the bench's checkers for the top's unreachable mutants
(``make check-assertions``, ``tb/README.rst``), a CI step for them, and a longer time-out for
``make drc-extra-top``. None of them changes a layout.

Sign-off and checks
-------------------

The lane's whole run ended in SIGNOFF PASS (28 checks) and the top's in SIGNOFF PASS (29 checks)
(excerpts ``signoff_feb_lane_6.txt`` and ``signoff_fornax_feb_6.txt``). Every project check passed,
and ``make signoff`` ended with exit status 0. ``signoff run --release`` then passed at both levels
on the same build (``signoff_feb_lane_release.txt``, ``signoff_fornax_feb_release.txt``), side by
side from 00:13, in 36 minutes on 4 jobs for the lane and 38 minutes on 6 for the top. They
compared 18 and 19 figures with ``runs/signoff.csv``, and every one held.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_4``
     - ``top_route_5``
   * - Lane setup, hold (sign-off, ns)
     - +0.825, +0.113
     - +0.825, +0.113
   * - Top setup, hold (sign-off, ns)
     - +0.556, +0.109
     - +0.556, +0.109
   * - Trunk spacing (``make check-trunk``)
     - 1 place at 0.360 um (needs 0.42)
     - 0 places
   * - Trunk width
     - 0 of 120 segments narrow
     - 0 of 120 segments narrow
   * - Skew over every sink of ``clk``, slow and fast (ns)
     - 0.369, 0.179
     - 0.368, 0.178
   * - Insertion delay, slow (ns)
     - 2.455
     - 2.453
   * - Flat setup, hold (ns)
     - +0.556, +0.109
     - +0.556, +0.109
   * - Flat IR drop, VDD and VSS
     - 0.697%, 0.682%
     - 0.697%, 0.682%
   * - Current density at 1.25 times the power
     - 48.5%
     - 48.5%
   * - Power (mW)
     - 134.0
     - 134.0
   * - Mutants, top
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The other project checks passed as before: TopMetal2 spacing, the floorplan of both final layouts
(lane 50.8% routed, channels 39.9 um, the AHB-Lite pins within 251 um of the register port, the
TAP's within 295 um of the TAP, each scan port within 99 um of its chain's end), scan shift
through all 44 chains (13,033 flops), the four-state reset check and March C- on all 16 memories
through the TAP on the final netlists.

``make handoff`` on this build wrote all 36 views in 48 seconds (``handoff_top_route_5.txt``). Its
IR and EM reports give the figures of ``ir_em_top_route_4.rst`` to the digits shown there: a drop
of 0.871% (VDD) and 0.852% (VSS) at 1.25 times the power, and 48.5% of the DC limit at worst. The
power that feeds them is the same to 0.01 mW. The written SDC files name the same reference
registers, and the top's ``func`` SDC read back gives the same slacks within 0.1 ps.

Tests after the run
-------------------

The lane's survivors were read one by one after this run (``tb/README.rst``). Mutant 110
(``down_mask_q[0]`` stuck at 0 where ``feb_fit`` decides to fit a down-chirp) needed a packet that
sends its first down-chirp window twice, which no case did. ``model/gen_cases.py`` now sends it
twice in ``malformed``, and the case's expected estimates are unchanged. On that commit
(``cf8682e``) sign-off's bench, coverage, gate-level and mutant checks ran again at both levels on
the working build, whose DEFs are this run's, each into its own folder, and all passed
(``signoff_feb_lane_7.txt``, ``signoff_fornax_feb_7.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make signoff`` (``575c2ad``)
     - Again (``cf8682e``)
   * - Lane mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - Top mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches, lane and top
     - 99.85%, 99.09%; 99.81%, 99.35%
     - the same
   * - Bench and gate-level checks
     - 17 of 17 and 24 of 24 items at the top, 15 of 15 and 24 of 24 at the lane
     - the same

Mutant 22 (``wen_q`` stuck at 1 in the lane's BIST, so that every BIST read also writes) needed
a memory fault that changes a stored word, which the memory models could not inject. They now take
decoder faults, in which a write to one address also writes its neighbour, and the ``mbist`` run
sets one in ring slot 0 and in a third memory of each lane and expects ``MBIST_STATUS`` to flag
exactly those five. The same checks ran again on that tree, and all passed
(``signoff_feb_lane_8.txt``, ``signoff_fornax_feb_8.txt``): the lane's mutants 29 of 30 and 16 of
20, the top's 27 of 30 and 18 of 20, coverage unchanged, bench and gate-level checks all passing.
``make check-assertions`` passed its 24 runs with 8 checkers each.

The layouts, the other sign-off checks and the release runs do not read the testbench and were
not run again.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit ``9ec7c2d``, with an empty ``HOME`` and pinned
to 10 cores, passed all 17 steps in 9.1 minutes, the new ``assertions`` step among them. A second,
on ``fc4e800`` with the changed test case, passed all 17 in 8.3 minutes, and a third, on
``111b730`` with the decoder faults, all 17 in 8.0 minutes on 15 cores.

DRC with the kit's extra rules (R6)
-----------------------------------

``make drc-extra-top`` was started at 22:24 on a copy of this layout, three decks at a time, with
six times the tool's time-out, and ran to its end at 03:13 (17,341 s). The copy held no report of
the lane's own sign-off run, so sign-off read inside the lanes as well (excerpt
``drc_extra_top_route_5.txt``).

.. list-table::
   :header-rows: 1

   * - Deck
     - Time (s)
     - Markers
   * - ``NW.a`` and 178 more rules
     - 10,337
     - 0
   * - ``LU.a``
     - 4,691
     - 0
   * - ``LU.c``, ``LU.c1``
     - 10,927
     - 0
   * - ``LU.d``
     - 4,733
     - 0
   * - ``LU.d1``
     - 4,970
     - 0
   * - ``M1.c`` and 87 more rules
     - 2,883
     - 0
   * - Front end
     - 2,461
     - 0
   * - Wells
     - 1,521
     - 0
   * - Main rules with the extra options
     - 2,285
     - 6,144 ``metal1_pin_Offgrid``

Every extra rule passed. Sign-off's verdict was FAIL on the 6,144 off-grid Metal1 pin shapes.
``make drc-extra-markers`` (``scripts/drc_markers_in_memories.py``) places every one of them inside
the 12 single-port memories of the lanes, 512 in each, so they lie in the kit's own memory layout.
Sign-off takes that memory as a black box where a level places it (the lane's own run), but not
when it reads it through the lane's stream. The same markers came up in a whole run of the top at
22:25 in the working tree, whose lane stream no lane run had judged. The script was seen to fail
on a copy of the report with one marker moved outside the memories.

What was not checked
--------------------

The top's DRC with the extra rules passes but for the kit's memory layout, as above. Five mutants
of the top and five of the lane survive sign-off's draw, and ``tb/README.rst`` gives the reason
for each.
