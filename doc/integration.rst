Integration notes
=================

Fornax-FEB is delivered as one hard block, ``fornax_feb``, with its four lanes merged in. The chip
sees the ports of ``doc/interface.rst`` and the views listed below.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - Lane LEF abstract and Liberty (slow, typical, fast)
     - ``make abstract-lane``
     - From the routed lane after its ECO stage; each corner is written in a session of its own,
       from constraints without driving cells. Each input's gate area is given on every layer.
   * - Top GDS with the lane GDS merged, netlist and SPEF
     - ``make gds-top``
     - ``build/fornax_feb/final/`` (``fornax_feb.gds``, ``fornax_feb.v``, ``6_final.spef``), from
       the routed top after its ECO stage and the trunk stage that widens the clock trunk's
       narrow pieces.
   * - Top LEF abstract and Liberty (slow, typical, fast)
     - ``make views-top``
     - ``build/fornax_feb/views/``, written as the lane's are.
   * - SDC
     - ``constraints/fornax_feb_func.sdc`` and the three test modes
     - The block's own constraints, by mode.

Placement and pins
------------------

The block is a 2:1 rectangle. The sample stream pins (``s_*``) are on the west edge, the result
pins (``m_*``) on the east edge, and the AHB-Lite, TAP and scan pins on the south edge. ``clk``
enters at the south-west corner. The block uses every layer up to TopMetal2, and TopMetal2 belongs
to it over its whole area.

Supply comes from the pad ring through five VDD and five VSS taps on TopMetal2, three of each on
the north edge and two on the south. The block's IR-drop budget of 1.6% at the sustained workload's
power (2% at 1.25 times it) assumes these ten taps are fed without further drop.

Clocks at the ports
-------------------

Port budgets are counted from the mean arrival of ``clk`` at the block's registers, not from the
``clk`` pin. The channelizer's register that drives ``s_data`` and the demodulator's register that
takes ``m_data`` must therefore be clocked within the budget of that arrival. On the final
database of ``runs/top_route_3.rst``, sign-off's clocks check reads the mean arrival of ``clk`` at
the 173 registers that it counts as the top's port registers as follows (on ``top_route_2`` this
table gave the mean over 4,004 of the top's clock sinks).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival of ``clk`` (ns)
   * - slow, 1.08 V, 125 C
     - 2.257
   * - typical, 1.20 V, 25 C
     - 1.434
   * - fast, 1.32 V, -40 C
     - 0.976

The figures change with every new clock tree and are given again in the run record of each final
database. The block's budgets are 3.4 ns on the sample
stream, 4.3 ns on the result stream, 9 ns on AHB-Lite (to ``hclk``) and 22 ns on the TAP (to
``tck``), each taken by logic outside the block.

Reset and test sequence
-----------------------

The three resets are independent. After power-up, assert ``rst_n``, ``hresetn`` and ``trst_n``
for their minimum lengths (``doc/interface.rst``). Hold TMS high while ``trst_n`` rises, or keep TCK
stopped. After scan or memory BIST, pulse ``rst_n`` and ``hresetn`` before the function is used.

TAP instructions
----------------

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
   * - 0001
     - IDCODE
     - 32 bits, 0x1FEB_0001. The manufacturer field is zero and may be set by the chip.
   * - 1000
     - MBIST_CTRL
     - 4 bits: run request, data background.
   * - 1001
     - MBIST_STATUS
     - 20 bits: done, fail, busy, lost, fail flag per memory.
   * - 1111 and unused codes
     - BYPASS
     - 1 bit.

A memory BIST run takes about 5,200 core cycles (44 us at 117.5 MHz) after the request reaches the
core.
