Integration notes
=================

Fornax-FEB is delivered as one hard block, ``fornax_feb``, with its four lanes merged in. The chip
sees the ports of ``doc/interface.rst`` and the views listed below.

The figures in these notes come from the final databases of ``runs/top_route_4.rst``. Release 1.0
is the layout of ``runs/top_route_5.rst``, whose top differs from it in four nets that the trunk
stage routed again and in no cell. Its sign-off runs, project checks and ``make handoff`` gave the
same slacks, skew, IR drop and current density, and named the same reference registers. The
clock arrivals at the reference registers per corner were not measured again.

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

The top's stream already holds the lanes, since the final stage merges the lane's GDS into it.
``scripts/handoff_gds.py`` reads both streams with KLayout and checks that the top places
``feb_lane`` four times and that every shape and instance of every cell of the lane's own GDS is in
the top's copy. Where the top's ``feb_lane`` cell is empty, it merges the lane in and checks again.
On the final databases of ``runs/top_route_4.rst`` the top's stream was taken as it stands. Its
copies of 105 library cells (standard cells, vias and memory leaf cells) hold each shape twice,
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
corner to 1 ps. At the top both sessions give the same warnings from the lane's timing model: its
constant outputs (such as ``est_ctx[104]``) have no timing arc, and the model cannot tell that
``bist_check`` and ``bist_ren`` of a lane switch together.

