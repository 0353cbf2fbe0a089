Fornax-FEB interface
====================

Fornax-FEB (module ``fornax_feb``) takes symbol windows of detected packets on a 40-bit stream,
refines each packet's frequency offset, timing offset and Doppler rate in four estimator lanes, and
returns one estimate per packet on a 64-bit stream. Registers are reached over AHB-Lite and the
memory BIST over a test access port. This document gives everything that is seen at the ports and
registers. Internal behaviour and arithmetic are in ``doc/specification.rst``.

Ports
-----

All ports are single-bit unless a width is given. Every input is driven by ``sg13g2_buf_4`` (the
clocks by ``sg13g2_buf_8``), and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 117.5 MHz (8.51 ns).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``s_valid``
     - in
     - ``clk``
     - Sample stream beat valid.
   * - ``s_ready``
     - out
     - ``clk``
     - Sample stream ready. A beat moves in a cycle with both high.
   * - ``s_data[39:0]``
     - in
     - ``clk``
     - Header or sample beat (see `Sample stream`_).
   * - ``m_valid``
     - out
     - ``clk``
     - Result beat valid.
   * - ``m_ready``
     - in
     - ``clk``
     - Result beat ready.
   * - ``m_data[63:0]``
     - out
     - ``clk``
     - Result beat (see `Result stream`_).
   * - ``m_last``
     - out
     - ``clk``
     - High on the second beat of an estimate.
   * - ``hclk``
     - in
     - 
     - AHB-Lite fabric clock, 50 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB-Lite reset, active low. Asserted asynchronously, released on ``hclk`` (see `Resets`_).
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``
     - in
     - ``hclk``
     - AHB-Lite slave inputs. ``hburst``, ``hprot`` and ``hmastlock`` are not used.
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs.
   * - ``tck``
     - in
     - 
     - Test clock, 20 MHz, asynchronous to ``clk`` and ``hclk``.
   * - ``trst_n``
     - in
     - async
     - Test reset, active low.
   * - ``tms``, ``tdi``
     - in
     - ``tck`` rise
     - Test mode select and test data in.
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck`` fall
     - Test data out and its enable (high in Shift-IR and Shift-DR).
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Low in function.
   * - ``test_mode``
     - in
     - 
     - Test mode. Bypasses the ``rst_n`` synchronizer and holds the TAP's requests into ``clk``
       inactive. Low in function.
   * - ``scan_in[43:0]``, ``scan_out[43:0]``
     - in, out
     - 
     - Scan chains. Bits 31:0 are the lanes' chains (lane ``n`` owns bits ``8n+7:8n``), bits 42:32
       the top's ``clk`` chains and bit 43 the top's ``hclk`` chain.

Sample stream
-------------

A window is one header beat followed by 512 sample beats. A release is a header beat alone. Bit 39
tells the two beat kinds apart.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39
     - flag
     - 1 for a header.
   * - 38:37
     - kind
     - 0 packet start (the first up-chirp), 1 up-chirp, 2 sync down-chirp, 3 release.
   * - 36:32
     - tag
     - Packet tag, which is the claim-table entry index.
   * - 31:9
     - timestamp
     - Sample time of the window's first sample, modulo 2^23. For a release, the sample time at
       which it is sent.
   * - 8:0
     - coarse bin
     - The preamble detector's peak bin for this window.

.. list-table:: Sample beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39
     - flag
     - 0 for a sample.
   * - 38:32
     - 
     - Ignored.
   * - 31:16
     - I
     - In-phase sample, two's complement.
   * - 15:0
     - Q
     - Quadrature sample, two's complement.

A packet's preamble is eight up-chirp windows, the first of kind start, followed by two sync
down-chirp windows. Windows of one packet are contiguous in time, so the symbol index of a window
is ``k = ((timestamp - ts0) mod 2^23) >> 9``, where ``ts0`` is the timestamp of the packet's start
window. Up-chirps have ``k`` from 0 to 7 and down-chirps 8 and 9. A release is sent after the
packet's payload has left the air and ends the packet's claim on its tag.

Header checks
~~~~~~~~~~~~~

