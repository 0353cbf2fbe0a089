#!/usr/bin/env python3
"""Surviving mutants of sign-off's mutant check as exact edits of a copy of rtl/, and one edit
that makes the butterfly's clamp act, which no input does.

    python3 scripts/survivor_mutants.py names
    python3 scripts/survivor_mutants.py apply NAME FOLDER
    python3 scripts/survivor_mutants.py judge NAME RESULT_FOLDER CHECKERS

An edit replaces an anchor that must occur exactly once in its file. Each mutant of sign-off sits
in one lane, so the edit adds a flag that is true only in that lane's copy of the module
(mutant_site) and the mutated expression uses it. judge reads the logs of the assertion runs on
the mutated copy and decides whether the mutant was caught, against the expected outcome below.
"""

import glob
import os
import re
import sys

# name: (sign-off draw and number, instance, file, anchor, replacement, expected, reason)
# expected is "caught" or "survives"; a survivor's reason says why no run can catch it
MUTANTS = {
    "top_3": (
        "top 3", "fornax_feb_tb.dut.u_lane0.u_butterfly", "feb_butterfly.sv",
        "      return 16'h7fff;\n",
        "      return mutant_site ? 16'h6fff : 16'h7fff;\n",
        "survives",
        "the positive clamp never acts: a dechirped value is at most 23,171 in magnitude and a "
        "butterfly sum at most 46,363, below the 65,536 that the clamp needs"),
    "top_4": (
        "top 4", "fornax_feb_tb.dut.u_lane1", "feb_lane.sv",
        "    .en      (datapath_enable),\n",
        "    .en      (datapath_enable || mutant_site),\n",
        "caught", ""),
    "top_5": (
        "top 5", "fornax_feb_tb.dut.u_lane0", "feb_lane.sv",
        "    if (!rst_n) begin\n      context_wait_q <= 1'b0;\n",
        "    if (!rst_n) begin\n      context_wait_q <= mutant_site;\n",
        "caught", ""),
    "top_12": (
        "top 12", "fornax_feb_tb.dut.u_lane1.u_search", "feb_peak_search.sv",
        "peak_valid_q <= test_valid && !clear && ",
        "peak_valid_q <= test_valid && (!clear || mutant_site) && ",
        "caught", ""),
    "top_90": (
        "top 90", "fornax_feb_tb.dut.u_lane2", "feb_lane.sv",
        "assign context_enable = context_wait_q || (clm_req && !clm_op);",
        "assign context_enable = context_wait_q || ((clm_req ^ mutant_site) && !clm_op);",
        "caught", ""),
    "top_94": (
        "top 94", "fornax_feb_tb.dut.u_lane0.u_fit", "feb_fit.sv",
        "if (state_q == REFERENCE && fit_down_q && down_mask_q == 2'd0) begin",
        "if (state_q == REFERENCE && fit_down_q && (down_mask_q == 2'd0 || mutant_site)) begin",
        "caught", ""),
    "top_95": (
        "top 95", "fornax_feb_tb.dut.u_lane3.u_fit", "feb_fit.sv",
        "      if (state_q == FINISH && est_final) begin\n        head_q <= ",
        "      if ((state_q == FINISH && est_final) || mutant_site) begin\n        head_q <= ",
        "caught", ""),
    "lane_94": (
        "lane 94", "fornax_feb_tb.dut.u_lane0.u_seq", "feb_fft_seq.sv",
        "assign window_read = issue && issue_dechirp;",
        "assign window_read = (issue || mutant_site) && issue_dechirp;",
        "caught", ""),
    "lane_96": (
        "lane 96", "fornax_feb_tb.dut.u_lane0.u_interp", "feb_interp.sv",
        "    end else if (clear) begin\n      busy_q <= 1'b0;\n",
        "    end else if (clear) begin\n      busy_q <= mutant_site;\n",
        "caught", ""),
    "lane_102": (
        "lane 102", "fornax_feb_tb.dut.u_lane0.u_seq", "feb_fft_seq.sv",
        "    end else if (clear) begin\n      tag_valid_q <= '0;\n      tag_b_q <= '0;\n",
        "    end else if (clear) begin\n      tag_valid_q <= '0;\n"
        "      tag_b_q <= mutant_site ? {tag_b_q[3:0], issue && issue_b} : '0;\n",
        "caught", ""),
    "lane_103": (
        "lane 103", "fornax_feb_tb.dut.u_lane0", "feb_lane.sv",
        "window_read_q <= (window_men && window_ren) || bist_read;",
        "window_read_q <= (window_men && window_ren) || bist_read || mutant_site;",
        "caught", ""),
    # not a mutant: a gain of 4 on the product in the stages makes the butterfly's clamp act,
    # which the assertions of the reason for top 3 must see
    "butterfly_gain": (
        "edit", "fornax_feb_tb.dut.u_lane0.u_butterfly", "feb_butterfly.sv",
        "assign t_re_wide = 19'(signed'(t_re));",
        "assign t_re_wide = (mutant_site && !dechirp) ? 19'(signed'(t_re)) <<< 2 : 19'(signed'(t_re));",
        "caught", ""),
}

