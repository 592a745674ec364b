#!/usr/bin/env python3
# Resolved constraints check

import argparse
import re
import sys
from pathlib import Path

CONSTRAINTS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense", "set_timing_derate",
    "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_fanout_load", "set_port_fanout_number",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_min_capacitance", "set_max_fanout",
    "set_min_pulse_width", "set_max_time_borrow", "set_clock_gating_check", "set_data_check", "group_path",
    "set_ideal_network", "set_ideal_latency", "set_ideal_transition", "set_max_area",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_units", "set_cmd_units",
}
LOOKUPS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
BUDGETS = {"set_input_delay", "set_output_delay"}
REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{?([^{}\s]+)\}?\]")
COUNTED = re.compile(r"^# Counted from (\S+) at (\S+)$")
LISTED = re.compile(r"^# (\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)$")
BUDGET = re.compile(r"^(set_(?:input|output)_delay) .*-(max|min) (\S+) \[get_ports \{?([^{}]+?)\}?\]$")

# A level's two sessions at one corner run the same timer on the same layout
# and read the same values, so an endpoint's slack may differ only by the
# rounding of its report (0.001 ps).
LEVEL_TOLERANCE_PS = 0.01

# The resolving session and sign-off run the same timer on the same layout,
# the one from DEF and the other from its database, and sign-off writes its
# arrivals and worst slacks to 0.001 ps.
SIGNOFF_TOLERANCE_PS = 0.01

# Flat, the project's constraints count from the register of the top's own
# that the flat session finds nearest their mean, and a resolved file from
# the register that sign-off found with the slices as macros. Where the two
# differ, a port path's clock lines move by the two registers' late or early
# arrival and by the pessimism that its clock path shares with each, which
# reached 6 ps on the scan outputs. Such a path may move by its clock lines
# alone, and the two registers must lie within 0.5 ps of each other at their
# midway arrival. Every other path keeps its slack to the rounding of the
# report (0.001 ps).
FLAT_TOLERANCE_PS = 0.01
FLAT_REFERENCE_TOLERANCE_PS = 0.5


class CheckError(Exception):
    pass