Headers are checked in the order they arrive, each against the rows below in this order. The port
takes beats into a two-beat input buffer, and a header is checked when it leaves the buffer: at the
earliest in the cycle after the port accepted it, and later while a header ahead of it waits for a
ring slot, so ``ENTRIES`` and the drop counters follow a header a few cycles after its beat was
accepted. A dropped header's samples are discarded without a further count.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - tag at or above ``CLAIM_ENTRIES``
     - dropped
     - ``DROP_TAG``
   * - start on a free tag
     - accepted; the entry becomes active with ``ts0`` set, its context and claims cleared
     - 
   * - start on an active tag
     - dropped
     - ``DROP_START``
   * - start on a release-pending tag
     - held: the port takes the start and at most one more beat, then ``s_ready`` stays low until
       the entry is freed, and the start is accepted then
     - 
   * - up-chirp, down-chirp or release on an active tag
     - accepted
     - 
   * - up-chirp, down-chirp or release on a free or release-pending tag
     - dropped
     - ``DROP_INACTIVE``

A window is complete at its 512th sample beat and may be dispatched at once. Sample beats that
follow a complete window, up to the next header, are discarded, and the window is counted once in
``DROP_LONG``; the window itself stays valid. A header that arrives before a window's 512th sample
drops that window, counts it in ``DROP_SHORT``, and is then checked as usual. Sample beats with no
open window (after a release or a dropped header, or after reset) are discarded.

An accepted release marks the entry release-pending at once. A release-pending entry is freed when
none of its packet's windows is left in the ring or a lane. Windows accepted before the release are
processed as usual, and their context returns never make the entry active again.

Flow control
~~~~~~~~~~~~

``s_ready`` may fall in any cycle. It is low while the core is in reset, while all four ring slots
hold windows and a header is waiting, while a start waits for its release-pending entry, and from a
memory BIST start until the function has been cleared after the run. Outside these cases it is low
for at most one cycle at a time.

Result stream
-------------

Each estimate is two beats, the second with ``m_last`` high. ``m_valid`` stays high and the beat
stays stable until ``m_ready`` is seen high. Estimates of different packets come out in the order in
which the lanes finish them, so that order is free. A packet gives one estimate, after its second
sync down-chirp window (``k = 9``) has been processed. A packet whose ``k = 9`` window is missing
gives none.

.. list-table:: Beat 0 (``m_last`` low)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - tag
     - Packet tag.
   * - 58
     - valid
     - 1 when all eight up-chirps and both down-chirps were fitted.
   * - 57:50
     - up mask
     - Bit ``k`` set when up-chirp ``k`` was fitted.
   * - 49:48
     - down mask
     - Bit ``k - 8`` set when down-chirp ``k`` was fitted.
   * - 47:25
     - ts0
     - Timestamp of the packet's start window.
   * - 24:16
     - 
     - Zero.
   * - 15:0
     - cfo
     - Frequency offset in bins, two's complement with 6 fraction bits.

.. list-table:: Beat 1 (``m_last`` high)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - sto
     - Timing offset in bins (samples), two's complement with 6 fraction bits.
   * - 47:16
     - rate
     - Doppler rate in bins per symbol, two's complement with 12 fraction bits.
   * - 15:0
     - 
     - Zero.

The result FIFO holds eight estimates. While it is full, a lane waits to return a window that gives
an estimate, and other windows return.

Registers
---------

