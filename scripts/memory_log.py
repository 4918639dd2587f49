#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# memory_log.py : memory and time of each part of make signoff
# ------------------------------------------------------------------------------
"""usage: memory_log.py sample LOG [SECONDS]   one JSON line a sample until killed
          memory_log.py summary LOG           a table of the parts, fails on no samples"""

import json
import os
import re
import sys
import time

SIGNOFF = re.compile(r"signoff run signoff/(\S+)\.toml")
OWN = re.compile(r"make(?: \S+)*? (own-checks(?:-eco\d)?)(?:\s|$)")
STAGE = re.compile(r"flow/scripts/stage\.sh (\S+)")


def processes():
    """{pid: (parent, resident MB, command line, FLOW_DIR)}"""
    found = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as file:
                parent = int(file.read().rsplit(")", 1)[1].split()[1])
            with open(f"/proc/{entry}/statm") as file:
                resident = int(file.read().split()[1]) * os.sysconf("SC_PAGE_SIZE") / 2**20
            with open(f"/proc/{entry}/cmdline", "rb") as file:
                command = file.read().replace(b"\0", b" ").decode(errors="replace")
            with open(f"/proc/{entry}/environ", "rb") as file:
                flow = next((item[9:].decode() for item in file.read().split(b"\0") if item.startswith(b"FLOW_DIR=")), "")
        except (OSError, IndexError, ValueError):
            continue
        found[int(entry)] = (parent, resident, command, flow)
    return found


def part_of(pid, table, cache):
    """The part that a process serves: its nearest ancestor that is a sign-off, own checks or a flow stage"""
    chain = []
    part = "other"
    while pid in table:
        if pid in cache:
            part = cache[pid]
            break
        chain.append(pid)
        parent, _, command, flow = table[pid]
        for pattern, name in ((SIGNOFF, "signoff {}"), (OWN, "{}")):
            match = pattern.search(command)
            if match:
                part = name.format(match.group(1))
                break
        else:
            if STAGE.search(command):
                revision = os.path.basename(os.path.dirname(flow.rstrip("/"))) if "eco" in flow else "base"
                part = f"build {revision}"
            else:
                pid = parent
                continue
        break
    for one in chain:
        cache[one] = part
    return part


def sample(log, period):
    with open(log, "a") as output:
        while True:
            with open("/proc/meminfo") as file:
                info = {line.split(":")[0]: int(line.split()[1]) for line in file}
            table, cache, parts = processes(), {}, {}
            for pid, (_, resident, _, _) in table.items():
                part = part_of(pid, table, cache)
                parts[part] = parts.get(part, 0) + resident
            used = (info["MemTotal"] - info["MemAvailable"]) / 1024
            output.write(json.dumps({"time": int(time.time()), "used_mb": round(used),
                                     "parts": {name: round(mb) for name, mb in parts.items() if mb >= 50}}) + "\n")
            output.flush()
            time.sleep(period)


def summary(log):
    if not os.path.isfile(log):
        sys.exit(f"memory_log: no log {log}")
    with open(log) as file:
        samples = [json.loads(line) for line in file if line.strip()]
    if not samples:
        sys.exit(f"memory_log: no samples in {log}")
    start = samples[0]["time"]
    peak = max(samples, key=lambda one: one["used_mb"])
    spans = {}
    for one in samples:
        for name, mb in one["parts"].items():
            first, last, most = spans.get(name, (one["time"], one["time"], 0))
            spans[name] = (first, one["time"], max(most, mb))
    print(f"memory_log: {len(samples)} samples over {(samples[-1]['time'] - start) / 3600:.2f} h; "
          f"peak in use {peak['used_mb'] / 1024:.1f} GB at {(peak['time'] - start) / 60:.0f} min")
    print(f"  {'part':<22} {'from min':>8} {'to min':>7} {'minutes':>7} {'peak GB':>7}")
    for name, (first, last, most) in sorted(spans.items(), key=lambda item: item[1][0]):
        if name == "other":
            continue
        print(f"  {name:<22} {(first - start) / 60:8.0f} {(last - start) / 60:7.0f} {(last - first) / 60:7.0f} {most / 1024:7.1f}")
    print("  at the peak: " + ", ".join(f"{name} {mb / 1024:.1f} GB" for name, mb in sorted(peak["parts"].items())))


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "sample":
        sample(sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 15)
    elif len(sys.argv) == 3 and sys.argv[1] == "summary":
        summary(sys.argv[2])
    else:
        sys.exit(__doc__)
