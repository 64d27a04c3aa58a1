# ============================================================================
# flip_registers.py  registers that store their complement, where it saves
# inverters
# ============================================================================
#
#   flip_registers.py IN.v OUT.v RECORD.txt [--all-pairs]
#
# Not part of the flow: it was tried on release 1.0's netlist and not
# adopted (runs/area_recovery.rst, runs 31 and 32), and is kept so that the
# trial can be made again. --all-pairs also turns registers whose inverter
# is the only cell between two registers (run 31); without it such pairs
# are left alone (run 32).
#
# The kit's scan flop has an inverted output alone, so synthesis leaves an
# inverter behind many registers to give the stored value back, and often
# one before the data pin as well. A register that stores the complement
# of its value needs neither: its data pin takes the complement (the
# inverter before it goes, or one is added) and its output gives the value
# itself (the inverters behind it go, and one is added for any other load,
# which read the complement before).
#
# A register is turned where that takes out more inverters than it adds,
# one register at a time, each on the netlist as the ones before it left
# it. Registers with an asynchronous set or clear, registers that drive a
# port, and inverters on a port are left alone. Each turned register is
# listed in RECORD.txt; its function at the ports is unchanged, which the
# equivalence check of the netlist against the RTL proves, but it stores
# the complement of the RTL's register of its name.

import collections
import re
import sys

REGISTER = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_(R|L|SL)$")
NEW_INVERTER = "INVx1_ASAP7_75t_R"


def fail(message):
    sys.exit(f"flip_registers: {message}")


source_path, target_path, record_path = sys.argv[1:4]
all_pairs = "--all-pairs" in sys.argv[4:]
with open(source_path) as source:
    text = source.read()

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

head_end = text.index(");") + 2
module_end = text.rindex("endmodule")
head, body, tail = text[:head_end], text[head_end:module_end], text[module_end:]

ports = set()
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        ports.add(name)

declarations = []
instances = collections.OrderedDict()
pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);\s*$", re.M | re.S)
position = 0
for match in pattern.finditer(body):
    master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
    if master in ("input", "output", "wire", "assign"):
        continue
    if position == 0:
        position = match.start()
    connections = collections.OrderedDict()
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
        connections[pin] = net
    instances[name] = [master, connections]
if not instances:
    fail(f"no instances in {source_path}")
preamble = body[:position]
if re.search(r"^\s*assign\b", body, re.M):
    fail("the netlist has assign statements, which this script does not follow")

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUTS


driver = {}
loads = collections.defaultdict(set)
for name, (master, connections) in instances.items():
    for pin, net in connections.items():
        if is_output(master, pin):
            driver[net] = (name, pin)
        else:
            loads[net].add((name, pin))


def connect(name, pin, net):
    master, connections = instances[name]
    old = connections[pin]
    loads[old].discard((name, pin))
    connections[pin] = net
    loads[net].add((name, pin))


def remove(name):
    master, connections = instances.pop(name)
    for pin, net in connections.items():
        if is_output(master, pin):
            driver.pop(net, None)
        else:
            loads[net].discard((name, pin))


serial = 0


def new_inverter(input_net, stem):
    global serial
    serial += 1
    name = f"polarity_inv_{serial}"
    net = f"polarity_net_{serial}"
    instances[name] = [NEW_INVERTER, collections.OrderedDict([("A", input_net), ("Y", net)])]
    loads[input_net].add((name, "A"))
    driver[net] = (name, "Y")
    return net


def is_inverter(name):
    return INVERTER.match(instances[name][0]) is not None


# ----------------------------------------------------------------------------
# Turning
# ----------------------------------------------------------------------------

def plan(register):
    master, connections = instances[register]
    q_net, d_net = connections.get("QN"), connections.get("D")
    if q_net is None or d_net is None or q_net in ports or (register, "D") in loads[q_net]:
        return None
    q_inverters, others = [], []
    for load, pin in loads[q_net]:
        if is_inverter(load) and instances[load][1]["Y"] not in ports:
            q_inverters.append(load)
        else:
            others.append((load, pin))
    if not q_inverters:
        return None
    d_inverter = None
    source = driver.get(d_net)
    if source and is_inverter(source[0]) and len(loads[d_net]) == 1 and d_net not in ports \
            and instances[source[0]][1]["A"] not in ports:
        d_inverter = source[0]
    if d_inverter in q_inverters:
        return None
    # An inverter between two registers is the only delay of that hop, and
    # a hold buffer would take its place, so such a pair is left alone.
    for inverter in ([] if all_pairs else q_inverters):
        if any(REGISTER.match(instances[load][0]) and pin == "D"
               for load, pin in loads[instances[inverter][1]["Y"]]):
            return None
    if d_inverter and not all_pairs:
        source = driver.get(instances[d_inverter][1]["A"])
        if source and REGISTER.match(instances[source[0]][0]):
            return None
    gain = len(q_inverters) - (1 if others else 0) + (1 if d_inverter else -1)
    return gain, q_inverters, others, d_inverter


turned = []
removed = added = 0
for register in sorted(n for n, (m, _) in instances.items() if REGISTER.match(m)):
    if register not in instances:
        continue
    result = plan(register)
    if result is None or result[0] <= 0:
        continue
    gain, q_inverters, others, d_inverter = result
    master, connections = instances[register]
    q_net, d_net = connections["QN"], connections["D"]

    # Data pin: the complement of what it took
    if d_inverter:
        connect(register, "D", instances[d_inverter][1]["A"])
        remove(d_inverter)
        removed += 1
    else:
        connect(register, "D", new_inverter(d_net, register))
        added += 1

    # Output: the value itself, for the loads behind the inverters
    for inverter in q_inverters:
        if inverter not in instances:
            continue
        y_net = instances[inverter][1]["Y"]
        for load, pin in list(loads[y_net]):
            connect(load, pin, q_net)
        remove(inverter)
        removed += 1
    if others:
        complement = new_inverter(q_net, register)
        added += 1
        for load, pin in others:
            connect(load, pin, complement)
    turned.append(register)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

used = set()
for master, connections in instances.values():
    used.update(connections.values())

lines = []
for line in preamble.splitlines():
    match = re.match(r"^\s*wire\s+(\\\S+\s|[\w$]+)\s*;\s*$", line)
    if match and match.group(1).strip() not in used:
        continue
    lines.append(line)
declared = set(re.findall(r"^\s*wire\s+(\\\S+\s|[\w$]+)\s*;", preamble, re.M))
declared = {d.strip() for d in declared}
for net in sorted(n for n in used if n.startswith("polarity_net_")):
    if net not in declared:
        lines.append(f"  wire {net};")
out = [head, "\n".join(lines), "\n"]
for name, (master, connections) in instances.items():
    pins = ",\n".join(f"    .{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in connections.items())
    written = name + " " if name.startswith("\\") else name
    out.append(f"  {master} {written} (\n{pins}\n  );\n")
out.append(tail)
with open(target_path, "w") as target:
    target.write("".join(out))

with open(record_path, "w") as record:
    record.write(f"# generated by scripts/flip_registers.py from {source_path}\n")
    record.write(f"# {len(turned)} registers store their complement; inverters removed {removed}, added {added}\n")
    for register in turned:
        record.write(register + "\n")
print(f"flip registers: {len(turned)} registers store their complement, {removed} inverters removed, "
      f"{added} added, {removed - added} fewer")
