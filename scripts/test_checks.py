# ============================================================================
# test_checks.py : each project check on good and bad inputs
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
import unittest

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(SCRIPTS)
CASES = os.path.join(REPO, "tests", "cases")
sys.path.insert(0, SCRIPTS)

import checklib  # noqa: E402

OUT = os.path.join(checklib.BUILD_DIR, "test_checks")


def run(script, *arguments):
    """Exit code and output of one check."""
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + list(arguments),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=REPO)
    return result.returncode, result.stdout


def case(*parts):
    return os.path.join(CASES, *parts)


def edited(source, name, replacements=(), drop=None, end_at=None):
    """A copy of a case with text replaced, lines dropped or its end cut off, in the build folder."""
    os.makedirs(OUT, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    if end_at:
        text = text[:text.index(end_at)] + "END DESIGN\n"
    for old, new in replacements:
        if old not in text:
            raise AssertionError("%s not found in %s" % (old, source))
        text = text.replace(old, new, 1)
    if drop:
        text = "".join(line for line in text.splitlines(True) if drop not in line)
    path = os.path.join(OUT, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def patched_rtl(name, patch):
    """A copy of rtl/ with one patch applied, in the build folder."""
    root = os.path.join(OUT, name)
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(root, "rtl"))
    subprocess.run(["patch", "-s", "-p1", "-i", patch], cwd=root, check=True)
    return root


class CheckCase(unittest.TestCase):
    def assertPasses(self, result):
        code, output = result
        self.assertEqual(code, checklib.PASS, output)
        self.assertIn(": PASS", output)

    def assertMisses(self, result, text):
        code, output = result
        self.assertEqual(code, checklib.MISS, output)
        self.assertIn(text, output)

    def assertCannotRun(self, result, text):
        code, output = result
        self.assertEqual(code, checklib.CANNOT_RUN, output)
        self.assertIn("FAIL (cannot run)", output)
        self.assertIn(text, output)


# ----------------------------------------------------------------------------
# Layout checks from a DEF
# ----------------------------------------------------------------------------
class CellMixTest(CheckCase):
    def test_good(self):
        self.assertPasses(run("cell_mix.py", "--def", case("cell_mix", "placed.def"),
                              "--floorplan-def", case("cell_mix", "floorplan.def")))

    def test_slvt_heavy(self):
        self.assertMisses(run("cell_mix.py", "--def", case("cell_mix", "slvt_heavy.def"),
                              "--floorplan-def", case("cell_mix", "floorplan.def")), "SLVT share 44.44 %")

    def test_sparse_floorplan(self):
        self.assertMisses(run("cell_mix.py", "--def", case("cell_mix", "placed.def"),
                              "--floorplan-def", case("cell_mix", "floorplan_sparse.def")),
                          "utilization at the floorplan 16.50 %")

    def test_missing_def(self):
        self.assertCannotRun(run("cell_mix.py", "--def", case("cell_mix", "none.def"),
                                 "--floorplan-def", case("cell_mix", "floorplan.def")), "not found")


class HoldShareTest(CheckCase):
    def test_good(self):
        self.assertPasses(run("hold_share.py", "--def", case("hold_share", "routed.def")))

    def test_hold_heavy(self):
        self.assertMisses(run("hold_share.py", "--def", case("hold_share", "hold_heavy.def")), "12.71 %")

    def test_unknown_cell(self):
        os.makedirs(OUT, exist_ok=True)
        damaged = os.path.join(OUT, "hold_unknown_cell.def")
        with open(case("hold_share", "routed.def")) as source, open(damaged, "w") as target:
            target.write(source.read().replace("BUFx2_ASAP7_75t_R", "BUFx2_OTHER_KIT"))
        self.assertCannotRun(run("hold_share.py", "--def", damaged), "no LEF size for BUFx2_OTHER_KIT")


class HoldClassesTest(CheckCase):
    def test_hold_cell_drives_nothing(self):
        self.assertCannotRun(run("hold_classes.py", "--def", case("hold_share", "routed.def"),
                                 "--netlist", case("hold_classes", "hold_drives_nothing.v"),
                                 "--sdc", "func=" + case("small_layout", "func.sdc"),
                                 "--sdc", "shift=" + case("small_layout", "shift.sdc"), "--out", OUT),
                             "hold cell hold1 drives nothing")

    def gated_run(self, shift_sdc):
        return run("hold_classes.py", "--def", case("hold_classes", "gated.def"),
                   "--netlist", case("hold_classes", "gated.v"),
                   "--sdc", "func=" + case("hold_classes", "func.sdc"),
                   "--sdc", "shift=" + case("hold_classes", shift_sdc),
                   "--clock-tree-built", "--out", os.path.join(OUT, "gated"))

    # The scan input behind a clock gate is checked in shift only.
    def test_gated_scan_input(self):
        result = self.gated_run("shift.sdc")
        self.assertPasses(result)
        self.assertIn("1 clock gates left free", result[1])
        self.assertIn("without a hold check in either mode, classed by the netlist: 0", result[1])

    def test_unchecked_endpoint(self):
        self.assertMisses(self.gated_run("unchecked.sdc"), "u_reg0/SI has no hold check in either mode")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARE_MIX = ("sdfh:SDFHx1_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:3 nor2:NOR2x1_ASAP7_75t_L:2 "
             "aoi22:AOI22x1_ASAP7_75t_L:1 oai22:OAI22x1_ASAP7_75t_L:1 xnor2:XNOR2x1_ASAP7_75t_L:2 "
             "inv:INVx1_ASAP7_75t_L:3 buf:BUFx4f_ASAP7_75t_L:1")
ISLANDS = case("spares", "islands.def")

# Spare buffer of island g01_00 taken off its tie and put on a functional net
USED_BUFFER = (("( spare_g01_00_buf_1 A ) + USE", "+ USE"),
               ("( u_channel_buf A )", "( u_channel_buf A ) ( spare_g01_00_buf_1 A )"))

# Spare NAND2 of island g00_00 with one input on a functional net
USED_NAND = (("( spare_g00_00_nand2_1 A ) ( spare_g00_00_nand2_1 B )", "( spare_g00_00_nand2_1 A )"),
             ("( u_west_inv A )", "( u_west_inv A ) ( spare_g00_00_nand2_1 B )"))


def spare_map(name, shift_x=0, used=None, flags=()):
    """A spare map of the case as the flow writes it, one cell optionally moved.

    With used, the map has the used and dont_touch columns, dont_touch
    set on every spare but the flops; flags overrides (instance, column).
    """
    columns = "instance,island,kind,cell,x_um,y_um,orient,status"
    rows = ["# spare map of %s" % ISLANDS, columns + (",used,dont_touch" if used is not None else "")]
    orients = {"N": "R0", "FS": "MX"}
    overrides = dict(flags)
    with open(ISLANDS) as handle:
        for match in re.finditer(r"- (spare_(\w+)_([a-z0-9]+)_\d+) (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+)",
                                 handle.read()):
            x = int(match.group(5)) + (shift_x if len(rows) == 2 else 0)
            row = "%s,%s,%s,%s,%.3f,%.3f,%s,FIRM" % (match.group(1), match.group(2), match.group(3),
                                                     match.group(4), x / 1000.0, int(match.group(6)) / 1000.0,
                                                     orients[match.group(7)])
            if used is not None:
                spare = match.group(1)
                row += ",%s,%s" % (overrides.get((spare, "used"), "1" if spare in used else "0"),
                                   overrides.get((spare, "dont_touch"), "0" if match.group(3) == "sdfh" else "1"))
            rows.append(row)
    path = os.path.join(OUT, name)
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return path


class SpareCheckTest(CheckCase):
    def spare_run(self, def_file, islands="3"):
        return run("spare_check.py", "--def", def_file, "--mix", SPARE_MIX, "--islands", islands)

    def test_good(self):
        result = self.spare_run(ISLANDS)
        self.assertPasses(result)
        self.assertIn("spare_reach_um                             23.30", result[1])
        self.assertIn("channel 48.36 to 60.36 um, 5.40 to 47.40 um high (u_ram_west, u_ram_east): 2 cells, "
                      "farthest u_channel_buf", result[1])

    def test_input_on_functional_net(self):
        damaged = edited(ISLANDS, "spare_functional.def",
                         (("( spare_g00_00_nand2_1 A ) ( spare_g00_00_nand2_1 B )", "( spare_g00_00_nand2_1 A )"),
                          ("( u_west_inv A )", "( u_west_inv A ) ( spare_g00_00_nand2_1 B )")))
        self.assertMisses(self.spare_run(damaged),
                          "spare_g00_00_nand2_1/B is on net n_west, not on a tie net of island g00_00")

    def test_tie_net_reaches_logic(self):
        damaged = edited(ISLANDS, "spare_tie_load.def",
                         ((" ( u_east_reg SI )", ""),
                          ("( spare_g01_00_tielo_1 L )", "( spare_g01_00_tielo_1 L ) ( u_east_reg SI )")))
        self.assertMisses(self.spare_run(damaged),
                          "tie net spare_g01_00_lo of island g01_00 also reaches u_east_reg/SI")

    def test_island_missing(self):
        damaged = edited(ISLANDS, "spare_missing.def", (("NETS 16 ;", "NETS 14 ;"),), drop="spare_c0_0_")
        self.assertMisses(self.spare_run(damaged), "the DEF has 2 islands, the specification gives 3")

    def test_reach(self):
        damaged = edited(ISLANDS, "spare_far.def", (("PLACED ( 100440 40500 )", "PLACED ( 108000 57780 )"),))
        self.assertMisses(self.spare_run(damaged), "cells are farther than 30.0 um from a spare sdfh, "
                                                   "the farthest u_east_reg at 46.44 um")

    def test_no_nets(self):
        damaged = edited(ISLANDS, "spare_no_nets.def", end_at="NETS 16 ;")
        self.assertCannotRun(self.spare_run(damaged), "has no NETS section")

    def test_unparsed_net(self):
        damaged = edited(ISLANDS, "spare_unparsed.def", (("( u_channel_nand A )", "u_channel_nand A )"),))
        self.assertCannotRun(self.spare_run(damaged), "unparsed DEF net line of n_channel")

    def test_unknown_cell(self):
        damaged = edited(ISLANDS, "spare_unknown_cell.def", (("BUFx2_ASAP7_75t_R", "BUFx2_OTHER_KIT"),))
        self.assertCannotRun(self.spare_run(damaged), "no LEF view of BUFx2_OTHER_KIT")

    def test_no_spares(self):
        self.assertCannotRun(self.spare_run(case("cell_mix", "placed.def")), "no spare_ cell")

    def test_map_read_back(self):
        result = run("spare_check.py", "--def", ISLANDS, "--mix", SPARE_MIX, "--islands", "3",
                     "--map", spare_map("spares_good.csv"))
        self.assertPasses(result)
        self.assertIn("0 differences from the DEF", result[1])

    def test_map_moved_cell(self):
        result = run("spare_check.py", "--def", ISLANDS, "--mix", SPARE_MIX, "--islands", "3",
                     "--map", spare_map("spares_moved.csv", shift_x=54))
        self.assertMisses(result, "spare map gives x_um")


# ----------------------------------------------------------------------------
# Spares used by a metal-only change
# ----------------------------------------------------------------------------
# In used.def the inverter and a NAND2 of island g00_00 drive the second
# input of u_channel_nand; the NAND2 keeps B on the island's TIEHI.
USED = case("spares", "used.def")
LISTED = ("spare_g00_00_inv_1", "spare_g00_00_nand2_1")


def use_run(def_file, used=LISTED, *extra):
    return run("spare_check.py", "--def", def_file, "--mix", SPARE_MIX, "--islands", "3", "--used", *used,
               "--base-def", ISLANDS, *extra)


def use_map(name, flags=()):
    return spare_map(name, used=LISTED, flags=flags)


class SpareUseTest(CheckCase):
    def test_good(self):
        result = use_run(USED)
        self.assertPasses(result)
        self.assertIn("spare_g00_00_nand2_1     g00_00   nand2  A=eco_west_n B=spare_g00_00_hi Y=eco_channel "
                      "(1 load)", result[1])
        self.assertIn("48 spares, 46 held to their nets, 0 changes", result[1])

    def test_used_not_listed(self):
        self.assertMisses(use_run(USED, LISTED[:1]),
                          "spare_g00_00_nand2_1 is used but not in --used: A on net eco_west_n, Y on net eco_channel")

    def test_listed_still_tied(self):
        result = use_run(USED, LISTED + ("spare_g00_00_xnor2_1",))
        self.assertMisses(result, "spare_g00_00_xnor2_1 is in --used, but every input is still on a tie net")
        self.assertIn("spare_g00_00_xnor2_1/Y is on no net, so the used spare drives nothing", result[1])

    def test_listed_output_unloaded(self):
        damaged = edited(USED, "used_unloaded.def",
                         (("( spare_g00_00_nand2_1 Y ) ( u_channel_nand B )", "( spare_g00_00_nand2_1 Y )"),
                          ("( u_channel_nand A )", "( u_channel_nand A ) ( u_channel_nand B )")))
        self.assertMisses(use_run(damaged), "spare_g00_00_nand2_1/Y drives net eco_channel, which has no load")

    def test_output_second_driver(self):
        damaged = edited(USED, "used_two_drivers.def",
                         (("( u_channel_buf Y ) ", ""),
                          ("( spare_g00_00_nand2_1 Y )", "( spare_g00_00_nand2_1 Y ) ( u_channel_buf Y )")))
        self.assertMisses(use_run(damaged),
                          "net eco_channel of spare_g00_00_nand2_1/Y is also driven by u_channel_buf/Y")

    def test_input_on_other_island_tie(self):
        damaged = edited(USED, "used_other_tie.def",
                         (("      ( spare_g00_00_nand2_1 B )\n", ""),
                          ("( spare_c0_0_tiehi_1 H )", "( spare_c0_0_tiehi_1 H ) ( spare_g00_00_nand2_1 B )")))
        self.assertMisses(use_run(damaged), "spare_g00_00_nand2_1/B is on tie net spare_c0_0_hi of island "
                                            "c0_0, not of its own island g00_00")

    def test_unknown_names(self):
        result = use_run(USED, LISTED + ("u_west_inv", "spare_g00_00_nand2_9", "spare_g00_00_tielo_1"))
        self.assertMisses(result, "--used names u_west_inv, which is not a spare")
        self.assertIn("--used names spare_g00_00_nand2_9, which is not in the DEF", result[1])
        self.assertIn("--used names spare_g00_00_tielo_1, which is a tie cell, not a spare", result[1])

    # Unlisted spares against the base DEF. A retied input is still on its
    # island's tie nets, so only the base DEF shows the change.
    def test_unlisted_moved(self):
        damaged = edited(USED, "used_moved.def", (("FIXED ( 97038 24840 )", "FIXED ( 97092 24840 )"),))
        self.assertMisses(use_run(damaged), "spare_g01_00_nor2_1 is at (97.092, 24.840) N, "
                                            "in the base DEF at (97.038, 24.840) N")

    def test_unlisted_resized(self):
        damaged = edited(USED, "used_resized.def",
                         (("spare_g01_00_nor2_1 NOR2x1_ASAP7_75t_L", "spare_g01_00_nor2_1 NOR2xp33_ASAP7_75t_L"),))
        self.assertMisses(use_run(damaged),
                          "spare_g01_00_nor2_1 is a NOR2xp33_ASAP7_75t_L, the base DEF has a NOR2x1_ASAP7_75t_L")

    def test_unlisted_retied(self):
        damaged = edited(USED, "used_retied.def",
                         (("( spare_g01_00_nor2_1 A ) ( spare_g01_00_nor2_1 B )", "( spare_g01_00_nor2_1 B )"),
                          ("( spare_g01_00_tiehi_1 H )", "( spare_g01_00_tiehi_1 H ) ( spare_g01_00_nor2_1 A )")))
        result = use_run(damaged)
        self.assertMisses(result, "spare_g01_00_nor2_1/A is on net spare_g01_00_hi, in the base DEF on net "
                                  "spare_g01_00_lo")
        self.assertIn("spare_check: FAIL (1 miss)", result[1])

    # dont_touch and used from the spare map
    def test_map_good(self):
        result = use_run(USED, LISTED, "--map", use_map("used_good.csv"))
        self.assertPasses(result)
        self.assertIn("0 differences from the DEF (with used and dont_touch)", result[1])

    def test_map_gate_free(self):
        flags = ((("spare_g00_00_nand2_2", "dont_touch"), "0"),)
        self.assertMisses(use_run(USED, LISTED, "--map", use_map("used_gate_free.csv", flags)),
                          "spare map gives dont_touch 0 for spare_g00_00_nand2_2, which must keep it")

    def test_map_flop_kept(self):
        flags = ((("spare_c0_0_sdfh_1", "dont_touch"), "1"),)
        self.assertMisses(use_run(USED, LISTED, "--map", use_map("used_flop_kept.csv", flags)),
                          "spare map gives dont_touch 1 for the spare flop spare_c0_0_sdfh_1")

    def test_map_used_wrong(self):
        flags = ((("spare_g00_00_nand2_1", "used"), "0"),)
        result = use_run(USED, LISTED, "--map", use_map("used_wrong.csv", flags))
        self.assertMisses(result, "spare map gives used 0 for spare_g00_00_nand2_1, the DEF 1")
        self.assertIn("spare map gives used 0 for spare_g00_00_nand2_1, which --used lists", result[1])

    def test_map_without_dont_touch(self):
        self.assertCannotRun(use_run(USED, LISTED, "--map", spare_map("used_old.csv")),
                             "has no dont_touch column, which --used requires")

    def test_require_dont_touch(self):
        arguments = ("spare_check.py", "--def", ISLANDS, "--mix", SPARE_MIX, "--islands", "3", "--require-dont-touch")
        self.assertCannotRun(run(*arguments, "--map", spare_map("islands_old.csv")),
                             "has no dont_touch column, which --require-dont-touch requires")
        self.assertCannotRun(run(*arguments), "--require-dont-touch needs a spare map")
        self.assertPasses(run(*arguments, "--map", spare_map("islands_new.csv", used=())))


# The spare map script on databases of the cases, read back by the check
class SpareMapTest(CheckCase):
    def database_map(self, source, name, free=""):
        platform = checklib.platform_dir()
        lefs = checklib.kit_lefs(platform)
        folder = os.path.join(OUT, "spare_map")
        os.makedirs(folder, exist_ok=True)
        # The database reads no ROW that repeats in both directions, so
        # each of the case's two rows is cut to one line.
        single = (" DO 2100 BY 106 STEP 54 540 ;", " DO 2100 BY 1 STEP 54 0 ;")
        rows = edited(source, name + ".def", (single, single))
        env = dict(os.environ, TECH_LEF=lefs[0], SC_LEFS=" ".join(lefs[1:4]), MACRO_LEFS=" ".join(lefs[4:]),
                   CASE_DEF=rows, CASE_ODB=os.path.join(folder, name + ".odb"), CASE_FREE=free,
                   SPARE_MAP_ODB=os.path.join(folder, name + ".odb"), SPARE_MAP=os.path.join(folder, name + ".csv"))
        for script in (case("spares", "make_odb.tcl"), os.path.join(REPO, "flow", "spare_map.tcl")):
            subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script], env=env, cwd=REPO,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=True, timeout=300)
        return env["SPARE_MAP"]

    def test_used(self):
        result = use_run(USED, LISTED, "--map", self.database_map(USED, "used"))
        self.assertPasses(result)
        self.assertIn("0 differences from the DEF (with used and dont_touch)", result[1])

    def test_unused(self):
        self.assertPasses(run("spare_check.py", "--def", ISLANDS, "--mix", SPARE_MIX, "--islands", "3",
                              "--require-dont-touch", "--map", self.database_map(ISLANDS, "islands")))

    def test_tie_cell_free(self):
        result = use_run(USED, LISTED, "--map",
                         self.database_map(USED, "used_tie_free", free="spare_g00_00_tielo_1"))
        self.assertMisses(result, "spare map gives dont_touch 0 for spare_g00_00_tielo_1, which must keep it")