# the flag goes after the module's port list, the only ");" at the start of a line
SITE_ANCHOR = "\n);\n"
SITE_TEXT = """
  logic mutant_site;

  initial mutant_site = $sformatf("%m") == "{instance}";
"""


def replace_once(path, anchor, replacement):
    text = open(path).read()
    count = text.count(anchor)
    if count != 1:
        sys.exit(f"survivor_mutants: anchor found {count} times in {path}: {anchor!r}")
    open(path, "w").write(text.replace(anchor, replacement))


def apply(name, folder):
    _, instance, file_name, anchor, replacement, _, _ = MUTANTS[name]
    path = os.path.join(folder, file_name)
    replace_once(path, anchor, replacement)
    replace_once(path, SITE_ANCHOR, SITE_ANCHOR + SITE_TEXT.format(instance=instance))


def judge(name, folder, checkers):
    logs = sorted(glob.glob(os.path.join(folder, "test=*.log")))
    if not logs:
        print(f"{name}: no run logs in {folder}")
        return 1
    firing = {}
    for log in logs:
        lines = open(log).read().splitlines()
        count = sum(line.startswith("CHECKER ") for line in lines)
        if count != checkers:
            print(f"{name}: {os.path.basename(log)} reports {count} checkers, expected {checkers}")
            return 1
        for line in lines:
            found = re.search(r"ASSERT (\S+): ", line)
            if found:
                assertion = found.group(1)
                firing.setdefault(assertion, set()).add(os.path.basename(log))
            elif line.startswith("BENCH FAIL"):
                firing.setdefault("bench", set()).add(os.path.basename(log))
    if name == "unmodified":
        if firing:
            print(f"unmodified: failed ({', '.join(sorted(firing))})")
            return 1
        print(f"unmodified: passed in {len(logs)} runs")
        return 0
    draw, _, _, _, _, expected, reason = MUTANTS[name]
    caught = bool(firing)
    seen = "; ".join(f"{key} in {len(runs)} of {len(logs)} runs" for key, runs in sorted(firing.items()))
    if caught:
        print(f"{name} ({draw}): caught by {seen}")
    else:
        print(f"{name} ({draw}): not caught in {len(logs)} runs")
    if caught != (expected == "caught"):
        print(f"{name}: expected {expected}" + (f" ({reason})" if reason else ""))
        return 1
    if not caught:
        print(f"{name}: survives as expected, {reason}")
    return 0


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "names":
        print(" ".join(MUTANTS))
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "apply" and sys.argv[2] in MUTANTS:
        apply(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "judge" and (sys.argv[2] in MUTANTS or sys.argv[2] == "unmodified"):
        return judge(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
