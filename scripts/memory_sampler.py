# ============================================================================
# memory_sampler.py  memory use of a sign-off run over time
# ============================================================================

import argparse
import csv
import os
import sys
import time
from pathlib import Path

KIB = 1024
GIB = 1024 ** 3


def meminfo():
    fields = {}
    with open("/proc/meminfo") as source:
        for line in source:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * KIB
    return fields


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as source:
                stat = source.read()
            with open(f"/proc/{entry}/cmdline", "rb") as source:
                command = source.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except OSError:
            continue
        try:
            folder = os.readlink(f"/proc/{entry}/cwd")
        except OSError:
            folder = ""
        name = stat[stat.index("(") + 1:stat.rindex(")")]
        rest = stat[stat.rindex(")") + 2:].split()
        parent = int(rest[1])
        resident = int(rest[21]) * os.sysconf("SC_PAGE_SIZE")
        table[int(entry)] = (parent, name, resident, command + " " + folder + "/")
    return table


def tree_of(table, root):
    members = {root}
    grown = True
    while grown:
        grown = False
        for pid, (parent, _, _, _) in table.items():
            if parent in members and pid not in members:
                members.add(pid)
                grown = True
    return members & set(table)


# The check that a process serves is read from its command line or its
# working folder, where the sign-off command names the check's folder
# under its output folder.
def check_of(command, out):
    if out and out + "/" in command:
        tail = command.split(out + "/", 1)[1]
        return tail.split("/", 1)[0].split()[0] or "-"
    return "-"


def sample(arguments):
    root = arguments.pid
    start = time.time()
    with open(arguments.output, "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["seconds", "used_gib", "swap_gib", "tree_gib", "process", "check", "resident_gib"])
        while True:
            table = processes()
            if root not in table:
                break
            memory = meminfo()
            used = memory["MemTotal"] - memory["MemAvailable"]
            swap = memory["SwapTotal"] - memory["SwapFree"]
            members = tree_of(table, root)
            tree = sum(table[pid][2] for pid in members)
            seconds = round(time.time() - start)
            largest = sorted(members, key=lambda pid: -table[pid][2])[:arguments.top]
            for pid in largest:
                _, name, resident, command = table[pid]
                writer.writerow([seconds, f"{used / GIB:.2f}", f"{swap / GIB:.2f}", f"{tree / GIB:.2f}",
                                 f"{pid}:{name}", check_of(command, arguments.out), f"{resident / GIB:.2f}"])
            sink.flush()
            time.sleep(arguments.interval)


def summary(arguments):
    rows = list(csv.DictReader(open(arguments.output)))
    if not rows:
        sys.exit(f"memory: no samples in {arguments.output}")
    samples = {}
    for row in rows:
        samples.setdefault(int(row["seconds"]), []).append(row)
    total = meminfo()["MemTotal"] / GIB

    def need(seconds):
        first = samples[seconds][0]
        return float(first["used_gib"]) + float(first["swap_gib"])

    peak = max(samples, key=need)
    first = samples[peak][0]
    print(f"memory: {len(samples)} samples over {max(samples) / 60:.0f} min, machine {total:.1f} GiB")
    print(f"memory: peak of memory and swap in use {need(peak):.1f} GiB at {peak / 60:.0f} min "
          f"({first['used_gib']} GiB memory, {first['swap_gib']} GiB swap, run's processes {first['tree_gib']} GiB)")
    for row in samples[peak]:
        print(f"memory:   {row['process']:<24} {row['resident_gib']:>6} GiB  check {row['check']}")
    largest = max(rows, key=lambda row: float(row["resident_gib"]))
    print(f"memory: largest process {largest['process']} {largest['resident_gib']} GiB "
          f"at {int(largest['seconds']) / 60:.0f} min, check {largest['check']}")
    swap = max(float(samples[seconds][0]["swap_gib"]) for seconds in samples)
    print(f"memory: most swap in use {swap:.1f} GiB")


parser = argparse.ArgumentParser(description="memory use of a process tree")
parser.add_argument("output")
parser.add_argument("--pid", type=int, help="root of the tree to sample until it ends")
parser.add_argument("--out", default="", help="sign-off output folder, to name the checks")
parser.add_argument("--interval", type=float, default=5.0)
parser.add_argument("--top", type=int, default=4)
parser.add_argument("--summary", action="store_true")
arguments = parser.parse_args()

if arguments.summary:
    summary(arguments)
else:
    if arguments.pid is None:
        sys.exit("memory: --pid is needed to sample")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    sample(arguments)