def read_pairs(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        values[fields[0]] = fields[1]
    return values


def read_table(path, header):
    """Rows of a tab-separated file, as dictionaries by its header."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise CheckError(f"{path}: no header line {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise CheckError(f"{path}: no row")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def read_references(path, corner):
    """The register that at_mean_arrival chose for each clock in the resolving session, with its arrival and mean."""
    chosen = {}
    for row in read_table(path, ["clock", "corner", "arrival_ps", "mean_ps", "register"]):
        if row["corner"] != corner:
            raise CheckError(f"{path}: a register chosen at {row['corner']}, not at {corner}")
        if row["clock"] in chosen:
            raise CheckError(f"{path}: two registers for {row['clock']}")
        chosen[row["clock"]] = (row["register"], number(row["arrival_ps"], path), number(row["mean_ps"], path))
    return chosen


def read_signoff(folder, mode, corner):
    """The register that sign-off counted each clock's budgets from, its arrival and the mean, in ps."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    chosen = {}
    sinks = {}
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[{"max": "setup", "min": "hold"}.get(fields[1], fields[1])] = number(fields[2], path) * 1000
        elif fields[0] == "reference" and len(fields) == 4:
            if fields[1] in chosen:
                raise CheckError(f"{path}: two reference registers for {fields[1]}")
            chosen[fields[1]] = (fields[2], number(fields[3], path) * 1000)
        elif fields[0] == "sink" and len(fields) == 4:
            sinks.setdefault(fields[1], []).append(number(fields[3], path) * 1000)
    if not chosen:
        raise CheckError(f"{path}: no reference register")
    if set(worst) != {"setup", "hold"}:
        raise CheckError(f"{path}: no worst setup and hold slack")
    return {clock: (register, arrival, sum(sinks.get(clock, [0.0])) / max(len(sinks.get(clock, [])), 1),
                    len(sinks.get(clock, [])))
            for clock, (register, arrival) in chosen.items()}, worst


def strip_braces(text):
    """The line without the contents of its braces, or None where they do not pair."""
    kept = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                return None
        elif depth == 0:
            kept.append(character)
    return "".join(kept) if depth == 0 else None


def check_file(path, sources, corner):
    """Problems of a resolved file, the reference register of each clock in it, and its port budgets."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    problems = []
    used = {}
    listed = set()
    table_corners = set()
    named = set()
    commands = set()
    budgets = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{line_number}"
        text = line.strip()
        if not text:
            named = set()
            continue
        if text.startswith("#"):
            counted = COUNTED.match(text)
            if counted:
                named.add(counted.groups())
            row = LISTED.match(text)
            if row and row.group(1) != "clock":
                listed.add((row.group(1), row.group(5)))
                table_corners.add(row.group(2))
            continue
        command = text.split()[0]
        commands.add(command)
        if command not in CONSTRAINTS:
            problems.append(f"{where}: '{command}' is no SDC constraint")
            continue
        bare = strip_braces(text)
        if bare is None:
            problems.append(f"{where}: braces do not pair")
            continue
        if "$" in bare or ";" in bare or bare.endswith("\\"):
            problems.append(f"{where}: Tcl beyond plain SDC: {text}")
        for lookup in re.findall(r"\[(\w+)", bare):
            if lookup not in LOOKUPS:
                problems.append(f"{where}: '[{lookup}' is no object lookup")
        if command in BUDGETS:
            reference = REFERENCE.search(text)
            if not reference:
                problems.append(f"{where}: a port budget without -clock and -reference_pin")
                continue
            clock, register = reference.groups()
            if used.setdefault(clock, register) != register:
                problems.append(f"{where}: {clock} counts from {register} here and from {used[clock]} above")
            if (clock, register) not in named:
                problems.append(f"{where}: {register} is not named above its group")
            budget = BUDGET.match(text)
            if not budget:
                problems.append(f"{where}: cannot read the budget of '{text}'")
                continue
            kind, side, value, ports = budget.groups()
            budgets.append((kind.split("_")[1], side, value, clock, ports.split()))
    for clock, register in used.items():
        if (clock, register) not in listed:
            problems.append(f"{path.name}: {clock} at {register} is missing from the table of reference registers")
    if used and table_corners != {corner}:
        problems.append(f"{path.name}: its table of reference registers is for {', '.join(sorted(table_corners))}, "
                        f"not {corner}")

    # Each constraint command that the project's files call must be written
    for source in sources:
        if not source.is_file():
            raise CheckError(f"{source} is missing")
        for line in source.read_text().splitlines():
            words = line.split()
            if words and words[0] in CONSTRAINTS and words[0] not in commands:
                problems.append(f"{path.name}: no {words[0]}, which {source} calls")
                commands.add(words[0])
    return problems, used, budgets


def constraint_lines(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return sorted(line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#"))


def read_log(path):
    """Problems of the read of a resolved file in its session's log."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    problems = []
    if not any(line.startswith("level: source reads files in ") for line in lines):
        problems.append(f"{path}: the session did not refuse source outside the hand-off folder")
    starts = [index for index, line in enumerate(lines) if line.startswith("level: reading constraints")]
    ends = [index for index, line in enumerate(lines) if line == "level: constraints read"]
    if not starts or not ends or ends[0] < starts[0]:
        return problems + [f"{path}: the constraints were not read to the end"]
    for line in lines[starts[0] + 1:ends[0]]:
        if re.search(r"WARNING|ERROR|Error|Warning", line):
            problems.append(f"{path}: {line.strip()}")
    return problems


def endpoint_slacks(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    slacks = {}
    group = None
    for line in path.read_text().splitlines():
        heading = re.match(r"^\S+ group (.+)$", line)
        if heading:
            group = heading.group(1)
            continue
        row = re.match(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$", line)
        if row:
            slacks[(group, row.group(1))] = float(row.group(4))
    if not slacks:
        raise CheckError(f"{path}: no endpoint")
    return slacks


def check_level(case, corner, folders, signoff):
    """Compare one level, mode and corner, read from its resolved file, with the project's constraints."""
    sdc_folder, project_folder, resolved_folder, constraints_folder, grade = folders
    level, mode = case.rsplit("_", 1)
    name = f"{case}_{corner}"
    sdc = sdc_folder / f"{name}.sdc"
    project = project_folder / name
    resolved = resolved_folder / name
    sources = [constraints_folder / f"{level}{grade}_{mode}.sdc", constraints_folder / f"{level}.sdc"]
    if grade:
        sources.append(constraints_folder / f"{level}{grade}.sdc")
    failures, used, budgets = check_file(sdc, sources, corner)

    # The register of each clock: the file's, the resolving session's and sign-off's
    chosen = read_references(project / "references.tsv", corner)
    counted, worst = read_signoff(signoff[level], mode, corner) if level in signoff else ({}, {})
    references = []
    for clock in sorted(set(chosen) | set(used)):
        register, arrival, mean = chosen.get(clock, ("none", float("nan"), float("nan")))
        if used.get(clock) != register:
            failures.append(f"{name}: {clock} counts from {used.get(clock, 'no register')} in {sdc.name}, "
                            f"and at_mean_arrival chose {register} at {corner}")
        if level in signoff:
            if clock not in counted:
                failures.append(f"{name}: sign-off counted no budget of {clock} from a register at {corner}")
            else:
                theirs, their_arrival, _, _ = counted[clock]
                if theirs != used.get(clock):
                    failures.append(f"{name}: {clock} counts from {used.get(clock, 'no register')} in {sdc.name}, "
                                    f"and sign-off counted from {theirs} at {corner}")
                elif abs(their_arrival - arrival) > SIGNOFF_TOLERANCE_PS:
                    failures.append(f"{name}: {clock} arrives at {theirs} at {arrival:.3f} ps here and "
                                    f"{their_arrival:.3f} ps in sign-off, more than {SIGNOFF_TOLERANCE_PS} ps apart")
        references.append((clock, used.get(clock, "none"), arrival, mean, counted.get(clock, ("none",))[0]))

    failures += read_log(resolved / "level.log")

    # The constraints as the timer holds them, values to 0.000001 ps
    held = constraint_lines(project / "constraints.sdc")
    read = constraint_lines(resolved / "constraints.sdc")
    if held != read:
        only_held = sorted(set(held) - set(read))
        only_read = sorted(set(read) - set(held))
        failures.append(f"{name}: the timer holds {len(only_held)} constraint lines from the project's files "
                        f"and {len(only_read)} from the resolved one that the other lacks")
        for line in only_held[:2]:
            failures.append(f"  project:  {line}")
        for line in only_read[:2]:
            failures.append(f"  resolved: {line}")

    # Slack of every endpoint
    project_summary = read_pairs(project / "summary.tsv")
    resolved_summary = read_pairs(resolved / "summary.tsv")
    row = [name]
    for check in ("setup", "hold"):
        for measure in ("wns", "tns"):
            key = f"{corner}_{check}_{measure}_ps"
            if key not in project_summary or key not in resolved_summary:
                raise CheckError(f"{name}: no {key} in a summary")
            before = number(project_summary[key], project / "summary.tsv")
            after = number(resolved_summary[key], resolved / "summary.tsv")
            if abs(after - before) > LEVEL_TOLERANCE_PS:
                failures.append(f"{name} {check} {measure.upper()} {before:.3f} ps from the project's files, "
                                f"{after:.3f} ps from the resolved one")
            if measure == "wns":
                row += [before, after]
                if check in worst and abs(worst[check] - before) > SIGNOFF_TOLERANCE_PS:
                    failures.append(f"{name} {check} WNS {before:.3f} ps from the project's files, and "
                                    f"{worst[check]:.3f} ps in sign-off")
        before = endpoint_slacks(project / f"{corner}_{check}_endpoints.rpt")
        after = endpoint_slacks(resolved / f"{corner}_{check}_endpoints.rpt")
        missing = sorted(before.keys() ^ after.keys())
        if missing:
            failures.append(f"{name} {check}: {len(missing)} endpoints are timed in one session only, "
                            f"such as {missing[0][1]}")
        differences = {key: after[key] - before[key] for key in before.keys() & after.keys()}
        largest = max(differences.values(), key=abs, default=0.0)
        moved = sorted(key for key, change in differences.items() if abs(change) > LEVEL_TOLERANCE_PS)
        row += [len(before), largest, len(moved)]
        if moved:
            group, endpoint = moved[0]
            failures.append(f"{name} {corner} {check}: {len(moved)} of {len(before)} endpoints differ by more than "
                            f"{LEVEL_TOLERANCE_PS} ps, such as {endpoint} in {group}, {before[moved[0]]:.3f} against "
                            f"{after[moved[0]]:.3f} ps")
    return row, references, budgets, failures


def read_paths(path):
    """Each path of a flat report by its group, start and end."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    paths = {}
    block = []
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
        elif block:
            block.append(line)
            if re.match(r"^\s+-?[0-9.]+\s+slack \((MET|VIOLATED)\)$", line):
                key, values = parse_path(block, path)
                paths[key] = values
                block = []
    if not paths:
        raise CheckError(f"{path}: no path")
    return paths


def parse_path(block, path):
    """Slack, arrival and required time of a path, and the clock lines that a budget's reference moves."""
    start = block[0].split(":", 1)[1].split()[0]
    port = re.search(r"\((?:in|out)put port clocked by (\S+)\)", block[0])
    port = port.group(1) if port else None
    end = group = None
    values = {"launch": 0.0, "capture": 0.0}
    section = "launch"
    for line in block:
        words = line.split()
        if line.startswith("Endpoint:"):
            end = words[1]
            output = re.search(r"\((?:in|out)put port clocked by (\S+)\)", line)
            port = port or (output.group(1) if output else None)
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif line.rstrip().endswith("data arrival time") and "arrival" not in values:
            values["arrival"] = float(words[0])
            section = "capture"
        elif line.rstrip().endswith("data required time") and "required" not in values:
            values["required"] = float(words[0])
        elif line.rstrip().endswith("slack (MET)") or line.rstrip().endswith("slack (VIOLATED)"):
            values["slack"] = float(words[0])
        elif "clock network delay" in line or "clock reconvergence pessimism" in line:
            values[section] += float(words[0])
    if not end or not group or not {"arrival", "required", "slack"} <= values.keys():
        raise CheckError(f"{path}: cannot read the path from {start}")
    return (group, start, end), (values, port)


def flat_references(path):
    """Per clock: the registers that the budgets count from, and the nearest register of the top and of both levels."""
    found = {}
    for row in read_table(path, ["clock", "scope", "register", "arrival_ps", "mean_ps", "registers"]):
        entry = found.setdefault(row["clock"], {"counted": []})
        values = (row["register"], row["arrival_ps"], number(row["mean_ps"], path), row["registers"])
        if row["scope"] == "counted":
            entry["counted"].append(values)
        elif row["scope"] in ("block", "levels"):
            entry[row["scope"]] = values
        else:
            raise CheckError(f"{path}: unknown scope '{row['scope']}'")
    for clock, entry in found.items():
        if not entry["counted"] or "block" not in entry or "levels" not in entry:
            raise CheckError(f"{path}: {clock} lacks a counted, block or levels row")
    return found


def check_flat(folder, runs, signoff_top):
    rows = []
    notes = []
    failures = []
    for run in runs:
        mode, corner = run.split("/")
        project = folder / "project" / run
        resolved = folder / "resolved" / run
        before = read_pairs(project / "summary.tsv")
        after = read_pairs(resolved / "summary.tsv")
        for key in ("unannotated_loaded_drivers", "partially_annotated_drivers", "setup_failing_endpoints",
                    "hold_failing_endpoints"):
            for summary, name in ((before, "project"), (after, "resolved")):
                if summary.get(key) != "0":
                    failures.append(f"flat {run} {name}: {key} is {summary.get(key)}")

        # Where the budgets count from in each run, and sign-off's register count
        ours = flat_references(project / "references.tsv")
        theirs = flat_references(resolved / "references.tsv")
        counted = read_signoff(signoff_top, mode, corner)[0] if signoff_top else {}
        apart = set()
        for clock in sorted(ours.keys() | theirs.keys()):
            if clock not in ours or clock not in theirs:
                failures.append(f"flat {run}: {clock} has budgets in one run only")
                continue
            mine, resolved_from = ours[clock]["counted"], theirs[clock]["counted"]
            if len(mine) != 1 or len(resolved_from) != 1:
                failures.append(f"flat {run}: {clock} counts from more than one register")
                continue
            register, arrival, mean, count = mine[0]
            other, other_arrival, _, _ = resolved_from[0]
            levels = ours[clock]["levels"]
            notes.append(f"{run} {clock}: project from {register} at {arrival} ps (mean {mean:.3f} ps over {count} "
                         f"of the top's registers), resolved from {other} at {other_arrival} ps; over both levels "
                         f"the mean is {levels[2]:.3f} ps ({levels[3]} registers), nearest {levels[0]} at "
                         f"{levels[1]} ps")
            for name in (register, other):
                if name.count("/") > 1:
                    failures.append(f"flat {run}: {clock} counts from {name}, inside a slice")
            if register != other:
                apart.add(clock)
                if abs(number(arrival, project) - number(other_arrival, resolved)) > FLAT_REFERENCE_TOLERANCE_PS:
                    failures.append(f"flat {run}: {clock} counts from {register} at {arrival} ps and from {other} "
                                    f"at {other_arrival} ps, more than {FLAT_REFERENCE_TOLERANCE_PS} ps apart")
            if clock in counted and str(counted[clock][3]) != count:
                failures.append(f"flat {run}: {count} registers of the top's own on {clock}, "
                                f"and sign-off counted {counted[clock][3]}")

        row = [run]
        for check in ("setup", "hold"):
            worst_before = float(before[f"{check}_wns_ps"])
            worst_after = float(after[f"{check}_wns_ps"])
            paths_before = read_paths(project / f"{check}.rpt")
            paths_after = read_paths(resolved / f"{check}.rpt")
            first_after = min(paths_after.items(), key=lambda item: item[1][0]["slack"])

            # A path in both reports keeps its data path. A port's path may
            # move where its clock counts from another register in the two
            # runs, and then by its clock lines alone.
            moved = []
            for key in sorted(paths_before.keys() & paths_after.keys()):
                (old, port), (new, _) = paths_before[key], paths_after[key]
                launch = new["launch"] - old["launch"]
                capture = new["capture"] - old["capture"]
                arrival = new["arrival"] - old["arrival"]
                required = new["required"] - old["required"]
                change = new["slack"] - old["slack"]
                where = f"flat {run} {check}: {key[1]} -> {key[2]}"
                if abs(arrival - launch) > FLAT_TOLERANCE_PS or abs(required - capture) > FLAT_TOLERANCE_PS:
                    failures.append(f"{where} moves by {arrival:+.3f} ps in arrival and {required:+.3f} ps in "
                                    f"required time, and its clock lines by {launch:+.3f} and {capture:+.3f} ps")
                elif abs(change) <= FLAT_TOLERANCE_PS:
                    continue
                elif port not in apart:
                    failures.append(f"{where} moves by {change:+.3f} ps, and both runs count "
                                    f"{port or 'its clock'} from one register" if port else
                                    f"{where}, a path with no port, moves by {change:+.3f} ps")
                else:
                    moved.append(change)
            note = f"{len(moved)} port paths moved"
            if moved:
                note += f" {min(moved):+.3f} to {max(moved):+.3f} ps"
            row += [f"{worst_before:.1f}", f"{worst_after:.1f}", note, f"{first_after[0][1]} -> {first_after[0][2]}"]
        rows.append(row)
    return rows, notes, failures


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's resolved constraints with the project's own.")
    parser.add_argument("folder", type=Path, help="hand-off constraints folder, with project/ and resolved/")
    parser.add_argument("--cases", nargs="+", required=True, help="level_mode names, such as iq_slice_func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--grade-suffix", default="", help="the speed grade's file suffix, such as _900")
    parser.add_argument("--sdc-folder", type=Path, help="folder of the resolved files; default the folder")
    parser.add_argument("--project-folder", type=Path, help="default FOLDER/project")
    parser.add_argument("--resolved-folder", type=Path, help="default FOLDER/resolved")
    parser.add_argument("--signoff", nargs="+", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off output of a level, whose registers each file must name")
    parser.add_argument("--flat", type=Path, help="flat timing folder, with project/ and resolved/")
    parser.add_argument("--flat-runs", nargs="+", default=[])
    args = parser.parse_args()

    folders = (args.sdc_folder or args.folder, args.project_folder or args.folder / "project",
               args.resolved_folder or args.folder / "resolved", args.constraints, args.grade_suffix)
    failures = []
    try:
        signoff = {}
        for item in args.signoff:
            level, separator, folder = item.partition("=")
            if not separator:
                raise CheckError(f"'{item}' is not LEVEL=FOLDER")
            signoff[level] = Path(folder)

        print(f"check-handoff-sdc: each level and corner from its resolved file, endpoints beyond "
              f"{LEVEL_TOLERANCE_PS} ps of the project's constraints")
        rows = []
        for case in args.cases:
            for corner in args.corners:
                print(f"check-handoff-sdc: checking {case} at {corner}")
                row, references, budgets, found = check_level(case, corner, folders, signoff)
                rows.append(row)
                failures += found
                for clock, register, arrival, mean, theirs in references:
                    agreement = "sign-off's too" if theirs == register else f"sign-off's {theirs}"
                    print(f"  {clock} from {register}, {arrival:.3f} ps against a mean of {mean:.3f} ps, {agreement}")
                if corner == args.corners[0]:
                    for kind, side, value, clock, ports in budgets:
                        more = f" and {len(ports) - 2} more" if len(ports) > 2 else ""
                        print(f"  {kind} -{side} {value} ps on {clock}: {' '.join(ports[:2])}{more}")
        print(f"{'level, mode, corner':<20} {'setup':>9} {'resolved':>9} {'ends':>6} {'largest':>8} {'over':>5} "
              f"{'hold':>9} {'resolved':>9} {'ends':>6} {'largest':>8} {'over':>5}")
        for row in rows:
            print(f"{row[0]:<20} {row[1]:>9.3f} {row[2]:>9.3f} {row[3]:>6} {row[4]:>+8.3f} {row[5]:>5} "
                  f"{row[6]:>9.3f} {row[7]:>9.3f} {row[8]:>6} {row[9]:>+8.3f} {row[10]:>5}")

        if args.flat:
            print(f"check-handoff-sdc: flat timing from the project's constraints and each corner's resolved top file, "
                  f"paths within {FLAT_TOLERANCE_PS} ps but where a port's clock counts from two registers")
            rows, notes, found = check_flat(args.flat, args.flat_runs, signoff.get("iq_top"))
            for note in notes:
                print(f"  {note}")
            print(f"{'run':<9} {'setup':>7} {'resolved':>8}  {'paths':<40} {'hold':>7} {'resolved':>8}  paths")
            for row in rows:
                print(f"{row[0]:<9} {row[1]:>7} {row[2]:>8}  {row[3]:<40} {row[5]:>7} {row[6]:>8}  {row[7]}")
                print(f"{'':<9} worst setup path read from the resolved file: {row[4]}")
                print(f"{'':<9} worst hold path read from the resolved file: {row[8]}")
            failures += found
    except CheckError as error:
        failures.append(str(error))

    if failures:
        print(f"check-handoff-sdc: FAIL, {len(failures)} problems")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("check-handoff-sdc: PASS, each corner's file names sign-off's registers and times as the project's "
          "constraints do, at each level and flat")


if __name__ == "__main__":
    main()
