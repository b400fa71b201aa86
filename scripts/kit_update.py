#!/usr/bin/env python3
# =============================================================================
# kit_update.py  Banned cells and raised wire capacitance for the ECO
# =============================================================================

import argparse
import fnmatch
import glob
import gzip
import math
import os
import re
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPT_DIR)

from check_slvt import CheckError, count_masters, read_netlist

CAPACITANCE_FACTORS = {
    "M1": 1.12, "M2": 1.12, "M3": 1.12,
    "M4": 1.07, "M5": 1.07, "M6": 1.07, "M7": 1.07,
}

LISTED_VTS = ("R", "L", "SL")
STATE_VT   = "SL"
KINDS      = ("xp33", "flip-flop", "latch", "clock gate", "state table")

DONT_USE_FILE = "dont_use.txt"
SET_RC_FILE   = "setRC.tcl"
RULES_FILE    = "rcx_patterns.rules"
REPORT_FILE   = "kit_update.rpt"

# Six significant digits, as the installed files print them
PRINTED_DIGITS = 6


class KitError(Exception):
    pass


# =============================================================================
# Platform configuration
# =============================================================================

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?(\w+)\s*(?:\?|:|\+)?=\s*(.*?)\s*$")


def read_config(platform):
    path = os.path.join(platform, "config.mk")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")

    values = {}
    for line in text.splitlines():
        match = ASSIGNMENT.match(line)
        if match and match.group(1) not in values:
            values[match.group(1)] = match.group(2)

    def setting(name):
        if name not in values:
            raise KitError(f"{path}: no {name}")
        return values[name].replace("$(PLATFORM_DIR)", platform)

    config = {
        "path":        path,
        "tech_lef":    setting("TECH_LEF"),
        "set_rc":      setting("SET_RC_TCL"),
        "rules":       setting("RCX_RULES"),
        "min_layer":   setting("MIN_ROUTING_LAYER"),
        "clock_layer": setting("MIN_CLK_ROUTING_LAYER"),
        "max_layer":   setting("MAX_ROUTING_LAYER"),
    }

    # Liberty named by the config, for every Vt the flow can select
    named = set()
    for token in re.findall(r"\$\(LIB_DIR\)/(\S+)", text):
        if "nldm" not in token.lower():
            continue
        for tag in LISTED_VTS:
            name = token.replace("PLACEHOLDER", tag)
            name = name.replace("$(PRIMARY_VT_TAG)", tag).replace("$(OTHER_VT_TAG)", tag)
            if "$(" in name:
                raise KitError(f"{path}: cannot resolve Liberty name {token}")
            named.add(name)
    if not named:
        raise KitError(f"{path}: names no NLDM Liberty")
    config["liberty_named"] = named
    return config


# =============================================================================
# Banned cells
# =============================================================================

