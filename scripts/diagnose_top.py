#!/usr/bin/env python3
"""Top diagnosis: inserted cells by stage and net class, and wire lengths."""

import argparse
import collections
import csv
import re
import sys

csv.field_size_limit(1 << 30)

# Stages in flow order, each with the dump folder's name
STAGES = ["2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_place", "4_cts", "5_1_grt", "5_2_route", "6_final"]

# Net classes, first match wins, by the name of an original driver or load
CLASSES = [
    ("scan", re.compile(r"(^port:scan_|/scan_(in|out|en)|/SI$|/SE$)")),
    ("wakeup buses", re.compile(r"(u_slice\d/wk_|/bus_|\.bus_)")),
    ("issue ports", re.compile(r"(^port:iss\d|u_slice\d/iss_)")),
    ("kill and column signals", re.compile(r"(^port:ld\d|u_report_filter|u_column_alloc|/kill_mask|/clear_mask|/disp_column)")),
    ("counters and AHB", re.compile(r"(^port:ahb_|^port:h|u_counters|u_ahb_slave|u_counter_bridge|/event_|u_fabric|u_core_reset_to_fabric)")),
    ("rename lanes and dispatch crossbar", re.compile(r"(^port:rn\d|g_lane|u_dispatch|u_slice\d/disp_|u_slice\d/free_count)")),
    ("resets", re.compile(r"(^port:rst_n|reset|/rst_n$)")),
]
ORDER = ["rename lanes and dispatch crossbar", "wakeup buses", "issue ports", "kill and column signals",
         "counters and AHB", "scan", "resets", "other top logic", "clock", "hold"]


def read_stage(folder):
    """Read one stage's instances and nets."""
    insts = {}
    with open(f"{folder}/insts.tsv") as stream:
        for row in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
            insts[row[0]] = (row[1], row[2], float(row[3]), float(row[4]))
    nets = {}
    with open(f"{folder}/nets.tsv") as stream:
        for row in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
            loads = row[3].split(",") if row[3] else []
            layers = {}
            if len(row) > 4 and row[4]:
                for item in row[4].split(","):
                    layer, length = item.split("=")
                    layers[layer] = float(length)
            nets[row[0]] = (row[1], row[2], loads, layers)
    return insts, nets


def kind_of(name, master):
    """Name the kind of an inserted cell from its name and master."""
    if name.startswith("clkbuf") or master.startswith("clk") or "clock" in name:
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("input", "output", "port_buffer")):
        return "port"
    if name.startswith("remap"):
        return "rebuilt logic"
    if name.startswith(("TAP", "PHY")) or master.startswith("TAP"):
        return "tap"
    return "buffer"


SCAN_PIN = re.compile(r"(/SI$|/SE$|^port:scan_|u_slice\d/scan_)")


class Tracer:
    """Trace the nets of inserted cells to the original driver and loads."""

    def __init__(self, insts, nets, original):
        self.insts = insts
        self.nets = nets
        self.original = original
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net_name, (_, driver, loads, _) in nets.items():
            if driver and not driver.startswith("port:"):
                self.outputs[driver.rsplit("/", 1)[0]].append(net_name)
            for pin in loads:
                if not pin.startswith("port:"):
                    self.inputs[pin.rsplit("/", 1)[0]].append(net_name)
        self.driver_memo = {}
        self.loads_memo = {}

    def inserted(self, pin):
        if not pin or pin.startswith("port:"):
            return None
        owner = pin.rsplit("/", 1)[0]
        if owner in self.insts and owner not in self.original:
            return owner
        return None

    def driver(self, net_name, depth=0):
        if net_name in self.driver_memo:
            return self.driver_memo[net_name]
        self.driver_memo[net_name] = ""
        pin = self.nets[net_name][1]
        owner = self.inserted(pin)
        if owner is not None and depth < 200 and self.inputs[owner]:
            result = self.driver(self.inputs[owner][0], depth + 1)
        else:
            result = pin
        self.driver_memo[net_name] = result
        return result

    def loads(self, net_name, depth=0):
        if net_name in self.loads_memo:
            return self.loads_memo[net_name]
        self.loads_memo[net_name] = ()
        result = []
        for pin in self.nets[net_name][2]:
            owner = self.inserted(pin)
            if owner is not None and depth < 200:
                for out in self.outputs[owner]:
                    result.extend(self.loads(out, depth + 1))
            else:
                result.append(pin)
        self.loads_memo[net_name] = tuple(result)
        return self.loads_memo[net_name]

    def classify(self, cell):
        """Name the class of the net that an inserted cell sits on."""
        kind = kind_of(cell, self.insts[cell][0])
        if kind in ("clock", "hold"):
            return kind
        nets = self.inputs[cell] + self.outputs[cell]
        if any(self.nets[net][0] == "CLOCK" for net in nets):
            return "clock"
        drivers = [self.driver(net) for net in self.inputs[cell][:1]]
        loads = [pin for net in self.outputs[cell] for pin in self.loads(net)]
        for ends in (drivers, [pin for pin in loads if not SCAN_PIN.search(pin)]):
            for label, pattern in CLASSES:
                if label != "scan" and any(pattern.search(end) for end in ends):
                    return label
        if loads and all(SCAN_PIN.search(pin) for pin in loads):
            return "scan"
        if any(SCAN_PIN.search(end) for end in drivers):
            return "scan"
        return "other top logic"