# Unused spares leave both shares. The used spare buffer is a hold cell and
# takes the hold share over 10 %, which it could not with the unused spares
# in the standard-cell area.
class SpareShareTest(CheckCase):
    def test_hold_unused(self):
        result = run("hold_share.py", "--def", ISLANDS)
        self.assertPasses(result)
        self.assertIn("spares left out                                  48  (42 unused, 6 tie cells)", result[1])
        self.assertIn("hold_share_pct                                 0.00", result[1])

    def test_hold_used_buffer(self):
        result = run("hold_share.py", "--def", edited(ISLANDS, "spare_used_buffer.def", USED_BUFFER))
        self.assertMisses(result, "hold cells take 10.26 %")
        self.assertIn("used spares counted                               1  (1 as hold cells)", result[1])

    def test_hold_used_nand(self):
        result = run("hold_share.py", "--def", edited(ISLANDS, "spare_used_nand.def", USED_NAND))
        self.assertPasses(result)
        self.assertIn("used spares counted                               1  (0 as hold cells)", result[1])
        self.assertIn("hold_share_pct                                 0.00", result[1])

    # The used inverter of used.def drives logic, and still counts as a hold cell.
    def test_hold_used_case(self):
        result = run("hold_share.py", "--def", USED)
        self.assertPasses(result)
        self.assertIn("used spares counted                               2  (1 as hold cells)", result[1])
        self.assertIn("hold_share_pct                                 3.80", result[1])

    def test_slvt_unused(self):
        result = run("cell_mix.py", "--def", ISLANDS, "--floorplan-def", case("cell_mix", "floorplan.def"))
        self.assertPasses(result)
        self.assertIn("slvt_share_pct                             16.67", result[1])

    def test_slvt_used_buffer(self):
        result = run("cell_mix.py", "--def", edited(ISLANDS, "spare_used_buffer.def", USED_BUFFER),
                     "--floorplan-def", case("cell_mix", "floorplan.def"))
        self.assertPasses(result)
        self.assertIn("slvt_share_pct                             14.29", result[1])

    def test_slvt_used_nand(self):
        result = run("cell_mix.py", "--def", edited(ISLANDS, "spare_used_nand.def", USED_NAND),
                     "--floorplan-def", case("cell_mix", "floorplan.def"))
        self.assertPasses(result)
        self.assertIn("used spares counted                            1", result[1])
        self.assertIn("slvt_share_pct                             14.29", result[1])

    def test_slvt_used_case(self):
        result = run("cell_mix.py", "--def", USED, "--floorplan-def", case("cell_mix", "floorplan.def"))
        self.assertPasses(result)
        self.assertIn("slvt_share_pct                             12.50", result[1])


