# ============================================================================
# test_excerpt.py : the path excerpt on good and broken reports
# ============================================================================

import os
import shutil
import subprocess
import sys
import unittest

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(SCRIPTS)
CASE = os.path.join(REPO, "tests", "cases", "path_excerpt")
sys.path.insert(0, SCRIPTS)

import checklib  # noqa: E402

OUT = os.path.join(checklib.BUILD_DIR, "test_excerpt")


def timing_tree(name, edit=None):
    """A timing folder of both modes and three corners from the sample reports."""
    root = os.path.join(OUT, name)
    shutil.rmtree(root, ignore_errors=True)
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            folder = os.path.join(root, mode, corner)
            os.makedirs(folder)
            for report in ("setup.rpt", "hold.rpt"):
                shutil.copy(os.path.join(CASE, report), folder)
    if edit:
        edit(root)
    return root


def excerpt(root):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "path_excerpt.py"), "--timing", root],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=REPO)
    return result.returncode, result.stdout


class PathExcerpt(unittest.TestCase):

    def test_sample(self):
        code, text = excerpt(timing_tree("good"))
        self.assertEqual(code, 0, text)
        self.assertIn("22.0", text)
        self.assertIn("42 stages", text)
        self.assertIn("4.8", text)
        self.assertIn("path_excerpt: 12 reports read", text)

    def test_missing_report(self):
        code, text = excerpt(timing_tree("missing", lambda root: os.remove(os.path.join(root, "shift", "FF", "hold.rpt"))))
        self.assertEqual(code, 2, text)
        self.assertIn("path_excerpt: FAIL", text)

    def test_cut_report(self):
        def cut(root):
            path = os.path.join(root, "func", "TT", "setup.rpt")
            lines = open(path).read().splitlines()
            open(path, "w").write("\n".join(line for line in lines if "slack (" not in line) + "\n")
        code, text = excerpt(timing_tree("cut", cut))
        self.assertEqual(code, 2, text)
        self.assertIn("no endpoint, stages or slack", text)

    def test_unknown_line(self):
        def garble(root):
            path = os.path.join(root, "func", "SS", "hold.rpt")
            text = open(path).read().replace("library hold time", "library hold time\n  ??? 1.0 strange")
            open(path, "w").write(text)
        code, text = excerpt(timing_tree("garbled", garble))
        self.assertEqual(code, 2, text)
        self.assertIn("unparsed line", text)


if __name__ == "__main__":
    unittest.main()
