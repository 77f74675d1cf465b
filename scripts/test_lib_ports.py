# ============================================================================
# test_lib_ports.py : the Liberty port report on good and broken models
# ============================================================================

import os
import subprocess
import sys
import unittest

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(SCRIPTS)
CASE = os.path.join(REPO, "tests", "cases", "lib_ports")
sys.path.insert(0, SCRIPTS)

import checklib  # noqa: E402

OUT = os.path.join(checklib.BUILD_DIR, "test_lib_ports")
GOOD = os.path.join(CASE, "good.lib")
GROUPS = os.path.join(CASE, "ports.sdc")


def report(*libs, groups=GROUPS):
    arguments = []
    for lib in libs:
        arguments += ["--lib", lib]
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "lib_ports.py")] + arguments + ["--sdc-groups", groups],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=REPO)
    return result.returncode, result.stdout


def edited(name, source, old, new):
    """A copy of a case file with one piece of text replaced."""
    os.makedirs(OUT, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    if old not in text:
        raise AssertionError("%s not in %s" % (old, source))
    path = os.path.join(OUT, name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))
    return path


def flat(text):
    return " ".join(text.split())


class LibPorts(unittest.TestCase):
    def assertReports(self, result, *texts):
        code, output = result
        self.assertEqual(code, checklib.PASS, output)
        self.assertIn("lib_ports: PASS", output)
        for text in texts:
            self.assertIn(text, flat(output))

    def assertCannotRun(self, result, text):
        code, output = result
        self.assertEqual(code, checklib.CANNOT_RUN, output)
        self.assertIn("lib_ports: FAIL (cannot run)", output)
        self.assertIn(text, output)

    def test_good(self):
        self.assertReports(report(GOOD),
                           "time_unit 1ps, capacitive_load_unit 1fF, 6 pins, 9 arcs",
                           "host in 3 clk_core setup max 155.0 host_req_data[1] clk_core fall clock slew 0, data slew 80",
                           "hold max 95.0 host_req_data[0] clk_core fall clock slew 80, data slew 0",
                           "host out 1 clk_core delay max 560.0 host_rsp_valid clk_core rise clock slew 80, load 50",
                           "reset in 1 clk_core setup max -20.0 rst_core_n",
                           "clk_core 0.6200 - 950.5 300.0 to 330.0")

    def test_early_arc_gives_minimum(self):
        self.assertReports(report(GOOD), "delay min 395.0 host_rsp_valid clk_core fall early clock slew 0, load 0.5")

    def test_time_unit(self):
        lib = edited("nanoseconds.lib", GOOD, 'time_unit : "1ps";', 'time_unit : "1ns";')
        self.assertReports(report(lib), "setup max 155000.0 host_req_data[1] clk_core fall clock slew 0, data slew 80000")

    def test_same_model(self):
        self.assertReports(report(GOOD, GOOD), "pins only here: 0 pins only there: 0",
                           "arcs only here: 0 arcs only there: 0")

    def test_lost_pin(self):
        with open(GOOD) as handle:
            text = handle.read()
        bit = text[text.index('      pin("host_req_data[0]")'):text.index('    pin("host_rsp_valid")')]
        lib = edited("lost_pin.lib", GOOD, bit, "    }\n")
        groups = edited("narrow.sdc", GROUPS, "host_req_data[*]", "host_req_data[1]")
        self.assertReports(report(GOOD, lib, groups=groups),
                           "pins only here: 0 pins only there: 1 host_req_data[0]",
                           "arcs only here: 0 arcs only there: 1 host_req_data[0] clk_core hold_rising -")

    def test_no_clock(self):
        lib = edited("clockless.lib", GOOD, "clock : true;", "")
        self.assertCannotRun(report(lib), "no pin is marked as a clock")

    def test_broken_model(self):
        self.assertCannotRun(report(os.path.join(CASE, "broken.lib")), "unexpected end of file at line 154")

    def test_missing_model(self):
        self.assertCannotRun(report(os.path.join(CASE, "none.lib")), "Liberty")
        self.assertCannotRun(report(os.path.join(CASE, "none.lib")), "not found")

    def test_empty_group(self):
        groups = edited("media.sdc", GROUPS, "foreach",
                        "dict set port_inputs  media [get_ports {media_rsp_valid}]\n\nforeach")
        self.assertCannotRun(report(GOOD, groups=groups), "media input pattern media_rsp_valid matches no pin")

    def test_table_off_its_indices(self):
        lib = edited("short_row.lib", GOOD, '"90, 80");', '"90");')
        self.assertCannotRun(report(lib), "does not fit its indices")

    def test_unknown_time_unit(self):
        lib = edited("furlongs.lib", GOOD, 'time_unit : "1ps";', 'time_unit : "1fortnight";')
        self.assertCannotRun(report(lib), "time_unit")


if __name__ == "__main__":
    unittest.main()
