Fornax-FEB specification
========================

Fornax-FEB is the chirp-rate and frequency estimator bank of a LEO satellite IoT gateway. The
gateway's channelizer and preamble detector hand over symbol windows of detected packets, and the
bank refines each packet's frequency offset, timing offset and Doppler rate before demodulation. It
is one block in IHP SG13G2, clocked at 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C). The
ports, stream formats and registers are given in ``doc/interface.rst``. This document gives the
units, the arithmetic that the reference model (``model/``) fixes bit for bit, and the internal
interfaces.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - lane, hardened once
     - ``feb_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - 3 x RM_IHPSG13_1P_512x32_c2_bm_bist (window, bank 0, bank 1)
   * - top
     - ``fornax_feb``
     - one
     - 4 x RM_IHPSG13_2P_512x32_c2_bm_bist (ring slots 0 to 3)

The top holds the ring writer, the four ring slots, the dispatcher and read crossbar, the claim
table (the peak-claim disambiguator), the result packer, the AHB-Lite register port, the TAP and
the memory BIST controller. ``CLAIM_ENTRIES`` (a parameter of ``fornax_feb``, accepted 8 to 32) sets
the claim-table size, which equals the number of concurrently tracked packets. It is 8: with it the
four lanes and the top come to 86,204 cells after synthesis (81,780 without buffers), the nearest
to the planned 81,000, because the lane (16,314) and the top's own logic (20,948, of which the claim
table is the largest part) both came out above the plan's estimates (``runs/cell_count_1.rst``).

Lane arithmetic
---------------

All values are two's complement integers. ``>>>`` is an arithmetic shift right (rounding toward
minus infinity). ``sat16(x)`` clamps to -32768..32767.

Sine table
~~~~~~~~~~

One quarter-wave table serves the reference chirp and the FFT twiddles. It has 257 entries,
``T[i] = floor(32767 * sin(2 pi i / 1024) + 0.5)`` for ``i`` from 0 to 256. For a phase index ``p``
from 0 to 1023, with ``q = p >> 8`` and ``r = p & 255``::

    sinq(p) = T[r], T[256 - r], -T[r], -T[256 - r]     for q = 0, 1, 2, 3
    cosq(p) = sinq((p + 256) & 1023)

Dechirp
~~~~~~~

Sample ``n`` (0 to 511) of the window, ``x = a + jb`` with ``a`` the I and ``b`` the Q field, is
multiplied by the reference ``c + js``. With ``p = (n*n + 512*n) & 1023``, the reference is
``c = cosq(p)`` and ``s = -sinq(p)`` for start and up-chirp windows, and ``c = cosq(p)``,
``s = sinq(p)`` for down-chirp windows::

    re = a*c - b*s
    im = a*s + b*c
    y  = sat16((re + 32768) >>> 16) + j sat16((im + 32768) >>> 16)

``y`` is written to bank 0 at the address ``bitrev9(n)``.

FFT
~~~

The 512-point FFT is decimation in time, radix 2, in nine stages ``s`` from 0 to 8. Stage ``s`` reads
bank ``s mod 2`` and writes the other bank at the same addresses, so stage 8 leaves the spectrum in
bank 1 in natural order. In stage ``s``, with ``h = 2^s``, every butterfly takes ``a`` at index
``i`` and ``b`` at ``i + h``, for ``i mod 2h < h``, and the twiddle ``c + js`` with
``e = (i mod h) << (8 - s)``, ``c = cosq(2e)`` and ``s = -sinq(2e)``::

    t_re = (b_re*c - b_im*s + 16384) >>> 15
    t_im = (b_re*s + b_im*c + 16384) >>> 15
    A    = sat16((a_re + t_re + 1) >>> 1) + j sat16((a_im + t_im + 1) >>> 1)
    B    = sat16((a_re - t_re + 1) >>> 1) + j sat16((a_im - t_im + 1) >>> 1)

``A`` is written at ``i`` and ``B`` at ``i + h``. The order of butterflies within a stage is free.

Butterfly loop
~~~~~~~~~~~~~~

