#!/usr/bin/env python3
# =============================================================================
# test_kit_update.py  Kit update script against a generated small kit
# =============================================================================

import gzip
import os
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "kit_update.py")

FLOW_PATTERNS = "*xp*_ASAP7* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL"

# =============================================================================
# Generated kit
# =============================================================================

ROUTING = [("M1", 0.018), ("M2", 0.018), ("M3", 0.018), ("M4", 0.024), ("M5", 0.024),
           ("M6", 0.032), ("M7", 0.032), ("M8", 0.04), ("M9", 0.04), ("Pad", 0.04)]

CONFIG = """\
export LIB_DIR               ?= $(PLATFORM_DIR)/lib/$(LIB_MODEL)
export TECH_LEF               = $(PLATFORM_DIR)/lef/tech.lef
export SET_RC_TCL             = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules
export MIN_ROUTING_LAYER     ?= M2
export MIN_CLK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER     ?= M7
export WC_NLDM_LIB_FILES_T    = $(LIB_DIR)/cells_PLACEHOLDERVT_SS_nldm.lib.gz \\
                                $(LIB_DIR)/seq_PLACEHOLDERVT_SS_nldm.lib
export WC_CCS_LIB_FILES_T     = $(LIB_DIR)/cells_PLACEHOLDERVT_SS_ccs.lib.gz
"""

SET_RC = """\
set_layer_rc -layer M1 -resistance 6.00000E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.00000E-02 -capacitance 1.80000E-01
set_layer_rc -layer M3 -resistance 3.50000E-02 -capacitance 1.50000E-01
set_layer_rc -layer M4 -resistance 2.00000E-02 -capacitance 1.90000E-01
set_layer_rc -layer M5 -resistance 1.90000E-02 -capacitance 1.70000E-01
set_layer_rc -layer M6 -resistance 1.20000E-02 -capacitance 1.75000E-01
set_layer_rc -layer M7 -resistance 1.25000E-02 -capacitance 1.45000E-01
set_wire_rc -signal -resistance 3.00000E-02 -capacitance 1.70000E-01
set_wire_rc -clock -resistance 5.00000E-02 -capacitance 1.40000E-01

set_layer_rc -via V1 -resistance 1.70E-02
set_layer_rc -via V2 -resistance 1.70E-02
"""

COMBINATIONAL = ["INVxp33", "NAND2xp33", "INVx1", "NAND2xp5"]


def liberty(name, cells):
    lines = [f"library ({name}) {{"]
    for cell, body in cells:
        lines.append(f"  cell ({cell}) {{")
        lines.append("    area : 0.05;")
        lines += [f"    {line}" for line in body]
        lines.append("  }")
    lines.append("}")
    return "\n".join(lines) + "\n"


def sequential_cells(vt):
    suffix = f"_ASAP7_75t_{vt}"
    return [
        (f"DFFHQNx1{suffix}", ["ff (IQN,IQNN) {", "  clocked_on : \"CLK\";", "}"]),
        (f"DHLx1{suffix}", ["latch (IQ,IQN) {", "  enable : \"CLK\";", "}"]),
        (f"ICGx1{suffix}", ["clock_gating_integrated_cell : latch_posedge_precontrol;",
                            "statetable (\"CLK ENA SE\", \"IQ\") {", "}"]),
        (f"RETNx1{suffix}", ["statetable (\"D RET\", \"IQ\") {", "}"]),
        (f"\"MBFFx2{suffix}\"", ["ff_bank (IQ,IQN,2) {", "}"]),
        (f"BUFx2{suffix}", ["pin (A) {", "  direction : input;", "}"]),
    ]


def rules_text(seed):
    rng = random.Random(seed)

    def row(spacing, coupling=True):
        cc = f"{rng.uniform(1e-5, 9e-5):.6g}" if coupling else "0"
        return f"{spacing:g} {cc} {rng.uniform(1e-5, 9e-5):.6g} {rng.uniform(0.01, 0.03):.6g}"

    def table(out, header, width, rows):
        out += [header, f"DIST count {len(rows)} width {width:g}"] + rows + ["END DIST", ""]

    count = len(ROUTING)
    out = ["Extraction Rules for OpenRCX", "", "DIAGMODEL ON", "", f"LayerCount {count}",
           "DensityRate 1  0", "", "DensityModel 0", ""]
    for metal, (_, width) in enumerate(ROUTING, 1):
        width_line = f"WIDTH Table 1 entries:  {width:g}"
        resistance = f"{rng.uniform(0.01, 0.03):.6g}"
        out += [f"Metal {metal} RESOVER", width_line, ""]
        table(out, f"Metal {metal} RESOVER 0", width,
              [f"0 0 0 {resistance}", f"0.144 0 0.144 {resistance}"])
        out += [f"Metal {metal} OVER", width_line, ""]
        for below in range(metal):
            table(out, f"Metal {metal} OVER {below}", width, [row(0.018), row(0.108, False)])
        out += [f"Metal {metal} UNDER", width_line, ""]
        for above in range(metal + 1, count + 1):
            table(out, f"Metal {metal} UNDER {above}", width, [row(0.018), row(0.108, False)])
        out += [f"Metal {metal} DIAGUNDER", width_line, ""]
        for above in range(metal + 1, count + 1):
            table(out, f"Metal {metal} DIAGUNDER {above}", width, [row(0), row(0.036)])
        if 1 < metal < count:
            out += [f"Metal {metal} OVERUNDER", width_line, ""]
            table(out, f"Metal {metal} OVER {metal - 1} UNDER {metal + 1}", width,
                  [row(0.018), row(0.054)])
    out.append("END DensityModel 0")
    return "\n".join(out) + "\n"


