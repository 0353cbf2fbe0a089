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
the claim-table size, which equals the number of concurrently tracked packets. It is 13: the
parameter is sized so that the four lanes and the top come nearest the planned 81,000 cells after
synthesis. The first synthesis set 8 by that rule (86,204 cells at 8, 97,849 at 16,
``runs/cell_count_1.rst``). The clock gates of release 1.1 took out the feedback multiplexers of
the registers behind them, and the count on the gated RTL (``make count-entries``,
``runs/cell_count_2.rst``) is 76,654 at 8, 80,218 at 12, 81,003 at 13, 81,518 at 14 and 83,285 at
16 (73,453, 76,809, 77,555, 78,059 and 79,645 without buffers), with 15,800 cells in each lane and
17,803 in the top at 13. Tags 13 to 31 of the five-bit tag field are out of range.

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
* Conflict: the request is rejected if any other entry ``E`` that is active or release-pending holds
  a claim of kind ``K`` whose prediction is at most the claim tolerance from ``c`` (``cdist``), and
  the window overlaps ``E``'s preamble section of kind ``K``. The up-chirp section starts at ``ts0``
  and is 4096 samples long, the down-chirp section starts at ``ts0 + 4096`` and is 1024 long. With
  ``d`` the signed 23-bit value of ``t - start``, the window overlaps when ``-512 < d < length``.
* A request that passes both is granted, and the claim of kind ``K`` of ``A`` becomes ``(c, t)``.

Requests from the four lanes are served one per cycle, round robin, and a grant written in one cycle
is seen by the request compared in the next. In every cycle the claims of every entry are compared
with the newest accepted header's timestamp (of a start, window or release header). A claim's age
is that timestamp less the end of the claim's section, modulo 2^23, and a claim whose age lies from
2^20 to 7 x 2^20 - 1 is cleared. Accepted headers' timestamps must advance by less than 2^21
between two headers, so no step passes over that range, and no claim lives until the 23-bit
timestamp wraps, however close the headers are.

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

The three clocks are asynchronous to each other. Each may run slower than its period in the table,
because the crossings below need no ratio between the clocks. ``rst_n`` is asserted asynchronously
and released through a two-flop synchronizer, which ``test_mode`` bypasses. ``hresetn`` is asserted
asynchronously and released on a rising ``hclk`` edge by the bus, as AHB-Lite gives it, and is timed
as an ``hclk`` input, so the register port's flops take it directly and serve a transfer in the
first ``hclk`` cycle after it rises. The TAP flops take ``trst_n`` directly, so the controller moves
on the first TCK edge after ``trst_n`` rises.

Register accesses from ``hclk`` to core registers use a four-phase request and acknowledge with the
address, data and direction held in registers that are loaded, never reset. The core side acts on a
request only after it has seen the request low since its own reset, and shows that it has with a
ready flag, which the core reset clears at once. The flag reaches ``hclk`` through a two-flop
synchronizer without reset, so ``hresetn`` alone leaves it as it is. The register port raises a
request only while it sees the core ready, and ends every core register access with ERROR while it
does not. After the acknowledge it holds the request for three ``hclk`` cycles, within which a core
reset that met the access shows through the synchronizer, and only then ends the transfer OKAY. The
register port has no input from ``rst_n``. It sees a core reset at most three ``hclk`` edges late,
so it may raise a request after ``rst_n`` has fallen, and it lowers every request by the fourth
rising ``hclk`` edge after the fall. ``rst_n`` therefore lasts at least 4 ``clk`` periods and 4
``hclk`` periods, with both clocks running, so that the core leaves reset with the request low and
serves no request that a core reset met before the acknowledge.

The BIST request from ``tck`` to ``clk`` is a four-phase level handshake under the same rule, and
the result returns with the acknowledge, held stable. The core also returns a run flag, high from
the start of a run until the run has ended and the core sees the request low, and a refusal flag,
high while it holds a request that rose before it had seen the request low since its reset. The
three flags reach ``tck`` through two-flop synchronizers that ``trst_n`` sets, and the TAP raises a
request only while it sees all three low. The TAP has no input from ``rst_n``, so its ``lost`` and
``done`` follow what the core did. The BIST settings are captured in ``clk`` when a run starts.