CELL_START  = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
STATE_GROUP = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(")
CLOCK_GATE  = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
CELL_VT     = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def read_liberty(liberty_dir):
    files = sorted(glob.glob(os.path.join(liberty_dir, "*.lib")) +
                   glob.glob(os.path.join(liberty_dir, "*.lib.gz")))
    if not files:
        raise KitError(f"no Liberty in {liberty_dir}")

    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_START.match(line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, set())
                    continue
                if cell is None:
                    continue
                match = STATE_GROUP.match(line)
                if match:
                    functions[cell].add(match.group(1).replace("_bank", ""))
                elif CLOCK_GATE.match(line):
                    functions[cell].add("clock_gate")
    if not functions:
        raise KitError(f"no cell in the {len(files)} Liberty files of {liberty_dir}")
    return [os.path.basename(path) for path in files], functions


def cell_kind(name, groups):
    if "clock_gate" in groups:
        return "clock gate"
    if "latch" in groups:
        return "latch"
    if "ff" in groups:
        return "flip-flop"
    if "statetable" in groups:
        return "state table"
    if "xp33" in name:
        return "xp33"
    return None


def banned_cells(functions):
    banned = {}
    left_out = []
    for name, groups in functions.items():
        match = CELL_VT.search(name)
        if not match:
            continue
        vt = match.group(1)
        kind = cell_kind(name, groups)
        if "xp33" in name or (groups and vt == STATE_VT):
            if vt in LISTED_VTS:
                banned[name] = (kind, vt)
            else:
                left_out.append(name)
    if not banned:
        raise KitError("the Liberty holds no cell to ban")
    return banned, sorted(left_out)


# =============================================================================
# Technology LEF
# =============================================================================

def routing_layers(tech_lef):
    with open(tech_lef) as handle:
        text = re.sub(r'"[^"]*"', " ", handle.read())

    # The kit's M7 states its TYPE twice, so only the first one counts.
    layers = []
    name = None
    kind = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            name, kind = words[1], None
        elif words[0] == "TYPE" and name and kind is None:
            kind = words[1]
            if kind == "ROUTING":
                layers.append([name, None])
        elif words[0] == "WIDTH" and kind == "ROUTING" and layers[-1][1] is None:
            layers[-1][1] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name, kind = None, None
    if not layers:
        raise KitError(f"{tech_lef}: no routing layer")
    return [(layer, width) for layer, width in layers]


# =============================================================================
# Numbers
# =============================================================================

def scaled_text(text, factor):
    value = float(text)
    if value == 0.0:
        return text
    mantissa = re.match(r"^-?\d\.(\d+)E[+-]\d+$", text)
    if mantissa:
        return f"{value * factor:.{len(mantissa.group(1))}E}"
    return f"{value * factor:.{PRINTED_DIGITS}g}"


def is_scaled(old_text, new_text, factor):
    old = float(old_text)
    new = float(new_text)
    if old == 0.0:
        return new == 0.0
    exact = old * factor
    step = 10.0 ** (math.floor(math.log10(abs(exact))) - PRINTED_DIGITS + 1)
    return abs(new - exact) <= 0.5 * step * (1.0 + 1e-9)


def split_keep(line):
    return re.split(r"(\s+)", line)


# =============================================================================
# Layer RC for the flow's estimates
# =============================================================================

def layer_range(names, first, last):
    if first not in names or last not in names:
        raise KitError(f"routing layers {first} to {last} are not both in the technology LEF")
    return names[names.index(first):names.index(last) + 1]


def read_layer_capacitance(lines, path):
    capacitance = {}
    for line in lines:
        words = line.split()
        if len(words) > 2 and words[0] == "set_layer_rc" and words[1] == "-layer" \
                and "-capacitance" in words:
            capacitance[words[2]] = float(words[words.index("-capacitance") + 1])
    missing = [layer for layer in CAPACITANCE_FACTORS if layer not in capacitance]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {' '.join(missing)}")
    return capacitance


def wire_factor(capacitance, layers):
    installed = sum(capacitance[layer] for layer in layers)
    updated = sum(capacitance[layer] * CAPACITANCE_FACTORS.get(layer, 1.0) for layer in layers)
    return updated / installed


def set_rc_factors(lines, path, config, layer_names):
    capacitance = read_layer_capacitance(lines, path)
    signal_layers = layer_range(layer_names, config["min_layer"], config["max_layer"])
    clock_layers = layer_range(layer_names, config["clock_layer"], config["max_layer"])
    factors = {("-layer", layer): factor for layer, factor in CAPACITANCE_FACTORS.items()}
    factors[("-signal", None)] = wire_factor(capacitance, signal_layers)
    factors[("-clock", None)] = wire_factor(capacitance, clock_layers)
    derivation = {"-signal": signal_layers, "-clock": clock_layers}
    return capacitance, factors, derivation


def set_rc_line_factor(words, factors):
    if len(words) > 2 and words[0] == "set_layer_rc" and words[1] == "-layer":
        return factors.get(("-layer", words[2]))
    if len(words) > 1 and words[0] == "set_wire_rc" and words[1] in ("-signal", "-clock"):
        return factors[(words[1], None)]
    return None


def update_set_rc(lines, factors):
    updated = []
    for line in lines:
        factor = set_rc_line_factor(line.split(), factors)
        if factor is None or "-capacitance" not in line.split():
            updated.append(line)
            continue
        parts = split_keep(line)
        position = parts.index("-capacitance") + 2
        parts[position] = scaled_text(parts[position], factor)
        updated.append("".join(parts))
    return updated


def compare_set_rc(installed, updated, factors, path):
    errors = []
    if len(installed) != len(updated):
        return [f"{path}: {len(updated)} lines, the installed file has {len(installed)}"]
    scaled = 0
    for number, (old, new) in enumerate(zip(installed, updated), 1):
        old_words, new_words = old.split(), new.split()
        factor = set_rc_line_factor(old_words, factors)
        if len(old_words) != len(new_words):
            errors.append(f"{path}:{number}: words differ from the installed line")
            continue
        for index, (old_word, new_word) in enumerate(zip(old_words, new_words)):
            if factor is not None and index > 0 and old_words[index - 1] == "-capacitance":
                if not is_scaled(old_word, new_word, factor):
                    errors.append(f"{path}:{number}: capacitance {new_word} is not "
                                  f"{old_word} x {factor:.6f}")
                scaled += 1
            elif old_word != new_word:
                errors.append(f"{path}:{number}: {new_word} differs from the installed {old_word}")
    expected = len(CAPACITANCE_FACTORS) + 2
    if scaled != expected:
        errors.append(f"{path}: {scaled} capacitance values scaled, {expected} expected")
    return errors


# =============================================================================
# Extraction rules
# =============================================================================

# Capacitance rows are (spacing, coupling, fringe, resistance). RESOVER rows
# give resistance against the neighbors' width and spacing, so they are
# left as installed.
CAPACITANCE_COLUMNS = (1, 2)

SECTION   = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
TABLE     = re.compile(r"^Metal\s+(\d+)\s+[A-Z]+\s+\d+")
DIST      = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+(\S+)")
END_DIST  = re.compile(r"^END\s+DIST")
LAYER_CNT = re.compile(r"^LayerCount\s+(\d+)")
NUMBER    = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


def parse_rules(lines, path):
    rows = []
    metal = None
    section = None
    rows_left = None
    count = 0
    widths = {}
    layer_count = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if rows_left is not None:
            if END_DIST.match(text):
                if count != rows_left:
                    raise KitError(f"{path}:{number}: {count} rows where DIST count is {rows_left}")
                rows_left = None
                continue
            words = text.split()
            if len(words) != 4 or not all(NUMBER.match(word) for word in words):
                raise KitError(f"{path}:{number}: table row without four numbers")
            rows.append((number, metal, section))
            count += 1
            continue

        match = LAYER_CNT.match(text)
        if match:
            layer_count = int(match.group(1))
        match = SECTION.match(text)
        if match:
            metal, section = int(match.group(1)), match.group(2)
        elif TABLE.match(text) and int(text.split()[1]) != metal:
            raise KitError(f"{path}:{number}: table outside the section of Metal {metal}")
        match = DIST.match(text)
        if match:
            if metal is None:
                raise KitError(f"{path}:{number}: DIST table before any Metal section")
            rows_left, count = int(match.group(1)), 0
            widths.setdefault(metal, set()).add(float(match.group(2)))
    if rows_left is not None:
        raise KitError(f"{path}: ends inside a DIST table")
    if layer_count is None:
        raise KitError(f"{path}: no LayerCount")
    return rows, layer_count, widths


def rules_layer_map(lines, path, layers):
    # Metal N of the rules is the Nth routing layer of the technology LEF.
    _, layer_count, widths = parse_rules(lines, path)
    if layer_count != len(layers):
        raise KitError(f"{path}: LayerCount {layer_count}, "
                       f"the technology LEF has {len(layers)} routing layers")
    mapping = {}
    for index, (name, width) in enumerate(layers, 1):
        table_widths = widths.get(index, set())
        if table_widths != {width}:
            found = " ".join(f"{value:g}" for value in sorted(table_widths)) or "none"
            raise KitError(f"{path}: Metal {index} tables have width {found}, "
                           f"routing layer {index} ({name}) has {width:g}")
        mapping[index] = name
    return mapping


def rules_factor(mapping, metal, section):
    if section == "RESOVER":
        return None
    return CAPACITANCE_FACTORS.get(mapping.get(metal))


def update_rules(lines, path, mapping):
    updated = list(lines)
    rows, _, _ = parse_rules(lines, path)
    for number, metal, section in rows:
        factor = rules_factor(mapping, metal, section)
        if factor is None:
            continue
        parts = split_keep(lines[number - 1])
        words = [index for index, part in enumerate(parts) if part and not part.isspace()]
        for column in CAPACITANCE_COLUMNS:
            position = words[column]
            parts[position] = scaled_text(parts[position], factor)
        updated[number - 1] = "".join(parts)
    return updated


def compare_rules(installed, updated, path, mapping):
    if len(installed) != len(updated):
        return [f"{path}: {len(updated)} lines, the installed file has {len(installed)}"], {}
    errors = []
    entries = {}
    rows, _, _ = parse_rules(installed, path)
    row_context = {number: (metal, section) for number, metal, section in rows}
    for number, (old, new) in enumerate(zip(installed, updated), 1):
        old_words = old.split()
        new_words = new.split()
        metal, section = row_context.get(number, (None, None))
        factor = rules_factor(mapping, metal, section) if number in row_context else None
        if len(old_words) != len(new_words):
            errors.append(f"{path}:{number}: words differ from the installed line")
            continue
        for column, (old_word, new_word) in enumerate(zip(old_words, new_words)):
            if factor is not None and column in CAPACITANCE_COLUMNS:
                name = mapping[metal]
                entries[name] = entries.get(name, 0) + (float(old_word) != 0.0)
                if not is_scaled(old_word, new_word, factor):
                    kind = "coupling" if column == 1 else "fringe"
                    errors.append(f"{path}:{number}: Metal {metal} {section} {kind} {new_word} "
                                  f"is not {old_word} x {factor}")
            elif old_word != new_word:
                errors.append(f"{path}:{number}: {new_word} differs from the installed {old_word}")
    for name in CAPACITANCE_FACTORS:
        if not entries.get(name):
            errors.append(f"{path}: no capacitance entry of {name} was scaled")
    return errors, entries


# =============================================================================
# Comparison with the installed kit
# =============================================================================

def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def compare(out, config, layers, banned, out_line):
    errors = []
    layer_names = [name for name, _ in layers]

    # Layer RC
    installed = read_lines(config["set_rc"])
    updated = read_lines(os.path.join(out, SET_RC_FILE))
    capacitance, factors, derivation = set_rc_factors(installed, config["set_rc"], config, layer_names)
    errors += compare_set_rc(installed, updated, factors, SET_RC_FILE)

    out_line("")
    out_line("Layer RC")
    out_line(f"  {'layer':<8} {'installed C':>12} {'factor':>9}")
    for layer, factor in CAPACITANCE_FACTORS.items():
        out_line(f"  {layer:<8} {capacitance[layer]:>12.5E} {factor:>9.4f}")
    for wire in ("-signal", "-clock"):
        used = derivation[wire]
        out_line(f"  {wire[1:]:<8} {'':>12} {factors[(wire, None)]:>9.4f}   "
                 f"sum of updated over sum of installed C, {used[0]} to {used[-1]}")

    # Extraction rules
    installed = read_lines(config["rules"])
    updated = read_lines(os.path.join(out, RULES_FILE))
    mapping = rules_layer_map(installed, config["rules"], layers)
    rule_errors, entries = compare_rules(installed, updated, RULES_FILE, mapping)
    errors += rule_errors

    out_line("")
    out_line("Extraction rules")
    out_line("  Metal N is routing layer N of the technology LEF, and every table width agrees")
    out_line(f"  {'rule':<9} {'layer':<6} {'width':>7} {'factor':>7} {'entries':>8}")
    for index, (name, width) in enumerate(layers, 1):
        factor = CAPACITANCE_FACTORS.get(name, 1.0)
        out_line(f"  Metal {index:<3} {name:<6} {width:>7g} {factor:>7.2f} {entries.get(name, 0):>8}")

    # Banned cells
    path = os.path.join(out, DONT_USE_FILE)
    listed = [line for line in read_lines(path) if line]
    if listed != sorted(set(listed)):
        errors.append(f"{DONT_USE_FILE}: not sorted, or holds a name twice")
    missing = sorted(set(banned) - set(listed))
    extra = sorted(set(listed) - set(banned))
    for name in missing[:10]:
        errors.append(f"{DONT_USE_FILE}: {name} is banned but not listed")
    for name in extra[:10]:
        errors.append(f"{DONT_USE_FILE}: {name} is listed but not banned")
    return errors


# =============================================================================
# Report of the banned cells
# =============================================================================

def report_banned(banned, left_out, flow_patterns, files, out_line):
    out_line("")
    out_line(f"Banned cells ({len(files)} NLDM Liberty files read)")
    out_line(f"  {'kind':<12}" + "".join(f"{vt:>6}" for vt in LISTED_VTS) + f"{'all':>7}")
    for kind in KINDS:
        counts = [sum(1 for cell in banned.values() if cell == (kind, vt)) for vt in LISTED_VTS]
        out_line(f"  {kind:<12}" + "".join(f"{count:>6}" for count in counts) + f"{sum(counts):>7}")
    totals = [sum(1 for cell in banned.values() if cell[1] == vt) for vt in LISTED_VTS]
    out_line(f"  {'all':<12}" + "".join(f"{count:>6}" for count in totals) + f"{len(banned):>7}")
    if left_out:
        out_line(f"  {len(left_out)} SRAM-Vt cells left out, because the platform's config "
                 f"cannot load SRAM-Vt Liberty")

    if flow_patterns is None:
        out_line("  the flow's own list was not given, so it was not compared")
        return
    covered = [name for name in banned
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in flow_patterns)]
    out_line(f"  already banned by the flow's list: {len(covered)} of {len(banned)}")
    for name in sorted(set(banned) - set(covered)):
        out_line(f"  newly banned: {name} ({banned[name][0]})")


