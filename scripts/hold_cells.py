#!/usr/bin/env python3
# ============================================================================
# hold_cells.py  Hold cells by endpoint class, mode and corner
# ============================================================================
"""Reads the session files of scripts/hold_cells.tcl (one per mode and corner)
and prints the hold cells by the class of endpoint that they serve and by the
mode and corner in which that endpoint's hold slack is least."""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIELDS = {"session": 5, "end": 6, "cell": 4, "cells": 3}


def fail(message):
    print(f"HOLD CELLS FAIL  {message}")
    sys.exit(1)


def read_session(path):
    if not path.is_file():
        fail(f"{path} is missing")
    session = {"ends": {}, "cells": {}, "count": None}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        tag = fields[0]
        if tag not in FIELDS or len(fields) != FIELDS[tag]:
            fail(f"unparsed line in {path}: {line[:80]}")
        if tag == "session":
            session["mode"], session["corner"] = fields[1], fields[2]
            session["database"] = fields[3]
        elif tag == "end":
            _, pin, region, start, start_region, slack = fields
            session["ends"][pin] = (float(slack), region, start, start_region)
        elif tag == "cell":
            session["cells"][fields[1]] = (fields[2], fields[3].split())
        else:
            session["count"] = int(fields[1])
    if session["count"] is None or session["count"] != len(session["cells"]):
        fail(f"{path} is incomplete")
    return session


def endpoint_class(pin, facts):
    name = pin.rsplit("/", 1)[-1]
    slack, region, start, start_region = facts
    if "/" not in pin:
        return "output port"
    if re.match(r"w(data|mask)_in", name):
        return "register file data"
    if re.match(r"[wr]addr_in", name):
        return "register file address"
    if name in ("wen_in", "ren_in"):
        return "register file enable"
    if name == "SI":
        return "scan in, same region" if start_region == region else "scan in, across regions"
    if name == "SE":
        return "scan enable"
    if name == "ENA":
        return "clock gate enable"
    if start == "-" or "/" not in start:
        return "input port to register"
    if re.search(r"reset|rst", pin + " " + start):
        return "reset"
    if start_region == region:
        return "register to register, same region"
    return "register to register, across regions"


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/hold_cells")
    sessions = [read_session(folder / f"{mode}_{corner}.tsv")
                for mode in ("func", "shift") for corner in ("FF", "SS")]
    cells = sessions[0]["cells"]
    for session in sessions[1:]:
        if session["cells"].keys() != cells.keys():
            fail("the sessions list different hold cells")

    table = Counter()
    by_binding = Counter()
    masters = Counter()
    examples = {}
    for name, (master, served) in cells.items():
        masters[master] += 1
        if name.startswith("hold_input_"):
            origin = "input register pads (tree step)"
        elif name.startswith("eco_hold"):
            origin = "ECO"
        else:
            origin = "repair"
        worst = None
        for session in sessions:
            for pin in served:
                if pin in session["ends"]:
                    facts = session["ends"][pin]
                    key = (facts[0], session["mode"], session["corner"], pin)
                    if worst is None or key < worst[0]:
                        worst = (key, facts)
        if worst is None:
            klass, binding = "no timed endpoint", "-"
        else:
            (slack, mode, corner, pin), facts = worst
            klass = endpoint_class(pin, facts)
            binding = f"{mode} {corner}"
            examples.setdefault((klass, binding), (name, pin, slack, facts))
        table[(origin, klass, binding)] += 1
        by_binding[binding] += 1

    print(f"Hold cells of {sessions[0]['database']}: {len(cells)}")
    for master, count in masters.most_common():
        print(f"  {master:24s} {count:6d}")
    print()
    print(f"{'origin':34s} {'endpoint class':40s} {'binding':9s} {'cells':>6s}")
    for (origin, klass, binding), count in sorted(table.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"{origin:34s} {klass:40s} {binding:9s} {count:6d}")
    print()
    classes = Counter()
    for (origin, klass, binding), count in table.items():
        classes[(origin, klass)] += count
    print(f"{'origin':34s} {'endpoint class':40s} {'cells':>6s}")
    for (origin, klass), count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{origin:34s} {klass:40s} {count:6d}")
    print()
    print("Least hold slack of each class (one served endpoint, ps)")
    for (klass, binding), (name, pin, slack, facts) in sorted(examples.items()):
        print(f"  {klass:40s} {binding:9s} {slack:8.2f}  {pin}  from {facts[2]} ({facts[3]} to {facts[1]})  via {name}")

    # Endpoint slack spread per class at the binding corner
    print()
    print("Served endpoints by class and hold slack at FF (ps)")
    spread = defaultdict(list)
    seen = set()
    for name, (master, served) in cells.items():
        for pin in served:
            if pin in seen:
                continue
            seen.add(pin)
            best = None
            for session in sessions:
                if pin in session["ends"] and session["corner"] == "FF":
                    facts = session["ends"][pin]
                    if best is None or facts[0] < best[0]:
                        best = facts
            if best is not None:
                spread[endpoint_class(pin, best)].append(best[0])
    for klass, values in sorted(spread.items()):
        values.sort()
        print(f"  {klass:40s} {len(values):6d} endpoints, slack min {values[0]:7.2f} "
              f"median {values[len(values) // 2]:7.2f} max {values[-1]:7.2f}")


if __name__ == "__main__":
    main()