On the final databases of ``runs/top_route_4.rst`` every port budget of every mode resolved to one
register for each clock, the same in all four modes (``runs/handoff_top_route_4.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference register (clock pin)
     - Port delays
   * - ``feb_lane``
     - ``clk``
     - ``u_load.count_q[8]$_DFFE_PN0P_/CLK``
     - 1,086
   * - ``fornax_feb``
     - ``clk``
     - ``u_claim_table.up_key_q[4][3]$_DFFE_PP_/CLK``
     - 390
   * - ``fornax_feb``
     - ``hclk``
     - ``u_ahb_port.hrdata[1]$_DFFE_PN0P_/CLK``
     - 234
   * - ``fornax_feb``
     - ``tck``
     - ``u_tap.done$_DFFE_PN0P_/CLK``
     - 8

The register changes with every new clock tree, so the SDC files belong to the database that they
were written on, and ``make handoff`` writes them again each time.

The TAP instruction list is generated from ``rtl/feb_tap.sv``, whose codes, register lengths,
capture value and reset instruction it reads, and the descriptions come from the instruction table
of ``doc/interface.rst``. The script fails where the two disagree. The list gives all 16 codes,
with BYPASS for each code that selects no other register.

Placement and pins
------------------

The block is a 2:1 rectangle of 4,431.28 by 2,217.52 um, with a core of 4,411.20 by 2,196.18 um.
The four lanes stand in a row along the north edge at a pitch of 1,092.00 um, ``u_lane0`` in the
west. The channel band lies below them, the four ring memories below the band, and the register
port, TAP and memory BIST controller along the south edge. The block uses every routing layer up to
TopMetal2, and TopMetal2 belongs to it over its whole area (see `Supply`_).

``flow/floorplan.py`` gives each group of pins a stretch of one edge, planned by interface, and the
placer puts the pins within it. The tables give the stretches written for ``top_route_4``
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
     - y 861.03 to 1,142.90 (the channel band)
     - y 861.42 to 895.86
   * - east
     - ``m_valid``, ``m_ready``, ``m_data[63:0]``, ``m_last``
     - y 861.03 to 1,142.90
     - y 861.42 to 916.86
   * - south, corner
     - ``clk``, ``rst_n``
     - x 10.08 to 30.08 (``clk``), x 40.08 to 60.08 (``rst_n``)
     - ``clk`` 29.28, ``rst_n`` 60.00
   * - south, lanes' chains
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 20 um under the lane's own pin of the chain (table below)
     - the middle of each stretch
   * - south, test
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``scan_en``, ``test_mode``
     - x 2,203.04 to 2,217.55
     - x 2,203.68 to 2,217.12
   * - south, AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``scan_in[43]``,
       ``scan_out[43]``
     - x 2,237.55 to 2,451.52
     - x 2,238.24 to 2,451.36 (``hclk`` 2,244.00, ``hresetn`` 2,277.60)
   * - south, top's ``clk`` chains
     - ``scan_in[42:32]``, ``scan_out[42:32]``
     - x 70.08 to 4,361.28, then moved to the chain's end
     - table below

``clk`` and ``rst_n`` have stretches of their own, 10 um apart, because the clock trunk leaves the
``clk`` pin at three times the minimum width and would take the next track from the ``rst_n`` wire.
The test and AHB-Lite groups fill the gap between the scan pins of ``u_lane1`` and ``u_lane2``, in
front of the register port and the TAP. Each lane's scan ports stand under the lane's scan pins,
where its chains end. The stretches of ``u_lane0`` are given below, and those of lane ``n`` lie
``n`` times 1,092.00 um further east, with the port bits raised by ``8n``.

.. list-table::
   :header-rows: 1

   * - Chain ``k`` of ``u_lane0``
     - ``scan_in[k]``
     - ``scan_out[k]``
   * - 0
     - x 277.52 to 297.52
     - x 360.08 to 380.08
   * - 1
     - x 529.04 to 549.04
     - x 530.00 to 550.00
   * - 2
     - x 553.04 to 573.04
     - x 684.56 to 704.56
   * - 3
     - x 656.72 to 676.72
     - x 734.48 to 754.48
   * - 4
     - x 737.36 to 757.36
     - x 833.36 to 853.36
   * - 5
     - x 844.88 to 864.88
     - x 861.20 to 881.20
   * - 6
     - x 955.28 to 975.28
     - x 1,080.08 to 1,100.08
   * - 7
     - x 1,079.12 to 1,099.12
     - x 1,081.04 to 1,101.04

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
     - 1,511.04
     - 1,607.04
   * - 33
     - 1,412.16
     - 1,522.56
   * - 34
     - 1,301.28
     - 1,319.52
   * - 35
     - 1,300.32
     - 1,594.56
   * - 36
     - 1,708.80
     - 1,665.12
   * - 37
     - 1,704.00
     - 1,825.92
   * - 38
     - 3,204.00
     - 2,640.96
   * - 39
     - 3,395.04
     - 3,014.88
   * - 40
     - 3,339.36
     - 3,383.04
   * - 41
     - 3,372.48
     - 3,519.84
   * - 42
     - 3,511.20
     - 3,660.48
   * - 43 (``hclk``)
     - 2,292.96
     - 2,293.92

``scripts/check_floorplan.py`` holds every pin to its stretch. On the final DEF of ``top_route_4``
all 323 signal pins are on their edge and in their stretch, ``clk`` is 29.6 um from the south-west
corner, and the farthest chain port is 99 um in x from its chain's end (``scan_in[43]``).

Supply
------

TopMetal2 carries the block's supply. Its straps run east to west across the whole die, so the chip
routes no wire of its own on TopMetal2 over the block. Supply enters only through five VDD and five
VSS taps, three of each on the north edge and two on the south. Each tap is a TopMetal2 stub from
the die edge to the nearest strap of its net, with a pin 5 um wide that covers the stub, whose
centre is given below, and the pad ring's supply lines must reach each of them. The north taps carry more than
the south ones because they also feed the lanes. The currents come from the flat analysis of the
final layouts of ``top_route_4`` (``runs/ir_em_top_route_4.rst``), and the run record of each later
final database gives them again.

.. list-table::
   :header-rows: 1

   * - Pin
     - Centre, x and y (um)
     - Current at the workload's power (mA)
     - Current at 1.25 times the power (mA)
   * - ``VDD_north_1``
     - 1077.82, 2203.18
     - 29.49
     - 36.86
   * - ``VDD_north_2``
     - 2185.64, 2203.18
     - 27.90
     - 34.87
   * - ``VDD_north_3``
     - 3293.46, 2203.18
     - 28.95
     - 36.19
   * - ``VDD_south_4``
     - 1447.09, 19.42
     - 12.46
     - 15.57
   * - ``VDD_south_5``
     - 2924.19, 19.42
     - 12.83
     - 16.04
   * - ``VSS_north_6``
     - 1137.82, 2195.68
     - 31.06
     - 38.82
   * - ``VSS_north_7``
     - 2245.64, 2195.68
     - 28.85
     - 36.06
   * - ``VSS_north_8``
     - 3353.46, 2195.68
     - 30.16
     - 37.70
   * - ``VSS_south_9``
     - 1507.09, 11.92
     - 8.30
     - 10.38
   * - ``VSS_south_10``
     - 2984.19, 11.92
     - 13.27
     - 16.58

Each rail carries 111.63 mA at the workload's power (134.0 mW at 1.20 V, typical corner). About a
fifth of it is the memories' current, which comes from their typical Liberty and is spread evenly
over their pins, so the tap currents are estimates.

The static drop limit of 2% per rail at 1.25 times the sustained workload's power is counted from
the taps, so it assumes that the ten taps are fed without further drop. The drop in the package
and the pad ring is the chip's. Inside the block the drops of the two levels add, and the limit is
shared between them as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop counted
     - Share at the workload's power
     - Share at 1.25 times
     - ``top_route_4`` at 1.25 times, VDD and VSS
   * - ``fornax_feb``
     - from the taps to its own cells and to the points where its vias land on a lane's TopMetal1
     - 1.0%
     - 1.25%
     - 0.871%, 0.852%
   * - ``feb_lane``
     - from those landings to the lane's own cells
     - 0.6%
     - 0.75%
     - 0.024%, 0.023%
   * - the block
     - from the taps
     - 1.6%
     - 2.0%
     - 0.871%, 0.852%

The worst drop of both rails lies in the top's own grid, in the south part of the channel band. ``make ir-em-report``
gives the drop of each level, the maps of both rails and the tap currents from one flat solution
of top and lanes, and ``make check-flat-ir`` judges the block's 1.6% at the workload's power.

Clocks at the ports
-------------------

Port budgets are not counted from the clock pins. Each clock's budgets count from the arrival of
its rising edge at one reference register, the top's own flip-flop whose arrival lies nearest the
mean over the top's flip-flops of that clock at all three corners (``doc/specification.rst``, clock
tree). The hand-off SDC names it as a plain ``-reference_pin``. On the final database of
``top_route_4``, with sign-off's extraction at each corner, the ``func`` mode's SDC names these
registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register (clock pin)
     - Port delays
     - Budget
   * - ``clk``
     - ``u_claim_table.up_key_q[4][3]$_DFFE_PP_/CLK``
     - 390
     - 3.4 ns on the sample stream (``s_valid``, ``s_data`` in, ``s_ready`` out), 4.3 ns on the
       result stream (``m_ready`` in, ``m_valid``, ``m_data``, ``m_last`` out), 40% of the period
       on ``scan_in[42:0]`` and ``scan_out[42:0]``
   * - ``hclk``
     - ``u_ahb_port.hrdata[1]$_DFFE_PN0P_/CLK``
     - 234
     - 9 ns on AHB-Lite (``hresetn`` included), 40% of the period on ``scan_in[43]`` and
       ``scan_out[43]``
   * - ``tck``
     - ``u_tap.done$_DFFE_PN0P_/CLK``
     - 8
     - 22 ns on ``tms``, ``tdi``, ``tdo`` and ``tdo_en``

