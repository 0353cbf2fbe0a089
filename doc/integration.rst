Integration notes
=================

Fornax-FEB is delivered as one hard block, ``fornax_feb``, with its four lanes merged in. The chip
sees the ports of ``doc/interface.rst`` and the views listed below.

The figures in these notes come from the final databases of ``runs/top_route_9.rst``, release 1.2
rebuilt with the repaired TAP, register port and claim table. That build keeps release 1.2's
outline, floorplan, pin stretches and supply taps, and the lane's layout DEF for DEF, and changes
the top's logic, its placement, clock tree and decap cells, so the figures of release 1.2
(``runs/top_route_8.rst``) that depend on them are replaced here. Release 1.2 added 13 claim
entries and the decap cells. Release 1.1 added clock gates to the lane and the top, and with them a
smaller lane, a new outline of the block and a new clock tree, so none of the layout figures of
release 1.0 (``runs/top_route_5.rst``) holds. The clock arrivals at the reference registers per
corner and the drop maps are those that ``make handoff`` wrote on the databases of ``top_route_9``.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``, with the lane's under
``feb_lane/`` and the top's under ``fornax_feb/``. It reads the final databases and the sign-off
runs as they stand and builds neither, so ``make all`` and ``make signoff`` come first. The folder
is written anew on every run, and ``files.csv`` lists each file with its level, view, the stage
that made it, its size and its SHA-256 checksum. The target fails when a view is missing or empty,
or when one of the checks below fails. Every input can be pointed elsewhere by a ``HANDOFF_*``
variable of ``scripts/handoff.mk``.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Made by
   * - GDS
     - ``feb_lane.gds``, ``fornax_feb.gds`` (lanes merged)
     - The final stage (``make gds-lane``, ``make gds-top``), streamed from the lane's ECO database
       and from the top's trunk database.
   * - LEF abstract
     - ``feb_lane.lef``, ``fornax_feb.lef``
     - The abstract stage (``make abstract-lane``, ``make views-top``), in its slow corner's
       session.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - The abstract stage, one session for each corner.
   * - Netlist
     - ``feb_lane.v``, ``fornax_feb.v``, and ``fornax_feb_flat.v`` for flat simulation
     - The final stage. The flat netlist is joined at hand-off.
   * - SPEF
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``,
       and ``LEVEL_nominal.spef``
     - Sign-off's extraction at each of its three corners. The nominal file is the final stage's
       own extraction at nominal RC, which the abstracts were timed with.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_mbist.sdc``
     - A timer session on the final database at hand-off (``flow/write_sdc.tcl``).
   * - IR and EM reports
     - ``ir_em/``
     - ``make ir-em-report``, whose folder is taken whole.
   * - TAP instructions
     - ``fornax_feb_tap_instructions.csv``
     - ``scripts/tap_instructions.py`` at hand-off.
   * - Clock arrivals
     - ``fornax_feb_clock_arrivals.csv``
     - A timer session for each corner on the top's final database with the written ``func`` SDC
       at hand-off (``flow/clock_arrivals.tcl``), tabled by ``scripts/clock_arrivals.py``.

On ``top_route_9`` ``files.csv`` lists 37 files: 14 of the lane, 15 of the top, the clock
arrivals, the TAP instructions and the six files of ``ir_em/``.

The top's stream already holds the lanes, since the final stage merges the lane's GDS into it.
``scripts/handoff_gds.py`` reads both streams with KLayout and checks that the top places
``feb_lane`` four times and that every shape and instance of every cell of the lane's own GDS is in
the top's copy. Where the top's ``feb_lane`` cell is empty, it merges the lane in and checks again.
On the final databases of ``runs/top_route_9.rst`` the top's stream was taken as it stands. Its
copies of 107 library cells (standard cells, vias and memory leaf cells) hold each shape twice,
because the stream adds the lane's copy of a cell to the top's own, and ``RSC_IHPSG13_CDLYX1``
carries the boundary boxes of both memories (189/4 and 235/4), which the kit's two memory streams
draw on different layers under that one name. Both leave the drawn geometry as it is.

The lane's abstracts are those that the top was built with. The timing models of both levels were
written from the ``func`` constraints less the driving cells, on the flow's own extraction. Each
input's gate area in the LEF counts from the lowest layer, as sign-off's antenna check counts it.
The flat netlist is the lane's final netlist followed by the top's, so ``feb_lane`` is defined
once. It is elaborated in the simulator with the kit's cell and memory models, and the hand-off
fails on any message that the elaboration gives.