Synchronizers (``feb_sync``), reset synchronizers (``feb_reset_sync``) and the SRAMs
(``feb_sram_1p``, ``feb_sram_2p``) are instantiated only through their wrapper modules, and so is
the clock gate (``feb_clock_gate``), which the next section describes.

Clock gating
------------

Registers that hold their value in most cycles take their clock through a clock gate instead of a
feedback multiplexer. ``feb_clock_gate`` is the one wrapper of the kit's latch-based gate with a
test enable (``sg13g2_slgcp_1``, instantiated by name, since synthesis leaves the kit's gates
alone). Its latch is open while the clock is low, so the enable must settle before the rising
edge, and the gate passes every rising edge that finds ``en`` or ``scan_en`` high. ``scan_en``
opens every gate in shift, so each flop behind a gate shifts like any other, and capture, with
``scan_en`` low, tests the functional enables. A unit that holds a gate takes ``scan_en`` as an
input of its own; its other ports are those of release 1.0.

A group's enable is the OR of the conditions under which any of its registers loads. Where its
registers load at different times, or where the exact condition is a deep path, the gate takes a
shallow superset from registers and the exact condition stays as an ``if`` inside the group. Where
every register of the group loads whenever the gate opens, the group has no ``if`` and so no
feedback multiplexer. A group that has an asynchronous reset also opens while its reset is low: the
reset needs no clock, but a simulation that starts with the reset already low applies it only at a
clock edge.

A group pays for its gate when it holds at least 8 flip-flops and ``N x (1 - d) >= 4``, with ``N``
its flip-flops and ``d`` the share of workload cycles in which its enable is high. The gate's own
clock pin costs about one flip-flop's clock power, and its 30.8 um2 about what three flip-flops'
feedback multiplexers take. Groups that load in nearly every cycle (the lanes' FFT datapath while a
window is in work, the crossbar's and ring's sample paths) are gated only where the ring and the
lanes leave them idle for a share of the workload. Synchronizers, reset synchronizers, state
machines that change in most cycles and the TAP's ``tck`` domain are not gated.

The gates are listed below by level, with the registers behind each, the enable and why the
registers hold outside it. The measured share of workload cycles in which each enable is high, and
the flip-flops that each gate drives in the netlist after synthesis, are in the table that
``make gate-duty`` writes from the bench's ``test=workload`` run (``scripts/gate_duty.sv`` bound
into every gate):