The arrivals at these registers were measured on the same database in a timer session for each
corner, with that corner's libraries and sign-off extraction and the written ``func`` SDC, which
brings the on-chip variation derates (0.95 early, 1.05 late). Times are from the rising edge at the
block's clock pin. The mean lies midway between the early and the late arrival, as the reference
register is chosen.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early, late (ns)
     - ``clk`` mean (ns)
     - ``hclk`` mean (ns)
     - ``tck`` mean (ns)
   * - slow, 1.08 V, 125 C
     - 1.965, 2.172
     - 2.069
     - 0.202
     - 0.531
   * - typical, 1.20 V, 25 C
     - 1.268, 1.401
     - 1.334
     - 0.132
     - 0.335
   * - fast, 1.32 V, -40 C
     - 0.877, 0.970
     - 0.924
     - 0.091
     - 0.225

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
trees are short. The figures change with every new clock tree and come again in the run record of
each final database.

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
     - 4 ``clk`` periods, ``clk`` running
     - At any time. A two-flop synchronizer in ``clk`` releases the core on the second rising
       ``clk`` edge after the pin rises.
     - Clears the ring, dispatcher, lanes, claim table, result FIFO, counters and core registers,
       with ``s_ready`` and ``m_valid`` low. A pending core register access ends with ERROR. A BIST
       run in progress is lost, and a finished run's result is kept.
   * - ``hresetn``
     - 4 ``hclk`` periods, ``hclk`` running
     - Synchronously by the bus, at or after a rising ``hclk`` edge and at most 9 ns after it. A
       transfer may start in the first ``hclk`` cycle after it rises.
     - Clears the AHB-Lite slave, with ``hreadyout`` high and ``hresp`` OKAY. A pending core
       register access is abandoned. Core registers keep their values.
   * - ``trst_n``
     - 50 ns
     - With TMS high or TCK stopped. The controller moves on the first TCK edge after it rises.
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and ``tdo_en`` low, and lowers the BIST
       run request. A run in progress finishes in the core and its result is dropped.

