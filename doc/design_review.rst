Design review
=============

The plan was reviewed against the requirements before design work, for faults in ordinary operation,
at limits, errors and mode changes, and against the budgets. A second review of the plan added the
cases S1 to S6. Each row gives the failing case, its severity, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their plusargs
(``tb/fornax_feb_tb.sv``). Every bench run named here passes on the RTL, in Verilator through the
sign-off ``bench`` check and in the four-state simulator from reset values and from a random start
(``make bench-sim``), and the assertions named here are in the RTL and were on in those runs. A
cover that has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A lowest-index dispatch preloads a fourth packet behind lane 0 while lane 3 is idle, so four
       packets share three lanes at about 7,000 cycles a window.
     - serious
     - An idle lane is chosen first, and a window is preloaded only into the lane that holds its
       packet's current window.
     - ``test=workload`` figure ``window_cycles`` (at most 6,000), and the dispatcher's assertion
       that no complete window waits while a lane is idle and its packet has no window in a lane.
   * - O2
     - After a down-chirp dechirp, another packet's tone moves by minus the timestamp difference, and
       an up-chirp claim makes no tone in a down-chirp window. With one shift sign for both kinds,
       packet A's down-chirp window can be granted packet B's tone.
     - serious
     - Each entry keeps its last up-chirp and last down-chirp claim, and a request is compared only
       with claims of its own kind, shifted with that kind's sign.
     - ``test=collide_down``, checked against the reference model.
   * - O3
     - A stronger packet B, not yet claimed, puts its tone in tracked packet A's window, A is
       granted it, and the two estimates swap.
     - serious
     - A candidate must lie within the tracking tolerance of the packet's own last claim of that
       kind, or of the header's coarse bin where it has none.
     - ``test=strong_late``.
   * - O4
     - Three candidate bins are taken by two stronger packets whose tones lie half a bin off, so the
       true peak is never tried.
     - serious
     - Four largest local maxima, with bins 511 and 0 as neighbours.
     - ``test=half_bin``.
   * - O5
     - Slots fill as they free, so a lowest-slot dispatch sends a packet's fourth window as its
       first and fires an estimate or a release early.
     - serious
     - Arrival order is kept over the slots and only each packet's oldest window is dispatched.
     - ``test=slot_order``, and the dispatcher's assertion of per-packet order at the lanes.
   * - O6
     - Minor: the window load did not overlap when each packet already had a window in a lane; the
       fit did not unwrap across bins 511 and 0; the sum and difference of up and down peaks is
       ambiguous by half the FFT size; a slot read while written is undefined.
     - minor
     - Same-lane preload; unwrap against the first fitted window; the timing offset is bounded to
       128 samples and the branch chosen from it; only complete windows are dispatched.
     - ``test=workload`` (preload, throughput), the model's unwrap and branch arithmetic checked bit
       for bit in every estimate.
   * - L1
     - A BIST start mid-FFT breaks the SRAM rule on accesses around a BIST enable change, feeds March
       data into a butterfly and later dispatches zeroed windows.
     - serious
     - A start stops the function first, every enable is low a cycle on each side of the change, and
       the ring, lanes and claim table are cleared after the run.
     - ``test=mbist`` (start during traffic), and the enable-rule assertion at every SRAM.
   * - L2
     - With a toggle synchronizer, a reset of one side alone reads as a new BIST start.
     - serious
     - A four-phase level request, acted on only after being seen low since the core's own reset.
     - ``test=resets``: each reset alone after a finished run, with no second run.
   * - L3
     - One-sided resets break the register crossings: a write during a core reset waits forever, a
       bus reset lets the core take zeroed data, and a core reset during a status read shows done
       and passing.
     - serious
     - ERROR while the core is in reset, four-phase handshakes with holding registers that are never
       reset, and a BIST result that survives a core reset.
     - ``test=resets``: each reset alone in mid-transfer, at its minimum length, and an access in
       the first cycle after each reset ends.
   * - L4
     - Tags had no lifecycle: a release frees an entry while its last window is still in a lane,
       whose return revives it, and a new packet on a live tag merges into the old one.
     - serious
     - A start kind, release-pending entries freed when no window is left, returns that never
       revive an entry, and malformed headers dropped and counted.
     - ``test=early_release`` (long result back-pressure), ``test=malformed`` (every malformed
       header), and the claim table's assertion that a freed entry gets no return.
   * - L5
     - With a missing up-chirp, counting k over seven windows gives a rate of -7.8 for a true 1, and
       a down-chirp that overtakes the eighth up-chirp fires the estimate early.
     - serious
     - Oldest-first dispatch, the symbol index from the timestamp, fit masks, and a valid flag only
       for eight up-chirps and two down-chirps.
     - ``test=missing_up``, checked against the model.
   * - L6
     - Minor: the cycle figure counted result back-pressure; tags at or above ``CLAIM_ENTRIES``
       were unchecked; SRAM enables in shift; TAP requests in test mode; BIST settings taken across
       clocks; function use after a test; reads of core registers from ``hclk``.
     - minor
     - The figure ends when the lane offers its result; tag check at the ring writer and
       ``ENTRIES`` readable; enables gated by ``scan_en`` in the SRAM wrappers; the TAP request is
       held low under ``test_mode``; settings captured in ``clk`` at the start; ``rst_n`` and
       ``hresetn`` pulsed after a test; core reads use the same handshake.
     - ``test=malformed`` (tag check), ``test=regs``, ``test=mbist``; the shift-mode enable gating
       by the scan shift simulation (``make check-scan-shift``), which checks that every memory
       enable stays low while the 44 chains shift, and passes on the final netlists of
       ``top_route_3``.
   * - B1
     - No level counted the north-south supply path over the lanes, so about 0.3% of drop fell
       between the shares and the sum reached 2.4% at 1.25 times the power.
     - serious
     - Top-owned TopMetal1 risers in the channels and margins, the lane's sources where the top's
       TopMetal2 straps cross its TopMetal1 pins, and a flat analysis with the ten taps as the only
       sources.
     - The lane's and top's sign-off ``ir`` with those sources, and the flat IR script
       (``make check-flat-ir``). On ``top_route_3``: lane 0.038%, top 0.63% VDD and 0.77% VSS in
       sign-off; flat 0.707% VDD and 0.673% VSS against 1.6%.
   * - B2
     - Minor: the TDO window is 2.74 ns, not 3 ns; the TopMetal2 spacing rule applies where either
       line is over 5 um wide; the ring SRAMs need Metal5 straps; the lane SRAMs' Metal5 straps stay
       at full width; the preamble figure and its span.
     - minor
     - Taken into the constraints, power grid scripts and bench.
     - The sign-off ``sdc`` and ``grid`` checks, and ``test=workload`` (``preamble_cycles``).
   * - S1
     - Claims outlive the preamble: a packet in payload keeps its last up-chirp claim, and a new
       packet whose tone lands on the same bin 20 symbols later is rejected in all eight windows.
     - serious
     - A claim is compared only with windows that overlap its owner's preamble section of that
       kind, and a sweep clears claims long before the timestamp wraps.
     - ``test=claim_expiry``, checked against the model.
   * - S2
     - A long window can only be seen at a 513th sample, which may be the packet's release, so the
       estimate is late; or a window dispatched at sample 512 is dropped after its context was
       updated.
     - serious
     - A window is complete at sample 512 and dispatched at once; surplus samples are discarded and
       counted, and the window stays valid.
     - ``test=malformed`` (long and short windows), checked against the model's counters.
   * - S3
     - The lane's current-density check treats every TopMetal2 crossing as an ideal source, so a
       lane TopMetal1 segment near the north strap carries many times the current it is checked
       for.
     - serious
     - The current-density check runs on the flat top-and-lanes analysis with the ten taps as the
       only sources, over every lane and top segment and via.
     - ``make check-current-density`` (``scripts/flat_ir.py``), on the flat grid of the final
       layouts with the lanes' TopMetal1 carrying the through current. On ``top_route_3`` the worst
       is 49.7% of the LEF's limit at 1.25 times the power, in a TopMetal2 tap stub (limit 60%).
   * - S4
     - A start on a release-pending tag is dropped, and the new packet's later windows join the old
       context and keep the entry from being freed.
     - serious
     - A start on a release-pending tag waits at the input with ``s_ready`` low until the entry is
       freed; any other window on a release-pending tag is dropped and counted.
     - ``test=malformed`` (tag reused right after its release).
   * - S5
     - Port budgets had no clock reference, and from the ``clk`` pin the results leave 3.95 ns
       against a tree of about 4 ns.
     - serious
     - Port budgets count from the mean clock arrival at the block's registers, and the integration
       notes state that latency as a requirement on the channelizer's and demodulator's clocks.
     - The sign-off ``sdc`` and ``clocks`` checks; ``doc/integration.rst``.
   * - S6
     - A synchronizer on ``trst_n`` makes the TAP miss its first two TCK edges, so a host that goes
       straight to Shift-IR after reset shifts into the wrong state.
     - serious
     - The TAP flops take ``trst_n`` directly, and TMS is held high while ``trst_n`` rises.
     - ``test=regs`` (TMS 0, 1, 1, 0, 0 straight after ``trst_n`` rises).

