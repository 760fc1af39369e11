# Readers of LEF, DEF and make settings

import os
import re
from pathlib import Path


def read_settings(path):
    """Make variables of a settings file, with continued lines joined.

    A variable that make exports into the environment, as given on its
    command line, takes the place of the file's default.
    """
    text = Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
        if match and "$(" not in match.group(3):
            name, kind, value = match.groups()
            if kind == "?=" and name in settings:
                continue
            settings[name] = value.strip()
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def read_lefs(paths):
    """Sites, layers in order, and masters with class, size and pin directions."""
    sites = {}
    layers = []
    masters = {}
    for path in paths:
        macro = None
        site = None
        layer = None
        pin = None
        port_layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and site is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif key == "SITE" and macro is None:
                site = words[1]
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "shapes": {}}
                masters[words[1]] = macro
                layer = None
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE" and (macro is not None or site is not None):
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                else:
                    sites[site] = size
            elif key == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif key == "LAYER" and pin is not None and len(words) >= 2:
                port_layer = words[1]
            elif key == "RECT" and pin is not None and pin not in macro["shapes"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro["shapes"][pin] = (port_layer, (x1 + x2) / 2, (y1 + y2) / 2)
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
                elif layer is not None and words[1] == layer:
                    layer = None
    return sites, layers, masters


def read_def(path):
    """Die, rows, components, pins, nets and scan chains of a DEF file."""
    text = Path(path).read_text()
    design = {"dbu": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "wire_layers": set(), "special_layers": set(), "chains": None}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["dbu"] = int(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        design["rows"].append({"name": row.group(1), "site": row.group(2),
                               "x": int(row.group(3)), "y": int(row.group(4)),
                               "count": int(row.group(6)) * int(row.group(7))})

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            design["components"][match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
            words = entry.split()
            if not words:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            design["pins"][words[0].replace("\\", "")] = {
                "special": "+ SPECIAL" in entry,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.split(r";\s*\n", section.group(1)):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            body = entry.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            design["nets"][name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in connections]
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))

    section = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if section:
        chains = {}
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            ordered = re.search(r"\+\s+ORDERED(.*?)(?:\+\s+(?:FLOATING|PARTITION|STOP)|$)", entry, re.S)
            floating = re.search(r"\+\s+FLOATING(.*?)(?:\+\s+(?:ORDERED|PARTITION|STOP)|$)", entry, re.S)
            members = 0
            for part in (ordered, floating):
                if part:
                    members += len(re.findall(r"(\S+)\s*\(", part.group(1)))
            chains[name.group(1)] = members
        design["chains"] = chains
    return design


def box(component, masters, dbu):
    """Placed box of a component in microns."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def overlap(first, second):
    """Area shared by two boxes."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def pin_point(component, masters, pin, dbu):
    """Centre of a block pin's first shape, in microns, as the block is placed."""
    master = masters[component["master"]]
    layer, px, py = master["shapes"][pin]
    width, height = master["size"]
    x = component["x"] / dbu
    y = component["y"] / dbu
    orient = component["orient"]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return layer, x + px, y + py