A core register access ends with ERROR until two ``hclk`` edges after ``rst_n`` rises, also when it
is the first transfer after ``hresetn`` rises together with ``rst_n``. The registers of the ``hclk``
domain (``ID``, ``CORE_STATUS``) answer from the first transfer after ``hresetn`` rises.

The test controls select the mode. Both are low in function, and the clock periods below (ns) are
those that the constraints time.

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
the chains shift and low for each capture pulse. The memories' enables are held low while the chains
shift. A memory BIST run needs the function mode (see `Memory BIST`_). After scan or memory BIST,
``test_mode`` and ``scan_en`` are lowered and ``rst_n`` and ``hresetn`` pulsed before the function
is used.

Scan chains
-----------

The block has 44 chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, all of mux-D scan flops. Each
lane has eight chains on ``clk``, which reach the top's ports directly, and the top has eleven
chains on ``clk`` and one on ``hclk``. No chain crosses a clock domain. The TAP's 74 flops on
``tck`` are on no chain, because the TAP controls the test. The lengths below were traced through
the final DEFs of ``top_route_4`` as ``scripts/check_floorplan.py`` traces them, from each
``scan_in`` bit through the scan inputs of the flops and any buffers to its ``scan_out`` bit, and
that script's check of both levels passes on the same DEFs. Lane ``n`` owns bits ``8n+7`` to ``8n``,
and its chain ``k`` is bit ``8n+k``.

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
     - 280
   * - lane ``n`` chain 2
     - ``scan_in[8n+2]``, ``scan_out[8n+2]``
     - ``clk``
     - 281
   * - lane ``n`` chain 3
     - ``scan_in[8n+3]``, ``scan_out[8n+3]``
     - ``clk``
     - 280
   * - lane ``n`` chain 4
     - ``scan_in[8n+4]``, ``scan_out[8n+4]``
     - ``clk``
     - 280
   * - lane ``n`` chain 5
     - ``scan_in[8n+5]``, ``scan_out[8n+5]``
     - ``clk``
     - 281
   * - lane ``n`` chain 6
     - ``scan_in[8n+6]``, ``scan_out[8n+6]``
     - ``clk``
     - 280
   * - lane ``n`` chain 7
     - ``scan_in[8n+7]``, ``scan_out[8n+7]``
     - ``clk``
     - 281
   * - top, 32 to 42
     - ``scan_in[42:32]``, ``scan_out[42:32]``
     - ``clk``
     - 364 each
   * - top, 43
     - ``scan_in[43]``, ``scan_out[43]``
     - ``hclk``
     - 57

A lane holds 2,243 scan flops and the top 4,061 (4,004 on ``clk``, 57 on ``hclk``), so the block
has 13,033. All 44 chains shift at once at up to 20 MHz, with ``clk`` and ``hclk`` at the shift
period, and 364 shifts load or unload every chain. The ports' budgets are 40% of the period from
the reference registers of `Clocks at the ports`_, which is 20 ns at the shift period.

