#!/usr/bin/env python3
# Track use at the north band and across the feedthroughs

import argparse
import sys
from pathlib import Path

from layout_files import box, pin_point, read_def, read_lefs

HORIZONTAL_LAYERS = ("Metal3", "Metal5")
TRACK_PITCH = 0.42
FEEDTHROUGH_PINS = ("fto_", "fti_")
INNER_SLICES = ("u_slice1", "u_slice2")


def net_points(design, masters, dbu):
    """x and y of every connection of each signal net, in microns."""
    points = {}
    for net, connections in design["nets"].items():
        found = []
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["x"] is not None:
                    found.append((port["x"] / dbu, port["y"] / dbu, None, pin))
                continue
            component = design["components"].get(inst)
            if component is None or component["x"] is None:
                continue
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") and pin in master["shapes"]:
                _, x, y = pin_point(component, masters, pin, dbu)
            else:
                rect = box(component, masters, dbu)
                x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            found.append((x, y, inst, pin))
        points[net] = found
    return points


def band_cut(points, slices, band_height):
    """The busiest vertical cut over the slices, where only the band can carry a net."""
    extents = [(net, min(p[0] for p in found), max(p[0] for p in found))
               for net, found in points.items() if len(found) > 1]
    best = (0, None, [])
    for left, right in slices:
        step = 10.0
        x = left + step / 2
        while x < right:
            crossing = [net for net, low, high in extents if low < x < high]
            if len(crossing) > best[0]:
                best = (len(crossing), x, crossing)
            x += step
    tracks = len(HORIZONTAL_LAYERS) * int(band_height / TRACK_PITCH + 1e-6)
    return best, tracks


def feedthrough_use(design, slices_by_name):
    """Wires through each inner slice: feedthrough bits connected at either end."""
    use = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in INNER_SLICES and pin.startswith(FEEDTHROUGH_PINS):
                bundle = pin[:3]
                index = pin[pin.find("["):] if "[" in pin else ""
                use.setdefault(inst, set()).add(bundle + index)
    return {name: len(use.get(name, ())) for name in slices_by_name if name in INNER_SLICES}


def main():
    parser = argparse.ArgumentParser(description="Estimate or measure track use at the top.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--band-rows", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strict", action="store_true",
                        help="fail on an estimate too, not only on a routed layout")
    args = parser.parse_args()

    sites, _, masters = read_lefs(args.lef)
    _, row_height = sites.get("CoreSite", (0.48, 3.78))
    design = read_def(args.def_file)
    dbu = design["dbu"]
    print(f"track_use: {args.def_file}", flush=True)

    slices = {name: component for name, component in design["components"].items()
              if component["master"] == "cem_slice" and component["x"] is not None}
    if len(slices) != 4:
        print(f"track_use: FAIL, expected four placed slices, found {len(slices)}")
        sys.exit(1)
    spans = sorted((box(c, masters, dbu)[0], box(c, masters, dbu)[2]) for c in slices.values())
    band_height = args.band_rows * row_height
    signal_nets = {net: found for net, found in net_points(design, masters, dbu).items()}
    (count, cut_x, crossing), tracks = band_cut(signal_nets, spans, band_height)
    feedthroughs = feedthrough_use(design, slices)
    feed_y = [y for pin, (_, _, y) in masters["cem_slice"]["shapes"].items()
              if pin.startswith(FEEDTHROUGH_PINS)]
    feed_span = max(feed_y) - min(feed_y) if feed_y else masters["cem_slice"]["size"][1]
    slice_tracks = int(feed_span / TRACK_PITCH + 1e-6) + 1

    routed = bool(design["wire_layers"])
    source = ("measured on the routed layout" if routed else
              "ESTIMATE from the placed pins: no global routing exists yet, so each net that has "
              "connections on both sides of a cut is counted once")
    lines = [
        "Track use at the top",
        "====================",
        "",
        f"Layout: ``{args.def_file}``. Figures are an {source}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cut",
        "     - Wires",
        "     - Tracks",
        "     - Use",
        f"   * - North band at x = {cut_x:.1f} um ({', '.join(HORIZONTAL_LAYERS)})",
        f"     - {count}",
        f"     - {tracks}",
        f"     - {100.0 * count / tracks:.0f}%",
    ]
    for name, pins in sorted(feedthroughs.items()):
        lines += [
            f"   * - Feedthroughs of {name} (Metal5 over the SRAM column)",
            f"     - {pins}",
            f"     - {slice_tracks}",
            f"     - {100.0 * pins / slice_tracks:.0f}%",
        ]
    lines += ["", "The band's tracks are those of Metal3 and Metal5 over its "
              f"{band_height:.2f} um. A feedthrough's tracks are the Metal5 tracks over the "
              f"{feed_span:.2f} um that the slice's feedthrough pins span, before the slice's "
              "own wires and straps there.", ""]
    widest = sorted(crossing)[:40]
    lines += ["Nets at the band's busiest cut (first 40 by name)::", ""]
    lines += [f"   {net}" for net in widest] + [""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))

    print(f"track_use: {'measured' if routed else 'ESTIMATE from placed pins'}", flush=True)
    print(f"track_use: north band, busiest cut at x = {cut_x:.1f} um: {count} wires "
          f"on {tracks} tracks", flush=True)
    for name, pins in sorted(feedthroughs.items()):
        print(f"track_use: {name} feedthroughs: {pins} wires on {slice_tracks} Metal5 tracks",
              flush=True)
    print(f"track_use: report in {args.out}", flush=True)
    # An estimate from placed pins moved between 103 and 221 wires with small
    # changes of the slices' views, so only a routed layout, or --strict,
    # turns an overfull cut into a failure.
    if count > tracks:
        if routed or args.strict:
            print("track_use: FAIL, the band's busiest cut has more wires than tracks")
            sys.exit(1)
        print("track_use: OVER, the estimate has more wires than tracks at the band's busiest cut")


if __name__ == "__main__":
    main()