A bank is single-port, so a butterfly reads ``a`` and ``b`` in two cycles and writes ``A`` and
``B`` into the other bank in two cycles, and a stage takes 512 cycles plus the drain. The loop from
the read of ``b`` (cycle 0) to the write of ``B`` is six cycles: the read data is registered at the
memory's pins in cycle 1, the four products take cycles 2 and 3, the sums, rounding and
saturation cycle 4, and the writes go out in cycles 5 and 6. The next stage starts only after the
last write of the current one.

Magnitude and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of bin ``k`` is ``m[k] = max(|re|, |im|) + (min(|re|, |im|) >> 1)`` (17 bits). Bin
``k`` is a local maximum when ``m[k] > m[k-1]`` and ``m[k] >= m[k+1]``, with indices modulo 512,
so bins 511 and 0 are neighbours. The candidates are the four local maxima that come first when
ordered by magnitude, larger first, then by bin, lower first. Each candidate keeps ``m[k-1]``,
``m[k]`` and ``m[k+1]``. The search runs on the write stream of stage 8, which writes bins ``j`` and
``j + 256`` together, so it follows two interleaved ascending runs and settles bins 0, 255, 256 and
511 once both runs are complete.

Claims and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

The candidates are offered to the claim table in order, at most ``CAND_MAX`` of them, until one is
granted. The granted candidate is the window's peak. A window with no granted candidate is not
fitted. The fraction of the peak at bin ``k`` is::

    num  = 32 * (m[k+1] - m[k-1])
    den  = 2*m[k] - m[k-1] - m[k+1]            (always above zero)
    frac = sign(num) * min(32, floor(|num| / den))
    fine = (64*k + frac) & 32767                (bins with 6 fraction bits, modulo 512)

The divide is sequential. Its quotient is at most 32, so six quotient bits are enough.

Fit and context
~~~~~~~~~~~~~~~

Each claim-table entry holds the packet's context, which the lane reads at the start of a window and
returns with the window's result. ``unwrap(x, r) = r + (((x - r + 16384) & 32767) - 16384)`` puts
``x`` within 256 bins of ``r``.

.. list-table:: Context (128 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - up mask
     - Up-chirps fitted, by symbol index.
   * - 9:8
     - down mask
     - Down-chirps fitted, bit ``k - 8``.
   * - 24:10
     - first
     - ``fine`` of the first fitted up-chirp.
   * - 44:25
     - sum_f
     - Sum of the unwrapped up-chirp frequencies ``F`` (signed).
   * - 67:45
     - sum_kf
     - Sum of ``k * F`` (signed).
   * - 82:68
     - down first
     - ``fine`` of the first fitted down-chirp.
   * - 100:83
     - down sum
     - Sum of the unwrapped down-chirp frequencies ``D`` (signed).
   * - 101
     - done
     - The packet's estimate has been sent.
   * - 104:102
     - 
     - Zero.
   * - 127:105
     - ts0
     - Timestamp of the start window. Read only: the top ignores it on a return.

A start or up-chirp window with ``k`` from 0 to 7 and its up mask bit clear is fitted: if the up
mask is zero, ``first = fine``; then ``F = unwrap(fine, first)``, ``sum_f += F``,
``sum_kf += k * F`` and the mask bit is set. A down-chirp window with ``k`` of 8 or 9 and its mask
bit clear is fitted alike: if the down mask is zero, ``down first = fine``; then
``D = unwrap(fine, down first)``, ``down sum += D`` and the bit is set. Other windows are processed
but not fitted.

After a down-chirp window with ``k = 9``, and if ``done`` is clear, the lane computes the estimate
and sets ``done``::

    num    = 2*sum_kf - 7*sum_f
    rate   = (num * 49932 + 32768) >>> 16            (bins per symbol, 12 fraction bits)
    up_ref = ((sum_f + 4) >>> 3) + ((5*rate + 32) >>> 6)
    down   = (down_sum + 1) >>> 1
    diff   = ((up_ref - down + 16384) & 32767) - 16384
    sto    = diff >>> 1
    cfo    = ((up_ref - sto + 16384) & 32767) - 16384

``rate`` is the least-squares slope over ``k`` from 0 to 7, ``(2 sum(kF) - 7 sum(F)) / 84``, with
49932 / 65536 standing for 64 / 84. ``up_ref`` is the fitted up-chirp frequency carried to symbol
8.5, the middle of the two down-chirps. An up-chirp peak lies at the frequency offset plus the
timing offset and a down-chirp peak at the offset minus it, so half their difference is the timing
offset. That difference is only known modulo 512 bins, so the timing offset must lie within
128 bins (samples) of the window start, and the detector must leave it so. The estimate is marked
valid only when the up mask is 0xFF and the down mask 0x3.

Claim table
-----------

An entry is free, active or release-pending, and holds ``ts0``, the context, the count of its
packet's windows in the ring and lanes, and two claims, one for each kind (up-chirp, which includes
start, and down-chirp). A claim is a bin and the timestamp of the window it was granted in.