Review of the implementation
----------------------------

The signed-off implementation of ``runs/top_route_3.rst`` was reviewed as a block hand-off is read:
layout pictures, run records, constraints, flow scripts and reports. The rows give the faults found,
and the fix and the run that covers each are those of ``runs/top_route_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ring memories hang on the tap at the H-tree's root and the tree builder gives them a
       short branch, so they are clocked about 0.7 ns ahead of the earliest flop: skew over every
       sink of ``clk`` is 1.238 ns at the slow corner against 0.7 ns, while the flat check judged
       the flip-flops alone (0.540 ns).
     - serious
     - At both levels the memories' clock pins leave the clock net before the tree is built, and
       each memory then gets a leaf buffer of its own beside the nearest register leaf, driven from
       that leaf's input. The flat skew check judges every sink of ``clk``.
     - ``make check-flat-clock``, every mode, slow and fast. On ``top_route_4`` the skew over all
       12,996 sinks, the 20 memory clock pins included, is 0.369 ns slow and 0.179 ns fast.
   * - R2
     - The flat timing check counts port budgets from the mean arrival over all registers of top
       and lanes, 0.11 ns later than the reference that sign-off and the integration notes use, and
       misses hold at ``scan_out[36]`` by 6 ps.
     - moderate
     - The specification names one reference register per clock, the top's own flip-flop nearest
       their mean arrival, which the hand-off SDC names as a plain ``-reference_pin``. The flat
       check reads the top's SDC as the timer writes it on the final database, so it counts from
       exactly that register.
     - ``make check-flat-timing``, every mode, slow and fast. On ``top_route_3`` with the written
       SDC it passes; on ``top_route_4`` the worst hold is +0.109 ns (fast), and +0.140 ns at the
       worst output port (``hresp``).
   * - R3
     - ``hresetn`` was released through a two-flop synchronizer, so a transfer in the first two
       ``hclk`` cycles after it rises was ignored with an OKAY response. AMBA AHB-Lite lets a master
       start in the first cycle after reset, so a write is lost and a read returns a false zero.
     - serious
     - The register port's flops take ``hresetn`` directly, since the bus releases it on a rising
       ``hclk`` edge. Its release is constrained as an AHB-Lite input (9 ns to ``hclk``), so
       recovery and removal are timed. Core registers still end with ERROR while the core is in
       reset.
     - ``test=resets``: a write and read-back in the first and in the second ``hclk`` cycle after
       ``hresetn`` rises, alone and in mid-traffic, and every reset sweep.
   * - R4
     - Every south-edge port had one stretch of 4.3 mm, and the pin placer spread them over it,
       leaving wires of up to 2 mm from scattered pins to the register port and the TAP.
     - moderate
     - ``flow/floorplan.py`` plans the south edge by interface: the AHB-Lite pins in front of the
       register port, the TAP and test pins beside them, each lane's scan ports under its scan
       pins, and the top's chain ports moved to their chains' ends after global placement.
     - ``scripts/check_floorplan.py`` in CI holds each pin to its stretch and each group near its
       logic. On ``top_route_3`` it fails (2,147 um from the register port); on ``top_route_4``
       the farthest AHB-Lite pin is 251 um from the register port's cells, the farthest TAP signal
       295 um from the TAP's, and every scan port within 99 um of its chain's end.
   * - R5
     - The top's whole run left three mutants alive: ``loading_q`` after a header in
       ``feb_win_load.sv``, ``down_first_q`` with ``down_mask_q`` zero and the ``head_q`` load
       condition in ``feb_fit.sv``.
     - moderate
     - No test reaches them from the ports, and sign-off's bench may not bind a checker inside a
       lane. The project's own run binds checkers into every window load and fit
       (``tb/checkers``, ``make check-assertions``, in CI): each mutant's register is held to its
       rule, and for two of them the condition that hides the mutant is asserted never to occur.
       The design is unchanged. In sign-off's count the three stay survivors, so the item stays
       open in ``signoff/pending``.
     - ``make check-assertions``: 24 runs pass with 8 checkers each, and each of the three
       mutants, made by hand in a copy of the RTL, fires its assertion (``tb/README.rst``). The
       mutants check of the top's whole run of ``top_route_5`` (the same three survivors).
   * - R6
     - The top's DRC with the kit's extra rules had never ended, so nothing showed whether it
       passes.
     - moderate
     - ``make drc-extra-top`` runs at the start of a session, one core a deck, and each deck's end,
       time and markers are recorded.
     - ``runs/top_route_5.rst``: on the ``top_route_5`` layout, three decks at a time and with six
       times the tool's time-out, every deck ended (17,341 s in all). Every extra rule passed, and
       the main rules marked 6,144 off-grid Metal1 pin shapes, all inside the kit's single-port
       memories in the lanes (``make drc-extra-markers``). On the ``top_route_3`` layout the run
       had ended in ERROR (``runs/top_route_4.rst``). On release 1.1's layout (``top_route_7``,
       ``runs/drc_extra_top_route_7.txt``) sign-off's DRC with the extra rules passed (862
       rules, 11,010 s, four decks at a time), with each lane taken as checked by its own run; the
       item is closed.
   * - R7
     - The CI dry run took 26 minutes against the 20 that CI aims at.
     - minor
     - The sign-off steps of both levels run side by side with the flow's chain, with jobs sized
       from the cores.
     - The CI dry run from a clean clone: 10.1 minutes on 10 cores, the same 16 steps, all
       passing.
   * - R8
     - The bench reports 53,355 cycles from the first header to the estimate over ten windows,
       while the requirement counts an eight-symbol preamble of about 48,000 cycles.
     - minor
     - The specification defines a second figure for the eight up-chirp symbols as the requirement
       counts them, and the bench reports both.
     - ``test=workload``: 43,115 cycles for the eight up-chirp windows (an upper bound) and 53,355
       over all ten windows.

