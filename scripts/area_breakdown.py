# ============================================================================
# area_breakdown.py  cells and area of a netlist or a layout, by cause
# ============================================================================
#
#   area_breakdown.py --verilog spr.v [--def 6_final.def] [--power DIR]
#
# Reads the synthesized netlist, the routed layout, or both, with the kit's
# LEF views for sizes and pin directions, and prints:
#   - cells and area by class (registers, clock gates, inverters, buffers by
#     the step that made them, adders, complex gates and so on);
#   - the inverters around the registers: on a register's output, on a
#     register's data input, and on both (a register feeding a register
#     through one inverter);
#   - where the largest logic classes sit, by the module of the registers
#     that they feed;
#   - on a layout, the hold buffers by the class of path that they mend:
#     scan hop (a flop's output to the next flop's scan input), within clk,
#     within axi_clk, between the clocks, port path, or a mix of these;
#   - with --power, the power of the sign-off command's report summed by the
#     same classes, where its report gives power by instance.
#
# Fill, decap and tap cells are counted apart and left out of the cell
# area. A line that this script cannot read stops it with an error.

import argparse
import collections
import fractions
import glob
import gzip
import os
import re
import sys

BUFFERISH = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"area_breakdown: {message}")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size and output pins of every macro in the LEF files."""
    sizes, outputs, inputs = {}, collections.defaultdict(set), collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not sizes:
        fail("no macros read from the LEF files")
    return sizes, outputs, inputs


def base_name(master):
    return VT_SUFFIX.sub("", master)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Design:
    """Cells with their masters, and nets with their (instance, pin) ends.
    Ports are ends with the instance 'PIN'."""

    def __init__(self, kind):
        self.kind = kind
        self.cells = {}
        self.nets = {}
        self.pin_net = collections.defaultdict(dict)
        self.port_dirs = {}

    def link(self, outputs):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, ends in self.nets.items():
            for inst, pin in ends:
                if inst == "PIN":
                    if self.port_dirs.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[inst][pin] = net
                if pin in outputs.get(self.cells.get(inst, ""), ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    design = Design("netlist")
    with open(path) as source:
        text = source.read()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    design.port_dirs[f"{name}[{bit}]"] = direction.upper()
            else:
                design.port_dirs[name] = direction.upper()
    body = text[text.index(");") + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, inst, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        inst = unescape(inst)
        design.cells[inst] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if not net or net.startswith("1'b") or net.startswith("{"):
                continue
            net = unescape(net)
            design.nets.setdefault(net, []).append((inst, pin))
    for port in design.port_dirs:
        if port in design.nets:
            design.nets[port].append(("PIN", port))
        elif re.sub(r"\[\d+\]$", "", port) in design.nets:
            design.nets[re.sub(r"\[\d+\]$", "", port)].append(("PIN", port))
    if not design.cells:
        fail(f"no cells read from {path}")
    return design


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design("layout")
    section = None
    current = None
    pending_pin = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    design.cells[def_name(match.group(1))] = match.group(2)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if match:
                    pending_pin = def_name(match.group(1))
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match and pending_pin:
                    design.port_dirs[pending_pin] = match.group(1)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped[2:].split()[0]
                    current = design.nets.setdefault(def_name(name), [])
                    stripped = stripped[2 + len(name):]
                if current is None:
                    continue
                head = re.split(r"(?:^|\s)\+\s|;", stripped, maxsplit=1)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    current.append(("PIN" if inst == "PIN" else def_name(inst), def_name(pin)))
                if len(head) > 1:
                    current = None
    if not design.cells or not design.nets:
        fail(f"no components or nets read from {path}")
    return design


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def cell_class(inst, master, kind):
    base = base_name(master)
    if PHYSICAL.match(base):
        return "physical"
    if base.startswith("fakeram"):
        return "macro"
    if REGISTER.match(base):
        return "register"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith("TIE"):
        return "tie"
    if BUFFERISH.match(base):
        kind_of = "inverter" if base.startswith("INV") else "buffer"
        if kind == "layout":
            for prefix, step in (("hold", "hold"), ("rebuffer", "repair"), ("split", "repair"),
                                 ("input", "port"), ("output", "port"), ("clkbuf", "clock tree"),
                                 ("CTS_", "clock tree"), ("clkload", "clock tree")):
                if inst.startswith(prefix):
                    return f"{kind_of}, {step}"
            if "_balance" in inst or inst.startswith("cts"):
                return f"{kind_of}, clock tree"
        return f"{kind_of}, logic"
    if base in ("AO32x1", "OA332x1"):
        return f"complex, {base}"
    if re.match(r"^(FA|HA|MAJ)", base):
        return "adder"
    if re.match(r"^X(N)?OR", base):
        return "xor"
    if re.match(r"^(AO|OA|AOI|OAI)\d", base):
        return "complex, other"
    if re.match(r"^(NAND|NOR|AND|OR)\d", base):
        return "simple"
    return "other"


def table(title, rows, header):
    print(title)
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
    print(line)
    print()


# ----------------------------------------------------------------------------
# Analyses
# ----------------------------------------------------------------------------

def class_table(design, sizes, label, power=None):
    counts, areas = collections.Counter(), collections.Counter()
    powers = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for inst, master in design.cells.items():
        if master not in sizes:
            fail(f"no size for {master} ({inst})")
        group = cell_class(inst, master, design.kind)
        counts[group] += 1
        areas[group] += sizes[master]
        if power is not None:
            for k, v in enumerate(power.get(inst, (0.0, 0.0, 0.0))):
                powers[group][k] += v
    logic = [g for g in counts if g not in ("physical", "macro")]
    total_cells = sum(counts[g] for g in logic)
    total_area = sum(areas[g] for g in logic)

    def watts(groups):
        if power is None:
            return ()
        parts = [sum(powers[g][k] for g in groups) * 1e3 for k in range(3)]
        return (f"{parts[0] + parts[1]:.3f}", f"{parts[2]:.4f}", f"{sum(parts):.3f}")

    rows = [(g, counts[g], f"{areas[g]:.1f}", f"{100 * areas[g] / total_area:.1f}%") + watts([g])
            for g in sorted(logic, key=lambda g: -areas[g])]
    rows.append(("all standard cells", total_cells, f"{total_area:.1f}", "100.0%") + watts(logic))
    for g in ("physical", "macro"):
        if counts[g]:
            rows.append((f"({g}, not counted)", counts[g], f"{areas[g]:.1f}", "-") + watts([g]))
    header = ("class", "cells", "area um2", "of area")
    if power is not None:
        header += ("dynamic mW", "leakage mW", "total mW")
    table(f"Cells of the {label} by class", rows, header)
    return counts, areas


def register_inverters(design, label):
    registers = {i for i, m in design.cells.items() if REGISTER.match(base_name(m))}
    on_output, on_data, both = set(), set(), set()
    output_loads = collections.Counter()
    for inst, master in design.cells.items():
        if not base_name(master).startswith("INV") or cell_class(inst, master, design.kind) != "inverter, logic":
            continue
        pins = design.pin_net.get(inst, {})
        source = design.driver.get(pins.get("A"))
        drives_register = any(l in registers and p == "D" for l, p in design.loads.get(pins.get("Y"), []))
        after_register = source is not None and source[0] in registers
        if after_register:
            on_output.add(inst)
            for load, pin in design.loads.get(pins.get("Y"), []):
                if load == "PIN":
                    output_loads["output port"] += 1
                elif load in registers:
                    output_loads[f"register {pin}"] += 1
                elif base_name(design.cells[load]).startswith("fakeram"):
                    output_loads["SRAM input"] += 1
                else:
                    output_loads["logic"] += 1
        if drives_register:
            on_data.add(inst)
        if after_register and drives_register:
            both.add(inst)
    rows = [
        ("registers", len(registers)),
        ("inverters on a register's output", len(on_output)),
        ("inverters on a register's data input", len(on_data)),
        ("of these on both (register to register)", len(both)),
    ]
    table(f"Inverters around the registers of the {label}", rows, ("item", "cells"))
    rows = [(k, v) for k, v in output_loads.most_common()]
    table(f"Loads of the inverters on register outputs, {label}", rows, ("load", "pins"))


def module_of(register):
    name = re.sub(r"\$.*$", "", register)
    parts = name.split(".")
    return ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[:-1]) or "(top)"


def where_logic(design, label, names=("AO32x1", "OA332x1"), depth=6):
    registers = {i for i, m in design.cells.items() if REGISTER.match(base_name(m))}
    for cell_name in names:
        places = collections.Counter()
        for inst, master in design.cells.items():
            if base_name(master) != cell_name:
                continue
            seen, frontier, found = {inst}, [inst], set()
            for _ in range(depth):
                nxt = []
                for cell in frontier:
                    for pin, net in design.pin_net.get(cell, {}).items():
                        if design.driver.get(net, (None,))[0] != cell:
                            continue
                        for load, load_pin in design.loads.get(net, []):
                            if load in registers:
                                found.add(module_of(load))
                            elif load != "PIN" and load not in seen:
                                seen.add(load)
                                nxt.append(load)
                if found:
                    break
                frontier = nxt
            for module in sorted(found) or ["(no register within 6 cells)"]:
                places[module] += fractions.Fraction(1, max(1, len(found)))
        rows = [(m, f"{float(c):.0f}") for m, c in places.most_common(12)]
        rows.append(("all", f"{float(sum(places.values())):.0f}"))
        table(f"Where {cell_name} sits in the {label}: module of the registers it feeds (shared cells split)",
              rows, ("module of the registers fed", "cells"))


def clock_roots(design):
    """Clock port that reaches each register's clock pin."""
    roots = {}

    def root_of(net, depth=0):
        if depth > 64 or net is None:
            return None
        if net in roots:
            return roots[net]
        driver = design.driver.get(net)
        if driver is None:
            result = None
        elif driver[0] == "PIN":
            result = driver[1]
        else:
            master = base_name(design.cells[driver[0]])
            pins = design.pin_net.get(driver[0], {})
            if master.startswith("ICG"):
                result = root_of(pins.get("CLK"), depth + 1)
            elif BUFFERISH.match(master):
                result = root_of(pins.get("A"), depth + 1)
            else:
                result = None
        roots[net] = result
        return result

    clocks = {}
    for inst, master in design.cells.items():
        base = base_name(master)
        if REGISTER.match(base) or base.startswith("fakeram"):
            pin = "CLK" if REGISTER.match(base) else "clk"
            clocks[inst] = root_of(design.pin_net.get(inst, {}).get(pin))
    return clocks


