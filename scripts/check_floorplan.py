#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path

from layout_files import box, overlap, pin_point, read_def, read_lefs, read_settings

# The specification's floorplan table, in microns
PLAN = {
    "top": {
        "die": (5320.32, 1300.32),
        "slices": {"u_slice0": (40.32, "N"), "u_slice1": (1234.08, "N"),
                   "u_slice2": (2938.08, "FN"), "u_slice3": (4131.84, "FN")},
        "center": (2412.48, 2938.08),
        "band": (1262.52, 1300.32),
    },
    "slice": {
        "die": (1178.40, 1262.52),
    },
}
OUTLINE_LIMIT_MM2 = 7.0
CHANNEL_LIMIT_UM = 60.0
# The specification's utilization sizes the outline: each level's rows hold
# its cells at 62%, within a point either way
UTILIZATION_PCT = (61.0, 63.0)
CHAIN_LENGTH_LIMIT = 1250

# Chains that each level owns, by clock port
CHAINS = {
    "top": {"clk_core": 3, "clk_reg": 1},
    "slice": {"clk_core": 4},
}

# Ports by edge, as the plan's port tables give them
PIN_EDGES = {
    "top": {
        "north": ["a_*", "b_*", "clk_core", "rst_core_n"],
        "south": ["eg_*", "fw_*"],
        "west": ["reg_*", "mbist_*", "scan_*", "test_mode", "clk_reg", "rst_reg_n"],
    },
    "slice": {
        "north": ["clk_core", "rst_core_n", "bist_*", "scan_*", "test_mode"],
        "east": ["pa_*", "pb_*", "rb_*", "ev_*", "po_*", "fto_in*", "fti_out*"],
        "west": ["fto_out*", "fti_in*"],
    },
}

# Orientations allowed for SRAMs: R0 and MX
SRAM_ORIENTATIONS = {"N", "FS"}

# Cells that count as no placed logic
FILLER_PATTERNS = ["sg13g2_fill*", "sg13g2_decap*"]

# Cells that a plain channel may hold: the ties of the slices' unused inputs
# and the antenna diodes of their pins
CHANNEL_PATTERNS = ["sg13g2_tie*", "sg13g2_antennanp"]

# Cells that pass a clock on, by input and output pin
CLOCK_PASS = {"A": ["X", "Y"], "CLK": ["GCLK"]}

failures = []


def report(ok, text):
    """Print one check's result and remember a miss."""
    print(f"{'ok  ' if ok else 'MISS'} {text}", flush=True)
    if not ok:
        failures.append(text)


def grow(rect, x, y):
    return (rect[0] - x, rect[1] - y, rect[2] + x, rect[3] + y)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def edge_of(pin, die_um, dbu):
    """The die edge that a pin sits on, or None."""
    x = pin["x"] / dbu
    y = pin["y"] / dbu
    width, height = die_um
    tolerance = 2.0
    if abs(y - height) <= tolerance:
        return "north"
    if abs(y) <= tolerance:
        return "south"
    if abs(x) <= tolerance:
        return "west"
    if abs(x - width) <= tolerance:
        return "east"
    return None


def clock_domains(design, masters):
    """Flip-flops by the clock port that reaches their clock pin."""
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                drivers[net] = ("PIN", pin)
            elif inst in design["components"]:
                master = masters.get(design["components"][inst]["master"])
                if master and master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
    inputs_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inputs_of.setdefault(inst, {})[pin] = net

    domains = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or "CLK" not in master["pins"] or "GCLK" in master["pins"]:
            continue
        if not any(pin in master["pins"] for pin in ("Q", "Q_N")):
            continue
        net = inputs_of.get(name, {}).get("CLK")
        source = None
        for _ in range(64):
            if net is None or net not in drivers:
                break
            inst, pin = drivers[net]
            if inst == "PIN":
                source = pin
                break
            passed = [given for given, outs in CLOCK_PASS.items() if pin in outs]
            net = inputs_of.get(inst, {}).get(passed[0]) if passed else None
        domains.setdefault(source or "unknown", []).append(name)
    return domains