# Layer resistance and capacitance of the platform, per um, and the
# placement's signal estimate (the mean of M4 to M6)
LAYER_RC = {"M1": (0.0704, 1e-10), "M2": (0.0462, 0.1845), "M3": (0.0363, 0.1540), "M4": (0.0203, 0.1894),
            "M5": (0.0193, 0.1716), "M6": (0.0119, 0.1761), "M7": (0.0125, 0.1470)}
PLACEMENT_RC = tuple(sum(LAYER_RC[layer][index] for layer in ("M4", "M5", "M6")) / 3 for index in (0, 1))


def read_spef(path):
    """Total capacitance and summed resistance of each net of a SPEF file."""
    names = {}
    figures = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key)
                figures[net] = [float(cap), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    figures[net][1] += float(fields[3])
            elif net is None and line.startswith("*") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = name.replace("\\", "")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", help="folder holding one dump folder a stage")
    parser.add_argument("--longest", type=int, default=50)
    parser.add_argument("--spef", help="folder with placement.spef and global_route.spef of 5_1_grt")
    parser.add_argument("--hold", help="hold.tsv of scripts/diagnose_hold.tcl")
    args = parser.parse_args()

    stages = {}
    for stage in STAGES:
        try:
            stages[stage] = read_stage(f"{args.dumps}/{stage}")
        except FileNotFoundError as error:
            sys.exit(f"diagnose_top: FAIL, no dump of stage {stage}: {error}")
        print(f"diagnose_top: read {stage}, {len(stages[stage][0])} cells", file=sys.stderr)

    original = set(stages["2_floorplan"][0])
    final_insts, final_nets = stages["6_final"]

    # Inserted cells by stage, and those of each that the final layout keeps
    inserted = collections.OrderedDict()
    previous = set(original)
    for stage in STAGES[1:]:
        names = set(stages[stage][0])
        inserted[stage] = (names - previous, previous - names)
        previous = names

    # Class of each inserted cell, by the stage at which it is found
    table = collections.defaultdict(collections.Counter)
    kinds = collections.defaultdict(collections.Counter)
    for stage, (added, removed) in inserted.items():
        insts, nets = stages[stage]
        tracer = Tracer(insts, nets, original)
        for cell in added:
            kind = kind_of(cell, insts[cell][0])
            kinds[stage][kind] += 1
            if kind in ("tap", "rebuilt logic"):
                continue
            table[stage][tracer.classify(cell)] += 1
        kinds[stage]["removed"] = len(removed)

    kept = collections.Counter(kind_of(name, master) for name, (master, *_rest) in final_insts.items()
                               if name not in original)
    placed = sum(1 for name, (master, type_, *_rest) in final_insts.items() if type_ not in ("BLOCK",))

    print("Inserted cells by stage and kind (removed: cells of the stage before that are gone)")
    kind_names = ["port", "buffer", "hold", "clock", "rebuilt logic", "removed"]
    print("| stage | " + " | ".join(kind_names) + " |")
    for stage in inserted:
        print(f"| {stage} | " + " | ".join(str(kinds[stage][kind]) for kind in kind_names) + " |")
    print(f"| kept in 6_final | " + " | ".join(str(kept[kind]) for kind in kind_names[:-1]) + " | |")
    repair = kept["port"] + kept["buffer"] + kept["hold"]
    print(f"repair buffers kept: {repair} (port {kept['port']}, buffer {kept['buffer']}, hold {kept['hold']}); "
          f"clock buffers {kept['clock']}; placed cells {placed}; cells from synthesis {len(original)}")
    print()

    print("Inserted buffers by stage and net class")
    print("| class | " + " | ".join(inserted) + " |")
    for label in ORDER:
        print(f"| {label} | " + " | ".join(str(table[stage][label]) for stage in inserted) + " |")
    print()

    # Longest nets of the final layout's driving cells, by global-route guide
    _, grt_nets = stages["5_1_grt"]
    lengths = []
    for net_name, (sigtype, driver, loads, layers) in grt_nets.items():
        if sigtype != "SIGNAL" or not layers:
            continue
        lengths.append((sum(layers.values()), net_name, layers))
    lengths.sort(reverse=True)
    by_layer = collections.Counter()
    for total, net_name, layers in lengths[:args.longest]:
        for layer, length in layers.items():
            by_layer[layer] += length
    total = sum(by_layer.values())
    print(f"Guide length of the {args.longest} longest signal nets at global route, by layer")
    print("| " + " | ".join(sorted(by_layer)) + " |")
    print("| " + " | ".join(f"{100 * by_layer[layer] / total:.1f}%" for layer in sorted(by_layer)) + " |")
    print()
    print("Resistance by layer of the same nets: guide length times each layer's ohms, against the placement's")
    print("| layer | length um | route kohm | placement kohm |")
    for layer in sorted(by_layer):
        length = by_layer[layer]
        print(f"| {layer} | {length:.0f} | {length * LAYER_RC[layer][0]:.1f} | {length * PLACEMENT_RC[0]:.1f} |")
    route_r = sum(length * LAYER_RC[layer][0] for layer, length in by_layer.items())
    print(f"| all | {total:.0f} | {route_r:.1f} | {total * PLACEMENT_RC[0]:.1f} |")

    if args.hold:
        print()
        hold_table(args.hold)

    if args.spef:
        placement = read_spef(f"{args.spef}/placement.spef")
        route = read_spef(f"{args.spef}/global_route.spef")
        print()
        print(f"Estimates of the {args.longest} longest nets: global route over placement")
        print("| net | guide um | C ratio | R ratio |")
        ratios = []
        for total_length, net_name, layers in lengths[:args.longest]:
            key = net_name.replace("\\", "")
            if key not in placement or key not in route:
                sys.exit(f"diagnose_top: FAIL, net {net_name} is missing from a SPEF file")
            c_ratio = route[key][0] / placement[key][0]
            r_ratio = route[key][1] / placement[key][1] if placement[key][1] else float("nan")
            ratios.append((c_ratio, r_ratio))
            print(f"| {net_name} | {total_length:.0f} | {c_ratio:.2f} | {r_ratio:.2f} |")
        print(f"| mean | | {sum(c for c, _ in ratios) / len(ratios):.2f} | {sum(r for _, r in ratios) / len(ratios):.2f} |")


def hold_table(path):
    """Hold buffers by launching and capturing group, with the clock difference."""
    groups = collections.defaultdict(lambda: [0, set(), [], []])
    untraced = 0
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
            if len(row) != 10:
                sys.exit(f"diagnose_top: FAIL, unread hold row {row}")
            if not row[1]:
                untraced += 1
                continue
            kind = "shift (SI)" if row[2].endswith("/SI") else "functional"
            entry = groups[(row[3], row[4], kind)]
            entry[0] += 1
            entry[1].add(row[2])
            if row[5] and row[6]:
                entry[2].append(float(row[6]) - float(row[5]))
            if row[7] and row[8]:
                entry[3].append(float(row[8]) - float(row[7]))
    print("Hold buffers by launching and capturing group; clock difference is capture less launch at FF,")
    print("its mean and largest, and the mean at SS")
    print("| launch | capture | path | buffers | endpoints | FF mean ps | FF largest ps | SS mean ps |")
    for key, (count, ends, fast, slow) in sorted(groups.items(), key=lambda item: -item[1][0]):
        fast_mean = f"{sum(fast) / len(fast):.1f}" if fast else "port"
        fast_most = f"{max(fast):.1f}" if fast else "port"
        slow_mean = f"{sum(slow) / len(slow):.1f}" if slow else "port"
        print(f"| {key[0]} | {key[1]} | {key[2]} | {count} | {len(ends)} | {fast_mean} | {fast_most} | {slow_mean} |")
    if untraced:
        print(f"{untraced} hold buffers lie on no timed path")


if __name__ == "__main__":
    main()