A claim request carries the packet's tag ``A``, the window's kind ``K``, timestamp ``t``, coarse
bin ``h`` and the candidate bin ``c``. ``cdist(x, y)`` is the cyclic distance between two bins,
``min((x - y) & 511, (y - x) & 511)``. A claim ``(b, u)`` of kind up-chirp predicts its tone in the
window at ``(b + (t - u)) & 511``, and one of kind down-chirp at ``(b - (t - u)) & 511``, because a
window shifted by ``d`` samples moves another packet's up-chirp tone by ``+d`` bins and its
down-chirp tone by ``-d`` bins.

* Tracking: if ``A`` holds a claim of kind ``K``, ``cdist(c, predicted)`` must be at most the
  tracking tolerance; otherwise ``cdist(c, h)`` must be.
* Conflict: the request is rejected if any other entry ``E`` that is active or release-pending
  holds a claim of kind ``K`` whose prediction lies within the claim tolerance of ``c``, and
  the window overlaps ``E``'s preamble section of kind ``K``. The up-chirp section starts at
  ``ts0`` and is 4096 samples long, the down-chirp section starts at ``ts0 + 4096`` and is 1024
  long. With ``d`` the signed 23-bit value of ``t - start``, the window overlaps when
  ``-512 < d < length``.
* A request that passes both is granted, and the claim of kind ``K`` of ``A`` becomes ``(c, t)``.

Requests from the four lanes are served one per cycle, round robin, and a grant written in one cycle
is seen by the request compared in the next. A background sweep visits one entry per cycle and
clears a claim whose section ended at least 2^20 samples before the newest accepted header's
timestamp, so that no claim lives until the 23-bit timestamp wraps. Accepted headers' timestamps
must advance by less than 2^21 between two headers.

A context read returns the context with ``ts0``. A context return writes the context fields, and
decrements the window count; it never changes the entry's state. A release-pending entry with a
count of zero becomes free.

Ring and dispatch
-----------------

A ring slot is one two-port SRAM and holds one window. Its header fields and its place in arrival
order are held in flops beside it. The ring writer takes a header only when a slot is free (a
release needs no slot). The dispatcher sends only complete windows, and for each packet only its
oldest window in the ring. A window goes to an idle lane (one with no window loaded or in work),
the lowest-numbered first. If its packet already has a window in a lane, it may only be preloaded
into that lane, once the lane's window memory is free. Among the windows that can go, the oldest
goes first. One window is sent at a time.

Throughput
----------

A lane must finish a symbol window in at most 6,000 cycles and the eight up-chirp symbols of a
preamble in about 48,000. The testbench's ``workload`` run (four interleaved packets, ``s_valid``
and ``m_ready`` always high) reports ``preamble_cycles``, the longest time over the packets from
the cycle in which a packet's start header is taken to the cycle in which its estimate's first
beat is offered, which spans all ten windows. Beside it, ``preamble_up_cycles`` counts the eight
up-chirp windows as the limit does. It is ``preamble_cycles`` less 10,240 cycles, because a
packet's windows are processed one at a time and in order, and no window takes less than 5,120
cycles (the dechirp's writes and stage 0's reads share the single port of bank 0 for 1,024
cycles, and stages 1 to 8 take 512 each), so the eighth up-chirp window ends at least two such
windows before the estimate. ``preamble_up_cycles`` is therefore an upper bound on the time from
a packet's start header to the end of its eighth up-chirp window.