# ----------------------------------------------------------------------------
# Timing checks on small placed layouts
# ----------------------------------------------------------------------------
class SmallLayouts(CheckCase):
    layouts = {}

    @classmethod
    def setUpClass(cls):
        platform = checklib.platform_dir()
        folder = os.path.join(OUT, "small_layout")
        os.makedirs(folder, exist_ok=True)
        for name in ("good", "skewed_clock"):
            path = os.path.join(folder, name + ".def")
            env = dict(os.environ,
                       SMALL_LEFS=" ".join(checklib.kit_lefs(platform)[:2]),
                       SMALL_TRACKS=os.path.join(platform, "openRoad", "make_tracks.tcl"),
                       SMALL_VERILOG=case("small_layout", name + ".v"),
                       SMALL_DEF=path)
            subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", case("small_layout", "place.tcl")],
                           env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=True, timeout=300)
            cls.layouts[name] = path

    # The small layouts stand for routed ones, so their clocks propagate.
    def layout_run(self, script, layout, *sdc):
        arguments = ["--def", self.layouts[layout], "--out", os.path.join(OUT, layout), "--clock-tree-built"]
        for mode, name in sdc:
            arguments += ["--sdc", "%s=%s" % (mode, case("small_layout", name))]
        return run(script, *arguments)