# =============================================================================
# Commands
# =============================================================================

def load(platform):
    config = read_config(platform)
    layers = routing_layers(config["tech_lef"])
    liberty_dir = os.path.join(platform, "lib", "NLDM")
    files, functions = read_liberty(liberty_dir)
    unread = sorted(config["liberty_named"] - set(files))
    if unread:
        raise KitError(f"{config['path']} names Liberty not in {liberty_dir}: {' '.join(unread)}")
    banned, left_out = banned_cells(functions)
    return config, layers, files, banned, left_out


def write(platform, out, config, layers, banned):
    platform_real = os.path.realpath(platform)
    out_real = os.path.realpath(out)
    if out_real == platform_real or out_real.startswith(platform_real + os.sep):
        raise KitError(f"{out} lies inside the installed kit")
    os.makedirs(out, exist_ok=True)

    write_lines(os.path.join(out, DONT_USE_FILE), sorted(banned) + [""])

    layer_names = [name for name, _ in layers]
    installed = read_lines(config["set_rc"])
    _, factors, _ = set_rc_factors(installed, config["set_rc"], config, layer_names)
    write_lines(os.path.join(out, SET_RC_FILE), update_set_rc(installed, factors))

    installed = read_lines(config["rules"])
    mapping = rules_layer_map(installed, config["rules"], layers)
    write_lines(os.path.join(out, RULES_FILE), update_rules(installed, config["rules"], mapping))


