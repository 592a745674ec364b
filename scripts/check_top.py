#!/usr/bin/env python3
"""Top-level floorplan, scan and threshold-voltage checks of Perch-IQ.

These are the targets that the sign-off command does not measure at the top:
channel widths and pin edges of the slices, port sides, region placement,
scan chains, routing layers and the SLVT share of each level and of the whole
block. With --flat it also times both levels as one netlist from their
sign-off outputs, for the clock insertion and skew over both levels. Each
check prints one PASS or FAIL line, and the run ends with the count of both.
The speed grade, from --grade or else the GRADE variable that make passes to
its recipes, chooses the slice views, the layout settings, the functional
constraints and the insertion limit that the options do not name.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

MAX_CHANNEL_UM = 10.0
MAX_SKEW_PS = 100.0
MAX_SLVT_SHARE = 0.32
MAX_CHAIN_LENGTH = 1000
TOP_CHAINS = range(32, 41)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")

# Name suffix and clock insertion limit of each speed grade
GRADES = {"850": ("", 595.0), "900": ("_900", 562.0)}


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = {}
        self.unplaced = []
        for entry in self._entries(text, "COMPONENTS"):
            name, master = entry.split()[:2]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if place:
                x, y, orient = place.groups()
                self.components[name.replace("\\", "")] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                self.unplaced.append(name)
        self.pins = {}
        for entry in self._entries(text, "PINS"):
            name = entry.split()[0]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            if place:
                self.pins[name] = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu,
                                   layer.group(1) if layer else "")
        self.nets = {}
        for entry in self._entries(text, "NETS"):
            name = entry.split()[0]
            terms = entry.split(" + ")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", terms)

    @staticmethod
    def _entries(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]

    def cells(self):
        return {name: master for name, (master, *_rest) in self.components.items()
                if not PHYSICAL_ONLY.match(master) and master != "iq_slice"}


def lef_macro(path, name):
    """Size and pin edge (north or south) of a macro in a LEF file."""
    text = open(path).read()
    body = re.search(r"MACRO %s\b(.*?)END %s" % (name, name), text, re.S).group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    middles = []
    for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
        if "USE POWER" in pin_body or "USE GROUND" in pin_body:
            continue
        rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
        if rect:
            middles.append((float(rect.group(2)) + float(rect.group(4))) / 2)
    edge = "north" if sum(middles) / len(middles) > height / 2 else "south"
    return width, height, edge


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def slices(top):
    found = {}
    for name, (master, x, y, orient) in top.components.items():
        if master == "iq_slice":
            found[int(re.search(r"(\d+)$", name).group(1))] = (x, y, orient)
    return found


def check_channels(report, top, width, height, pin_edge):
    placed = slices(top)
    report.check("slice count", sorted(placed) == list(range(8)), f"{len(placed)} slices placed")
    if sorted(placed) != list(range(8)):
        return
    upper_y = {placed[index][1] for index in range(4)}
    lower_y = {placed[index][1] for index in range(4, 8)}
    report.check("slice rows", len(upper_y) == 1 and len(lower_y) == 1 and min(upper_y) > max(lower_y),
                 f"upper row at y {sorted(upper_y)}, lower row at y {sorted(lower_y)}")
    gaps = []
    for row in (range(4), range(4, 8)):
        xs = [placed[index][0] for index in row]
        report.check(f"slice order {list(row)}", xs == sorted(xs), f"x {', '.join(f'{x:.3f}' for x in xs)}")
        gaps += [xs[i + 1] - xs[i] - width for i in range(3)]
    report.check("channel widths", all(0.0 <= gap <= MAX_CHANNEL_UM for gap in gaps),
                 f"{min(gaps):.3f} to {max(gaps):.3f} um, at most {MAX_CHANNEL_UM} um")

    # A flip about the x axis (DEF FS or S) turns the pin edge over
    facing = []
    for index, (x, y, orient) in sorted(placed.items()):
        flipped = orient in ("FS", "S")
        edge = pin_edge if not flipped else {"north": "south", "south": "north"}[pin_edge]
        facing.append(edge == ("south" if index < 4 else "north"))
    report.check("pin edges face the spine", all(facing),
                 ", ".join(f"u_slice{index} {placed[index][2]}" for index in sorted(placed)))


def check_ports(report, top, width, channel_limit=MAX_CHANNEL_UM):
    left, bottom, right, top_edge = top.die
    middle = (left + right) / 2
    placed = slices(top)

    def edge_of(x, y):
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top_edge - y}
        return min(distances, key=distances.get)

    sides = {"rn": "north", "iss": "south", "ld": "south", "ahb_": "west", "scan_": "west",
             "hclk": "west", "hresetn": "west", "clk": "north", "rst_n": "north"}
    wrong = []
    for name, (x, y, layer) in top.pins.items():
        for prefix, side in sides.items():
            if re.match(rf"^{prefix}(\d|_|$|\[)" if prefix in ("rn", "iss", "ld") else rf"^{prefix}", name):
                if prefix == "clk" and name != "clk":
                    continue
                if edge_of(x, y) != side:
                    wrong.append(f"{name} on the {edge_of(x, y)} edge")
                break
    report.check("port sides", not wrong and top.pins, f"{len(top.pins)} ports" if not wrong
                 else "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    clk = top.pins.get("clk")
    report.check("clk at the middle of the north edge", clk is not None and abs(clk[0] - middle) <= 2.0,
                 f"x {clk[0]:.2f} against {middle:.2f}" if clk else "no clk pin")

    if len(placed) == 8:
        low = placed[1][0]
        high = placed[2][0] + width
        rename = [x for name, (x, y, layer) in top.pins.items() if re.match(r"^rn\d", name)]
        report.check("rename ports over the middle of the upper row",
                     rename and low <= min(rename) and max(rename) <= high,
                     f"x {min(rename):.1f} to {max(rename):.1f} within {low:.1f} to {high:.1f}")

    layers = defaultdict(int)
    for name, (x, y, layer) in top.pins.items():
        if edge_of(x, y) in ("north", "south"):
            layers[layer] += 1
    report.check("north and south ports on M7", set(layers) == {"M7"}, dict(layers))


def group_of(name):
    counter = re.match(r"u_counters\.g_counter\[(\d+)\]\.", name)
    if counter:
        return f"counters{int(counter.group(1)) % 8}"
    if re.match(r"(u_dispatch|u_column_alloc|u_report_filter)\.", name):
        return "dispatch"
    if re.match(r"(u_ahb_slave|u_counter_bridge)\.", name):
        return "bus"
    return None


def check_regions(report, top, width, height):
    placed = slices(top)
    if len(placed) != 8:
        return
    spine_low = placed[4][1] + height
    spine_high = placed[0][1]
    spine_middle = (spine_low + spine_high) / 2
    left, bottom, right, top_edge = top.die
    middle = (left + right) / 2
    where = defaultdict(list)
    for name, (master, x, y, orient) in top.components.items():
        if master.startswith("SDFH"):
            group = group_of(name)
            if group:
                where[group].append((x, y))

    def median(values):
        values = sorted(values)
        return values[len(values) // 2]

    dispatch_x = median([x for x, y in where["dispatch"]])
    report.check("steering, allocator and kill registers at the middle",
                 placed[1][0] <= dispatch_x <= placed[2][0] + width,
                 f"median x {dispatch_x:.1f}, middle {middle:.1f}")
    bus_x = max(x for x, y in where["bus"])
    report.check("bus slave at the west end", bus_x <= placed[0][0] + width / 2,
                 f"east-most bus flop at x {bus_x:.1f}")
    misplaced = []
    for index in range(8):
        x0 = placed[index][0]
        xs = [x for x, y in where[f"counters{index}"]]
        ys = [y for x, y in where[f"counters{index}"]]
        facing = median(ys) > spine_middle if index < 4 else median(ys) < spine_middle
        if not (x0 <= median(xs) <= x0 + width and facing):
            misplaced.append(f"slice {index} counters at {median(xs):.1f}, {median(ys):.1f}")
    report.check("counters opposite their slices", not misplaced, "; ".join(misplaced) or "8 of 8")


def check_chains(report, top):
    # Follow each top chain from its scan_in port through SI and QN to scan_out,
    # across the buffers that repair puts on ports and long wires
    terms = {net: [(instance.replace("\\", ""), pin) for instance, pin in found]
             for net, found in top.nets.items()}
    pin_net = {term: net for net, found in terms.items() for term in found}

    def reached(net, pin_name):
        # Every reader of pin_name behind the net's tree of buffers and inverters
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in terms.get(current, ()):
                master = top.components.get(instance, ("",))[0]
                if pin == pin_name:
                    found.append(instance)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    queue.append(pin_net.get((instance, "Y")))
        return found

    for chain in TOP_CHAINS:
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None and len(order) <= MAX_CHAIN_LENGTH + 1:
            readers = reached(net, "SI")
            if len(readers) != 1:
                break
            order.append(readers[0])
            net = pin_net.get((readers[0], "QN"))
        closed = bool(order) and "PIN" in reached(net, f"scan_out[{chain}]")
        ends_on_first = bool(order) and "first_q" in order[-1]
        report.check(f"scan chain {chain}",
                     closed and len(order) <= MAX_CHAIN_LENGTH and not ends_on_first,
                     f"{len(order)} flops" + (f", last {order[-1]}" if order else "")
                     + ("" if closed else ", does not reach scan_out")
                     + (f", ends on synchronizer first stage {order[-1]}" if ends_on_first else ""))


def slvt_count(cells):
    return sum(1 for master in cells.values() if SLVT.search(master)), len(cells)


def check_slvt(report, top, slice_def):
    top_slvt, top_cells = slvt_count(top.cells())
    report.check("SLVT share of the top", top_cells and top_slvt <= MAX_SLVT_SHARE * top_cells,
                 f"{top_slvt} of {top_cells} cells, {100.0 * top_slvt / max(top_cells, 1):.1f}%")
    if slice_def is None:
        report.check("SLVT share of the slice", False, "no slice DEF given")
        return
    slice_slvt, slice_cells = slvt_count(slice_def.cells())
    report.check("SLVT share of the slice", slice_cells and slice_slvt <= MAX_SLVT_SHARE * slice_cells,
                 f"{slice_slvt} of {slice_cells} cells, {100.0 * slice_slvt / max(slice_cells, 1):.1f}%")
    copies = len(slices(top))
    total_slvt = top_slvt + copies * slice_slvt
    total = top_cells + copies * slice_cells
    report.check("SLVT share of the block", total and total_slvt <= MAX_SLVT_SHARE * total,
                 f"{total_slvt} of {total} cells with {copies} slices, {100.0 * total_slvt / max(total, 1):.1f}%")


FLAT_TIMING = """
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {{LVT SLVT}} {{
  read_liberty $lib/asap7sc7p5t_SEQ_${{vt}}_{corner}_nldm_220123.lib
  foreach group {{INVBUF_@_{corner}_nldm_220122 SIMPLE_@_{corner}_nldm_211120 AO_@_{corner}_nldm_211120 OA_@_{corner}_nldm_211120}} {{
    read_liberty $lib/asap7sc7p5t_[string map [list @ $vt] $group].lib.gz
  }}
}}
read_liberty $lib/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib
read_verilog {slice}/layout/final.v
read_verilog {top}/layout/final.v
link_design iq_top
read_spef {top}/parasitics/{corner}.spef
foreach instance [get_cells u_slice*] {{
  read_spef -path [get_name $instance] {slice}/parasitics/{corner}.spef
}}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
report_clock_latency -clock clk
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
"""


def check_flat(report, top_dir, slice_dir, sdc, max_insertion):
    # Time both levels as one netlist, each slice with its own parasitics
    for corner in ("SS", "FF"):
        print(f"flat timing at {corner}: sta on {top_dir} and {slice_dir} with {sdc}", flush=True)
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            script.write(FLAT_TIMING.format(corner=corner, top=top_dir, slice=slice_dir, sdc=sdc))
        result = subprocess.run(["sta", "-threads", "4", "-exit", script.name],
                                capture_output=True, text=True, timeout=3600)
        os.unlink(script.name)
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", result.stdout, re.M)
        setup = re.search(r"worst slack max (-?[\d.]+)", result.stdout)
        hold = re.search(r"worst slack min (-?[\d.]+)", result.stdout)
        if result.returncode or not (latency and setup and hold):
            report.check(f"flat timing at {corner}", False, f"sta ended {result.returncode}: "
                         + (result.stderr or result.stdout)[-300:].replace("\n", " "))
            continue
        low, high = float(latency.group(1)), float(latency.group(2))
        if corner == "SS":
            report.check("clock insertion over both levels", high <= max_insertion,
                         f"{low:.1f} to {high:.1f} ps at SS, at most {max_insertion:.0f} ps")
            report.check("clock skew over both levels", high - low <= MAX_SKEW_PS,
                         f"{high - low:.1f} ps at SS, at most {MAX_SKEW_PS:.0f} ps")
            report.check("flat setup at SS", float(setup.group(1)) >= 0.0, f"worst slack {setup.group(1)} ps")
        else:
            report.check("flat hold at FF", float(hold.group(1)) >= 0.0, f"worst slack {hold.group(1)} ps")


def read_settings(config):
    """Exported settings of a layout settings file and of the files it includes, the later ones winning."""
    settings = {}
    for line in open(config).read().splitlines():
        included = re.match(r"^-?include\s+([^$\s]+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        setting = re.match(r"^export (\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if setting:
            settings[setting.group(1)] = setting.group(2)
    return settings


def check_settings(report, config):
    settings = read_settings(config)
    report.check("routing layers", settings.get("MIN_ROUTING_LAYER") == "M2"
                 and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    channel = float(settings.get("SLICE_CHANNEL", "nan"))
    report.check("channel setting", 0.0 <= channel <= MAX_CHANNEL_UM, f"SLICE_CHANNEL {channel}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_def", help="placed or routed DEF of iq_top")
    parser.add_argument("--grade", choices=sorted(GRADES), default=os.environ.get("GRADE") or "850",
                        help="speed grade whose files and limit the options below default to "
                             "(default: $GRADE, else 850)")
    parser.add_argument("--slice-lef", help="the slice's abstract (default: the grade's, such as "
                                            "build/iq_slice_900/views/iq_slice.lef)")
    parser.add_argument("--slice-def", help="placed or routed DEF of iq_slice, for its SLVT share")
    parser.add_argument("--config", help="the top's layout settings (default: the grade's, such as "
                                         "flow/iq_top/config_900.mk)")
    parser.add_argument("--flat", nargs=2, metavar=("TOP_OUT", "SLICE_OUT"),
                        help="sign-off output folders of both levels, for flat timing")
    parser.add_argument("--sdc", help="functional constraints of the flat timing (default: the grade's, "
                                      "such as constraints/iq_top_900_func.sdc)")
    parser.add_argument("--max-insertion", type=float, metavar="PS",
                        help="clock insertion limit over both levels at SS "
                             "(default: 595 ps, 562 ps for grade 900)")
    args = parser.parse_args()
    if args.grade not in GRADES:
        parser.error(f"grade {args.grade} is none of {', '.join(sorted(GRADES))}")

    # Fill in the grade's files and limit
    suffix, max_insertion = GRADES[args.grade]
    args.slice_lef = args.slice_lef or f"build/iq_slice{suffix}/views/iq_slice.lef"
    args.config = args.config or f"flow/iq_top/config{suffix}.mk"
    args.sdc = args.sdc or f"constraints/iq_top{suffix}_func.sdc"
    if args.max_insertion is None:
        args.max_insertion = max_insertion
    print(f"grade {args.grade}: {args.slice_lef}, {args.config}, {args.sdc}, "
          f"insertion at most {args.max_insertion:g} ps", flush=True)

    print(f"reading {args.top_def}", flush=True)
    top = Def(args.top_def)
    width, height, pin_edge = lef_macro(args.slice_lef, "iq_slice")
    print(f"slice {width} x {height} um, pins on its {pin_edge} edge", flush=True)
    slice_def = Def(args.slice_def) if args.slice_def else None

    report = Report()
    report.check("everything placed", not top.unplaced, f"{len(top.unplaced)} unplaced")
    check_channels(report, top, width, height, pin_edge)
    check_ports(report, top, width)
    check_regions(report, top, width, height)
    check_chains(report, top)
    check_slvt(report, top, slice_def)
    check_settings(report, args.config)
    if args.flat:
        check_flat(report, *args.flat, args.sdc, args.max_insertion)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