The block decodes ``haddr[7:2]`` while ``hsel`` is high. Only 32-bit accesses (``hsize`` = 2) are
served. An access of another size, or to an address not in the table, ends with an ERROR response.
A write to a read-only register is ignored and ends OKAY. Bits outside the fields read as zero, and
writes to them are ignored. Registers marked core live in the ``clk`` domain and are reached through
a four-phase request and acknowledge handshake, which adds wait states. Each edge of the request
reaches the core in about two ``clk`` cycles and each edge of the acknowledge returns in about three
``hclk`` cycles, and after the acknowledge the port waits three ``hclk`` cycles more before it ends
the transfer, so that a core reset that met the access shows. While the port sees the core not
ready (``CORE_STATUS[0]`` high), every access to a core register ends with an ERROR response and
changes nothing. `Resets`_ gives when that is.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 8 12 50

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - hclk
     - 0x4645_4231
     - Block identifier.
   * - 0x04
     - ``CORE_STATUS``
     - RO
     - hclk
     - 
     - [0] core in reset: 1 while the port sees the core not ready, and a core register access
       then ends with ERROR (see `Resets`_).
   * - 0x08
     - ``CLAIM_TOL``
     - RW
     - core
     - 0x0000_0301
     - [3:0] claim tolerance in bins (a candidate ``c`` is rejected when another packet holds a
       claim whose prediction is at most the claim tolerance from ``c``, measured as ``cdist``).
       [11:8] tracking tolerance in bins.
   * - 0x0C
     - ``CAND_MAX``
     - RW
     - core
     - 0x0000_0004
     - [2:0] candidates tried per window, 1 to 4. 0 and values above 4 act as 4. Reads back as
       written.
   * - 0x10
     - ``ENTRIES``
     - RO
     - core
     - 
     - [5:0] ``CLAIM_ENTRIES``. [21:16] number of free entries.
   * - 0x14
     - ``DROP_TAG``
     - RO
     - core
     - 0
     - [15:0] headers with a tag at or above ``CLAIM_ENTRIES``. Saturates.
   * - 0x18
     - ``DROP_START``
     - RO
     - core
     - 0
     - [15:0] starts on an active tag. Saturates.
   * - 0x1C
     - ``DROP_INACTIVE``
     - RO
     - core
     - 0
     - [15:0] windows and releases on a free or release-pending tag. Saturates.
   * - 0x20
     - ``DROP_SHORT``
     - RO
     - core
     - 0
     - [15:0] windows cut short by a header. Saturates.
   * - 0x24
     - ``DROP_LONG``
     - RO
     - core
     - 0
     - [15:0] windows followed by surplus sample beats. Saturates.
   * - 0x28
     - ``WINDOWS``
     - RO
     - core
     - 0
     - Windows returned by the lanes. Wraps.
   * - 0x2C
     - ``ESTIMATES``
     - RO
     - core
     - 0
     - Estimates written into the result FIFO. Wraps.
   * - 0x30
     - ``MAX_WINDOW_CYCLES``
     - RO
     - core
     - 0
     - [15:0] the most cycles any lane has spent on one window, from its first window-memory read to
       offering the result to the top.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lanes claiming in the same cycle
     - Served one per cycle, round robin over the lanes. A grant written in one cycle is seen by the
       request compared in the next, so two lanes never both get one tone.
   * - Context return against a release of the same tag
     - Either order. The release marks the entry release-pending, the context is written, and the
       entry is freed once the last window has returned.
   * - Start on a tag whose release is pending
     - The start waits at the input with ``s_ready`` low until the entry is freed.
   * - AHB access to a core register during a core reset
     - ERROR response, no change. An access that the reset meets before the core has acknowledged
       it also ends with ERROR. An access that the reset meets after the core has acknowledged it
       may end either way, and a read that ends OKAY returns the value from before the reset. A
       write that the core has acknowledged has taken effect.
   * - AHB reset during a core register access
     - The access is abandoned. A write reaches the core completely or not at all.
   * - Memory BIST start during traffic
     - The function is stopped: ``s_ready`` and ``m_valid`` fall (a result beat on offer is
       withdrawn), windows being written or processed are lost, and estimates not yet delivered are
       discarded. After the run the ring, lanes, claim table and result FIFO are cleared, then
       ``s_ready`` may rise again. Core registers keep their values through a run.
   * - Register write while a lane uses the setting
     - The setting is read by each claim or window as it starts, so the order is free.

Test access port
----------------

