top_route_2: both levels again, with the layout faults of top_route_1 mended
=============================================================================

Both levels were rebuilt from synthesis with ``make gds-top`` on 4 threads (synthesis inputs
``3110c17186b8`` for the lane and ``d9005670df89`` for the top, after the claim table's RTL change
below), and signed off whole with ``--record`` (``build/signoff/feb_lane``, 5 threads, and
``build/signoff/fornax_feb``, 9 threads, side by side). Each fix below was found on a sign-off run of
the layout before it, tried in a build folder of its own, and then put into the flow.

.. image:: fornax_feb_final.png
   :width: 700

Faults and fixes
----------------

Supply taps. Each stub of a supply tap ran from the die edge to the outermost strap of its own
net, across the other net's strap 5 um nearer the edge, so every tap shorted VDD to VSS, and its
centre lay off the 0.005 um grid. ``flow/supply_taps.tcl`` now cuts the other net's straps around
each stub, with 5 um on either side, drops their TopVia2 cuts there, and centres the stub on the
0.01 um grid. The cut straps stay joined through the risers on either side of each gap.

TopMetal1 tracks. The technology LEF gives TopMetal1 a pitch of 2.28 um against a width of 1.64 um
and a spacing of 1.64 um. A signal net that jogged between neighbouring tracks over a ring memory
left a same-net spacing violation that ten rounds of the router and a reroute of the net did not
clear (``more nets than tracks`` at 2710.9, 804.3 um). ``flow/tracks.tcl`` now lays TopMetal1 tracks
at 3.28 um.

Cut resistance. Sign-off read the top's setup at -0.066 ns (``u_lane0/est_final`` into
``u_claim_table.ret_final_q``) where the flow read +0.371 ns. The net from the lane's output had
0.506 pF in both extractions but 1,313 ohm in the flow's against 4,887 ohm in sign-off's: the
platform's parasitics script sets every cut to a tenth of the technology LEF's resistance (2 ohm
for Via1 to Via4 instead of 20), and that value is written into the database, where extraction
takes it. ``flow/layer_rc.tcl`` sets the LEF's values at both levels.

ECO stage. ``flow/eco.tcl`` runs on each routed database: it extracts the wires, repairs slew,
capacitance, setup (with 0.15 ns of margin) and hold on them, puts a buffer after any data input
that reaches logic directly (sign-off failed ``port_buffers`` on ``m_ready``), reroutes the nets of
every changed cell and every net that the router's report names, and places fill again. At the
top the first pass left a 373 fF load at ``rebuffer6194/Y`` in sign-off, against a limit of 300 fF.

Slews at the top. With the cuts mended, sign-off still read -0.195 ns on
``u_claim_table.sel_tag_q[4]`` to ``ans_ctx_q[67]`` where the flow read +0.368 ns, with the same
parasitics. On that path an ``a22oi_1`` drove 145 fF with a 1.87 ns edge and a ``nand4_1`` 81 fF
with 1.64 ns, within Liberty's 2.5 ns limit, and the two timers disagree on such edges. The top's
repairs now keep a 60% slew margin (``SLEW_MARGIN``), which holds edges to about 1 ns.

Antennas at the lanes. Diodes beside each lane input (``flow/block_diodes.tcl``) took sign-off's
antenna check from 49 nets to 1 (``u_lane3/clm_ctx[50]``, 261.9 on Metal3 against 200). The
lane's abstract gives each input's gate area on Metal4, where the wire inside the lane reaches the
gate; the router's own check then counts the top's Metal3 wire into the pin as harmless, but
sign-off counts it. ``flow/abstract.tcl`` now gives the gate area without a layer, so the router
repairs as sign-off judges.

Trunk rule. ``create_ndr`` had been given its widths in a form that it read as the default rule,
so the trunk was routed at 0.2 um. The rule is now written as OpenROAD expects it and holds
0.6 / 0.42 um on Metal2 to Metal5, and the clk port's net joins the trunk.