.. include:: gate_duty.rst

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Gate
     - Registers
     - Enable
     - Why they hold outside it
   * - ``u_claim_table.g_fields[e].u_cg_ts0`` (one per entry)
     - ``ts0_q[e]``
     - a start header takes entry ``e``
     - ``ts0`` is written only when the entry starts.
   * - ``u_claim_table.g_fields[e].u_cg_context``
     - ``context_q[e]``
     - a start header takes entry ``e``, or a context return names it
     - A context is written only at the start (cleared) and by a return.
   * - ``u_claim_table.g_fields[e].u_cg_keys``
     - ``up_key_q[e]``, ``down_key_q[e]``
     - the selected request is a claim for entry ``e`` (registered select, tag and operation); the
       grant condition stays inside
     - A claim key changes only when a claim on the entry is granted.
   * - ``u_claim_table.g_request[l].u_cg_request`` (one per lane)
     - ``pend_*_q[l]``
     - lane ``l``'s request pin register
     - A pending request is taken only when the lane raises one.
   * - ``u_claim_table.u_cg_select``
     - ``sel_*_q``
     - some request is eligible and the function is not stopped
     - The selection registers are read only with ``sel_valid_q``, which is loaded outside the
       group.
   * - ``u_claim_table.u_cg_answer``, ``u_cg_context_out``
     - ``ans_ctx_q``, ``ctx_out_q``
     - a selected context read, then its answer
     - Both are read only with their valid flags, one cycle after a context read.
   * - ``u_claim_table.u_cg_return``, ``u_cg_window_cycles``
     - ``ret_*_q``, ``evt_window_cycles``
     - a servable estimate is taken; a return is registered
     - A return's fields are read only with ``ret_valid_q``.
   * - ``u_claim_table.u_cg_newest``
     - ``newest_q``
     - a start, window or release header, or reset
     - The newest timestamp changes only with an accepted header.
   * - ``u_result_packer.g_store[w].u_cg_store`` (one per word)
     - ``store_q[w]``
     - an estimate is pushed into word ``w``
     - A store word is written only by a push to it.
   * - ``u_result_packer.u_cg_beat``
     - ``m_data``
     - an output beat is loaded and the function is not cleared, or reset
     - The beat holds while ``m_valid`` waits for ``m_ready``.
   * - ``u_ring.g_header[s].u_cg_header`` (one per slot), ``u_ring.u_cg_order``
     - ``slot_header[s]``, ``slot_older``
     - a header is allocated to slot ``s``; any allocation, or reset
     - A slot's header and the arrival order change only when a window is allocated.
   * - ``u_ring.u_cg_write``, ``u_cg_read``
     - ``wr_addr_q``, ``wr_data_q``; ``rd_addr_q``
     - a sample is written; a sample is read
     - The memory address and data registers are used only in the access that follows them.
   * - ``u_ring.g_data[s].u_cg_data``
     - ``slot_data[s]``
     - ``read_done_q[s]``: slot ``s`` was read in the cycle before, by the function or the BIST
     - The memory holds its output between reads, so the register takes the same word at the
       same edge as before.
   * - ``u_xbar.u_cg_pipe``, ``u_cg_stage``, ``u_cg_out``
     - ``first_q``, ``slot_q``, ``lane_q``; ``stage_*_q``; ``first_out_q``, ``data_out_q``
     - a beat enters or moves in the crossbar's pipeline (its valid bits), or reset
     - A stage is read only with its valid bit, and a valid beat moves on with the gate open.
   * - ``u_ring_writer.u_cg_head``, ``u_cg_spare``
     - ``head_data``, ``spare_data``
     - the head is taken or empty and a beat arrives; the spare takes a beat
     - The two-entry input buffer loads only on its own handshake.
   * - ``u_core_regs.u_cg_serve``, ``u_cg_count``
     - read data and the settings; the drop, window and estimate counters
     - a register access is served, or reset; any counting event, or reset
     - Settings change only by a write, counters only by their events.
   * - ``u_mbist.u_cg_sequence``, ``u_cg_compare``
     - the March sequencer and its result flags; ``ring_data``
     - a run is active or starts, or reset; the compare stage
     - In ``IDLE`` without a start every register of the sequencer equals its next state.
   * - ``u_cg_lane_settings``
     - the lanes' BIST command and setting registers and ``lane_fail_q``
     - the function is stopped, the candidate limit changes, or reset
     - The BIST's lane commands change only while the function is stopped, and the limit copies
       load whenever the setting differs.
   * - ``u_ahb_port.u_cg_wdata``, ``u_cg_rdata`` (``hclk``)
     - ``reg_wdata``; ``hrdata``
     - a core write's data phase; a read, or reset
     - The write data and read data hold between transfers.

Not gated at the top: the dispatcher (its exact enable is its deepest path, and a shallow superset
is open in most cycles, since the ring mostly holds windows waiting for a lane), the claim table's
per-entry state, counts and claim flags (the expiry compares every entry with the newest timestamp
in every cycle), and control registers of fewer than 8 flops.