def run_kit(args):
    report_path = os.path.join(args.out, REPORT_FILE)
    if os.path.exists(report_path):
        os.remove(report_path)
    lines = []

    def out_line(text):
        print(text)
        lines.append(text)

    flow_patterns = (args.flow_dont_use or "").split() or None
    try:
        config, layers, files, banned, left_out = load(args.platform)
        if args.command == "write":
            write(args.platform, args.out, config, layers, banned)
        out_line(f"Kit update of {args.platform} in {args.out}")
        report_banned(banned, left_out, flow_patterns, files, out_line)
        errors = compare(args.out, config, layers, banned, out_line)
    except (KitError, OSError, ValueError) as error:
        print(f"kit_update: ERROR {error}")
        print("kit_update: FAIL")
        return 1

    out_line("")
    for error in errors[:40]:
        out_line(f"  {error}")
    if len(errors) > 40:
        out_line(f"  and {len(errors) - 40} more")
    if errors:
        print(f"kit_update: FAIL, {len(errors)} differences from the installed kit")
        return 1
    out_line("kit_update: PASS")
    write_lines(report_path, lines + [""])
    return 0


def run_count(args):
    try:
        with open(args.dont_use) as handle:
            banned = set(handle.read().split())
        if not banned:
            raise KitError(f"{args.dont_use} is empty")
        found = 0
        for path in args.netlist:
            top, counts = count_masters(read_netlist(path))
            hits = {master: count for master, count in counts.items() if master in banned}
            found += sum(hits.values())
            print(f"{path} ({top}): {sum(counts.values()):,} instances, "
                  f"{sum(hits.values())} of banned cells")
            for master, count in sorted(hits.items()):
                print(f"  {master} x {count}")
    except (KitError, CheckError, OSError) as error:
        print(f"kit_update: ERROR {error}")
        print("kit_update: FAIL")
        return 1
    print(f"kit_update: {'FAIL' if found else 'PASS'}")
    return 1 if found else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--platform", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--flow-dont-use", metavar="PATTERNS")
    command = commands.add_parser("count")
    command.add_argument("--dont-use", required=True)
    command.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    if args.command == "count":
        return run_count(args)
    return run_kit(args)


if __name__ == "__main__":
    sys.exit(main())
