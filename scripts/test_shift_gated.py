# ============================================================================
# test_shift_gated.py : shift link check on good and bad inputs
# ============================================================================

import os
import unittest

from test_checks import OUT, CheckCase, case, edited, run

CHAIN = case("shift_gated", "chain.v")
LAYOUT = case("shift_gated", "chain.def")


class ShiftGatedTest(CheckCase):
    def chain_run(self, sdc, netlist=CHAIN, *extra):
        return run("shift_gated.py", "--def", LAYOUT, "--netlist", netlist, "--sdc", "func=" + sdc,
                   "--sdc", "shift=" + sdc, "--clock-tree-built", "--out", os.path.join(OUT, "shift_gated"), *extra)

    def test_gates_open(self):
        result = self.chain_run(case("shift_gated", "shift_gated.sdc"))
        self.assertPasses(result)
        self.assertIn("registers behind the gates with a rising clock edge: 3 of 3", result[1])
        for name in ("scan_in to gated flop", "gated flop to gated flop", "gated flop to gated latch",
                     "gated latch to flop"):
            self.assertRegex(result[1], r"\n%s +1 +1 " % name)

    # Held at the port, the gate passes no rising edge and three links lose
    # their hold check.
    def test_enable_held_at_port(self):
        result = self.chain_run(case("shift_gated", "shift.sdc"))
        self.assertMisses(result, "u_reg0 -> u_reg1/SI (gated flop to gated flop) has no hold check in shift")
        self.assertIn("scan_in -> u_reg0/SI (scan_in to gated flop) has no hold check", result[1])
        self.assertIn("rising clock edge: 0 of 3", result[1])

    def test_negative_slack(self):
        tight = edited(case("shift_gated", "shift_gated.sdc"), "shift_gated_tight.sdc",
                       [("set_clock_uncertainty -hold 10.0", "set_clock_uncertainty -hold 100.0")])
        self.assertMisses(self.chain_run(tight), "u_reg0 -> u_reg1/SI (gated flop to gated flop) hold slack -")

    def test_setup(self):
        self.assertPasses(self.chain_run(case("shift_gated", "shift_gated.sdc"), CHAIN, "--check", "setup",
                                         "--corner", "SS"))

    def test_broken_chain(self):
        broken = edited(CHAIN, "chain_broken.v", [(".SI(lockup_q)", ".SI(q2)")])
        self.assertCannotRun(self.chain_run(case("shift_gated", "shift_gated.sdc"), broken), "loops")

    def test_no_shift_mode(self):
        self.assertCannotRun(run("shift_gated.py", "--def", LAYOUT, "--netlist", CHAIN, "--sdc",
                                 "func=" + case("shift_gated", "shift_gated.sdc"), "--out", OUT),
                             "no constraints for mode shift")


if __name__ == "__main__":
    unittest.main()