class ClockTreeTest(SmallLayouts):
    def test_good(self):
        self.assertPasses(self.layout_run("clock_tree.py", "good", ("func", "func.sdc"), ("shift", "shift.sdc")))

    def test_skewed_clock(self):
        result = self.layout_run("clock_tree.py", "skewed_clock", ("func", "func.sdc"))
        self.assertMisses(result, "SS clk_media skew")
        self.assertIn("FF clk_core to clk_media arrival difference", result[1])

    def test_slew_limit(self):
        self.assertMisses(self.layout_run("clock_tree.py", "good", ("func", "slew_limit.sdc")),
                          "clock-tree pins over 5.0 ps")

    def test_missing_constraints(self):
        self.assertCannotRun(self.layout_run("clock_tree.py", "good", ("func", "none.sdc")), "not found")


class TtTimingTest(SmallLayouts):
    def test_good(self):
        self.assertPasses(self.layout_run("tt_timing.py", "good", ("func", "func.sdc"), ("shift", "shift.sdc")))

    def test_skewed_clock(self):
        self.assertMisses(self.layout_run("tt_timing.py", "skewed_clock", ("func", "func.sdc")), "TT func hold slack")


class PathClassesTest(SmallLayouts):
    def test_good(self):
        result = self.layout_run("path_classes.py", "good", ("func", "func.sdc"))
        self.assertPasses(result)
        self.assertIn("endpoints below 0.0 ps", result[1])

    def test_worse_than_bound(self):
        result = self.layout_run("path_classes.py", "skewed_clock", ("func", "func.sdc"))
        code, output = run("path_classes.py", "--def", self.layouts["skewed_clock"], "--out",
                           os.path.join(OUT, "skewed_clock"), "--clock-tree-built", "--slack-max", "100000",
                           "--fail-below", "100000", "--sdc", "func=" + case("small_layout", "func.sdc"))
        self.assertPasses(result)
        self.assertMisses((code, output), "setup slack")
        self.assertIn("is below 100000.0 ps", output)

    def test_no_mode(self):
        self.assertCannotRun(self.layout_run("path_classes.py", "good", ("shift", "shift.sdc")),
                             "no constraints for mode func")


# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
class ScanShiftSimTest(CheckCase):
    stitched = case("scan_chains", "stitched.v")

    def damaged(self, name, instance, pin):
        os.makedirs(OUT, exist_ok=True)
        path = os.path.join(OUT, name + ".v")
        subprocess.run([sys.executable, case("scan_chains", "damage.py"), self.stitched, path,
                        "--instance", instance, "--pin", pin], check=True, stdout=subprocess.DEVNULL)
        return path

    def scan_run(self, netlist, name):
        return run("scan_shift_sim.py", "--netlist", netlist, "--macro-models", "--name", name, "--out", OUT)

    def test_good(self):
        result = self.scan_run(self.stitched, "stitched")
        self.assertPasses(result)
        self.assertIn("pattern out after 3 cycles", result[1])

    def test_cut_link(self):
        self.assertMisses(self.scan_run(self.damaged("scan_cut", "u_buffered1", "SI"), "cut"),
                          "chain 3 is broken")

    def test_enable_tied_low(self):
        self.assertMisses(self.scan_run(self.damaged("scan_no_enable", "u_cross2", "SE"), "no_enable"),
                          "chain 1: 32 of 64 bits wrong")

    # The spare flop shifts, so the trace is the only miss.
    def test_spare_in_chain(self):
        result = self.scan_run(case("spares", "chain_spare.v"), "chain_spare")
        self.assertMisses(result, "chain 1 holds the spare flop spare_g00_00_sdfh_1")
        self.assertIn("scan_shift_sim: FAIL (1 miss)", result[1])