RTL. Sign-off's rtl check found 161 of 4,137 registers' next states different at the top: it
paired the netlist's ``up_valid_q[e]`` with entry 7-e of the RTL's unpacked one-bit array. The two
flag arrays of ``rtl/feb_claim_table.sv`` are now packed vectors, with no other change.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Router violations
   * - routed (``top_route_1``)
     - ``fornax_feb``
     - +0.730
     - +0.044
     - 21
   * - routed, before the ECO
     - ``fornax_feb``
     - +0.289
     - +0.071
     - 0
   * - after the ECO
     - ``fornax_feb``
     - +0.540
     - +0.112
     - 0
   * - routed, before the ECO
     - ``feb_lane``
     - +0.672
     - +0.066
     - 0
   * - after the ECO
     - ``feb_lane``
     - +0.613
     - +0.134
     - 0

The flow's slacks since this run count the cuts at the LEF's resistance, so they read lower than
those of ``top_route_1``, and nearer sign-off's.

Sign-off
--------

The lane's whole run ended in **SIGNOFF PASS** (28 checks passed, the rest not applicable) and
wrote its row in ``runs/signoff.csv``: setup +0.609 ns and hold +0.112 ns over every mode and
corner, 25.8 mW, IR drop 0.038%, coverage 99.9% of lines and 99.1% of branches with the sine table
left out, mutants 28 of 30 over all modules. See `signoff_feb_lane_3 <signoff_feb_lane_3.txt>`_.

The top's whole run passed every check that had ended when this record was written: bench (17 of
17), coverage, mutants (27 of 30 over all modules, 18 of 20 in control logic), gate simulation,
equivalence, rtl (all 4,137 registers proved), structure, crossings, placement, macros, grid,
routing, antenna, power (138 mW with the lanes), IR drop (0.63% VDD, 0.52% VSS, the top's own
cells), parasitics, corners, slack (setup +0.296 ns at the slow corner into
``u_claim_table.ret_final_q``, hold +0.110 ns at the fast corner into a ring memory's data pin),
clocks, electrical, sdc, constrained and exceptions. Its lvs check stopped on the lane
(``inside/feb_lane``: nothing yet showed the lane clean), because the lane's run was still going
when it looked; once the lane's run had passed, a run of lvs and levels alone passed both (`signoff_fornax_feb_3
<signoff_fornax_feb_3.txt>`_). The kit's DRC decks run flat over the whole 9.8 mm2, four at a time; after 45
minutes none had ended, and the run was stopped there, without its verdict or its record row (see
`signoff_fornax_feb_2 <signoff_fornax_feb_2.txt>`_). The lane's nine decks take 105 CPU minutes
in all on its 1.1 mm2, and on the layout of ``top_route_1`` three of the top's decks had run 83 CPU
minutes each without ending, so a DRC run of the top needs several hours on its own.

.. code-block:: text

   SIGNOFF PASS feb_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   ERROR lvs          11 of 12 items passed, 1871 s
           error inside/feb_lane: nothing shows that this macro is clean: give its SPICE as netlist,
           or give its gds and sign that off first

Project checks
--------------

On the same layouts, with the sign-off runs' parasitics and power (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode, slow and fast
     - pass: setup +0.221 ns (lane to top, slow), hold +0.090 ns (in the top, fast)
   * - Insertion delay and skew of ``clk``, flat
     - pass: latest 2.865 ns slow and 1.238 ns fast (limit 5.9 ns); skew over the 12,976
       flip-flops 0.275 ns slow and 0.111 ns fast (limit 0.7 ns); with the 20 memory clock pins,
       0.903 ns and 0.402 ns, the ring memories being reached first
   * - Clock-pin slew
     - not judged: no SDC limits it (worst 0.100 ns slow, at a lane memory)
   * - Trunk width and spacing
     - **fail** on width: 4 of 133 segments at 0.2 um, 11.5 um of wire, namely the first 10.3 um
       of Metal3 from the clk port and three jogs of 0.2 to 0.6 um; 24 tapers that lie within
       3 um of a pin, up to 2.42 um long, are not judged. Spacing passes.
   * - TopMetal2 spacing
     - pass: no shape wider than 5 um, no short
   * - Floorplan measures
     - pass: lane utilization 50.4% routed, channels 39.9 um
   * - Flat IR drop, ten taps only
     - pass: 0.998% VDD, 0.948% VSS (limit 1.6%)
   * - Current density at 1.25 times the power
     - pass: worst 50.4% of the LEF limit, a TopMetal2 tap stub (limit 60%)
   * - Scan shift, reset, MBIST on the final netlists
     - pass: 44 chains of 13,035 flops; no unknown control output after reset; March C- passes on
       all 16 memories