Memory BIST
-----------

The memory BIST controller runs March C- on all 16 memories at once at the core clock rate, and the
TAP starts it and reads its result. A run needs the function mode (``test_mode`` and ``scan_en``
low), ``clk`` running and ``rst_n`` released, because a run starts only once the core has seen the
run request low since its own reset ended. A request written while the core is in reset is marked
``lost`` and starts no run until it has been lowered. The run stops the function, so ``s_ready``
and ``m_valid`` fall and the windows and estimates in the block are discarded.

1. Reset the TAP, with ``trst_n`` or five TCK cycles with TMS high. IDCODE is then selected, and it
   reads 0x1FEB_0001.
2. Shift 1000 into the instruction register to select MBIST_CTRL.
3. Shift 4 bits into MBIST_CTRL with bit 0 (run request) set and bit 1 choosing the data background
   (0 solid, 1 checkerboard), and bits 3:2 zero. Update-DR writes it, and the request follows on
   the next rising TCK edge. The core starts the run when the synchronized request arrives.
4. Shift 1001 into the instruction register to select MBIST_STATUS, and read its 20 bits with a
   Capture-DR and Shift-DR until ``done`` is set. ``busy`` alone (0x00004) is read while the run
   goes on.
5. Check the result. A pass reads 0x00001.
6. Select MBIST_CTRL again and write it with bit 0 clear. The request must be lowered before the
   next run, and the result stays readable in MBIST_STATUS until the next run starts.
7. Repeat from step 2 with the other data background if both are wanted.
8. Pulse ``rst_n`` and ``hresetn`` before the function is used.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - The run finished and the result was taken. It stays set until the next run starts or
       ``trst_n`` is asserted.
   * - 1
     - fail
     - OR of the memory fail flags.
   * - 2
     - busy
     - From the start of a run until its result arrives. After a lost run it stays until the
       request is lowered.
   * - 3
     - lost
     - The core was reset during the run (or the request rose while it was in reset). A lost run
       never reads as done, and its result is not valid.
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

A fail flag is set when any compare in that memory failed during the run. It is cleared when the
next run starts.

The March elements take 10 operations on each of the 512 words, so 5,120 core cycles. Around them
the controller waits 16 cycles each to stop the function, to switch the ring slots' BIST ports on,
to drain the last compares, to switch them off and to take the lanes out of BIST mode, and then
clears the function in one cycle, so the function is stopped for 5,201 cycles. The gate-level check
(``check-mbist-gates``, ``tests/gate/mbist_tb.sv``) run on the final netlists of ``top_route_4``
agreed with both backgrounds, and ``s_ready`` was low from 9 to 5,210 core cycles after the
MBIST_CTRL scan had ended in Run-Test/Idle. At 117.5 MHz that is 44.3 us from the end of the scan
to the function's return. With an instruction scan and a 20-bit data scan for each status read at
a 20 MHz TCK, the check read ``busy`` 26 times and ``done`` on the 27th read. The cycle count does
not depend on the layout, and the time scales with the ``clk`` period.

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
     - [0] run request. [1] data background, 0 solid, 1 checkerboard. [3:2] zero. Capture loads
       the current value, and Update-DR writes it.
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
* Clock generation. ``clk``, ``hclk`` and ``tck`` come from outside, and the final netlists hold
  no clock gate.
* Power switching and retention. The block is one power domain with one supply pair (VDD and VSS,
  the only special nets of its final DEF).
* The supply from the pad ring to the ten taps, and the drop in the package and the pad ring.
* Decoupling cells. The standard-cell rows of both levels are filled with ``sg13g2_fill_1`` to
  ``sg13g2_fill_8`` only (``FILL_CELLS`` in ``flow/fornax_feb/route.mk`` and
  ``flow/feb_lane/route.mk``), and the final DEFs of ``top_route_4`` hold no decoupling cell.
* Density fill. The flow's fill stage copies the routed database without filling, and the stream
  of ``top_route_4`` holds no shape on the kit's fill datatype (22) on any layer.
* A seal ring. The stream holds no EdgeSeal shape (39/0).
