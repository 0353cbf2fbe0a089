top_route_9b: rst_n's new minimum length, signed off on top_route_9's layout
============================================================================

With ``rst_n`` at its old minimum length of four ``clk`` periods and ``hclk`` at 30 ns or slower,
a core reset could begin and end while the register port still acted on its view of the core's
ready flag, which reaches ``hclk`` through a two-flop synchronizer and lags by two or three
``hclk`` edges. Two inputs showed it:

- A ``CLAIM_TOL`` write of 0x0000_070B whose address phase was taken on the first rising ``hclk``
  edge after ``rst_n`` fell ended with ERROR, yet ``CLAIM_TOL`` then read 0x0000_070B. The port
  raised its request on the old view; by then the 4-clk reset had ended and the core, having seen
  the request low, served it; the port then saw the not-ready pulse, which came before its request,
  and ended the transfer with ERROR.
- After a short ``rst_n`` that met a read, the core left reset with the request still high and
  stayed not ready until the port lowered it, so a read on the fourth ``hclk`` edge after the
  core's fifth ``clk`` edge after ``rst_n`` rose ended with ERROR, against the interface's
  sentence on readiness.

The repair is in the documents, not the RTL: ``rst_n`` now lasts at least 4 ``clk`` periods and 4
``hclk`` periods, with both clocks running (commit ``192658f``: the interface's Resets, the
specification's crossings and the integration notes). The RTL, the netlists and the layouts are
top_route_9's.

Why the new length holds
------------------------

Counting rising ``hclk`` edges H1, H2, ... after ``rst_n`` falls (H1 is within one period of the
fall), the core's ready flag falls at once, the port's synchronizer shows it after H2 (after H3
with a late first flop), and the port's state leaves ``CORE_DATA``, ``CORE_HANDSHAKE`` or
``CORE_CHECK`` for ERROR on the next edge, lowering ``reg_req`` on H3 (H4). A request that the
port raises on its old view rises on H2 (H3) at the latest, so every request is low by H4, which
lies within four ``hclk`` periods of the fall. With ``rst_n`` at least that long, the request is
low before ``rst_n`` rises and so before the core leaves reset on the second (third) rising
``clk`` edge after it. The core then sees the request low, takes its ready flag high after the
fifth (sixth) rising ``clk`` edge, and serves no request that the reset met before its
acknowledge; the port can see no stale not-ready pulse after it has seen the core ready, because
a low pulse of at least four ``hclk`` periods is seen whole. The sentence on readiness in Resets
therefore holds after a reset that met an access, and a transfer that ends with ERROR has not
changed a register. This was read from the RTL of ``feb_ahb_port.sv`` and ``feb_core_regs.sv``;
no formal proof was run. The tests below exercise it.

Tests
-----

- Top-level bench, ``resets`` run (commit ``ba184fb``): every minimum-length ``rst_n`` lasts four
  periods of the slower of ``clk`` and ``hclk``; the run ends with ``hclk`` at 60 ns and repeats
  the ``rst_n`` and ``hresetn`` sweeps over core register transfers, the eight release phases and
  the two new cases there. The write case (rst_n falling at eight phases of the cycle before the
  write's address phase) gave ERROR and 0x0000_0301 at every phase at 20 and 60 ns (``EEEEEEEE``);
  the read case gave ERROR on the first and second edges and OKAY on the third and fourth at both
  periods. In a scratch copy with ``rst_n`` back at four ``clk`` periods, the run failed 27 checks:
  at 60 ns the write case at all eight phases (``ERROR, then CLAIM_TOL 0x0000070b``), the read
  case at two of four points, and the 60 ns ``rst_n`` sweep (``0x0000050a, expected
  0x00000301``); at 20 ns the write case passes with the short reset too.
- Register port unit bench (``tests/unit/ctrl``): the same two cases in every pass, with a new
  pass at ``hclk`` 60 ns; with ``rst_n`` at four ``clk`` periods the write case failed at all ten
  phases (``write ended ERROR, CLAIM_TOL then read 0000070b``).
- The BIST request sweep (``sweep_bist_request``) now requires no run, busy and then lost wherever
  the request rose before the core left reset, where it had accepted either outcome up to three
  ``clk`` periods after the request. Outcome over the points -13 to 19:
  ``RRRRRRRRRRR----------------------``; the core ran each request that rose 1.91 ``clk``
  periods or more after it left reset, not the one at 0.62 periods (inside the band where either
  is allowed), and none that rose before, so the design meets the tighter band. The TAP and BIST unit benches' release sweeps require the same, and a request
  synchronizer that resets low fails them (``a request that rose 3.575 ns before the core left
  reset was run``).
- Sign-off's ``faults`` check plants the three faults of ``tests/cases/faults`` against the new
  bench (below).

Weaknesses of the new tests, as found: the write case never saw the OKAY outcome, so that branch
is not exercised; the bench's judge of a core register access counts either outcome where an
``hclk`` edge falls within 0.01 ns of the core's fifth or sixth ``clk`` edge, where zero-delay
simulation races the synchronizer; the sweeps at 60 ns take ``rst_n`` every third ``clk`` period
and ``hresetn`` every sixth; the BIST sweeps and the gate-level benches run at the rated clocks
only.

Sign-off
--------

``make all NUM_CORES=6`` ran on a clean clone of commit ``192658f`` with ``build/`` empty, from
11:27 to 11:37 on 2026-12-27, and gave the final DEFs of both levels byte for byte as the working
build of top_route_9. ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` then ran in the same clone at
``ba184fb``, whose change since ``192658f`` is the top-level bench alone, from 13:10 to 15:06
(the lane from 13:10 to 13:41).

The lane's whole run ended in SIGNOFF PASS (28 checks; excerpt ``signoff_feb_lane_13.txt``), with
top_route_9's figures: setup +0.897 ns, hold +0.115 ns, 15.66 mW, IR 0.021% (the worse rail),
coverage 99.86% of lines and 98.19% of branches, mutants 30 of 30 and 16 of 20. The bench's runs
took 69 s together.

The top's whole run (excerpt ``signoff_fornax_feb_13.txt``) started at 13:41 and ended at 14:46.
It passed 29 checks, ``faults`` among them (3 of 3: the ``mbist`` run fails on the TAP's assertion,
the ``resets`` run on the TAP's own view of ``rst_n``, and the claim table's unit bench on the
one-entry sweep, each with the new bench), and ended in SIGNOFF OPEN on ``mutants`` alone, with
top_route_9's draw and outcome: 25 of 30 against the bar of 26 (survivors 3, 4, 5, 12 and 26) and
16 of 20 in control (90, 94, 95 and 100). Survivor 26, ``u_core_regs.u_req_sync.stage2`` without
its reset, is still shown by no legal input: ``rst_n`` is now longer, so ``stage1`` holds 1 for
still more ``clk`` edges before the core leaves reset. The timing, power and drop figures are
top_route_9's, as the layout is: setup +0.261 ns, hold +0.081 ns (fast), 74.22 mW at the workload
with the lanes, IR 0.474% VDD and 0.432% VSS. Coverage came to 99.59% of lines and 98.70% of
branches (top_route_9: 99.71% and 98.83%); the bench's runs took 60 s together in this run (69 s
at the lane's), against sign-off's advice of 40 s.

The coverage fell because the new bench no longer reaches one branch that the old one reached:
the register port's ``CORE_DATA`` state seeing the core not ready (``feb_ahb_port.sv``, line 101),
which needs a transfer whose address phase is taken on the second ``hclk`` edge after ``rst_n``
falls. It is listed in ``signoff/pending`` as ``bench_port_core_data``; no test was added for it in
this run.

``make checks``, run by ``make signoff`` after the top's sign-off, from 14:46 to 15:06, passed every
check (excerpt ``checks_top_route_9b.txt``) with top_route_9's figures, since the layout is the
same: flat setup +0.250 ns (slow) and hold +0.081 ns (fast), the gating checks at all 193 gates,
skew 0.399 ns and insertion 3.124 ns at slow over 13,770 sinks, clock-pin slew margin +0.476 ns,
flat IR 0.368% VDD and 0.390% VSS at the workload with both model items passing, current density
28.0%, and the floorplan, trunk, TopMetal2 and claim-table checks. The gate-level scan shift, the
four-state reset sequences and March C- on all 16 memories passed with the new ``rst_n`` length,
and ``make check-survivors`` caught the same ten survivors with the bench's checkers, top 3
surviving as listed. ``make handoff`` and ``make drc-extra-top`` were not run again: they read
the layouts, which are top_route_9's byte for byte, and the hand-off's TAP instruction list reads
the interface's instruction table besides, which did not change.

``.ci/run`` on a clean clone of ``ba184fb`` with an empty ``HOME``, at the lowest priority beside
``make signoff``, passed all 18 steps in 1,150 s (excerpt ``ci_top_route_9b.txt``); its top-level
mutant step read 25 of 30 with the survivors 3, 4, 5, 12 and 26, and in control 90, 94, 95 and
100, as in top_route_9.

What stays open
---------------

- ``fornax_feb:mutants:all``: the top's draw catches 25 of 30 against 26; survivor 26 shows with
  no legal ``rst_n``, and control survivor 100 changes no port.
- ``mutants_top``, ``mutants_lane``: release 1.2's survivors, unchanged.
- ``bench_claim_burst``: the top-level bench's burst cases do not show the old sweep's fault.
- ``bench_port_core_data``: the new bench does not reach the register port's ``CORE_DATA`` state
  seeing the core not ready.
- The bench's runs take 60 to 69 s together, against sign-off's advice of 40 s.
