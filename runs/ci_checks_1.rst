ci_checks_1: the flow's checks on bad inputs
=============================================

``make ci-flow`` runs the lane through placement, then ``flow/check_place.tcl`` on the placed
database and the equivalence proof of its netlist. Each check was run once on an input made bad on
purpose, from the database of `lane_place_1 <lane_place_1.rst>`_, and each failed as it should.
The probes were run by hand in a scratch folder, not by make. The messages are in
``tools/logs/ci_check_probes.txt`` and ``tools/logs/feb_lane_equivalence_mutant.txt``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Outcome
   * - the lane's constraints plus a false path from a port that does not exist
     - constraints read as written; make fails on the timer's warnings of names that match nothing
     - two warnings, make fails
   * - the output delay of ``win_credit`` removed
     - ``check_setup`` on the constraints as written
     - one unconstrained endpoint, make fails
   * - ``u_bank1.u_macro`` unfixed, moved 2 nm in x and 200 um north onto bank 0
     - status, core, grid and overlap of every macro, then ``check_placement``
     - three faults and a failed placement check, exit 1
   * - the ``VDD`` pin of one standard cell disconnected
     - every supply pin on a net, and ``check_power_grid`` on both nets
     - one fault, exit 1
   * - one ``sg13g2_nand2_1`` of the placed netlist changed into ``sg13g2_nor2_1``
     - equivalence with the RTL
     - not equivalent, exit 1

The constraints are read from the files under ``constraints/`` rather than from the flow's own
copy, which the flow writes out after reading them and which therefore no longer holds a name that
matches nothing.

Not checked by these probes: an unconnected memory supply pin (the grid check after the power grid
covers it in the flow, and stops the floorplan), and constraint faults of the test modes, whose
files the flow does not read.

Project scripts outside the flow
--------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Outcome
   * - ``scripts/check_floorplan.py``
     - a placed lane with bank 1 unmirrored and ``win_credit`` moved to the north edge; a placed
       lane with one scan chain cut
     - two failing targets, exit 1; one failing target, exit 1
   * - ``tools/bench_sim.py`` (``make bench-sim``)
     - the testbench before its reset sweeps were timed to the specified reset release, whose
       ``test=resets`` run printed BENCH FAIL
     - ``11 passed, 1 failed``, exit 1