def hold_classes(design, sizes, power):
    clocks = clock_roots(design)
    registers = {i for i, m in design.cells.items() if REGISTER.match(base_name(m))}

    def is_buffer(inst):
        return inst != "PIN" and BUFFERISH.match(base_name(design.cells[inst])) \
            and not cell_class(inst, design.cells[inst], "layout").endswith("clock tree")

    def upstream(inst):
        seen = set()
        while True:
            net = design.pin_net[inst].get("A")
            driver = design.driver.get(net)
            if driver is None:
                return ("none", None)
            if driver[0] == "PIN":
                return ("port", driver[1])
            if is_buffer(driver[0]) and driver[0] not in seen:
                seen.add(driver[0])
                inst = driver[0]
                continue
            return ("cell", driver[0])

    def downstream(inst):
        ends, frontier, seen = [], [inst], {inst}
        while frontier:
            cell = frontier.pop()
            net = design.pin_net[cell].get("Y")
            for load, pin in design.loads.get(net, []):
                if load != "PIN" and is_buffer(load):
                    if load not in seen:
                        seen.add(load)
                        frontier.append(load)
                else:
                    ends.append((load, pin))
        return ends

    classes = collections.Counter()
    areas = collections.Counter()
    powers = collections.Counter()
    for inst, master in design.cells.items():
        if not inst.startswith("hold"):
            continue
        kind, source = upstream(inst)
        ends = downstream(inst)
        labels = set()
        for load, pin in ends:
            if load == "PIN" or kind == "port":
                labels.add("port path")
            elif load in registers and pin == "SI":
                labels.add("scan hop")
            elif load in registers or base_name(design.cells[load]).startswith("fakeram"):
                sink_clock = clocks.get(load)
                source_clock = clocks.get(source) if kind == "cell" and source in clocks else sink_clock
                if source_clock != sink_clock:
                    labels.add("between the clocks")
                else:
                    labels.add(f"within {sink_clock}")
            else:
                labels.add("into logic")
        label = " and ".join(sorted(labels)) if labels else "no load"
        classes[label] += 1
        areas[label] += sizes[master]
        if power is not None:
            powers[label] += sum(power.get(inst, (0.0, 0.0, 0.0)))
    header = ("class of path", "hold buffers", "area um2") + (("power mW",) if power is not None else ())
    rows = [(k, v, f"{areas[k]:.1f}") + ((f"{powers[k] * 1e3:.3f}",) if power is not None else ())
            for k, v in classes.most_common()]
    rows.append(("all", sum(classes.values()), f"{sum(areas.values()):.1f}")
                + ((f"{sum(powers.values()) * 1e3:.3f}",) if power is not None else ()))
    table("Hold buffers of the layout by the class of path that they mend", rows, header)
    scan_hops(design, registers, is_buffer)