The TAP controller, instruction register and bypass register follow IEEE 1149.1 as described in
"JTAG-Interface: Überblick über Aufbau, Funktion und Nutzung" (sections "TAP-Controller", "Bypass
Anweisung" and "IdCode Anweisung"). The block has no pads and therefore no boundary register, so
the instructions that need one are not provided. The instruction register is 4 bits wide and
captures 0101 in Capture-IR. ``trst_n`` low puts the controller into Test-Logic-Reset at once and
loads IDCODE. TMS must be held high while ``trst_n`` rises or TCK must be stopped. TDO changes on
the falling edge of TCK.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1FEB_0001 (version 1, part 0xFEB0, manufacturer field zero, bit 0 one).
   * - 1000
     - MBIST_CTRL
     - 4 bits. [0] run request. [1] data background: 0 solid, 1 checkerboard. [3:2] read zero.
       Capture loads the current value, Update-DR writes it. Test-Logic-Reset, entered by ``trst_n``
       or by TMS, clears MBIST_CTRL.
   * - 1001
     - MBIST_STATUS
     - 20 bits, captured, read only. [0] done. [1] fail. [2] busy. [3] lost. [19:4] fail flag per
       memory. [1] and [19:4] read zero unless done is set.
   * - 1111 and every other code
     - BYPASS
     - 1 bit, captures 0.

The instruction register and MBIST_CTRL are written on the rising TCK edge that leaves Update-IR or
Update-DR. The run request to the core is a register of its own, which follows MBIST_CTRL[0] on the
next rising TCK edge, so it rises about one and a half TCK periods after the falling edge in
Update-DR. It rises only once the core has ended its previous handshake, so a request written while
an earlier run still finishes in the core (after ``trst_n``) rises once that run has ended. A run
starts when the run request rises, and only if the core has seen the request low since its own reset
ended. ``busy`` rises with the request. The TAP takes the result when it sees the core's
acknowledge, and three TCK edges later ``done`` rises and ``busy`` falls. ``done`` stays until the
next run starts. ``fail`` is the OR of the memory flags.

A request that rises while the core is in reset starts no run until it has been lowered. It reads
``busy`` until the core leaves reset, then ``busy`` and ``lost``. ``lost`` also rises when the core
is reset during a run, and a core reset that meets the return of a run's result leaves the run
either lost or done, never both. ``lost`` stays until the next run starts, and ``busy`` stays with
it until MBIST_CTRL[0] is cleared. MBIST_STATUS never reads ``done`` together with ``lost`` or
``busy``. The request is held until the run is done or lost, so clearing MBIST_CTRL[0] during a run
does not stop the run, and its result is reported. The request must be lowered before the next run.
Memory flags 0 to 3 are the ring slots 0 to 3, and flag ``4 + 3n + m`` is lane ``n``'s memory ``m``
(0 window, 1 bank 0, 2 bank 1).

Resets
------

Each reset is asserted asynchronously. ``hresetn`` is released synchronously to ``hclk``, as
AHB-Lite defines, and the register port's flops take it directly. It must rise at or after a rising
``hclk`` edge and at most 9 ns after it, like the other AHB-Lite inputs. The port is ready on the
next rising edge, so a transfer may start in the first ``hclk`` cycle after ``hresetn`` rises and
completes as it would at any later time. The TAP flops take ``trst_n`` directly, so the controller
moves on the first TCK edge after it rises.

``rst_n`` is released through a two-flop synchronizer in ``clk``, so the core leaves reset on the
second rising ``clk`` edge after the pin rises (the third if the synchronizer's first flop resolves
late). Until then ``s_ready`` and ``m_valid`` stay low. The core is ready for register accesses
after the fifth rising ``clk`` edge after ``rst_n`` rises (the sixth with a late first flop).
Counting rising ``hclk`` edges after that ``clk`` edge, a core register access whose address phase
is sampled at the first or second ends with ERROR, one at the third may end either way, and from
the fourth an access is served. This holds also for the first transfer after ``hresetn`` rises
together with ``rst_n``. After ``rst_n`` falls, the port sees the core not ready two or three
``hclk`` edges later and ends a core register access that it has under way with ERROR, lowering its
request by the fourth rising ``hclk`` edge after the fall. ``rst_n`` lasts at least 4 ``hclk``
periods, so the request is low before the core leaves reset, and the core serves no request that
the port raised after ``rst_n`` fell.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` periods and 4 ``hclk`` periods, with ``clk`` and ``hclk`` running
     - Clears the ring, dispatcher, lanes, claim table, result FIFO, counters and core registers.
       ``s_ready`` and ``m_valid`` are low. A pending core register access ends as given under
       `Accesses that meet`_. A memory BIST run in progress is lost (``lost`` set, ``busy`` stays
       until MBIST_CTRL[0] is cleared). The BIST result of a finished run is kept.
   * - ``hresetn``
     - 4 ``hclk`` periods, with ``hclk`` running
     - Clears the AHB slave. ``hreadyout`` is high and ``hresp`` OKAY. A pending core register
       access is abandoned. Core registers keep their values.
   * - ``trst_n``
     - 50 ns
     - TAP in Test-Logic-Reset, instruction IDCODE, ``tdo_en`` low. Clears MBIST_CTRL and
       MBIST_STATUS, which reads zero. The BIST run request is lowered, and a run in progress
       finishes in the core and its result is dropped.

After scan or memory BIST, ``rst_n`` and ``hresetn`` must be pulsed before the function is used.
