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

# Report values carry 0.1 ps, so two of them can differ by 0.2 ps in rounding
ROUNDING_PS = 0.2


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


def read_references(path):
    """The register that at_mean_arrival chose for each clock, from the resolving session."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "corner", "arrival_ps", "mean_ps", "register"]:
        raise CheckError(f"{path}: no header line")
    chosen = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        if chosen.setdefault(fields[0], fields[4]) != fields[4]:
            raise CheckError(f"{path}:{number}: two registers for {fields[0]}")
    if not chosen:
        raise CheckError(f"{path}: no reference register")
    return chosen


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


def check_file(path, sources):
    """Problems of a resolved file, and the reference register of each clock in it."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    problems = []
    used = {}
    listed = set()
    named = set()
    commands = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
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
    for clock, register in used.items():
        if (clock, register) not in listed:
            problems.append(f"{path.name}: {clock} at {register} is missing from the table of reference registers")

    # Each constraint command that the project's files call must be written
    for source in sources:
        if not source.is_file():
            raise CheckError(f"{source} is missing")
        for line in source.read_text().splitlines():
            words = line.split()
            if words and words[0] in CONSTRAINTS and words[0] not in commands:
                problems.append(f"{path.name}: no {words[0]}, which {source} calls")
                commands.add(words[0])
    return problems, used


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
            slacks[(group, row.group(1))] = row.group(4)
    if not slacks:
        raise CheckError(f"{path}: no endpoint")
    return slacks


def check_level(case, sdc_folder, project_folder, resolved_folder, constraints_folder, corners):
    """Compare one level and mode, read from the resolved file, with its project's constraints."""
    level = case.rsplit("_", 1)[0]
    sdc = sdc_folder / f"{case}.sdc"
    project = project_folder / case
    resolved = resolved_folder / case
    sources = [constraints_folder / f"{case}.sdc", constraints_folder / f"{level}.sdc"]
    failures, used = check_file(sdc, sources)

    chosen = read_references(project / "references.tsv")
    for clock, register in sorted(chosen.items()):
        if used.get(clock) != register:
            failures.append(f"{case}: the reference register of {clock} is {used.get(clock, 'missing')} in {sdc.name}, "
                            f"and at_mean_arrival chose {register}")
    for clock in sorted(set(used) - set(chosen)):
        failures.append(f"{case}: {sdc.name} counts from {clock}, for which at_mean_arrival chose no register")

    failures += read_log(resolved / "level.log")

    held = constraint_lines(project / "constraints.sdc")
    read = constraint_lines(resolved / "constraints.sdc")
    if held != read:
        only_held = sorted(set(held) - set(read))
        only_read = sorted(set(read) - set(held))
        failures.append(f"{case}: the timer holds {len(only_held)} constraint lines from the project's files "
                        f"and {len(only_read)} from the resolved one that the other lacks")
        for line in only_held[:2]:
            failures.append(f"  project:  {line}")
        for line in only_read[:2]:
            failures.append(f"  resolved: {line}")

    project_summary = read_pairs(project / "summary.tsv")
    resolved_summary = read_pairs(resolved / "summary.tsv")
    rows = []
    for corner in corners:
        row = [case, corner]
        for check in ("setup", "hold"):
            key = f"{corner}_{check}_wns_ps"
            if key not in project_summary or key not in resolved_summary:
                raise CheckError(f"{case}: no {key} in a summary")
            row += [project_summary[key], resolved_summary[key]]
            for measure in ("wns", "tns"):
                key = f"{corner}_{check}_{measure}_ps"
                if project_summary.get(key) != resolved_summary.get(key):
                    failures.append(f"{case} {corner} {check} {measure.upper()} {project_summary.get(key)} ps from the "
                                    f"project's files, {resolved_summary.get(key)} ps from the resolved one")
            before = endpoint_slacks(project / f"{corner}_{check}_endpoints.rpt")
            after = endpoint_slacks(resolved / f"{corner}_{check}_endpoints.rpt")
            moved = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
            row.append(len(before))
            row.append(len(moved))
            if moved:
                group, endpoint = moved[0]
                failures.append(f"{case} {corner} {check}: {len(moved)} of {len(before)} endpoints differ, such as "
                                f"{endpoint} in {group}, {before.get(moved[0], 'none')} against "
                                f"{after.get(moved[0], 'none')} ps")
        rows.append(row)
    return rows, failures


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
    port = "(input port" in block[0]
    end = group = None
    values = {"launch": 0.0, "capture": 0.0}
    section = "launch"
    for line in block:
        words = line.split()
        if line.startswith("Endpoint:"):
            end = words[1]
            port = port or "(output port" in line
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