def scan_hops(design, registers, is_buffer):
    """Each scan input's hop from the flop before it, by whether both flops
    hang on the same leaf net of the clock tree, with the hold buffers on
    the hop."""
    hops = collections.Counter()
    buffers = collections.Counter()
    for inst in registers:
        net = design.pin_net.get(inst, {}).get("SI")
        if net is None:
            continue
        count, driver = 0, design.driver.get(net)
        while driver and driver[0] != "PIN" and is_buffer(driver[0]):
            count += driver[0].startswith("hold")
            driver = design.driver.get(design.pin_net[driver[0]].get("A"))
        if not driver or driver[0] not in registers:
            continue
        same = design.pin_net[driver[0]].get("CLK") == design.pin_net[inst].get("CLK")
        key = ("same leaf" if same else "other leaf", "buffered" if count else "direct")
        hops[key] += 1
        buffers[key] += count
    rows = []
    for leaf in ("same leaf", "other leaf"):
        for state in ("direct", "buffered"):
            rows.append((f"{leaf}, {state}", hops[(leaf, state)], buffers[(leaf, state)]))
    rows.append(("all", sum(hops.values()), sum(buffers.values())))
    table("Scan hops from flop to flop by the clock leaf of the two flops", rows,
          ("hops", "count", "hold buffers"))


