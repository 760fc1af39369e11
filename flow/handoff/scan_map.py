#!/usr/bin/env python3
# Scan and memory BIST pin map of the strip

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


class MapError(Exception):
    pass


# Netlist reading

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|[\w$]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\S+?)\s*;", re.M)


def plain(name):
    """A Verilog name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.buses = {}
        for direction, high, low, port in DECLARATION.findall(body):
            port = plain(port)
            if high:
                self.buses[port] = (int(high), int(low))
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{port}[{bit}]"] = direction
            else:
                self.ports[port] = direction
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            cell, instance, text = match.group(1), plain(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {plain(pin): net.strip() if net.startswith("{") else plain(net)
                    for pin, net in CONNECTION.findall(text)}
            self.instances[instance] = (cell, pins)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        if re.search(r"^\s*assign\s", text, re.M):
            raise MapError(f"{path}: assign statements are not read here")
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            name = plain(match.group(1))
            if name in modules:
                raise MapError(f"module {name} is defined twice")
            modules[name] = Module(name, match.group(2))
    return modules


def read_directions(lef_paths):
    """Pin directions of every LEF macro, by macro and pin."""
    directions = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                found = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = found.group(1).lower() if found else "input"
            directions[macro] = pins
    return directions


def expand(module, instance, cell, pins, modules, directions):
    """Bus pins joined to a concatenation, bit by bit, most significant first."""
    for pin in [pin for pin, net in pins.items() if net.startswith("{")]:
        nets = [plain(net) for net in pins.pop(pin)[1:-1].split(",")]
        if cell in modules and pin in modules[cell].buses:
            high, low = modules[cell].buses[pin]
        else:
            bits = [int(name[len(pin) + 1:-1]) for name in directions.get(cell, {})
                    if name.startswith(pin + "[") and name.endswith("]")]
            if not bits:
                raise MapError(f"{module.name}: {instance} joins a concatenation to {pin}, not a bus")
            high, low = max(bits), min(bits)
        step = -1 if high >= low else 1
        bits = list(range(high, low + step, step))
        if len(bits) != len(nets):
            raise MapError(f"{module.name}: {instance}/{pin} has {len(bits)} bits and {len(nets)} nets")
        for bit, net in zip(bits, nets):
            pins[f"{pin}[{bit}]"] = net


def connect(modules, directions):
    """Loads and driver of every net in each module."""
    for module in modules.values():
        for port, direction in module.ports.items():
            if direction == "input":
                module.drivers[port] = ("port", port)
            else:
                module.loads.setdefault(port, []).append(("port", port))
        for instance, (cell, pins) in module.instances.items():
            expand(module, instance, cell, pins, modules, directions)
            if cell in modules:
                cell_pins = modules[cell].ports
            elif cell in directions:
                cell_pins = directions[cell]
            else:
                raise MapError(f"{module.name}: no LEF or module for cell {cell} of {instance}")
            for pin, net in pins.items():
                if not net or "'" in net:
                    continue
                if pin not in cell_pins:
                    raise MapError(f"{module.name}: {cell} has no pin {pin} ({instance})")
                if cell_pins[pin] == "output":
                    if net in module.drivers:
                        raise MapError(f"{module.name}: net {net} has two drivers")
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads.setdefault(net, []).append((instance, pin))


# Chain tracing

class Tracer:
    def __init__(self, modules, scan_cells, through_cells, clock_cells):
        self.modules = modules
        self.scan_cells = re.compile(scan_cells)
        self.through_cells = re.compile(through_cells)
        self.clock_cells = re.compile(clock_cells)
        self.origins = {}

    def is_scan(self, cell):
        return bool(self.scan_cells.fullmatch(cell))

    def successors(self, module, net, inverted, seen):
        """Scan terminals that a net reaches through buffers, inverters and delay cells."""
        if net in seen:
            raise MapError(f"{module.name}: loop through net {net}")
        seen.add(net)
        found = []
        for instance, pin in module.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            cell, pins = module.instances[instance]
            if self.is_scan(cell) and pin == "SCD":
                found.append((instance, pin, inverted))
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append((instance, pin, inverted))
            elif self.through_cells.fullmatch(cell) and pin in ("A", "D"):
                output = [net_out for out_pin, net_out in pins.items()
                          if out_pin in ("X", "Y", "Q") and net_out]
                if len(output) != 1:
                    raise MapError(f"{module.name}: {instance} ({cell}) on a scan path has no single output")
                found += self.successors(module, output[0], inverted ^ cell.startswith("sg13g2_inv"), seen)
        return found

    def next_terminal(self, module, net, where):
        found = self.successors(module, net, False, set())
        if not found:
            raise MapError(f"{module.name}: scan path broken after {where}, net {net} reaches no scan input")
        if len(found) > 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin, _ in found)
            raise MapError(f"{module.name}: scan path forks after {where}, net {net} reaches {names}")
        return found[0]

    def segment(self, module, start_net, where):
        """Flip-flops from a net to the next scan output or block input of the module."""
        flops = []
        inversions = 0
        net = start_net
        while True:
            instance, pin, inverted = self.next_terminal(module, net, where)
            inversions += inverted
            if instance == "port" or pin.startswith("scan_in["):
                return flops, (instance, pin), inversions
            if len(flops) > 100000:
                raise MapError(f"{module.name}: scan path from {start_net} does not end")
            flops.append(instance)
            cell, pins = module.instances[instance]
            net = pins.get("Q")
            if not net:
                raise MapError(f"{module.name}: {instance} drives no net from Q")
            where = instance

    def origin(self, module, net, through):
        """Port of the module that a net comes from, through the named kinds of cells."""
        key = (module.name, net)
        if key in self.origins:
            return self.origins[key]
        chain = []
        while True:
            driver = module.drivers.get(net)
            if driver is None:
                raise MapError(f"{module.name}: net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                result = pin
                break
            cell, pins = module.instances[instance]
            if self.clock_cells.fullmatch(cell) and through == "clock":
                net = pins.get("CLK")
            elif self.through_cells.fullmatch(cell) and not cell.startswith("sg13g2_dll"):
                net = pins.get("A")
            else:
                result = f"{instance}/{pin} ({cell})"
                break
            chain.append((module.name, net))
            if net is None:
                raise MapError(f"{module.name}: {instance} has no input to follow")
        self.origins[key] = result
        for item in chain:
            self.origins[item] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="scan chains, clocks and test protocol of the strip")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--chains", type=int, required=True, help="scan chains at the top's ports")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--scan-cells", default=r"sg13g2_sdf\w+")
    parser.add_argument("--through-cells", default=r"sg13g2_(buf|inv|dlygate4sd\d|dllrq)_\d+")
    parser.add_argument("--clock-cells", default=r"sg13g2_s?lgcp_\d+")
    parser.add_argument("--interface", required=True, help="ESTEEM-CEM Interface, reStructuredText")
    parser.add_argument("--spec", required=True, help="ESTEEM-CEM Specification, reStructuredText")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        result = build_map(options)
    except (MapError, OSError, ValueError) as error:
        print(f"scan map: FAIL: {error}")
        return 1
    Path(options.out).write_text(json.dumps(result, indent=2) + "\n")
    print(f"scan map: {len(result['chains'])} chains written to {options.out}")
    print("scan map: PASS")
    return 0


def build_map(options):
    print(f"scan map: reading {' '.join(options.netlist)}")
    modules = read_modules(options.netlist)
    if options.top not in modules:
        raise MapError(f"no module {options.top} in the netlists")
    connect(modules, read_directions(options.lef))
    tracer = Tracer(modules, options.scan_cells, options.through_cells, options.clock_cells)
    top = modules[options.top]

    # Trace each block's chains once
    block_chains = {}
    for name, module in modules.items():
        if name == options.top:
            continue
        chains = {}
        for port in sorted(p for p in module.ports if p.startswith("scan_in[")):
            flops, end, inversions = tracer.segment(module, port, port)
            if end[0] != "port":
                raise MapError(f"{name}: chain from {port} ends at {end[0]}/{end[1]}, not a scan output")
            chains[port] = (flops, end[1], inversions)
        block_chains[name] = chains
        print(f"scan map: {name} has {len(chains)} chains of "
              f"{', '.join(str(len(flops)) for flops, _, _ in chains.values())} flip-flops")

    # Trace the top's chains from its ports
    chains = []
    chained = set()
    for number in range(options.chains):
        scan_in = f"scan_in[{number}]"
        scan_out = f"scan_out[{number}]"
        for port, direction in ((scan_in, "input"), (scan_out, "output")):
            if top.ports.get(port) != direction:
                raise MapError(f"{options.top} has no {direction} port {port}")
        flops = []
        segments = []
        inversions = 0
        net = scan_in
        where = scan_in
        while True:
            own, end, own_inversions = tracer.segment(top, net, where)
            inversions += own_inversions
            if own:
                segments.append({"level": options.top, "instance": "", "length": len(own)})
            for instance in own:
                if ("", instance) in chained:
                    raise MapError(f"{instance} stands on two chains")
                chained.add(("", instance))
                flops.append((top, instance, ""))
            if end[0] == "port":
                if end[1] != scan_out:
                    raise MapError(f"chain {number} from {scan_in} ends at {end[1]}")
                break
            block, pin = end
            cell, pins = top.instances[block]
            if pin not in block_chains[cell]:
                raise MapError(f"{cell} has no chain from {pin}")
            block_flops, block_out, block_inversions = block_chains[cell][pin]
            inversions += block_inversions
            segments.append({"level": cell, "instance": block, "scan_in": pin, "scan_out": block_out,
                             "length": len(block_flops)})
            for instance in block_flops:
                if (block, instance) in chained:
                    raise MapError(f"{block}/{instance} stands on two chains")
                chained.add((block, instance))
                flops.append((modules[cell], instance, block))
            net = pins.get(block_out)
            if not net:
                raise MapError(f"{block}/{block_out} is not connected")
            where = f"{block}/{block_out}"
        if not flops:
            raise MapError(f"chain {number} holds no flip-flop")
        if len(flops) > options.max_length:
            raise MapError(f"chain {number} holds {len(flops)} flip-flops, over {options.max_length}")

        # Clock and scan enable of every flip-flop
        clocks = set()
        for module, instance, block in flops:
            cell, pins = module.instances[instance]
            for pin, kind, wanted in (("CLK", "clock", None), ("SCE", "enable", "scan_en")):
                source = tracer.origin(module, pins.get(pin), kind)
                if block:
                    outer = top.instances[block][1].get(source)
                    if outer is None:
                        raise MapError(f"{block}/{instance} {pin} comes from {source}, not a port of {block}")
                    source = tracer.origin(top, outer, kind)
                if source not in top.ports:
                    raise MapError(f"{member(block, instance)} {pin} comes from {source}, not a port")
                if wanted and source != wanted:
                    raise MapError(f"{member(block, instance)} takes {pin} from {source}, not {wanted}")
                if kind == "clock":
                    clocks.add(source)
        if len(clocks) != 1:
            raise MapError(f"chain {number} mixes clocks {', '.join(sorted(clocks))}")
        owners = sorted({block or options.top for _, _, block in flops})
        chains.append({
            "chain": number, "scan_in": scan_in, "scan_out": scan_out, "clock": clocks.pop(),
            "length": len(flops), "first_flip_flop": member(flops[0][2], flops[0][1]),
            "last_flip_flop": member(flops[-1][2], flops[-1][1]), "owner": ", ".join(owners),
            "inverting": bool(inversions % 2), "segments": segments})
        print(f"scan map: chain {number:2d} {chains[-1]['clock']:8s} {len(flops):5d} flip-flops, "
              f"{chains[-1]['owner']}")

    # Every scan flip-flop on a chain, the blocks' in each instance
    places = [("", top)] + [(inst, modules[cell]) for inst, (cell, _) in sorted(top.instances.items())
                            if cell in modules]
    for block, module in places:
        scan = {(block, inst) for inst, (cell, _) in module.instances.items() if tracer.is_scan(cell)}
        loose = sorted(scan - chained)
        if loose:
            raise MapError(f"{len(loose)} scan flip-flops on no chain, such as "
                           f"{', '.join(member(*item) for item in loose[:3])}")
    print(f"scan map: every one of {len(chained)} scan flip-flops stands on a chain")

    return {
        "design": options.top,
        "generated_by": "flow/handoff/scan_map.py",
        "netlists": [{"file": str(path), "sha256": hashlib.sha256(Path(path).read_bytes()).hexdigest()}
                     for path in options.netlist],
        "chains": chains,
        "shift": shift_procedure(options.spec, options.interface, chains),
        "capture": capture_procedure(),
        "mbist": mbist_protocol(options.interface),
        "resets": reset_table(options.interface),
    }


def member(block, instance):
    return f"{block}/{instance}" if block else instance


# Document reading

def section(path, title):
    """Text of the section with this title, up to the next heading of its level or above."""
    lines = Path(path).read_text().splitlines()
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == title and underline and set(underline) <= set("=-~^") \
                and len(underline) >= len(title):
            marker = underline[0]
            body = []
            for line_index in range(index + 2, len(lines)):
                if line_index + 1 < len(lines) and lines[line_index + 1] and set(lines[line_index + 1]) == {marker} \
                        and len(lines[line_index + 1]) >= len(lines[line_index].strip()) > 0:
                    break
                body.append(lines[line_index])
            return body
    raise MapError(f"{path} has no section {title}")


def tables(lines):
    """Rows of every list-table in a section, as lists of cell texts."""
    found = []
    rows = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(".. list-table::"):
            rows = []
            found.append(rows)
        elif rows is None or not stripped or stripped.startswith(":"):
            continue
        elif not line.startswith(" "):
            rows = None
        elif stripped.startswith("* -"):
            rows.append([stripped[3:].strip()])
        elif stripped.startswith("-") and rows and line.startswith("     -"):
            rows[-1].append(stripped[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
    return [[[cell.replace("``", "") for cell in row] for row in table] for table in found]


def table_with(lines, header):
    for table in tables(lines):
        if table and table[0][:len(header)] == header:
            return table[1:]
    raise MapError(f"no table with the columns {', '.join(header)}")


def shift_procedure(spec, interface, chains):
    modes = {row[0]: row for row in table_with(section(spec, "Modes"), ["Mode", "Clocks", "Case analysis", "Timed"])}
    if "shift" not in modes:
        raise MapError("the specification's modes give no shift row")
    holds = dict(re.findall(r"(\w+) = (\d)", modes["shift"][2]))
    if set(holds) != {"scan_en", "test_mode"}:
        raise MapError(f"shift mode holds {holds}, not scan_en and test_mode")
    clocks = {row[0]: row[1] for row in table_with(section(spec, "Clocks"), ["Clock", "Period"])}
    periods = {}
    for clock, text in clocks.items():
        found = re.search(r"([\d.]+) ns \(shift\)", text)
        if not found:
            raise MapError(f"no shift period for {clock}")
        periods[clock] = float(found.group(1))
    return {
        "hold": {name: int(value) for name, value in holds.items()},
        "clock_period_ns": periods,
        "cycles": max(chain["length"] for chain in chains),
        "resets": "rst_core_n and rst_reg_n high: in test_mode they reach the flip-flops straight from their ports",
        "order": "scan_in[n] is shifted into the chain's first flip-flop first; scan_out[n] shows the last "
                 "flip-flop's state before each shift edge",
        "source": f"{Path(spec).name} sections Modes and Clocks; chain lengths from the netlists",
    }


def capture_procedure():
    return {
        "hold": {"scan_en": 0, "test_mode": 1},
        "pulses": "one rising edge of clk_core (chains 0 to 18) or of clk_reg (chain 19), not both in one "
                  "capture, since the register port's crossing paths are timed only in func and mbist",
        "clock_period_ns": "as in shift",
        "masks": "read-data registers beside the SRAMs capture SRAM outputs, which scan does not set",
        "checked": False,
    }


def mbist_protocol(interface):
    lines = section(interface, "Memory BIST")
    steps = table_with(lines, ["Step", "Cycles"])
    cycles = {}
    for step, count in steps:
        number = re.match(r"([\d,]+)", count)
        if not number:
            raise MapError(f"unparsed cycle count {count!r}")
        cycles[step] = int(number.group(1).replace(",", ""))
    text = " ".join(lines)
    limit = re.search(r"count reaches ([\d,]+)", text)
    if not limit:
        raise MapError("no time-out count in the interface's Memory BIST section")
    ports = {}
    for row in table_with(section(interface, "Top ports"), ["Port", "Dir", "Width", "Clock", "Edge", "Budget", "Use"]):
        if row[0].startswith("mbist_"):
            ports[row[0]] = {"direction": row[1], "clock": row[3], "edge": row[4], "budget": row[5], "use": row[6]}
    if set(ports) != {"mbist_start", "mbist_done", "mbist_pass"}:
        raise MapError(f"memory BIST ports in the interface: {sorted(ports)}")
    registers = {row[1]: row for row in table_with(section(interface, "Top registers"),
                                                     ["Address", "Name", "Access", "Reset", "Fields"])}
    status = registers.get("STATUS")
    fail = registers.get("MBIST_FAIL")
    if status is None or fail is None:
        raise MapError("no STATUS or MBIST_FAIL row in the interface's top registers")
    bits = {int(bit): name.strip() for bit, name in re.findall(r"[Bb]it (\d+) ([^,]+)", status[4])}
    if not bits:
        raise MapError("unparsed STATUS fields")
    return {
        "ports": ports,
        "start": "a rising level of mbist_start on clk_core starts a run; ignored while a run goes on and "
                 "while the core is in reset; a level high when the core reset ends starts a run",
        "done": "mbist_done rises at the end of the run with mbist_pass valid; both hold until the next "
                "accepted start",
        "hold": {"scan_en": 0, "test_mode": 0, "clk_core_period_ns": 8.0},
        "phases": ["top SRAMs and slices 0 and 1", "slices 2 and 3"],
        "cycles": cycles,
        "time_out_cycles": int(limit.group(1).replace(",", "")),
        "status_register": {"address": status[0], "bits": bits},
        "fail_register": {"address": fail[0], "fields": fail[4]},
        "source": f"{Path(interface).name} sections Memory BIST, Top ports and Top registers",
    }


def reset_table(interface):
    rows = table_with(section(interface, "Resets"), ["Reset", "Minimum low", "What it resets"])
    return {row[0]: {"minimum_low": row[1], "resets": row[2]} for row in rows}


if __name__ == "__main__":
    sys.exit(main())
