#!/usr/bin/env python3
"""Slice floorplan and scan check."""

import argparse
import glob
import os
import re
import sys

PIN_GROUPS = [
    ("dispatch", ["disp_valid", "disp_column", "disp_data", "free_count"]),
    ("issue", ["iss_valid", "iss_data", "event_replay", "event_kill_count"]),
    ("wakeup out", ["wk_out_"]),
    ("clock", ["clk"]),
    ("wakeup in", ["wk_in_"]),
    ("kill", ["kill_mask", "clear_mask"]),
]
SUPPLY_USES = {"POWER", "GROUND"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TARGET_ASPECT = 2.0
UTILIZATION_RANGE = (48.0, 60.0)


def read_config(path):
    """Settings of a layout settings file and of the files it includes, the later ones winning."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"^-?include\s+(.+?)\s*$", line)
        if included:
            name = included.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", os.path.dirname(path) + "/")
            settings.update(read_config(name))
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    classes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def statements(lines):
    """Join the lines of a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
    if current:
        yield " ".join(current)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": 0, "wire_layers": set()}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS") and section is None:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    if section == "BLOCKAGES":
        design["blockages"] = sum(1 for line in body if line.strip().startswith("- "))
        return
    for text in statements(body):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            design["components"][name] = {
                "master": master,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            name = words[1]
            use = re.search(r"\+ USE (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", text)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "at": None}
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                pin["layer"] = layer.group(1)
                pin["at"] = (x, y + min(int(layer.group(3)), int(layer.group(5))))
            design["pins"][name] = pin
        elif section == "NETS":
            name = words[1]
            head = text.split("+")[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text):
                design["wire_layers"].add(layer)


def check(args):
    failures = []
    settings = read_config(args.config)
    design = read_def(args.def_file)
    sizes, classes = read_lef_sizes(args.lef_dir)
    dbu = design["dbu"]

    # Outline
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - TARGET_ASPECT) > 0.01 * TARGET_ASPECT:
        failures.append(f"die aspect {aspect:.3f} is not 2:1")
    config_die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if len(config_die) != 4 or [round(value * dbu) for value in config_die] != design["die"]:
        failures.append(f"die {design['die']} differs from DIE_AREA {settings.get('DIE_AREA')}")
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        failures.append("CORE_AREA is not set")
        return failures
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization and keep-outs
    cell_area = 0.0
    outside = []
    macros = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        if classes.get(master) == "BLOCK":
            macros.append((name, component))
        if component["at"] is None:
            failures.append(f"{name} is not placed")
            continue
        cell_width, cell_height = sizes[master]
        left = component["at"][0] / dbu
        bottom = component["at"][1] / dbu
        if left < core[0] - 1e-6 or bottom < core[1] - 1e-6 or left + cell_width > core[2] + 1e-6 \
                or bottom + cell_height > core[3] + 1e-6:
            outside.append(name)
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += cell_width * cell_height
    utilization = 100.0 * cell_area / core_area
    print(f"check_floorplan: {len(design['components'])} cells, {cell_area:.0f} um2 of logic, "
          f"utilization {utilization:.1f}% of {core_area:.0f} um2")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION_RANGE}")
    if outside:
        failures.append(f"{len(outside)} cells lie outside the core, such as {outside[0]}")
    if design["blockages"]:
        failures.append(f"{design['blockages']} blockages; the slice has no keep-outs")

    # Macros
    print(f"check_floorplan: {len(macros)} macros")
    for name, component in macros:
        if component["orient"] not in ("N", "FN", "S", "FS"):
            failures.append(f"macro {name} has orientation {component['orient']}")

    # Pins
    max_layer = settings.get("MAX_ROUTING_LAYER")
    if max_layer != "M6":
        failures.append(f"MAX_ROUTING_LAYER is {max_layer}, not M6")
    top = LAYER_ORDER.index("M6")
    group_x = {}
    for name, pin in design["pins"].items():
        if pin["at"] is None or pin["layer"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        layer = LAYER_ORDER.index(pin["layer"]) if pin["layer"] in LAYER_ORDER else len(LAYER_ORDER)
        if layer > top:
            failures.append(f"pin {name} is on {pin['layer']}, above M6")
        if pin["use"] in SUPPLY_USES:
            if pin["layer"] != "M6":
                failures.append(f"supply pin {name} is on {pin['layer']}, not M6")
            continue
        if pin["at"][1] != y0:
            failures.append(f"signal pin {name} is not on the south edge")
        base = name.split("[")[0]
        for group, prefixes in PIN_GROUPS:
            if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
                group_x.setdefault(group, []).append(pin["at"][0])
    middle = (x0 + x1) / 2
    clock_x = group_x.get("clock", [None])[0]
    if clock_x is None or abs(clock_x - middle) > dbu:
        failures.append(f"clk is not within 1 um of the middle of the south edge")
    for (group, _), (next_group, _) in zip(PIN_GROUPS, PIN_GROUPS[1:]):
        if group not in group_x or next_group not in group_x:
            failures.append(f"pin group {group if group not in group_x else next_group} is missing")
        elif max(group_x[group]) >= min(group_x[next_group]):
            failures.append(f"pin group {group} does not lie west of {next_group}")
    above = [layer for layer in design["wire_layers"] if LAYER_ORDER.index(layer) > top]
    if above:
        failures.append(f"signal wires on {sorted(above)}, above M6")

    # Scan chains
    chain_count = int(settings.get("SLICE_SCAN_CHAINS", "0"))
    chain_limit = int(settings.get("SLICE_SCAN_CHAIN_LIMIT", "0"))
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in design["components"].items()
                   if component["master"].startswith("DFF")]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    masters = {name: component["master"] for name, component in design["components"].items()}
    loads_of_net = {}
    output_net = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Y"):
                output_net[(instance, pin)] = net
            else:
                loads_of_net.setdefault(net, []).append((instance, pin))

    def scan_loads(net, seen):
        """Scan inputs and ports that a net reaches, through buffers."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in loads_of_net.get(net, []):
            if instance in scan_flops and pin == "SI":
                found.append(instance)
            elif masters.get(instance, "").startswith("BUF") and pin == "A":
                found += scan_loads(output_net.get((instance, "Y")), seen)
        found += [f"PIN {port}" for port, port_at in port_net.items() if port_at == net]
        return found

    on_chain = set()
    if chain_count != 4 or chain_limit != 1000:
        failures.append(f"scan settings are {chain_count} chains of {chain_limit}, not 4 of 1000")
    for chain in range(chain_count):
        reached = scan_loads(port_net.get(f"scan_in[{chain}]"), set())
        length = 0
        while True:
            flops = [load for load in reached if not load.startswith("PIN ")]
            if len(flops) != 1:
                break
            flop = flops[0]
            if flop in on_chain:
                failures.append(f"chain {chain} loops at {flop}")
                break
            on_chain.add(flop)
            length += 1
            reached = scan_loads(output_net.get((flop, "QN")), set())
        print(f"check_floorplan: chain {chain} has {length} flops")
        if reached != [f"PIN scan_out[{chain}]"]:
            failures.append(f"chain {chain} does not end at scan_out[{chain}] alone")
        if length > chain_limit:
            failures.append(f"chain {chain} has {length} flops, over {chain_limit}")
    if scan_flops - on_chain:
        failures.append(f"{len(scan_flops - on_chain)} scan flops are on no chain")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the slice's flow settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    print(f"check_floorplan: reading {args.def_file} and {args.config}")
    failures = check(args)
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