def read_power(path, design):
    """Internal, switching and leakage power in watts of each instance."""
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"unknown columns in {path}: {header}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"short line in {path}: {line.strip()}")
            power[fields[0]] = tuple(float(v) for v in fields[2:5])
    missing = [i for i, m in design.cells.items() if i not in power and not PHYSICAL.match(base_name(m))]
    if missing:
        fail(f"{len(missing)} cells of the layout have no power in {path}, such as {missing[0]}")
    return power


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="routed layout")
    parser.add_argument("--power", help="the sign-off command's power/instances.tsv of the same layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()
    if not args.verilog and not args.def_file:
        fail("give --verilog, --def or both")
    lefs = [os.path.join(args.lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(args.lef_dir, f) for f in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
    sizes, outputs, _ = read_lef(lefs)

    if args.verilog:
        design = read_verilog(args.verilog)
        design.link(outputs)
        label = f"synthesized netlist {os.path.basename(args.verilog)}"
        class_table(design, sizes, label)
        register_inverters(design, label)
        where_logic(design, label)
    if args.def_file:
        design = read_def(args.def_file)
        design.link(outputs)
        power = read_power(args.power, design) if args.power else None
        label = f"routed layout {os.path.basename(args.def_file)}"
        class_table(design, sizes, label, power)
        register_inverters(design, label)
        hold_classes(design, sizes, power)


if __name__ == "__main__":
    main()