Lane interface
--------------

Every lane port is registered inside the lane next to its pin. All lane ports are in the ``clk``
domain.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the top's synchronized core reset.
   * - ``win_valid``
     - in
     - A window beat. The first beat of a window (``win_first``) is its header in the stream
       format, the next 512 are samples. Beats may have gaps, and the lane takes every beat.
   * - ``win_first``
     - in
     - Marks the header beat.
   * - ``win_data[39:0]``
     - in
     - Header or sample beat.
   * - ``win_credit``
     - out
     - One-cycle pulse when the lane's window memory becomes free. The top starts with one credit
       for each lane after reset and after a BIST run.
   * - ``clm_req``
     - out
     - One-cycle pulse: a context read (``clm_op`` 0) or a claim (``clm_op`` 1). The lane sends no
       other request until the answer.
   * - ``clm_op``, ``clm_tag[4:0]``, ``clm_kind[1:0]``, ``clm_ts[22:0]``, ``clm_bin[8:0]``,
       ``clm_coarse[8:0]``
     - out
     - Request fields, valid with ``clm_req``.
   * - ``clm_ack``
     - in
     - One-cycle pulse with the answer. At most six cycles after ``clm_req`` when no other lane
       is asking.
   * - ``clm_grant``, ``clm_ctx[127:0]``
     - in
     - Grant of a claim, and the context of a context read, valid with ``clm_ack``.
   * - ``est_valid``
     - out
     - One-cycle pulse: the window's result. The lane sends no other until ``est_ack``.
   * - ``est_tag[4:0]``, ``est_ctx[127:0]``, ``est_final``, ``est_result[127:0]``,
       ``est_cycles[15:0]``
     - out
     - The updated context, whether an estimate is carried, the estimate as its two result beats
       (beat 0 in bits 63:0), and the cycles spent on the window.
   * - ``est_ack``
     - in
     - One-cycle pulse once the context is written and any estimate is in the result FIFO.
   * - ``cfg_cand_max[2:0]``
     - in
     - ``CAND_MAX`` from the register port.
   * - ``bist_mode``
     - in
     - Level. The lane stops its function at once and its memories take their BIST ports. When it
       falls, the lane is idle and empty.
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_pattern[1:0]``,
       ``bist_check``
     - in
     - BIST command to all three memories: enables, address, data (0 zeros, 1 ones, 2
       0x5555_5555, 3 0xAAAA_AAAA), and whether this read is compared with the pattern.
   * - ``bist_clear``
     - in
     - Clears the sticky fail flags.
   * - ``bist_fail[2:0]``
     - out
     - Sticky fail flags: window memory, bank 0, bank 1.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - Scan.

Memory BIST
-----------

The controller in the top runs March C- on all 16 memories at once, at full core rate:
``(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); (r0)``, where 0 is the data background
(solid: zeros, checkerboard: 0x5555_5555) and 1 its inverse. A ring slot is written through port A
and read through port B, and a read and a write of one address go in consecutive cycles.

A run first stops the function: ``s_ready`` falls, the dispatcher stops and the lanes are aborted
by ``bist_mode``. Every functional and BIST enable is then held low for a cycle before and a cycle
after each change of a memory's BIST enable, as the memory datasheet requires. After the run the
ring, lanes, claim table and result FIFO are cleared before ``s_ready`` rises again.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 8.51 ns
     - lanes, ring, dispatcher, claim table, packer, MBIST
   * - AHB-Lite fabric
     - ``hclk``
     - 20 ns
     - register port
   * - TAP
     - ``tck``
     - 50 ns
     - TAP controller and its registers