The ring memories' enables are asserted only in a cycle that reads or writes: port A's only by a
registered sample write or a BIST write, port B's only by a registered read of a burst to a lane or
a BIST read, with the write and read selects tied. The BIST rule stays: every enable is held low
for a cycle on each side of a change of the BIST enable.

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Gate
     - Registers
     - Enable
     - Why they hold outside it
   * - ``u_fit.u_cg_fit``
     - every register of the fit
     - reset, clear, a context load, a start, a state other than ``IDLE``, or ``done``
     - In ``IDLE`` without a start only a context load and a clear change a register, and
       ``done`` falls in the cycle after ``FINISH``.
   * - ``u_interp.u_cg_interp``
     - every register of the interpolation
     - reset, clear, a start, ``busy_q`` or ``done``
     - Every load needs a start or ``busy_q``, and ``done`` falls a cycle after the work ends.
   * - ``u_search.u_cg_abs``, ``u_cg_mag``, ``u_cg_neighbour``, ``u_cg_peak``
     - the peak search's pipeline stages
     - each stage's own input valid flag
     - A stage is read only under its valid flag, one cycle later; the neighbours' position
       conditions stay inside.
   * - ``u_search.u_cg_cand``
     - the candidate list
     - reset, clear, or a peak found
     - The list changes only by a clear or an insertion.
   * - ``u_ctrl.u_cg_header``, ``u_cg_result``
     - the claim request fields; the estimate's tag and cycle count
     - reset, a window begins or a claim is offered; reset, or the fit finishes
     - The request fields are set when a window begins and the bin when a candidate is offered;
       the estimate fields when the fit ends.
   * - ``u_load.u_cg_count``, ``u_cg_header``, ``u_cg_din``
     - ``loading_q``, ``count_q``; the window's header fields; the memory's write data
     - reset, clear or a beat; a header beat; a sample beat
     - Every load of these registers needs a beat.
   * - ``u_bist.u_cg_pattern``, ``u_cg_bist_port``
     - the BIST's address, pattern and expected-data pipeline; the lane's BIST port registers
     - ``hold``: the BIST mode in any of the last four cycles
     - A BIST command needs the mode a cycle before it, and its address and data load in the
       four cycles after; the memories ignore their BIST pins while the BIST enable is low.
   * - ``u_seq.u_cg_run``
     - the sequencer's state, counts, tags and memory pin registers
     - reset, clear, a start, or a state other than ``IDLE``
     - A transform finishes only with an empty pipeline, so in ``IDLE`` every one of these
       registers holds its value.
   * - ``u_seq.u_cg_pass``
     - the pass settings
     - reset, clear, a start, or the ``DRAIN`` state
     - A pass begins only from ``IDLE`` with a start, or from ``DRAIN``.
   * - ``u_seq.u_cg_chirp``
     - the chirp phase and step
     - a start, or the ``RUN`` state in the dechirp pass
     - The chirp advances only while the dechirp pass issues samples.
   * - ``u_seq.u_cg_b``, ``u_cg_din0``, ``u_cg_din1``
     - the held ``b`` operand and address; each bank's write data
     - a write of ``a`` outside the dechirp pass; a write to bank 0; to bank 1
     - ``b`` is read only a cycle after such a write, and the write data only with its write.
   * - ``u_butterfly.u_cg_hold``, ``u_cg_advance``
     - ``a_hold_q``, ``a_q``
     - ``a_capture``, ``a_advance``
     - These were the registers' only load conditions.
   * - ``u_cg_datapath``
     - every register of the dechirp multiplier and the chirp generator, through their ``clk`` port
     - a transform starts, or the peak search is not ready
     - Products are used only at the write-backs of a running transform, and the search reports
       ready at least eight cycles after the last one.
   * - ``u_cg_context``
     - ``clm_ctx_q``
     - a context read is pending (``context_wait_q``), or one is requested
     - The fit reads the context only at its load, the cycle after the read's answer.
   * - ``u_cg_window_in``
     - ``win_data_q``
     - the window memory is free, or is freed in this cycle
     - The top sends a window only into a free window memory (asserted by ``a_window_free``).
   * - ``u_cg_window_data``, ``u_cg_bank0_data``, ``u_cg_bank1_data``
     - each memory's registered read data
     - the memory was read by either port in the cycle before (a flag flop for each memory)
     - A memory's output changes only after a read, so each register holds what it held before
       in every cycle.

Not gated in the lane: the port registers that sample every cycle, the BIST command pipeline,
small state machines (the fit's aside), the cycle counter (running in about 95% of the workload) and
the window load's memory address (whose exact enable is the sequencer's deep read request): 89
flip-flops.