Release review (release 1.1)
----------------------------

Release 1.0 (``runs/top_route_5.rst``) was read for its power: the power check's instance table,
the specification and the README's figures. Its findings are P1 to P5. The clock gates that P1
brought in change the clocking, so the gated design was read again, case by case, at placement and
after the tree and on the release build; its findings are G1 to G6. The fixes and the runs that
cover them were found on ``runs/top_route_6.rst``, and G6's on ``runs/top_route_7.rst``; the figures
below are those of release 1.1's build, ``runs/top_route_7.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - No register is clock-gated: every register with a load enable is a flip-flop with a feedback
       multiplexer, clocked in every cycle. Flip-flops and clock trees take 89 of the 134 mW of the
       workload, most of it in registers that hold (claim contexts, result store, fit, peak search).
     - serious
     - Clock gates behind one wrapper (``feb_clock_gate``, the kit's ``sg13g2_slgcp_1``), 28 in
       each lane and 66 at the top, planned in the specification's section on clock gating with
       each group's enable and measured duty; sign-off goals of 19.0 mW for the lane and 100.0 mW
       for the top with its lanes.
     - The power check of the whole runs and its goals: 15.81 mW for the lane and 74.02 mW
       for the top (release 1.0: 25.11 and 133.96), with the before-and-after tables by group in
       ``runs/top_route_6.rst`` and the top's figures of release 1.1 in ``runs/top_route_7.rst``.
   * - P2
     - The README's IR row states a derived 1.6% at the workload's power, not the specification's
       target.
     - minor
     - The README states the target, 2% per rail at 1.25 times the workload's power, with the
       figures at 1.25 times from the final database.
     - ``make ir-em-report`` on the release database (``make handoff``): 0.557% VDD and 0.503% VSS
       at 1.25 times the workload's power, in the README.
   * - P3
     - The integration notes' clock arrivals per corner and the committed drop maps came from
       ``top_route_4``, while ``top_route_5`` rerouted the clock root net.
     - minor
     - ``make handoff`` writes the arrivals at each reference register per corner
       (``fornax_feb_clock_arrivals.csv``, one timer session a corner) and the drop maps, and
       both are taken from the released database.
     - ``make handoff`` on the release build of ``runs/top_route_7.rst``; on ``top_route_5`` the
       new file equalled the old table within 1 ps.
   * - P4
     - The lane measured 50.8% utilization routed against the specification's 52%, read as met.
     - minor
     - The lane's core is planned from its synthesis with 10.5% growth to routing (release 1.0's
       measured growth), and the floorplan check holds the routed lane to 52% within one point.
     - ``make check-floorplan-final``: 52.2% routed; release 1.0's lane fails it at 50.8%.
   * - P5
     - The power row rests partly on the memories' typical-only Liberty without saying so.
     - minor
     - Every power figure gives the memories' part as an estimate.
     - README and ``runs/top_route_7.rst``: memories 6.17 mW in each lane and 4.38 mW at
       the top, from their typical Liberty.
   * - G1
     - At the top 3,778 of about 4,000 flip-flops hang behind gates, each gate with a tree of its
       own that the tree builder does not balance against the others: the free flip-flops
       arrived at 1.79 ns, the gated ones from 2.23 to 2.91 ns and the lanes' from 2.26 to 2.45 ns
       (slow), a skew of 1.116 ns over every sink of ``clk`` against 0.7 ns, and sign-off's skew
       at the port registers read 0.741 ns against 0.5 ns.
     - serious
     - The gates take ``clk`` from a tap of their own at the H-tree's root, and a step after the
       tree (``flow/clock_balance.tcl``) brings every early branch to the latest branch's mean by
       delay cells at its root.
     - ``make check-flat-clock``: 0.410 ns at slow over 13,016 sinks; sign-off's ``clocks``
       group at the top.
   * - G2
     - In the lane nearly every leaf of the tree is gated, so the memories' clock buffers hang on
       an ungated leaf that feeds the gates, and the memories were clocked 0.5 ns ahead of the
       flip-flops (0.53 against 1.00 to 1.10 ns at slow).
     - serious
     - The balance step runs in the lane too and brings each memory's branch to the flip-flops'
       arrival.
     - The lane's tree: 0.156 ns of skew at slow after the step (0.603 before); ``make
       check-flat-clock``.
   * - G3
     - A gated register with an asynchronous reset takes the reset only at a clock edge in a
       simulation that starts with the reset already low, so from a random start such registers
       kept random values behind a closed gate (the ``regs`` run read ``CLAIM_TOL`` as 0x40a).
     - moderate
     - Every gate of a group with an asynchronous reset also opens while the reset is low.
     - ``make bench-sim`` from a random start, and sign-off's ``gatesim`` from three random
       starts and from all ones, at both levels.
   * - G4
     - With the gated BIST controller placed differently, the TAP's cells drifted 619 um west of
       its pins (the floorplan check's limit is 300 um).
     - minor
     - A fence beside the TAP's pins holds its cells (``flow/tap_region.tcl``).
     - ``make check-floorplan-final``: the farthest TAP pin 182 um from the middle of its cells.
   * - G5
     - A gate's clock pin is earlier than its flip-flops by the gate and its tree, so each enable
       has less than a period; no check named the gating checks apart.
     - moderate
     - Enables come from registers or a few gates, and the flat timing check reports the worst
       gating setup and hold at every gate's enable pin and fails on a negative one.
     - ``make check-flat-timing``: gating setup +0.794 ns and hold +0.174 ns; sign-off's
       ``slack`` (gating included) at both levels.
   * - G6
     - In the capture mode ``test_mode`` bypasses the reset synchronizer, and the recovery path from
       ``rst_n`` to lane 0's registers runs through the bypass multiplexer, a 0.62 ns delay cell
       that hold repair put after it, repair buffers to the lane's pin at 5.85 ns, and the lane's
       reset tree (2.55 ns): 0.133 ns over the 8.51 ns maximum delay at the slow corner.
     - moderate
     - The top's flow constraints (``constraints/fornax_feb_flow.sdc``) bound ``rst_n`` into the
       lanes' ``rst_n`` pins by the period less 1.5 ns, since each lane's timing view holds its
       reset tree as a setup arc net of the lane's own clock latency, which the maximum delay's
       ``-ignore_clock_latency`` then counted as margin.
     - ``make check-flat-timing`` on the release build of ``runs/top_route_7.rst``: setup in
       ``capture`` at slow +0.932 ns into the lanes (-0.133 ns on ``top_route_6``).

Release review (release 1.2)
----------------------------

Release 1.1 (``runs/top_route_7.rst``) was read against the specification's sizing rule, its route
settings and its RTL's comments. Its findings are Q1 to Q3; the figures below are those of release
1.2's build, ``runs/top_route_8.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The specification set ``CLAIM_ENTRIES`` to 8 because the first synthesis brought the four
       lanes and the top nearest the planned 81,000 cells at that value. The clock gates of
       release 1.1 took out the feedback multiplexers, and the same design came to 76,654 cells,
       5.4% under the plan, so the rule no longer gave 8, and the bank tracked fewer packets at
       once than the rule allows.
     - moderate
     - ``make count-entries`` synthesizes the top at each size and adds four lanes: 80,218 cells
       at 12, 81,003 at 13, 81,518 at 14. ``CLAIM_ENTRIES`` is 13, and the specification states the
       value, the rule and the counts. The bench and the model take 13, with a case that holds all
       13 entries at once.
     - ``runs/cell_count_2.rst``; ``test=missing_up`` (the ``full_table`` case: all 13 entries in
       flight, peaks shared across lanes, a header on every tag 13 to 31 counted in ``DROP_TAG``,
       ``ENTRIES`` after reset, when full and after the releases); ``test=regs`` (claims on tag 12
       with the other lanes quiet, under the claim table's latency assertions); ``test=mbist``
       (``ENTRIES`` after the clear of a BIST run); the units' benches at 13; the release build
       and its sign-off in ``runs/top_route_8.rst``.
   * - Q2
     - Both levels' route settings left the kit's decap cells out of the fill, with a comment that
       they break Metal1 spacing that no run record showed, so the block had no decoupling of its
       own.
     - moderate
     - The fill takes ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every gap of four sites or
       more; the integration notes give each level's decoupling from the cells' CDL and the kit's
       models, since neither their Liberty nor their LEF states one.
     - ``runs/decap_1.rst``: sign-off's DRC (main and extra rules) and LVS pass at the lane and
       at the top with the cells in; the release build's sign-off runs and the top's extra-rules
       DRC in ``runs/top_route_8.rst``; ``make decap-report``: 15.29 nF in the block.
   * - Q3
     - ``rtl/feb_clock_gate.sv`` opened with a paragraph that retold the cell's behaviour.
     - minor
     - One comment beside the instance keeps the fact a reader would not expect: ``scan_en``
       opens the gate, so that every flop behind it shifts.
     - The file as it stands (commit ``b821746``).