The SDC files are the project's constraints as the timer holds them on the final database. One
session for each level and mode loads the slow, typical and fast corners with sign-off's extraction
at each, reads the constraints from ``constraints/`` with the sign-off helper on the built tree,
and writes them out. Each port budget's ``at_mean_arrival`` thus becomes a plain
``-reference_pin`` on the register nearest the mean clock arrival at all three corners at once,
and every clock is propagated. The library name that the timer writes into each
``set_driving_cell`` is taken out, so that a file reads with any one corner's libraries. A fresh
session then reads the written file without the helper. It must give no warning while reading it,
no warning that the first session did not give, and the same worst setup and hold slack at each
corner to 1 ps. On ``top_route_9`` the lane's sessions give no warning. At the top both
sessions of each mode give the same warnings, all from the lane's timing model: its 28 constant
outputs (such as ``est_ctx[104]``) have no timing arc in any corner's model, and in every mode but
``shift`` the model cannot tell that ``bist_check`` and ``bist_ren`` of a lane switch together.

On the final databases of ``runs/top_route_9.rst`` every port budget of every mode resolved to one
register for each clock, and the written SDC files of all four modes name the same registers
(``runs/handoff_top_route_9.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference register (clock pin)
     - Port delays
   * - ``feb_lane``
     - ``clk``
     - ``clm_ctx_q[29]$_DFF_P_/CLK``
     - 1,086
   * - ``fornax_feb``
     - ``clk``
     - ``u_claim_table.context_q[647]$_DFF_P_/CLK``
     - 390
   * - ``fornax_feb``
     - ``hclk``
     - ``u_ahb_port.reg_wdata[11]$_DFF_P_/CLK``
     - 234
   * - ``fornax_feb``
     - ``tck``
     - ``u_tap.dr_shift[26]$_DFFE_PN0P_/CLK``
     - 8

The register changes with every new clock tree, so the SDC files belong to the database that they
were written on, and ``make handoff`` writes them again each time. The same run measures the
arrival of each clock at its register and writes ``fornax_feb_clock_arrivals.csv``: for each clock
of the top and each corner, the reference register that the written ``func`` SDC names, the early,
late and mean arrival of the rising edge there in ns from the block's clock pin, and the derates
that the SDC brings. Each corner has a timer session of its own, with that corner's libraries and
sign-off's extraction at that corner. The target fails on a reference pin that names nothing, on a
pin that is no register's clock pin, on a missing view and on a report line that it cannot read.
`Clocks at the ports`_ gives the figures of ``top_route_9``.

The TAP instruction list is generated from ``rtl/feb_tap.sv``, whose codes, register lengths,
capture value and reset instruction it reads, and the descriptions come from the instruction table
of ``doc/interface.rst``. The script fails where the two disagree. The list gives all 16 codes,
with BYPASS for each code that selects no other register.

Placement and pins
------------------

The block is a 2:1 rectangle of 4,368.88 by 2,187.28 um, with a core of 4,348.80 by 2,165.94 um
whose lower left corner is at (10.08, 11.34) um. The four lanes stand in a row along the north
edge, ``u_lane0`` in the west, each 1,037.68 by 1,038.16 um and placed R0. Their lower left
corners are at x 48.96, 1,126.56, 2,204.16 and 3,281.76 um and y 1,137.78 um, a pitch of
1,077.60 um. The channels between the lanes are 39.9 um wide. Beside the outer lanes, 38.9 um
(west of ``u_lane0``) and 39.4 um (east of ``u_lane3``) are left to the core's edge. The channel
band lies below the lanes, the four ring memories below the band, and the register port, TAP and
memory BIST controller along the south edge. The TAP's cells are fenced in a region of 230 by 150 um
beside its pins (x 1,956.80 to 2,186.80 um, y 11.34 to 161.34 um, ``flow/tap_region.tcl``). The
block uses every routing layer up to TopMetal2, and TopMetal2 belongs to it over its whole area
(see `Supply`_).

``flow/floorplan.py`` gives each group of pins a stretch of one edge, planned by interface, and the
placer puts the pins within it. The tables give the stretches written for ``top_route_9``
(``build/fornax_feb/floorplan/pins.tcl``) and the places of the pins in that run's final DEF, in um
from the die's lower left corner. The LEF abstract gives each pin's place. Signal pins lie on the
die edge, on Metal2 (0.2 by 0.72 um) on the south edge and on Metal3 (0.72 by 0.2 um) on the west
and east edges. The north edge has no signal pins, and the supply taps are given under `Supply`_.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch planned
     - Pins placed
   * - west
     - ``s_valid``, ``s_ready``, ``s_data[39:0]``
     - y 845.91 to 1,127.78 (the channel band)
     - y 846.30 to 880.74
   * - east
     - ``m_valid``, ``m_ready``, ``m_data[63:0]``, ``m_last``
     - y 845.91 to 1,127.78
     - y 846.30 to 901.74
   * - south, corner
     - ``clk``, ``rst_n``
     - x 10.08 to 30.08 (``clk``), x 40.08 to 60.08 (``rst_n``)
     - ``clk`` 29.28, ``rst_n`` 60.00
   * - south, lanes' chains
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 20 um under the lane's own pin of the chain (table below)
     - within 1 um of the middle of each stretch
   * - south, test
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``scan_en``, ``test_mode``
     - x 2,171.36 to 2,188.61
     - x 2,172.00 to 2,188.32
   * - south, AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``scan_in[43]``,
       ``scan_out[43]``
     - x 2,208.61 to 2,463.04
     - x 2,209.44 to 2,462.88 (``hclk`` 2,352.48, ``hresetn`` 2,382.24)
   * - south, top's ``clk`` chains
     - ``scan_in[42:32]``, ``scan_out[42:32]``
     - x 70.08 to 4,298.88, then moved to the chain's end
     - table below

``clk`` and ``rst_n`` have stretches of their own, 10 um apart, because the clock trunk leaves the
``clk`` pin at three times the minimum width and would take the next track from the ``rst_n`` wire.
The test and AHB-Lite groups fill the gap between the scan pins of ``u_lane1`` and ``u_lane2``, in
front of the register port and the TAP. Each lane's scan ports stand under the lane's scan pins,
where its chains end. The stretches of ``u_lane0`` are given below, and those of lane ``n`` lie
``n`` times 1,077.60 um further east, with the port bits raised by ``8n``.

.. list-table::
   :header-rows: 1

   * - Chain ``k`` of ``u_lane0``
     - ``scan_in[k]``
     - ``scan_out[k]``
   * - 0
     - x 317.84 to 337.84
     - x 350.48 to 370.48
   * - 1
     - x 352.40 to 372.40
     - x 523.28 to 543.28
   * - 2
     - x 521.36 to 541.36
     - x 522.32 to 542.32
   * - 3
     - x 561.68 to 581.68
     - x 590.48 to 610.48
   * - 4
     - x 642.32 to 662.32
     - x 778.64 to 798.64
   * - 5
     - x 824.72 to 844.72
     - x 868.88 to 888.88
   * - 6
     - x 867.92 to 887.92
     - x 1,061.84 to 1,081.84
   * - 7
     - x 1,060.88 to 1,080.88
     - x 1,063.76 to 1,083.76

The top's 11 chains on ``clk`` are stitched on the first, rough placement, before their ends are
known, so their ports are planned along the whole south edge. After global placement
``flow/scan_pins.tcl`` moves each port to the nearest free Metal2 track below the flop at its end
of the chain, two tracks clear of every other pin. The ``hclk`` chain's ports stay in the AHB-Lite
group.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` at x
     - ``scan_out`` at x
   * - 32
     - 1,549.92
     - 2,045.28
   * - 33
     - 1,390.56
     - 1,432.32
   * - 34
     - 1,428.96
     - 1,975.68
   * - 35
     - 1,857.12
     - 1,862.40
   * - 36
     - 1,913.76
     - 2,230.56
   * - 37
     - 2,208.48
     - 2,281.92
   * - 38
     - 2,354.40
     - 2,386.08
   * - 39
     - 2,369.76
     - 3,059.52
   * - 40
     - 2,986.08
     - 3,271.68
   * - 41
     - 3,285.60
     - 3,401.76
   * - 42
     - 3,525.12
     - 3,689.28

``scripts/check_floorplan.py`` holds every pin to its stretch. On the final DEF of ``top_route_9``
all 323 signal pins are on their edge and in their stretch, ``clk`` is 29.6 um from the south-west
corner, and the farthest chain port is 64 um in x from its chain's end (``scan_out[43]``).

Supply
------

TopMetal2 carries the block's supply. Its straps run east to west across the whole die, so the chip
routes no wire of its own on TopMetal2 over the block. Supply enters only through five VDD and five
VSS taps, three of each on the north edge and two on the south. Each tap is a TopMetal2 stub from
the die edge to the nearest strap of its net, with a pin 5 um wide that covers the stub, whose
centre is given below, and the pad ring's supply lines must reach each of them. The north taps
stand at the quarter points of the north edge and the south taps at its thirds, each VDD tap
30 um west of the point and each VSS tap 30 um east of it. The north taps carry more than the south
ones because they also feed the lanes. The centres come from the final DEF of ``top_route_9``. The
currents come from the flat analysis of the same final layouts, in the IR and EM reports that
``make handoff`` took from that build (``ir_em/taps.rpt``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Centre, x and y (um)
     - Current at the workload's power (mA)
     - Current at 1.25 times the power (mA)
   * - ``VDD_north_1``
     - 1062.22, 2168.06
     - 17.15
     - 21.43
   * - ``VDD_north_2``
     - 2154.44, 2168.06
     - 15.84
     - 19.80
   * - ``VDD_north_3``
     - 3246.66, 2168.06
     - 16.35
     - 20.44
   * - ``VDD_south_4``
     - 1426.29, 19.42
     - 6.24
     - 7.80
   * - ``VDD_south_5``
     - 2882.59, 19.42
     - 6.26
     - 7.83
   * - ``VSS_north_6``
     - 1122.22, 2160.56
     - 17.91
     - 22.39
   * - ``VSS_north_7``
     - 2214.44, 2160.56
     - 16.51
     - 20.64
   * - ``VSS_north_8``
     - 3306.66, 2160.56
     - 17.06
     - 21.33
   * - ``VSS_south_9``
     - 1486.29, 11.92
     - 4.05
     - 5.06
   * - ``VSS_south_10``
     - 2942.59, 11.92
     - 6.31
     - 7.89

Each rail carries 61.85 mA at the workload's power and 77.31 mA at 1.25 times it. The workload's
power is sign-off's figure for the top with its four lanes, 74.22 mW at 1.20 V (typical corner),
in which each lane counts with the 15.66 mW of its own run. Of it, 28.63 mW is the memories'
(6.07 mW in each lane and 4.35 mW at the top), which is an estimate, because it comes from the
memories' typical-corner Liberty alone. The analysis spreads the memories' current evenly over
their pins, and it makes 37% to 40% of each tap's current, so the tap currents are estimates too.

The specification's static drop limit of 2% per rail at 1.25 times the sustained workload's power is
counted from the taps, so it assumes that the ten taps are fed without further drop. The drop in the
package and the pad ring is the chip's. Inside the block the drops of the two levels add, and the
limit is shared between them as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop counted
     - Share at the workload's power
     - Share at 1.25 times
     - ``top_route_9`` at 1.25 times, VDD and VSS
   * - ``fornax_feb``
     - from the taps to its own cells and to the points where its vias land on a lane's TopMetal1
     - 1.0%
     - 1.25%
     - 0.460%, 0.488%
   * - ``feb_lane``
     - from those landings to the lane's own cells
     - 0.6%
     - 0.75%
     - 0.026%, 0.027%
   * - the block
     - from the taps
     - 1.6%
     - 2.0%
     - 0.460%, 0.488%

The worst drop of both rails lies in the top's own grid, on Metal1 in the channel band (x 1,802.16,
y 990.36 um for VDD, and x 2,383.44, y 858.06 um for VSS, near the band's south edge), so the
block's drop is the top's share. The largest share inside a lane is that of ``u_lane0`` on VDD and
of ``u_lane3`` on VSS. The memories' loads give 27% of the worst VDD drop and 25% of the worst VSS
bounce, so these figures are estimates as well. At the workload's power itself the block's drop is
0.368% (VDD) and 0.390% (VSS). Sign-off's own analysis of the top reads 0.47% for VDD at the same
place and 0.43% for VSS, against 0.385% and 0.407% for the flat analysis of the top alone, within
the 0.15% that ``make check-flat-ir`` allows.

``make ir-em-report`` gives the drop of each level, the maps of both rails (``ir_map_VDD.png``,
``ir_map_VSS.png``) and the tap currents from one flat solution of top and lanes, and
``make check-flat-ir`` judges the block's 1.6% at the workload's power. ``make handoff`` runs
``make ir-em-report`` first and takes its folder whole as ``ir_em/``, so the drop figures, maps and
tap currents above are those of the handed-off database.

Decoupling
~~~~~~~~~~

Both levels fill their standard-cell rows with the kit's decap cells wherever a gap is four sites
or wider (``sg13g2_decap_8`` and ``sg13g2_decap_4``), and with ``sg13g2_fill_2`` and
``sg13g2_fill_1`` elsewhere (``runs/decap_1.rst``). Neither the kit's Liberty nor its LEF states a
capacitance for these cells; ``make decap-report`` simulates each as the kit's CDL netlist gives it,
with the kit's typical MOS models at 1.2 V: 35.46 fF for ``sg13g2_decap_8`` and 17.92 fF for
``sg13g2_decap_4``. The final DEFs of ``top_route_9`` hold:

.. list-table::
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Decoupling
   * - ``feb_lane``, each of four
     - 33,527
     - 2,965
     - 1,242 pF
   * - ``fornax_feb``, its own rows
     - 285,623
     - 8,024
     - 10,273 pF
   * - the block
     - 
     - 
     - 15.24 nF

Most of the top's share sits in the rows south of the ring, where the top has little logic; the
lanes' share sits among their cells. The cells add leakage that the Liberty states (27.7 uW per lane
and 229 uW in the top's rows at the typical corner), and no switching. The figure is a small-signal
one from typical models: it leaves out the gate resistance and the grid between a decap cell and the
cells it serves, and the chip's own decoupling at the pads and in the package comes on top.

Clocks at the ports
-------------------

Inside the block, registers that hold their value in most cycles take their clock through a clock
gate (``doc/specification.rst``, clock gating). Each gate is the kit's latch-based
``sg13g2_slgcp_1`` behind the wrapper ``feb_clock_gate``, with ``scan_en`` on its test enable. It
passes every rising edge that finds its enable or ``scan_en`` high. Traced through the final DEFs
of ``top_route_9``, each lane holds 28 gates over 2,158 of its 2,247 flip-flops, and the top 81,
of which 79 are on ``clk`` over 4,504 of its 4,762 flip-flops and 2 on ``hclk`` over 40 of its 59.
The TAP's ``tck`` domain has no gate. The clock tree runs through the gates, and a balance step
after the tree (``flow/clock_balance.tcl``) brings each early branch to the latest one with delay
cells at its root. A gated flip-flop therefore counts in the skew and in the choice of a reference
register like any other. Each gate's enable is timed against the gate's own clock pin (the gating
check). The flat timing check reads this check at every gate of the top and the lanes in every
mode at the slow and fast corners, and fails on a negative slack or a gate that no check reaches.
The gates need nothing from the chip but ``scan_en``, which is low in function (see
`Reset and test sequence`_).

On ``top_route_9`` the gating check passes at all 193 gates in every mode at both corners. The
least setup slack is +1.365 ns, at ``u_lane1/u_interp.u_cg_interp.u_cell`` at the slow corner in
the ``capture`` mode, and the least hold slack +0.211 ns, at ``u_ahb_port.u_cg_wdata.u_cell`` at the
fast corner in every mode. The flat timing check passes as a whole: setup +0.250 ns at the slow
corner and hold +0.081 ns at the fast corner, in every mode but ``shift`` (+2.250 ns and
+0.105 ns). In the capture mode ``rst_n`` reaches the lanes' registers through the test-mode bypass
of its synchronizer with +0.653 ns to spare against its bound of one ``clk`` period (8.51 ns). The
first build of release 1.1 (``runs/top_route_6.rst``) missed that bound by 0.133 ns, since the
lane's timing model holds its reset tree net of its own clock latency; the top's flow constraints
now bound ``rst_n`` into the lanes by the period less 1.5 ns.

Port budgets are not counted from the clock pins. Each clock's budgets count from the arrival of
its rising edge at one reference register, the top's own flip-flop whose arrival lies nearest the
mean over the top's flip-flops of that clock at all three corners (``doc/specification.rst``, clock
tree). The hand-off SDC names it as a plain ``-reference_pin``. On the final database of
``top_route_9``, with sign-off's extraction at each corner, the ``func`` mode's SDC names these
registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register (clock pin)
     - Port delays
     - Budget
   * - ``clk``
     - ``u_claim_table.context_q[647]$_DFF_P_/CLK``
     - 390
     - 3.4 ns on the sample stream (``s_valid``, ``s_data`` in, ``s_ready`` out), 4.3 ns on the
       result stream (``m_ready`` in, ``m_valid``, ``m_data``, ``m_last`` out), 40% of the period
       on ``scan_in[42:0]`` and ``scan_out[42:0]``
   * - ``hclk``
     - ``u_ahb_port.reg_wdata[11]$_DFF_P_/CLK``
     - 234
     - 9 ns on AHB-Lite (``hresetn`` included), 40% of the period on ``scan_in[43]`` and
       ``scan_out[43]``
   * - ``tck``
     - ``u_tap.dr_shift[26]$_DFFE_PN0P_/CLK``
     - 8
     - 22 ns on ``tms``, ``tdi``, ``tdo`` and ``tdo_en``

The arrivals at these registers are those of ``fornax_feb_clock_arrivals.csv``, which
``make handoff`` wrote on ``top_route_9``: a timer session for each corner, with that corner's
libraries and sign-off's extraction and the written ``func`` SDC, which brings the on-chip
variation derates (0.95 early, 1.05 late). Times are from the rising edge at the block's clock pin.
The mean lies midway between the early and the late arrival, as the reference register is chosen.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early, late (ns)
     - ``clk`` mean (ns)
     - ``hclk`` mean (ns)
     - ``tck`` mean (ns)
   * - slow, 1.08 V, 125 C
     - 2.576, 2.847
     - 2.712
     - 0.453
     - 0.326
   * - typical, 1.20 V, 25 C
     - 1.644, 1.817
     - 1.730
     - 0.289
     - 0.205
   * - fast, 1.32 V, -40 C
     - 1.122, 1.240
     - 1.181
     - 0.196
     - 0.138

The ``clk`` arrival is the requirement on the channelizer's and the demodulator's clocks. Counted
from the rising edge of ``clk`` at the block's pin, the block takes ``s_valid`` and ``s_data`` as
settled 3.4 ns after the arrival and as changing no earlier than the arrival itself, and it needs
``m_ready`` 4.3 ns after the arrival. Its outputs change no earlier than the arrival, and they
settle by 3.4 ns (``s_ready``) and 4.3 ns (the result stream) before the arrival of the next edge. A
channelizer register that is clocked at the arrival therefore has the whole 3.4 ns for its
clock-to-output delay and wiring, and a demodulator register clocked at the arrival has the whole
4.3 ns for wiring and setup. A register clocked away from the arrival moves its setup and hold
margins by the difference, in opposite directions. The same holds for the bus master on ``hclk`` (9
ns) and the test controller on ``tck`` (22 ns) against their arrivals, which are small because those
trees are short. The figures change with every new clock tree. ``make handoff`` measures them again
on every run, so the chip takes them from the ``fornax_feb_clock_arrivals.csv`` that comes with the
database that it receives.

Reset and test sequence
-----------------------

The three resets are independent, and each is asserted asynchronously. At power-up all three are
held low until the supply is stable and then for at least their minimum lengths with their clocks
running. They may rise in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
     - Effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` periods and 4 ``hclk`` periods, ``clk`` and ``hclk`` running
     - At any time. A two-flop synchronizer in ``clk`` releases the core on the second rising
       ``clk`` edge after the pin rises.
     - Clears the ring, dispatcher, lanes, claim table, result FIFO, counters and core registers,
       with ``s_ready`` and ``m_valid`` low. A pending core register access that the core has not
       acknowledged ends with ERROR. A BIST run in progress is lost, and a finished run's result is
       kept.
   * - ``hresetn``
     - 4 ``hclk`` periods, ``hclk`` running
     - Synchronously by the bus, at or after a rising ``hclk`` edge and at most 9 ns after it. A
       transfer may start in the first ``hclk`` cycle after it rises.
     - Clears the AHB-Lite slave, with ``hreadyout`` high and ``hresp`` OKAY. A pending core
       register access is abandoned. Core registers keep their values.
   * - ``trst_n``
     - 50 ns
     - With TMS high or TCK stopped. The controller moves on the first TCK edge after it rises.
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and ``tdo_en`` low, clears MBIST_CTRL
       and MBIST_STATUS, and lowers the BIST run request. A run in progress finishes in the core and
       its result is dropped.

After ``rst_n`` rises, core register accesses end with ERROR for a few ``clk`` and ``hclk`` cycles
(the interface's section Resets gives the edges), and ``CORE_STATUS[0]`` reads 1 until they are
served. The registers of the ``hclk`` domain (``ID``, ``CORE_STATUS``) answer from
the first transfer after ``hresetn`` rises.

The test controls select the mode. Both are low in function, and the clock periods below (ns) are
those that the constraints time. Each clock may run slower than its period here, because the
crossings need no ratio between the clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``hclk``
     - ``tck``
   * - function and memory BIST
     - 0
     - 0
     - 8.51
     - 20
     - 50
   * - scan shift
     - 1
     - 1
     - 50
     - 50
     - 50
   * - scan capture, at speed
     - 0
     - 1
     - 8.51
     - 20
     - 50

For scan, ``test_mode`` is raised first and held through every shift and capture. It bypasses the
``rst_n`` synchronizer, so ``rst_n`` and ``hresetn`` both reach the flops directly and must stay
high throughout, and it holds the TAP's requests into ``clk`` inactive. ``scan_en`` is high while
the chains shift and low for each capture pulse. It is also the test enable of every clock gate,
so while it is high every gate passes each rising edge and the flip-flops behind the gates shift
like the others. With ``scan_en`` low, a gate passes the capture pulse only where its functional
enable is high, and the flip-flops behind a closed gate keep their shifted values. A pattern
generator must therefore model the gates from the netlist. The constraints of every mode hold
``scan_en`` constant, so its change between shift and capture is not timed at sign-off. At the top
the flow's own constraints bound its paths to one ``clk`` period (8.51 ns). The memories' enables
are held low while the chains shift. A memory BIST run needs the function mode (see
`Memory BIST`_). After scan or memory BIST,
``test_mode`` and ``scan_en`` are lowered and ``rst_n`` and ``hresetn`` pulsed before the function
is used.

Scan chains
-----------

The block has 44 chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, all of mux-D scan flops. Each
lane has eight chains on ``clk``, which reach the top's ports directly, and the top has eleven
chains on ``clk`` and one on ``hclk``. No chain crosses a clock domain. The TAP's 79 flops on
``tck`` are on no chain, because the TAP controls the test. The flops behind the clock gates are on
the chains of their clock like the others, since ``scan_en`` opens every gate in shift. The lengths
below were traced through the final DEFs of ``top_route_9`` as ``scripts/check_floorplan.py``
traces them, from each ``scan_in`` bit through the scan inputs of the flops and any buffers to its
``scan_out`` bit, and that script's check of both levels passes on the same DEFs. It follows each
flop's clock back through the clock gates to the port. Lane ``n`` owns bits ``8n+7`` to ``8n``, and
its chain ``k`` is bit ``8n+k``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - lane ``n`` chain 0
     - ``scan_in[8n]``, ``scan_out[8n]``
     - ``clk``
     - 280
   * - lane ``n`` chain 1
     - ``scan_in[8n+1]``, ``scan_out[8n+1]``
     - ``clk``
     - 281
   * - lane ``n`` chain 2
     - ``scan_in[8n+2]``, ``scan_out[8n+2]``
     - ``clk``
     - 281
   * - lane ``n`` chain 3
     - ``scan_in[8n+3]``, ``scan_out[8n+3]``
     - ``clk``
     - 281
   * - lane ``n`` chain 4
     - ``scan_in[8n+4]``, ``scan_out[8n+4]``
     - ``clk``
     - 281
   * - lane ``n`` chain 5
     - ``scan_in[8n+5]``, ``scan_out[8n+5]``
     - ``clk``
     - 281
   * - lane ``n`` chain 6
     - ``scan_in[8n+6]``, ``scan_out[8n+6]``
     - ``clk``
     - 281
   * - lane ``n`` chain 7
     - ``scan_in[8n+7]``, ``scan_out[8n+7]``
     - ``clk``
     - 281
   * - top, 32 to 42
     - ``scan_in[42:32]``, ``scan_out[42:32]``
     - ``clk``
     - 432 on chain 32, 433 on the others
   * - top, 43
     - ``scan_in[43]``, ``scan_out[43]``
     - ``hclk``
     - 59

A lane holds 2,247 scan flops and the top 4,821 (4,762 on ``clk``, 59 on ``hclk``), so the block
has 13,809. Of them, 2,158 in each lane and 4,544 at the top stand behind a clock gate. All 44
chains shift at once at up to 20 MHz, with ``clk`` and ``hclk`` at the shift period, and 433 shifts
load or unload every chain. The ports' budgets are 40% of the period from the reference registers
of `Clocks at the ports`_, which is 20 ns at the shift period.

The scan shift simulation of the final netlists of ``top_route_9`` (``make check-scan-shift``)
passes. With ``test_mode`` and ``scan_en`` high at the 50 ns shift period, each of the 44 chains
passed 930 bits from ``scan_in`` to ``scan_out``, every bit leaving after the chain's traced
length, so all 13,809 flops shifted, those behind the clock gates included. Every memory enable
stayed low in all 931 samples.

Memory BIST
-----------

The memory BIST controller runs March C- on all 16 memories at once at the core clock rate, and the
TAP starts it and reads its result. A run needs the function mode (``test_mode`` and ``scan_en``
low), ``clk`` running and ``rst_n`` released, because a run starts only once the core has seen the
run request low since its own reset ended. A request raised while the core is in reset starts no
run until it has been lowered. It reads ``busy`` until the core leaves reset, then ``busy`` and
``lost``. The run stops the function, so ``s_ready`` and ``m_valid`` fall and the windows and
estimates in the block are discarded. Core registers keep their values.

1. Reset the TAP, with ``trst_n`` or five TCK cycles with TMS high. IDCODE is then selected, and it
   reads 0x1FEB_0001.
2. Shift 1000 into the instruction register to select MBIST_CTRL.
3. Shift 4 bits into MBIST_CTRL with bit 0 (run request) set and bit 1 choosing the data background
   (0 solid, 1 checkerboard), and bits 3:2 zero. Update-DR writes it, and the request follows on
   the next rising TCK edge. The core starts the run when the synchronized request arrives.
4. Shift 1001 into the instruction register to select MBIST_STATUS, and read its 20 bits with a
   Capture-DR and Shift-DR until ``done`` or ``lost`` is set. ``busy`` alone (0x00004) is read while
   the run goes on.
5. Check the result. A pass reads 0x00001.
6. Select MBIST_CTRL again and write it with bit 0 clear. The request must be lowered before the
   next run, and the result stays readable in MBIST_STATUS until the next run starts. Clearing bit
   0 during a run does not stop the run, and its result is reported.
7. Repeat from step 2 with the other data background if both are wanted.
8. Pulse ``rst_n`` and ``hresetn`` before the function is used.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - The run finished, three TCK edges after the TAP took its result. It stays set until the next
       run starts or ``trst_n`` is asserted.
   * - 1
     - fail
     - OR of the memory fail flags.
   * - 2
     - busy
     - From the rise of the run request until ``done``. After a lost run it stays until
       MBIST_CTRL[0] is cleared.
   * - 3
     - lost
     - The core was reset during the run, or refused a request that rose while it was in reset. It
       stays until the next run starts or ``trst_n`` is asserted. A core reset that meets the
       return of a run's result leaves the run either lost or done, never both.
   * - 7:4
     - fail flags 0 to 3
     - Ring slots 0 to 3 (``u_ring.u_slot0`` to ``u_slot3``).
   * - 10:8
     - fail flags 4 to 6
     - ``u_lane0``: window memory, bank 0, bank 1.
   * - 13:11
     - fail flags 7 to 9
     - ``u_lane1``, in the same order.
   * - 16:14
     - fail flags 10 to 12
     - ``u_lane2``, in the same order.
   * - 19:17
     - fail flags 13 to 15
     - ``u_lane3``, in the same order.

A fail flag is set when any compare in that memory failed during the run. ``fail`` and the fail
flags read zero unless ``done`` is set, and MBIST_STATUS never reads ``done`` with ``busy`` or
``lost``. MBIST_STATUS reads zero after ``trst_n``, and the flags are cleared when the next run
starts.

The March elements take 10 operations on each of the 512 words, so 5,120 core cycles. Around them
the controller waits 16 cycles each to stop the function, to switch the ring slots' BIST ports on,
to drain the last compares, to switch them off and to take the lanes out of BIST mode, and then
clears the function in one cycle, so the function is stopped for 5,201 cycles. The gate-level check
(``check-mbist-gates``, ``tests/gate/mbist_tb.sv``) run on the final netlists of ``top_route_9``
agreed with both backgrounds, and ``s_ready`` was low from 9 to 5,210 core cycles after the
MBIST_CTRL scan had ended in Run-Test/Idle. At 117.5 MHz that is 44.3 us from the end of the scan
to the function's return. With an instruction scan and a 20-bit data scan for each status read at
a 20 MHz TCK, the check read ``busy`` 26 times and ``done`` on the 27th read. In each run every one
of the 16 memories saw 2,560 BIST writes and 2,560 reads over all its 512 words. The cycle count
does not depend on the layout, and the time scales with the ``clk`` period.

TAP instructions
----------------

The TAP has a 4-bit instruction register, which captures 0101 in Capture-IR and holds IDCODE
after Test-Logic-Reset. Instruction and data registers shift least significant bit first. TDO
changes on the falling edge of TCK, and ``tdo_en`` is high in Shift-IR and Shift-DR. The list is
generated from ``rtl/feb_tap.sv`` and ``doc/interface.rst`` by ``scripts/tap_instructions.py`` and
handed off as ``fornax_feb_tap_instructions.csv``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register bits
     - Register
   * - 0001
     - IDCODE
     - 32
     - 0x1FEB_0001 (version 1, part 0xFEB0, manufacturer field zero, bit 0 one).
   * - 1000
     - MBIST_CTRL
     - 4
     - [0] run request. [1] data background, 0 solid, 1 checkerboard. [3:2] read zero. Capture
       loads the current value, and Update-DR writes it. Test-Logic-Reset, entered by ``trst_n`` or
       by TMS, clears it.
   * - 1001
     - MBIST_STATUS
     - 20
     - Captured, read only. [0] done. [1] fail. [2] busy. [3] lost. [19:4] fail flag per memory.
   * - 0000, 0010, 0011, 0100, 0101, 0110, 0111, 1010, 1011, 1100, 1101, 1110, 1111
     - BYPASS
     - 1
     - Captures 0.

The TAP controller's 16 states and their transitions on TMS, Test-Logic-Reset on ``trst_n`` or after
five TCK cycles with TMS high, the instruction register, the one-bit bypass register between TDI
and TDO, the all-ones BYPASS code, and the identification register with bit 0 set and selected after
reset follow IEEE 1149.1 as described in "JTAG-Interface: Überblick über Aufbau, Funktion und
Nutzung" (sections "TAP-Controller", "Bypass Anweisung" and "IdCode Anweisung") and in "Magistrala
diagnostyczna jako element proekologicznego projektowania układów i pakietów elektronicznych"
(section 2.1). MBIST_CTRL and MBIST_STATUS are private instructions. The two other instructions
that the standard requires, SAMPLE/PRELOAD and EXTEST (sections "Aufbau eines JTAG-fähigen
Schaltkreises" and "ExTest Anweisung" of the first document), need a boundary register and are not
provided, and 0000, the code of EXTEST, selects BYPASS.

What the block does not provide
-------------------------------

The following are left to the chip:

* A boundary-scan register. The block has no pads, so it has no EXTEST, SAMPLE/PRELOAD or other
  instruction that needs one, and its TAP alone does not make the chip compliant with IEEE 1149.1.
* Pads, I/O cells and their ESD protection. The signal pins are plain Metal2 and Metal3 pins on
  the die edge.
* Clock generation. ``clk``, ``hclk`` and ``tck`` come from outside. The final netlists hold the
  clock gates of `Clocks at the ports`_ but no clock source, divider or multiplexer.
* Power switching and retention. The block is one power domain with one supply pair (VDD and VSS,
  the only special nets of its final DEF).
* The supply from the pad ring to the ten taps, and the drop in the package and the pad ring.
* Density fill. The flow's fill stage copies the routed database without filling, and the stream
  of ``top_route_9`` holds no shape on the kit's fill datatype (22) on any layer.
* A seal ring. The stream holds no EdgeSeal shape (39/0).
