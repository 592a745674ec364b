#!/usr/bin/env python3
# Hand-off collection and manifest

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


class HandoffError(Exception):
    pass


def problems(paths):
    """Paths that are missing, not files, or empty."""
    found = []
    for path in paths:
        if not path.exists():
            found.append(f"{path} is missing")
        elif not path.is_file():
            found.append(f"{path} is not a file")
        elif path.stat().st_size == 0:
            found.append(f"{path} is empty")
    return found


def git(*arguments):
    result = subprocess.run(["git", "-C", str(REPOSITORY), *arguments], capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def source_state():
    """The commit checked out, and a note on files that differ from it."""
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not changed:
        return commit, commit, "clean"
    return commit, f"{commit}+dirty", f"dirty, {len(changed)} paths differ from it: " + \
        ", ".join(line[3:] for line in changed[:8]) + (", ..." if len(changed) > 8 else "")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def constraint_corners(folder, names):
    """Corner and reference registers of each resolved constraint file, from the table in its header.

    A file is named LEVEL_MODE_CORNER.sdc, and its table must list that corner
    alone. Every level and mode must have a file for the same corners.
    """
    found = []
    rows = []
    corners = {}
    for name in names:
        path = folder / name
        if path.suffix != ".sdc":
            continue
        group, _, corner = path.stem.rpartition("_")
        registers = []
        for line in path.read_text().splitlines():
            fields = line[1:].split() if line.startswith("#") else []
            if len(fields) == 5 and fields[0] != "clock" and re.fullmatch(r"-?[0-9.]+", fields[2]):
                if fields[1] != corner:
                    found.append(f"{name} lists {fields[0]} at corner {fields[1]}, not {corner}")
                registers.append(f"{fields[0]} {fields[4]}")
        if not registers:
            found.append(f"{name} has no table of reference registers")
        corners.setdefault(str(Path(name).parent / group), set()).add(corner)
        rows.append((name, corner, registers))
    if len({frozenset(value) for value in corners.values()}) > 1:
        found += [f"{group} has constraints for {', '.join(sorted(value))}" for group, value in sorted(corners.items())]
    if found:
        raise HandoffError(f"{len(found)} problems with the resolved constraints", found)
    return rows


def write_manifest(folder, names, grade):
    """Check every named file in the folder, then list it with its size and hash."""
    found = problems(folder / name for name in names)
    if found:
        raise HandoffError(f"{len(found)} of {len(names)} hand-off files are missing or empty", found)
    constraints = constraint_corners(folder, names)
    commit, stamp, note = source_state()
    print(f"handoff: commit {commit}, {note}")
    lines = ["# Perch-IQ hand-off",
             f"# speed grade {grade}",
             f"# commit {commit}, {note}",
             "# The commit is the one checked out when the files were collected.",
             "# path\tbytes\tsha256\tcommit"]
    for name in names:
        path = folder / name
        print(f"handoff: hashing {name}")
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{stamp}")

    # List the corner of each constraint file and its reference registers
    if constraints:
        lines += ["#", "# Resolved constraints, each with the reference registers of its own corner",
                  "# path\tcorner\tclock and register"]
        for name, corner, registers in constraints:
            print(f"handoff: {name} counts from the registers of {corner}")
            lines += [f"# {name}\t{corner}\t{register}" for register in registers]
    # Write through a new file, which also replaces a link rather than its target
    draft = folder / "MANIFEST.txt.new"
    draft.write_text("\n".join(lines) + "\n")
    manifest = folder / "MANIFEST.txt"
    os.replace(draft, manifest)
    print(f"handoff: wrote {manifest}, {len(names)} files")


def collect(folder, pairs):
    """Copy each source to its name in the folder, after checking them all."""
    found = problems(source for _, source in pairs)
    if found:
        raise HandoffError(f"{len(found)} of {len(pairs)} hand-off sources are missing or empty", found)
    for name, source in pairs:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.exists() and os.path.samefile(source, target):
            print(f"handoff: {name} is in place")
            continue
        print(f"handoff: copying {source} to {name}")
        if target.is_symlink():
            target.unlink()
        shutil.copy2(source, target)
        if target.stat().st_size != source.stat().st_size:
            raise HandoffError(f"{target} has {target.stat().st_size} bytes, {source} has {source.stat().st_size}")


def main():
    parser = argparse.ArgumentParser(description="Collect hand-off files and write their manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="copy each SOURCE to NAME in the folder, then write the manifest")
    gather.add_argument("folder", type=Path)
    gather.add_argument("--grade", required=True, help="the speed grade of the files, such as '900 MHz, clk 1.111 ns'")
    gather.add_argument("files", nargs="+", metavar="NAME=SOURCE")
    listing = commands.add_parser("manifest", help="check the named files in the folder and write the manifest")
    listing.add_argument("folder", type=Path)
    listing.add_argument("--grade", required=True, help="the speed grade of the files")
    listing.add_argument("names", nargs="+", metavar="NAME")
    args = parser.parse_args()

    print(f"handoff: {args.command} in {args.folder}")
    # Remove the old manifest first, so that a failed run leaves none behind
    manifest = args.folder / "MANIFEST.txt"
    if manifest.is_symlink() or manifest.exists():
        manifest.unlink()
    try:
        if args.command == "collect":
            pairs = []
            for item in args.files:
                name, separator, source = item.partition("=")
                if not separator or not name or not source:
                    raise HandoffError(f"'{item}' is not NAME=SOURCE")
                pairs.append((name, Path(source)))
            args.folder.mkdir(parents=True, exist_ok=True)
            collect(args.folder, pairs)
            names = [name for name, _ in pairs]
        else:
            names = args.names
        write_manifest(args.folder, names, args.grade)
    except HandoffError as error:
        print(f"handoff: FAIL, {error.args[0]}")
        for line in error.args[1] if len(error.args) > 1 else []:
            print(f"  {line}")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