The three clocks are asynchronous to each other. ``rst_n`` is asserted asynchronously and released
through a two-flop synchronizer, which ``test_mode`` bypasses. ``hresetn`` is asserted
asynchronously and released on a rising ``hclk`` edge by the bus, as AHB-Lite gives it, and is
timed as an ``hclk`` input, so the register port's flops take it directly and serve a transfer in
the first ``hclk`` cycle after it rises. The TAP flops take ``trst_n`` directly, so the controller
moves on the first TCK edge after ``trst_n`` rises.

Register accesses from ``hclk`` to core registers use a four-phase request and acknowledge with the
address, data and direction held in registers that are loaded, never reset. The core side acts on a
request only after it has seen the request low since its own reset. A flag that is set at once by
the core reset and released through a synchronizer in ``hclk`` makes every core register access end
with ERROR while the core is in reset. The BIST request from ``tck`` to ``clk`` is a four-phase
level handshake under the same rule, and the result returns with the acknowledge, held stable. The
BIST settings are captured in ``clk`` when a run starts.

Synchronizers (``feb_sync``), reset synchronizers (``feb_reset_sync``) and the SRAMs
(``feb_sram_1p``, ``feb_sram_2p``) are instantiated only through their wrapper modules. The design
has no clock gates: registers hold their value through enables.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
     - What is timed
   * - ``func``
     - 8.51
     - 20
     - 50
     - 0
     - 0
     - the function
   * - ``shift``
     - 50
     - 50
     - 50
     - 1
     - 1
     - scan shift at 20 MHz
   * - ``capture``
     - 8.51
     - 20
     - 50
     - 0
     - 1
     - at-speed capture, reset synchronizers bypassed
   * - ``mbist``
     - 8.51
     - 20
     - 50
     - 0
     - 0
     - BIST paths to the SRAMs at full rate

In shift the SRAM wrappers hold every enable low. While ``test_mode`` is high the TAP's requests into
``clk`` are held inactive.

Floorplan
---------

The lane is hardened once and placed four times, unmirrored. Its outline follows from the cell
area of its first synthesis: 273,385 um2 of standard cells (every flip-flop counted at the size of
its scan twin) plus 15% for the clock tree and repair, and 239,160 um2 for the three memories, at
52% utilization, give a core of 1,032 by 1,032 um and a die of 1,052.08 by 1,053.28 um
(``runs/lane_place_1.rst``). Bank 0 and the window memory stand in the north corners with their pins
facing south, and bank 1 is mirrored under bank 0, so that the two banks' pin rows face the 103.5 um
butterfly channel between them. The rest of the lane lies south of the memories, and every signal
pin is on the south edge, where the port registers stand.

The top is a 2:1 rectangle of 4,431.28 by 2,217.52 um. The four lanes stand in a row along the
north edge, ``u_lane0`` in the west, with channels of 39.9 um between them and beside the outer two.
Below them lies a channel band of 300 um that holds the crossbar, dispatcher, claim table and
packer, and below the band the four ring memories stand in a row, mirrored so that their pins face
north into it. The AHB-Lite port, the TAP and the memory BIST controller lie along the south edge
next to their pins. The south edge is planned by interface. ``clk`` and ``rst_n`` stand in the
south-west corner, 10 um apart, so that the trunk's wide wire at ``clk`` keeps clear of ``rst_n``. Each lane's scan ports stand under the lane's own scan pins, where its chains
end. The AHB-Lite pins, with ``hclk``, ``hresetn`` and the ports of the ``hclk`` scan chain, take the
gap between the middle lanes' scan pins, in front of the register port, and the TAP pins with
``scan_en`` and ``test_mode`` stand west of them in the same gap. The top's 11 chains on ``clk``
are stitched by place on the first, rough placement, so their ports may stand anywhere along the
south edge, and after global placement ``flow/scan_pins.tcl`` moves each one to the nearest free
track below its chain's end. The sample stream pins are on the west edge and the result pins on the east
edge, both at the height of the band, and ``clk`` enters within 50 um of the south-west corner.
``flow/floorplan.py`` derives both outlines, the macro places and the pin sides from the netlist
and the LEF files.