class XcheckSimTest(CheckCase):
    def test_good(self):
        self.assertPasses(run("xcheck_sim.py", "--root", case("xcheck_small"),
                              "--design", case("xcheck_small", "design.json"), "--macro-models",
                              "--name", "small", "--out", OUT))

    def test_reset_removed(self):
        root = patched_rtl("xcheck_no_reset", case("xcheck_no_reset", "dram_valid_no_reset.patch"))
        self.assertMisses(run("xcheck_sim.py", "--root", root, "--name", "no_reset", "--out", OUT),
                          "dram_req_valid is unknown")

    def test_no_simulator(self):
        self.assertCannotRun(run("xcheck_sim.py", "--root", case("xcheck_small"),
                                 "--design", case("xcheck_small", "design.json"), "--macro-models",
                                 "--simulator", "/nonexistent/simulator", "--name", "small", "--out", OUT),
                             "could not start")


class FifoLatencyTest(CheckCase):
    def test_rtl(self):
        result = run("fifo_latency.py", "--name", "rtl", "--out", OUT)
        self.assertPasses(result)
        self.assertIn("write_beat1", result[1])

    def test_slow_hit_queue(self):
        root = patched_rtl("fifo_latency_slow", case("fifo_latency_slow", "hit_queue_delay.patch"))
        self.assertMisses(run("fifo_latency.py", "--root", root, "--name", "slow", "--out", OUT),
                          "read takes 7 core cycles")


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
class ViewLoadTest(CheckCase):
    def views_run(self, name, sdc, mode="func"):
        folder = os.path.join(OUT, "views_" + name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(case("view_missing_pin"), folder)
        shutil.copy(case("view_missing_pin", sdc), os.path.join(folder, "pcc_slice_%s.sdc" % mode))
        return run("view_load.py", "--views", folder, "--top", case("view_missing_pin", "view_top.v"),
                   "--out", folder)

    def test_good(self):
        self.assertPasses(self.views_run("good", "pcc_slice_func.sdc"))

    def test_missing_pin(self):
        code, output = self.views_run("missing_pin", "missing_pin.sdc")
        self.assertEqual(code, checklib.CANNOT_RUN, output)
        self.assertIn("view_load: FAIL", output)
        self.assertIn("pin 'u_core_gone/D' not found", output)

    # The shift view stops the clock of the input register, as a clock gate
    # held open by case analysis does in OpenSTA.
    def test_untimed_port(self):
        result = self.views_run("untimed_port", "untimed_port.sdc", "shift")
        self.assertMisses(result, "shift slow: no path for clk_core in setup")
        self.assertIn("0/1", result[1])


if __name__ == "__main__":
    unittest.main()