def check_flat(folder, runs):
    rows = []
    failures = []
    for run in runs:
        project = folder / "project" / run
        resolved = folder / "resolved" / run
        before = read_pairs(project / "summary.tsv")
        after = read_pairs(resolved / "summary.tsv")
        for key in ("unannotated_loaded_drivers", "partially_annotated_drivers", "setup_failing_endpoints",
                    "hold_failing_endpoints"):
            for summary, name in ((before, "project"), (after, "resolved")):
                if summary.get(key) != "0":
                    failures.append(f"flat {run} {name}: {key} is {summary.get(key)}")
        row = [run]
        for check in ("setup", "hold"):
            worst_before = float(before[f"{check}_wns_ps"])
            worst_after = float(after[f"{check}_wns_ps"])
            paths_before = read_paths(project / f"{check}.rpt")
            paths_after = read_paths(resolved / f"{check}.rpt")
            first_before = min(paths_before.items(), key=lambda item: item[1][0]["slack"])
            first_after = min(paths_after.items(), key=lambda item: item[1][0]["slack"])

            # A path in both reports must keep its data path. Only a port's
            # path may move, and only by its clock lines, which count from
            # the budget's reference register.
            moved = []
            for key in sorted(paths_before.keys() & paths_after.keys()):
                (old, port), (new, _) = paths_before[key], paths_after[key]
                launch = new["launch"] - old["launch"]
                capture = new["capture"] - old["capture"]
                arrival = new["arrival"] - old["arrival"]
                required = new["required"] - old["required"]
                where = f"flat {run} {check}: {key[1]} -> {key[2]}"
                if abs(arrival - launch) > ROUNDING_PS or abs(required - capture) > ROUNDING_PS:
                    failures.append(f"{where} moves by {arrival:+.1f} ps in arrival and {required:+.1f} ps in required "
                                    f"time, and its clock lines by {launch:+.1f} and {capture:+.1f} ps")
                elif not port and max(abs(launch), abs(capture), abs(new["slack"] - old["slack"])) > ROUNDING_PS:
                    failures.append(f"{where}, a path with no port, moves by {new['slack'] - old['slack']:+.1f} ps")
                elif abs(new["slack"] - old["slack"]) > ROUNDING_PS:
                    moved.append(new["slack"] - old["slack"])

            # A change of worst slack must come from a port's path
            note = "same path" if first_before[0] == first_after[0] else "other path"
            if abs(worst_after - worst_before) > ROUNDING_PS / 2:
                worse = first_after if worst_after < worst_before else first_before
                if not worse[1][1]:
                    failures.append(f"flat {run} {check}: worst slack {worst_before} ps from the project's files and "
                                    f"{worst_after} ps from the resolved one, on {worse[0][1]} -> {worse[0][2]}, "
                                    f"which has no port")
            if moved:
                note += f", {len(moved)} port paths moved {min(moved):+.1f} to {max(moved):+.1f} ps"
            row += [f"{worst_before:.1f}", f"{worst_after:.1f}", note, f"{first_after[0][1]} -> {first_after[0][2]}"]
        rows.append(row)
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Compare resolved constraints with the project's own.")
    parser.add_argument("folder", type=Path, help="hand-off constraints folder, with project/ and resolved/")
    parser.add_argument("--cases", nargs="+", required=True, help="level_mode names, such as iq_slice_func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--sdc-folder", type=Path, help="folder of the resolved files; default the folder")
    parser.add_argument("--project-folder", type=Path, help="default FOLDER/project")
    parser.add_argument("--resolved-folder", type=Path, help="default FOLDER/resolved")
    parser.add_argument("--flat", type=Path, help="flat timing folder, with project/ and resolved/")
    parser.add_argument("--flat-runs", nargs="+", default=[])
    args = parser.parse_args()

    sdc_folder = args.sdc_folder or args.folder
    project_folder = args.project_folder or args.folder / "project"
    resolved_folder = args.resolved_folder or args.folder / "resolved"
    failures = []
    try:
        print("check-handoff-sdc: each level, WNS in ps from the project's files and the resolved one, "
              "and endpoints whose slack differs")
        print(f"{'level and mode':<16} {'corner':<6} {'setup':>9} {'resolved':>9} {'ends':>6} {'differ':>6} "
              f"{'hold':>9} {'resolved':>9} {'ends':>6} {'differ':>6}")
        for case in args.cases:
            print(f"check-handoff-sdc: checking {case}")
            rows, found = check_level(case, sdc_folder, project_folder, resolved_folder, args.constraints, args.corners)
            for row in rows:
                print(f"{row[0]:<16} {row[1]:<6} {row[2]:>9} {row[3]:>9} {row[4]:>6} {row[5]:>6} "
                      f"{row[6]:>9} {row[7]:>9} {row[8]:>6} {row[9]:>6}")
            failures += found
        if args.flat:
            print("check-handoff-sdc: flat timing, WNS in ps from the project's files and the resolved one")
            rows, found = check_flat(args.flat, args.flat_runs)
            print(f"{'run':<9} {'setup':>7} {'resolved':>8}  {'paths':<44} {'hold':>7} {'resolved':>8}  paths")
            for row in rows:
                print(f"{row[0]:<9} {row[1]:>7} {row[2]:>8}  {row[3]:<44} {row[5]:>7} {row[6]:>8}  {row[7]}")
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
    print("check-handoff-sdc: PASS, each level times as with the project's files, and flat only port paths move")


if __name__ == "__main__":
    main()