Clock tree
----------

``clk`` enters at the south-west corner. A trunk runs to the middle of the channel band and forks
twice as an H-tree to the four lane clock pins, so all four lanes see the same trunk length. The
top's own leaves hang from the same trunk and are balanced to the lane latency that the lane's
timing view gives. Trunk segments are at least three times the minimum width (0.6 um on Metal4 and
Metal5) with double spacing. Only where a trunk wire enters a pin, within 3 um of it, does it narrow
to the pin's width; after the ECO a stage of its own (``flow/trunk_width.tcl``) puts every other
piece that the router left at the default width back at the trunk's width, moving a jog sideways
where a supply via pad would otherwise come closer than the double spacing. The budget is about 2.5 ns of trunk and 1.5 ns inside a lane against
the limit of 5.9 ns from the corner pin, and skew must stay within 0.7 ns over all core registers,
measured flat over every sink of ``clk``: the flip-flops of the top and the four lanes and the 20
clock pins of the 16 memories. The tree builder would give the memories a short branch of their
own, clocking them up to 0.7 ns ahead of the flip-flops, so their clock pins are taken off the
clock net before the tree is built and joined afterwards to the nearest leaf of the register tree
that has room under the fanout limit of 8 (``flow/memory_clock_detach.tcl``, ``flow/post_cts.tcl``).
The far lane lies about 3 mm from the corner, so the trunk is buffered along its length.

Port budgets are not counted from the ``clk`` pin. Each level's constraints name a reference
register, the one of the level's own flip-flops whose arrival is nearest the mean arrival over
those flip-flops (memories, and at the top the lanes' registers, are not counted), and every input
and output delay on the core clock counts from that register's clock arrival. At the top this is
the reference that the chip is given: the hand-off SDC names it as a plain ``-reference_pin``, and
``doc/integration.rst`` gives its arrival at each corner. The flat timing check counts the port
budgets from exactly that register.

Power grid
----------

Supply enters through five VDD and five VSS TopMetal2 taps, three on the north edge and two on the
south. Each tap is a 5 um stub from the die edge to the nearest strap of its net, and it passes
the other net's strap through a gap of 15 um cut in that strap. TopMetal2 runs east to west over
the whole die, in straps 10 um wide and 5 um apart at a pitch of 40 um for each net, and TopMetal1
north to south. North-south
current over the lane row flows in top-owned TopMetal1 risers (two 8 um straps in each channel and
beside the outer lanes) and in the lanes' own TopMetal1. In the south half the top has Metal1
rails, TopMetal1 and TopMetal2 straps, and Metal5 straps across the ring memories' Metal4 supply
pins. A lane has Metal1 rails, Metal5 straps across its memories' Metal4 supply pins, and TopMetal1
straps as its pins. A TopMetal2 line keeps 5 um from its neighbour wherever either is wider than
5 um and they run side by side for more than 50 um.

The static drop limit of 2% per rail at 1.25 times the sustained workload's power is 1.6% at the
workload's own power, shared as 1.0% for the top and 0.6% for the lane. The lane's sign-off takes
as its sources the points where the top's TopMetal2 straps cross its TopMetal1 pins, so its share
includes the drop along its TopMetal1. A flat analysis of top and lanes, with the ten taps as the
only sources, must show the sum within 1.6%, and every grid segment and via, in the lanes too, under
48% of the technology LEF's DC current limit at the workload's power (60% at 1.25 times it).

Scan
----

Every flop of the ``clk`` and ``hclk`` domains is a mux-D scan flop. The TAP's flops stay off the
chains because the TAP controls the test. Chains do not cross clock domains, no chain ends on a
synchronizer's first stage, and no chain holds more than 600 flops. Each lane has eight chains,
which reach the top's ``scan_in[31:0]`` and ``scan_out[31:0]`` directly. The top has eleven ``clk``
chains and one ``hclk`` chain. ``test_mode`` bypasses the reset synchronizers.