def trace_chains(design, masters, domains):
    """Chains from each scan input port, flip-flop to flip-flop by SCD and Q."""
    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if inst != "PIN" and master and master["pins"].get(pin) == "OUTPUT":
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    clock_of = {flop: clock for clock, flops in domains.items() for flop in flops}

    def reach(net, depth=0):
        """Scan data inputs and output ports that a net reaches, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
            elif pin == "SCD":
                found.append(("flop", inst))
            elif pin == "A" and depth < 16:
                master = masters.get(design["components"].get(inst, {}).get("master"), {})
                signals = {name for name, kind in master.get("pins", {}).items()
                           if name not in ("VDD", "VSS")}
                for output in ("X", "Y"):
                    if signals == {"A", output} and (inst, output) in outputs:
                        found += reach(outputs[(inst, output)], depth + 1)
        return found

    chains = {}
    for port, pin in design["pins"].items():
        if not port.startswith("scan_in") or pin["special"]:
            continue
        net = next((name for name, connections in design["nets"].items()
                    if ("PIN", port) in connections), None)
        members = []
        end = None
        while net is not None and len(members) <= 5000:
            found = reach(net)
            flops = [name for kind, name in found if kind == "flop"]
            ports = [name for kind, name in found if kind == "port" and name.startswith("scan_out")]
            if ports:
                end = ports[0]
            if not flops or flops[0] in members:
                break
            members.append(flops[0])
            net = outputs.get((flops[0], "Q"))
        if members:
            clocks = {clock_of.get(flop, "unknown") for flop in members}
            chains[port] = {"length": len(members), "end": end, "clocks": clocks, "members": members}
    return chains


def check(args):
    level = args.level
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    sites, layers, masters = read_lefs(args.lef)
    print(f"check_floorplan: {level} level, {args.def_file}", flush=True)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    plan = PLAN[level]

    site_width, row_height = sites.get("CoreSite", (0.48, 3.78))
    report(design["die"] is not None and design["die"][:2] == (0, 0), "die starts at the origin")
    die_um = (design["die"][2] / dbu, design["die"][3] / dbu)
    die_box = (0.0, 0.0) + die_um

    # Outline against the settings and the plan
    if level == "top":
        slice_width, slice_height = masters["cem_slice"]["size"]
        slice_sites = round(slice_width / site_width)
        slice_rows = round(slice_height / row_height)
        strip = int(settings["TOP_STRIP_SITES"])
        west = int(settings["TOP_WEST_SITES"])
        channel = int(settings["TOP_CHANNEL_SITES"])
        east = int(settings.get("TOP_EAST_SITES", 0))
        center = strip - west - east - 4 * slice_sites - 2 * channel
        band = int(settings["TOP_BAND_ROWS"])
        expected = (strip * site_width, (slice_rows + band) * row_height)
    else:
        expected = (float(settings["SLICE_WIDTH"]), float(settings["SLICE_HEIGHT"]))
    report(all(abs(a - b) < 0.001 for a, b in zip(die_um, expected)),
           f"die {die_um[0]:.2f} x {die_um[1]:.2f} um equals the settings' "
           f"{expected[0]:.2f} x {expected[1]:.2f}")
    report(all(abs(a - b) < 0.001 for a, b in zip(die_um, plan["die"])),
           f"die equals the plan's {plan['die'][0]:.2f} x {plan['die'][1]:.2f} um")
    if level == "top":
        area = die_um[0] * die_um[1] / 1e6
        report(area < OUTLINE_LIMIT_MM2, f"outline {area:.3f} mm2 under {OUTLINE_LIMIT_MM2} mm2")
    report(on_grid(die_um[0], site_width) and on_grid(die_um[1], row_height),
           f"die on the {site_width} um site grid and whole {row_height} um rows")

    # Rows on the grid
    off_grid = [row["name"] for row in design["rows"]
                if row["site"] != "CoreSite" or not on_grid(row["x"] / dbu, site_width)
                or not on_grid(row["y"] / dbu, row_height)]
    report(len(design["rows"]) > 0 and not off_grid,
           f"{len(design['rows'])} rows of CoreSite on the site and row grid"
           + (f"; off the grid: {', '.join(off_grid[:5])}" if off_grid else ""))

    # Blocks
    blocks = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    cells = {name: component for name, component in design["components"].items()
             if masters.get(component["master"], {}).get("class", "").startswith("CORE")}
    unknown = [name for name, component in design["components"].items()
               if component["master"] not in masters]
    report(not unknown, f"every component's master is in the LEF files"
           + (f"; missing: {', '.join(sorted({design['components'][n]['master'] for n in unknown}))}"
              if unknown else ""))
    unplaced = [name for name, component in design["components"].items()
                if component["status"] not in ("PLACED", "FIXED", "COVER")]
    report(not unplaced, f"{len(design['components'])} components placed"
           + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    if unknown or unplaced:
        return

    for name, component in sorted(blocks.items()):
        rect = box(component, masters, dbu)
        report(on_grid(rect[0], site_width) and on_grid(rect[1], row_height),
               f"{name} at {rect[0]:.2f} {rect[1]:.2f} um, on the site and row grid")
        report(overlap(rect, die_box) == (rect[2] - rect[0]) * (rect[3] - rect[1]),
               f"{name} inside the die")
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(box(blocks[first], masters, dbu), box(blocks[second], masters, dbu)) > 0:
                report(False, f"{first} overlaps {second}")

    # Block pins that the top's wires must reach from outside the block
    connected = {(inst, pin) for connections in design["nets"].values() if len(connections) > 1
                 for inst, pin in connections if inst in blocks}
    on_edge = []
    for name, component in blocks.items():
        for pin in masters[component["master"]]["shapes"]:
            if (name, pin) not in connected:
                continue
            _, x, y = pin_point(component, masters, pin, dbu)
            if min(x, y, die_um[0] - x, die_um[1] - y) < 1.0:
                on_edge.append(f"{name}/{pin}")
    report(not on_edge, "no connected block pin on the die's edge, where no wire can reach it"
           + (f"; {len(on_edge)} are, such as {', '.join(sorted(on_edge)[:3])}" if on_edge else ""))

    srams = {name: component for name, component in blocks.items()
             if component["master"] != "cem_slice"}
    for name, component in sorted(srams.items()):
        report(component["orient"] in SRAM_ORIENTATIONS,
               f"{name} orientation {component['orient']} is R0 (N) or MX (FS)")

    if level == "top":
        halo = (float(settings["TOP_HALO_X"]), float(settings["TOP_HALO_Y"]))
        slice_x = [(west + offset) * site_width for offset in
                   (0, slice_sites + channel, 2 * slice_sites + channel + center,
                    3 * slice_sites + 2 * channel + center)]
        for index, (name, (plan_x, plan_orient)) in enumerate(plan["slices"].items()):
            component = blocks.get(name)
            if component is None:
                report(False, f"{name} is placed")
                continue
            rect = box(component, masters, dbu)
            report(abs(rect[0] - slice_x[index]) < 0.001 and abs(rect[0] - plan_x) < 0.001
                   and rect[1] == 0.0,
                   f"{name} at x {rect[0]:.2f} um, the settings' {slice_x[index]:.2f} "
                   f"and the plan's {plan_x:.2f}")
            report(component["orient"] == plan_orient,
                   f"{name} orientation {component['orient']}, the plan's {plan_orient}")
        slice_boxes = [box(blocks[name], masters, dbu) for name in plan["slices"] if name in blocks]
        # A plain channel holds ties and diodes alone up to the port rows'
        # height; above it, with the band's rows, it takes the long runs'
        # cells beside the slice pins (the specification's floorplan table)
        channels = []
        if len(slice_boxes) == 4:
            plain_top = min(float(settings["TOP_WEST_PORT_ROWS"]), slice_boxes[0][3])
            for left, right in ((0, 1), (2, 3)):
                gap = (slice_boxes[left][2], 0.0, slice_boxes[right][0], slice_boxes[left][3])
                channels.append(gap[:3] + (plain_top,))
                report(gap[2] - gap[0] <= CHANNEL_LIMIT_UM,
                       f"plain channel {gap[0]:.2f} to {gap[2]:.2f} um is "
                       f"{gap[2] - gap[0]:.2f} um, within {CHANNEL_LIMIT_UM:.0f} um")
        top_of_slices = slice_rows * row_height
        center_box = ((west + 2 * slice_sites + channel) * site_width, 0.0,
                      (west + 2 * slice_sites + channel + center) * site_width, top_of_slices)
        report(abs(center_box[0] - plan["center"][0]) < 0.001
               and abs(center_box[2] - plan["center"][1]) < 0.001,
               f"center {center_box[0]:.2f} to {center_box[2]:.2f} um, the plan's "
               f"{plan['center'][0]:.2f} to {plan['center'][1]:.2f}")
        for pattern, orient, half in ((settings["TOP_MAP_SRAM"], "N", "north"),
                                      (settings["TOP_LOOP_SRAM"], "FS", "south")):
            found = [name for name in srams if fnmatch.fnmatchcase(name, pattern)]
            if len(found) != 1:
                report(False, f"one SRAM named {pattern}, found {len(found)}")
                continue
            rect = box(srams[found[0]], masters, dbu)
            middle = (rect[1] + rect[3]) / 2
            inside = overlap(rect, center_box) == (rect[2] - rect[0]) * (rect[3] - rect[1])
            report(inside and srams[found[0]]["orient"] == orient
                   and (middle > top_of_slices / 2) == (half == "north"),
                   f"{found[0]} in the center's {half} half, orientation {orient}")
        # A slice side that faces the center keeps the full keep-out, a side
        # that faces a channel or a column the tie gap
        gap = float(settings["TOP_TIE_GAP"])
        forbidden = [grow(box(c, masters, dbu), *halo) for c in srams.values()]
        for index, rect in enumerate(slice_boxes):
            west_gap = halo[0] if index == 2 else gap
            east_gap = halo[0] if index == 1 else gap
            forbidden.append((rect[0] - west_gap, rect[1], rect[2] + east_gap, rect[3] + halo[1]))
    else:
        halo = (float(settings.get("SLICE_HALO_X", 0)), float(settings.get("SLICE_HALO_Y", 0)))
        forbidden = [grow(box(c, masters, dbu), *halo) for c in srams.values()]
        channels = []

    # Keep-outs
    intruders = []
    in_channels = []
    for name, component in cells.items():
        rect = box(component, masters, dbu)
        if any(overlap(rect, keep_out) > 1e-9 for keep_out in forbidden):
            intruders.append(name)
        elif any(overlap(rect, channel) > 1e-9 for channel in channels):
            if matches(component["master"], CHANNEL_PATTERNS):
                in_channels.append(name)
            else:
                intruders.append(name)
    report(not intruders, f"no cell in the keep-outs ({halo[0]:.2f} x {halo[1]:.2f} um around "
           f"blocks{'; the plain channels hold ties alone below the port rows' if level == 'top' else ''})"
           + (f"; {len(intruders)} cells there, such as {', '.join(sorted(intruders)[:3])}"
              if intruders else ""))
    if level == "top":
        print(f"note {len(in_channels)} tie cells in the plain channels", flush=True)

    # Utilization
    logic = [component for component in cells.values()
             if not matches(component["master"], FILLER_PATTERNS)
             and "SPACER" not in masters[component["master"]]["class"]]
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in logic)
    # Rows are the core area that the level's cells may take: its outline
    # less the blocks, their keep-outs and, at the top, the north band over
    # the slices, which holds wires alone.
    row_area = sum(row["count"] * site_width * row_height for row in design["rows"])
    covered = [row for row in design["rows"]
               if any(overlap((row["x"] / dbu + 0.01, row["y"] / dbu + 0.01,
                               row["x"] / dbu + 0.02, row["y"] / dbu + 0.02), keep_out) > 0
                      for keep_out in forbidden)]
    report(not covered, "no row starts inside a keep-out"
           + (f"; {len(covered)} do, such as {covered[0]['name']}" if covered else ""))
    utilization = 100.0 * cell_area / row_area if row_area > 0 else 100.0
    low, high = UTILIZATION_PCT
    report(low <= utilization <= high,
           f"utilization {utilization:.1f}% ({len(logic)} cells, {cell_area:.0f} um2 over "
           f"{row_area:.0f} um2 of rows) within {low:.0f}% to {high:.0f}%")

    # Pins by edge
    edges = PIN_EDGES[level]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    misplaced = []
    for name, pin in sorted(signal_pins.items()):
        wanted = [edge for edge, patterns in edges.items() if matches(name, patterns)]
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = edge_of(pin, die_um, dbu)
        if not wanted:
            misplaced.append(f"{name} has no planned edge")
        elif side != wanted[0]:
            misplaced.append(f"{name} on {side or 'no'} edge, planned {wanted[0]}")
        elif level == "top" and side in ("north", "south"):
            if not center_box[0] <= pin["x"] / dbu <= center_box[2]:
                misplaced.append(f"{name} outside the center's span")
    report(signal_pins and not misplaced,
           f"{len(signal_pins)} pins on their planned edges"
           + (f"; {len(misplaced)} not, such as {'; '.join(misplaced[:4])}" if misplaced else ""))

    # Layers
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    prefix = "TOP" if level == "top" else "SLICE"
    max_setting = settings.get(f"{prefix}_MAX_LAYER")
    if max_setting is not None:
        report(max_setting == top_layer,
               f"the flow routes signals up to {max_setting}, the specification's {top_layer}")
    rank = {layer: index for index, layer in enumerate(layers)}
    high_pins = [name for name, pin in signal_pins.items()
                 if pin["layer"] not in rank or rank[pin["layer"]] > rank.get(top_layer, -1)
                 or pin["layer"] == "Metal1"]
    report(not high_pins, f"signal pins on Metal2 to {top_layer}"
           + (f"; not: {', '.join(high_pins[:5])}" if high_pins else ""))
    high_wires = [layer for layer in design["wire_layers"]
                  if layer in rank and rank[layer] > rank.get(top_layer, -1)]
    report(not high_wires, f"signal wires up to {top_layer}"
           + (f" ({len(design['wire_layers'])} layers routed)" if design["wire_layers"] else
              " (no signal wire routed yet)")
           + (f"; above it: {', '.join(sorted(high_wires))}" if high_wires else ""))
    high_supply = [layer for layer in design["special_layers"]
                   if layer in rank and rank[layer] > rank.get(supply_layer, -1)]
    report(not high_supply, f"supply wires up to {supply_layer}"
           + (f"; above it: {', '.join(sorted(high_supply))}" if high_supply else ""))

    # Scan chains, or the flip-flops that they will hold
    owned = CHAINS[level]
    domains = clock_domains(design, masters)
    counts = {clock: len(domains.get(clock, [])) for clock in owned}
    stray = {clock: len(flops) for clock, flops in domains.items() if clock not in owned}
    report(not stray, "every flip-flop is clocked from "
           + " or ".join(owned) + (f"; also: {stray}" if stray else ""))
    scan_flops = {name for name, component in design["components"].items()
                  if "SCD" in masters.get(component["master"], {}).get("pins", {})}
    stitched = {inst for connections in design["nets"].values()
                for inst, pin in connections if pin == "SCD" and len(connections) > 1}
    if stitched:
        chains = trace_chains(design, masters, domains)
        wanted = sum(owned.values())
        report(len(chains) == wanted, f"{len(chains)} scan chains of the level's own, the plan's {wanted}")
        for port, chain in sorted(chains.items()):
            report(chain["length"] <= CHAIN_LENGTH_LIMIT and len(chain["clocks"]) == 1
                   and chain["end"] is not None,
                   f"chain from {port}: {chain['length']} flip-flops on "
                   f"{', '.join(sorted(chain['clocks']))}, ending at {chain['end'] or 'no scan output'}")
        chained = {flop for chain in chains.values() for flop in chain["members"]}
        loose = scan_flops - chained
        report(not loose, f"every scan flip-flop is in a chain"
               + (f"; {len(loose)} are not, such as {', '.join(sorted(loose)[:3])}" if loose else ""))
    elif design["chains"] is None:
        print("note scan chains are not stitched in this layout; the flip-flops are held to "
              "the chains' capacity", flush=True)
        for clock, chains in owned.items():
            capacity = chains * CHAIN_LENGTH_LIMIT
            report(counts[clock] <= capacity,
                   f"{counts[clock]} flip-flops on {clock} fit {chains} chains of "
                   f"{CHAIN_LENGTH_LIMIT} ({capacity})")
    else:
        chains = design["chains"]
        wanted = sum(owned.values())
        report(len(chains) == wanted, f"{len(chains)} scan chains, the plan's {wanted}")
        long_chains = {name: size for name, size in chains.items() if size > CHAIN_LENGTH_LIMIT}
        report(not long_chains, f"every chain within {CHAIN_LENGTH_LIMIT} flip-flops"
               + (f"; longer: {long_chains}" if long_chains else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(PLAN), required=True)
    parser.add_argument("--settings", required=True, help="the level's make settings")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells and blocks")
    args = parser.parse_args()
    try:
        check(args)
    except (OSError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError,
            tomllib.TOMLDecodeError) as error:
        report(False, f"the check could not run: {type(error).__name__}: {error}")
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} misses", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


if __name__ == "__main__":
    main()