def tech_lef(routing):
    lines = ["VERSION 5.8 ;", "", "LAYER V0", "  TYPE CUT ;", "END V0", ""]
    for name, width in routing:
        lines += [f"LAYER {name}", "  TYPE ROUTING ;", f"  WIDTH {width:g} ;",
                  "  PROPERTY LEF58_WIDTHTABLE \" WIDTHTABLE 0.1 0.2 ; TYPE ROUTING ; \" ;"]
        if name == "M7":
            lines.append("  TYPE ROUTING ;")
        lines += [f"END {name}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def make_kit(root, routing=ROUTING):
    library = os.path.join(root, "lib", "NLDM")
    os.makedirs(library)
    os.makedirs(os.path.join(root, "lef"))
    files = {
        "config.mk": CONFIG,
        "setRC.tcl": SET_RC,
        "rcx_patterns.rules": rules_text(7),
        "lef/tech.lef": tech_lef(routing),
    }
    for name, text in files.items():
        with open(os.path.join(root, name), "w") as handle:
            handle.write(text)

    for vt, tag in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        cells = [(f"{cell}_ASAP7_75t_{vt}", ["pin (A) {", "}"]) for cell in COMBINATIONAL]
        with gzip.open(os.path.join(library, f"cells_{tag}_SS_nldm.lib.gz"), "wt") as handle:
            handle.write(liberty(f"cells_{tag}", cells))
        with open(os.path.join(library, f"seq_{tag}_SS_nldm.lib"), "w") as handle:
            handle.write(liberty(f"seq_{tag}", sequential_cells(vt)))
    with open(os.path.join(library, "fakeram_16x8.lib"), "w") as handle:
        handle.write(liberty("fakeram_16x8", [("fakeram_16x8", ["ff (IQ,IQN) {", "}"])]))


EXPECTED_BANNED = sorted(
    [f"{cell}_ASAP7_75t_{vt}" for cell in ("INVxp33", "NAND2xp33") for vt in ("R", "L", "SL")] +
    [f"{cell}_ASAP7_75t_SL" for cell in ("DFFHQNx1", "DHLx1", "ICGx1", "RETNx1", "MBFFx2")])


# =============================================================================
# Helpers
# =============================================================================

def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit_line(path, match, change):
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        if match(line):
            lines[index] = change(line)
            break
    else:
        raise AssertionError(f"no line to edit in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def replace_word(line, position, text):
    words = line.split()
    words[position] = text
    return " ".join(words)


def first_row_after(path, header):
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines[lines.index(header) + 2]


# =============================================================================
# Cases
# =============================================================================

class KitUpdateTest(unittest.TestCase):

    def setUp(self):
        self.work = tempfile.mkdtemp(prefix="kit_update_")
        self.kit = os.path.join(self.work, "kit")
        self.out = os.path.join(self.work, "out")
        make_kit(self.kit)

    def tearDown(self):
        shutil.rmtree(self.work)

    def write_good(self):
        status, output = run("write", "--platform", self.kit, "--out", self.out,
                             "--flow-dont-use", FLOW_PATTERNS)
        self.assertEqual(status, 0, output)
        return output

    def check(self):
        return run("check", "--platform", self.kit, "--out", self.out)

    def assert_check_fails(self, expected):
        status, output = self.check()
        self.assertNotEqual(status, 0, output)
        self.assertIn(expected, output)
        self.assertFalse(os.path.exists(os.path.join(self.out, "kit_update.rpt")))

    # Good kit
    def test_good_kit_passes(self):
        output = self.write_good()
        self.assertIn("kit_update: PASS", output)
        with open(os.path.join(self.out, "dont_use.txt")) as handle:
            self.assertEqual(handle.read().split("\n"), EXPECTED_BANNED + [""])
        self.assertIn("already banned by the flow's list: 9 of 11", output)
        self.assertIn("newly banned: MBFFx2_ASAP7_75t_SL (flip-flop)", output)
        self.assertIn("newly banned: RETNx1_ASAP7_75t_SL (state table)", output)
        self.assertIn("2 SRAM-Vt cells left out", output)

        with open(os.path.join(self.out, "setRC.tcl")) as handle:
            text = handle.read()
        self.assertIn("-layer M2 -resistance 4.00000E-02 -capacitance 2.01600E-01", text)
        self.assertIn("-layer M5 -resistance 1.90000E-02 -capacitance 1.81900E-01", text)
        self.assertIn("-clock -resistance 5.00000E-02 -capacitance 1.49800E-01", text)
        self.assertIn("-via V1 -resistance 1.70E-02", text)

        status, output = self.check()
        self.assertEqual(status, 0, output)

    def test_rules_columns(self):
        self.write_good()
        installed = first_row_after(os.path.join(self.kit, "rcx_patterns.rules"), "Metal 2 OVER 0")
        updated = first_row_after(os.path.join(self.out, "rcx_patterns.rules"), "Metal 2 OVER 0")
        old, new = installed.split(), updated.split()
        self.assertEqual((old[0], old[3]), (new[0], new[3]))
        self.assertAlmostEqual(float(new[1]) / float(old[1]), 1.12, places=4)
        self.assertAlmostEqual(float(new[2]) / float(old[2]), 1.12, places=4)
        for header in ("Metal 8 OVER 0", "Metal 2 RESOVER 0"):
            self.assertEqual(
                first_row_after(os.path.join(self.kit, "rcx_patterns.rules"), header),
                first_row_after(os.path.join(self.out, "rcx_patterns.rules"), header))

    # Bad copies
    def test_coupling_entry_off_fails(self):
        self.write_good()
        rules = os.path.join(self.out, "rcx_patterns.rules")
        target = first_row_after(rules, "Metal 5 UNDER 6")
        edit_line(rules, lambda line: line == target,
                  lambda line: replace_word(line, 1, f"{float(line.split()[1]) * 1.01:.6g}"))
        self.assert_check_fails("coupling")

    def test_rules_resistance_changed_fails(self):
        self.write_good()
        rules = os.path.join(self.out, "rcx_patterns.rules")
        target = first_row_after(rules, "Metal 3 OVER 1")
        edit_line(rules, lambda line: line == target,
                  lambda line: replace_word(line, 3, f"{float(line.split()[3]) * 1.12:.6g}"))
        self.assert_check_fails("differs from the installed")

    def test_unnamed_layer_changed_fails(self):
        self.write_good()
        rules = os.path.join(self.out, "rcx_patterns.rules")
        target = first_row_after(rules, "Metal 8 OVER 0")
        edit_line(rules, lambda line: line == target,
                  lambda line: replace_word(line, 2, f"{float(line.split()[2]) * 1.07:.6g}"))
        self.assert_check_fails("differs from the installed")

    def test_set_rc_resistance_changed_fails(self):
        self.write_good()
        edit_line(os.path.join(self.out, "setRC.tcl"), lambda line: "-layer M4" in line,
                  lambda line: line.replace("2.00000E-02", "2.14000E-02"))
        self.assert_check_fails("differs from the installed")

    def test_set_rc_wire_unscaled_fails(self):
        self.write_good()
        edit_line(os.path.join(self.out, "setRC.tcl"), lambda line: "-signal" in line,
                  lambda line: replace_word(line, 5, "1.70000E-01"))
        self.assert_check_fails("is not 1.70000E-01")

    def test_dont_use_missing_cell_fails(self):
        self.write_good()
        edit_line(os.path.join(self.out, "dont_use.txt"), lambda line: line.startswith("RETNx1"),
                  lambda line: "")
        self.assert_check_fails("RETNx1_ASAP7_75t_SL is banned but not listed")

    # Inputs that cannot be used
    def test_missing_output_fails(self):
        self.write_good()
        os.remove(os.path.join(self.out, "rcx_patterns.rules"))
        self.assert_check_fails("ERROR")

    def test_layer_map_mismatch_fails(self):
        swapped = ROUTING[:3] + [("M4", 0.032)] + ROUTING[4:]
        with open(os.path.join(self.kit, "lef", "tech.lef"), "w") as handle:
            handle.write(tech_lef(swapped))
        status, output = run("write", "--platform", self.kit, "--out", self.out)
        self.assertNotEqual(status, 0, output)
        self.assertIn("Metal 4 tables have width 0.024", output)

    def test_output_inside_kit_fails(self):
        status, output = run("write", "--platform", self.kit, "--out", os.path.join(self.kit, "new"))
        self.assertNotEqual(status, 0, output)
        self.assertIn("inside the installed kit", output)

    # Netlist count
    def test_netlist_count(self):
        self.write_good()
        netlist = os.path.join(self.work, "block.v")
        body = ["module block (a, y);", "  input a;", "  output y;", "  wire n1;",
                "  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));",
                "  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(y));", "endmodule", ""]
        with open(netlist, "w") as handle:
            handle.write("\n".join(body))
        dont_use = os.path.join(self.out, "dont_use.txt")
        status, output = run("count", "--dont-use", dont_use, netlist)
        self.assertEqual(status, 0, output)

        body[4] = "  INVxp33_ASAP7_75t_R u1 (.A(a), .Y(n1));"
        with open(netlist, "w") as handle:
            handle.write("\n".join(body))
        status, output = run("count", "--dont-use", dont_use, netlist)
        self.assertNotEqual(status, 0, output)
        self.assertIn("INVxp33_ASAP7_75t_R x 1", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