The lane's memories are enabled only in a cycle that reads or writes: the window memory by a sample
write or a sequencer read, each bank by a sequencer read or write, and each by a BIST read or
write. In the workload the window memory is enabled in 18.3% of cycles, bank 0 in 91.6% and bank 1
in 82.4%, each of them an access, so their power is that of the accesses. The BIST rule stays:
every enable is held low for a cycle on each side of a change of the BIST enable, and the
wrappers hold the enables low in shift.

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
area of its synthesis: with the clock gates (release 1.1), 269,290 um2 of standard cells (every
flip-flop counted at the size of its scan twin) plus 10.5% for the clock tree, the balance step's
delay cells and repair, and 239,160 um2 for the three memories, at 52% utilization, give a core of
1,017.60 by 1,016.82 um and a die of 1,037.68 by 1,038.16 um. The growth of 10.5% is what release
1.0 took from synthesis to the routed lane. The floorplan check holds the routed lane to 52% within
one point, counting the final standard cells (fill and decap left out) and the memories over the
core: 52.2% on the layouts of ``runs/top_route_6.rst``. Release 1.0's lane, sized with 15% of
growth, measured 50.8% routed. Bank 0 and the window memory stand in the north corners with their pins
facing south, and bank 1 is mirrored under bank 0, so that the two banks' pin rows face the 103.5 um
butterfly channel between them. The rest of the lane lies south of the memories, and every signal
pin is on the south edge, where the port registers stand.

The top is a 2:1 rectangle of 4,368.88 by 2,187.28 um. The four lanes stand in a row along the
north edge, ``u_lane0`` in the west, at a pitch of 1,077.6 um (a multiple of 2.4 um, on the site
grid and on the grid's step for the TopMetal1 risers at a fifth of it), with channels of 39.9 um
between them and of 38.9 and 39.4 um beside the outer two.
Below them lies a channel band of 300 um that holds the crossbar, dispatcher, claim table and
packer, and below the band the four ring memories stand in a row, mirrored so that their pins face
north into it. The AHB-Lite port, the TAP and the memory BIST controller lie along the south edge
next to their pins. A fence of 230 by 150 um from the core's south edge, ending just east of the TAP's
pins, holds the TAP's cells beside them (``flow/tap_region.tcl``); the TAP speaks to the BIST
controller only through synchronizers. The south edge is planned by interface. ``clk`` and ``rst_n`` stand in the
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

The tree runs through the clock gates. Before the tree is built, each gate moves to the centre of
the registers that it drives (``flow/clock_gate_place.tcl``). In the lane the tree builder builds
``clk`` through the gates; at the top the gates take ``clk`` from a tap of their own beside the
register tap at the H-tree's root, and the tree builder builds each gate's output net as a tree of
its own. It does not balance these trees against each other, so a step after the tree
(``flow/clock_balance.tcl``) groups every sink of ``clk`` by the root of its branch (the register
tap, each gate, each memory's clock buffer, and each lane through the clock tree figures of its
timing view), times the groups at the slow corner, and brings each early group to the latest
group's mean arrival by delay cells at its root, in rounds that are timed again. In the lane the
memories' clock buffers hang on the nearest ungated leaf, which feeds the gates and so lies ahead
of the flip-flops, and the same step brings them to the flip-flops' arrival. Every sink of
``clk`` counts in the skew: free and gated flip-flops, the memories' clock pins and the lanes'
flip-flops. Each gate's enable is timed against the gate's own clock pin (the gating check), which
is earlier than its flip-flops by the gate and its tree.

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
synchronizer's first stage, and no chain holds more than 600 flops. Every clock gate takes ``scan_en`` as
its test enable, so in shift every gate is open and each flop behind it shifts, and in capture the
gates follow their functional enables. Each lane has eight chains,
which reach the top's ``scan_in[31:0]`` and ``scan_out[31:0]`` directly. The top has eleven ``clk``
chains and one ``hclk`` chain. ``test_mode`` bypasses the reset synchronizers.
