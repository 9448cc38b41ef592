#!/usr/bin/env python3
# ============================================================================
# handoff_report.py  Hand-off comparisons and summary
# ============================================================================

import math
import os
import re
import sys
import time

DESIGN = "nenagh_csc"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PORT_CHECKS = ("input_setup", "input_hold", "output_setup", "output_hold")
SLACK_CHECKS = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold")
SLACK_TOLERANCE = 2.0
MODEL_TOLERANCE = 8.0
NAMED_PORTS = ("in_valid", "in_data[0]", "hsel", "hwdata[0]", "scan_in[0]",
               "in_ready", "out_valid", "out_data[0]", "hreadyout", "hrdata[0]", "scan_out[0]")


def fail(message):
    print(f"HANDOFF FAIL  {message}")
    sys.exit(1)


def number(text):
    if text in ("INF", "Inf", "inf"):
        return math.inf
    if text in ("-INF", "-Inf", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"'{text}' is not a number")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def difference(original, other):
    if math.isinf(original) or math.isinf(other):
        return 0.0 if original == other else math.inf
    return other - original


def shown(value):
    return f"{value:.2f}" if math.isfinite(value) else "INF"


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read().rstrip("\n").split("\n")


def write(path, lines):
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".partial", path)


# ---------------------------------------------------------------- stand-alone SDC
def sdc_report(folder):
    work = os.path.join(folder, "work")
    lines = ["Worst slack in ps of the source SDC (openroad, routed database) and the",
             "stand-alone SDC of the same corner (sta, hand-off netlist), both with",
             f"{DESIGN}.spef and one corner a session. Difference is stand-alone minus",
             f"source, and every one must be within {SLACK_TOLERANCE:.0f} ps.", "",
             f"{'mode':<6} {'corner':<7} {'check':<13} {'source':>9} {'stand-alone':>12} {'difference':>11}"]
    summary = ["", "Worst slack of each mode and corner, source and stand-alone, and the",
               "largest difference on port paths, in ps.", "",
               f"{'mode':<6} {'corner':<7} {'setup':>17} {'hold':>17} {'port paths':>11}"]
    errors = []
    references = []
    for mode in MODES:
        for corner in CORNERS:
            figures = {}
            for view in ("original", "handoff"):
                for words in read_lines(os.path.join(work, f"{view}_{mode}_{corner}.txt")):
                    if words[0] == "slack":
                        figures[(view, words[1])] = number(words[2])
                    elif words[0] == "reference" and len(words) == 6:
                        clock, pin, mean, arrival = words[1], words[2], number(words[3]), number(words[4])
                        same = "same" if words[5] == pin else words[5]
                        references.append(f"{mode:<6} {corner:<7} {clock:<9} {mean:>9.2f} {arrival:>9.2f} "
                                          f"{arrival - mean:>7.2f}  {pin}  {same}")
                    else:
                        fail(f"{view}_{mode}_{corner}.txt: line not read: {' '.join(words)}")
            deltas = {}
            for check in SLACK_CHECKS:
                if ("original", check) not in figures or ("handoff", check) not in figures:
                    fail(f"{mode} {corner}: no {check} slack in the figures")
                original = figures[("original", check)]
                handoff = figures[("handoff", check)]
                delta = difference(original, handoff)
                deltas[check] = delta
                lines.append(f"{mode:<6} {corner:<7} {check:<13} {shown(original):>9} {shown(handoff):>12} {shown(delta):>11}")
                if abs(delta) > SLACK_TOLERANCE:
                    errors.append(f"{mode} {corner} {check} differs by {shown(delta)} ps")
            port = max((deltas[check] for check in PORT_CHECKS), key=abs)
            pairs = [f"{shown(figures[('original', check)])} / {shown(figures[('handoff', check)])}"
                     for check in ("setup", "hold")]
            summary.append(f"{mode:<6} {corner:<7} {pairs[0]:>17} {pairs[1]:>17} {shown(port):>11}")

            log = os.path.join(work, "logs", f"handoff_{mode}_{corner}.log")
            warnings = [" ".join(words) for words in read_lines(log)
                        if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", words[0])]
            for warning in warnings[:5]:
                errors.append(f"{mode} {corner} stand-alone SDC: {warning}")
            if len(warnings) > 5:
                errors.append(f"{mode} {corner} stand-alone SDC: {len(warnings) - 5} more warnings")
        if not any(line.startswith(f"{mode:<6} ") for line in references):
            errors.append(f"{mode}: no reference pin in any stand-alone SDC")

    lines += summary
    lines += ["", "Reference pin of each stand-alone SDC against the mean clock arrival that",
              "sign-off measures at that corner, in ps, and the pin that sign-off took.", "",
              f"{'mode':<6} {'corner':<7} {'clock':<9} {'mean':>9} {'pin':>9} {'offset':>7}  pin  sign-off pin"]
    lines += references
    lines += [""] + [f"error: {error}" for error in errors]
    lines.append("SDC CHECK " + ("FAIL" if errors else "PASS"))
    if errors:
        print("\n".join(lines))
        fail(f"{len(errors)} error(s) in the stand-alone SDC comparison")
    write(os.path.join(folder, "sdc_check.txt"), lines)


# ---------------------------------------------------------------- clock arrival
def clocks_report(folder):
    work = os.path.join(folder, "work")
    arrivals = {}
    means = {}
    between = {}
    for mode in MODES:
        for corner in CORNERS:
            for words in read_lines(os.path.join(work, f"clocks_{mode}_{corner}.txt")):
                if words[0] == "arrival" and len(words) == 9:
                    arrivals[(mode, words[2], words[3], corner)] = (int(words[4]), *map(number, words[5:8]), words[8])
                elif words[0] == "mean" and len(words) == 5:
                    means[(mode, words[2], corner)] = (number(words[3]), words[4].split(","))
                elif words[0] == "between" and len(words) == 5:
                    between[(words[1], words[2], corner)] = (number(words[3]), number(words[4]))
                else:
                    fail(f"clocks_{mode}_{corner}.txt: line not read: {' '.join(words)}")

    lines = ["Clock arrival in ps at the register clock pins, from the source SDC on the",
             "routed database with one corner a session, as sign-off reads it. Earliest",
             "is the early and latest the late arrival at any flop or register file, with",
             "the SDC's derates, so latest is the insertion from the clock port. Mean is",
             "midway between early and late arrival over the flops, as sign-off counts",
             "it, over the sinks of one port where a clock has two.", "",
             f"{'mode':<6} {'clock':<9} {'port':<9} {'corner':<7} {'sinks':>6} {'earliest':>9} {'mean':>9} {'latest':>9}  latest pin"]
    rows = (("func", "core_clk", "core_clk"), ("func", "hclk", "hclk"),
            ("shift", "scan_clk", "core_clk"), ("shift", "scan_clk", "hclk"), ("shift", "scan_clk", "both"))
    for mode, clock, port in rows:
        for corner in CORNERS:
            if port == "both":
                if (mode, clock, corner) not in means:
                    fail(f"no mean arrival of {clock} in {mode} at {corner}")
                mean, ports = means[(mode, clock, corner)]
                if sorted(ports) != ["core_clk", "hclk"]:
                    fail(f"{clock} in {mode} at {corner} reaches the ports {','.join(ports)}")
                lines.append(f"{mode:<6} {clock:<9} {port:<9} {corner:<7} {'':>6} {'':>9} {mean:>9.1f}")
                continue
            if (mode, clock, port, corner) not in arrivals:
                fail(f"no arrival of {clock} from port {port} in {mode} at {corner}")
            sinks, earliest, mean, latest, pin = arrivals[(mode, clock, port, corner)]
            if (mode, clock, corner) in means and means[(mode, clock, corner)][1] == [port]:
                mean = means[(mode, clock, corner)][0]
            lines.append(f"{mode:<6} {clock:<9} {port:<9} {corner:<7} {sinks:>6} {earliest:>9.1f} {mean:>9.1f} {latest:>9.1f}  {pin}")

    lines += ["", "Scan clock between the two clock ports in shift. Worst slack in ps of the",
              "paths from the registers of one port's tree to those of the other, timed",
              "with the same scan_clk edge at both ports. A core_clk port that is d ps",
              "later than the hclk port takes d from the hold slack of hclk to core_clk",
              "and from the setup slack of core_clk to hclk, and an earlier one the other",
              "two.", "",
              f"{'corner':<7} {'hclk to core_clk':>19} {'core_clk to hclk':>19} {'core_clk port may be (ps)':>29}",
              f"{'':<7} {'hold':>9} {'setup':>9} {'hold':>9} {'setup':>9} {'after hclk':>14} {'before hclk':>14}"]
    after_all = before_all = math.inf
    for corner in CORNERS:
        for key in (("hclk", "core_clk", corner), ("core_clk", "hclk", corner)):
            if key not in between:
                fail(f"no paths from {key[0]} to {key[1]} in shift at {corner}")
        hold_in, setup_in = between[("hclk", "core_clk", corner)]
        hold_out, setup_out = between[("core_clk", "hclk", corner)]
        after = min(hold_in, setup_out)
        before = min(hold_out, setup_in)
        after_all = min(after_all, after)
        before_all = min(before_all, before)
        lines.append(f"{corner:<7} {shown(hold_in):>9} {shown(setup_in):>9} {shown(hold_out):>9} {shown(setup_out):>9} "
                     f"{shown(after):>14} {shown(before):>14}")
    if not (math.isfinite(after_all) and math.isfinite(before_all)):
        fail("the scan clock window between the two ports is not bounded")
    lines += ["", f"Over SS, TT and FF, scan_clk may reach the core_clk port at most {after_all:.1f} ps",
              f"after and at most {before_all:.1f} ps before the hclk port."]
    write(os.path.join(folder, "clocks.txt"), lines)


# ---------------------------------------------------------------- timing models
def model_report(folder):
    work = os.path.join(folder, "work")
    lines = ["Port slack in ps of the Liberty model (one-instance top) against the flat",
             f"routed block (netlist and {DESIGN}.spef), same corner, work/model.sdc.",
             "Difference is model minus flat, so a positive figure is optimistic.",
             f"Input setup, input hold and clock to output must agree within {MODEL_TOLERANCE:.0f} ps.",
             "The model puts the port load at the output driver and leaves out the",
             "resistance of the wire to the pin, so clock to output is optimistic",
             "where an output buffer sits far from its pin.", "",
             f"{'corner':<7} {'arc':<19} {'ports':>5} {'worst':>8}  port"]
    named = ["", "Named ports.", "",
             f"{'corner':<7} {'port':<12} {'arc':<19} {'flat':>9} {'model':>9} {'difference':>11}"]
    excluded = {}
    errors = []
    for corner in CORNERS:
        rows = read_lines(os.path.join(work, f"model_{corner}.txt"))
        if not rows:
            fail(f"model_{corner}.txt holds no ports")
        arcs = {"input setup": [], "input hold": [], "clock to output": [], "output hold": []}
        for row in rows:
            if len(row) != 7:
                fail(f"model_{corner}.txt: line not read: {' '.join(row)}")
            port, direction, kind = row[:3]
            flat_setup, flat_hold, model_setup, model_hold = map(number, row[3:])
            if kind != "data":
                excluded.setdefault((kind, corner), []).append(port)
                continue
            if direction == "input":
                pairs = (("input setup", flat_setup, model_setup), ("input hold", flat_hold, model_hold))
            else:
                pairs = (("clock to output", flat_setup, model_setup), ("output hold", flat_hold, model_hold))
            for arc, flat, model in pairs:
                delta = difference(flat, model)
                arcs[arc].append((delta, port, flat, model))
                if port in NAMED_PORTS:
                    named.append(f"{corner:<7} {port:<12} {arc:<19} {shown(flat):>9} {shown(model):>9} {shown(delta):>11}")
        for arc, entries in arcs.items():
            if not entries:
                errors.append(f"{corner}: no {arc} arc compared")
                continue
            worst = max(entries, key=lambda entry: abs(entry[0]))
            lines.append(f"{corner:<7} {arc:<19} {len(entries):>5} {shown(worst[0]):>8}  {worst[1]}")
            if arc == "output hold":
                continue
            for delta, port, flat, model in entries:
                if abs(delta) > MODEL_TOLERANCE:
                    errors.append(f"{corner} {arc} at {port}: flat {shown(flat)}, model {shown(model)}")

    lines += named
    lines += ["", "Not compared: clock ports, inputs that drive nothing, and ports whose worst",
              "flat path ends at a set_max_delay bound (-ignore_clock_latency), which a",
              "model of register checks and clock-to-output arcs cannot carry.", ""]
    for (kind, corner), ports in sorted(excluded.items()):
        shown_ports = " ".join(ports[:8]) + (f" and {len(ports) - 8} more" if len(ports) > 8 else "")
        lines.append(f"{corner:<7} {kind:<8} {len(ports):>4}  {shown_ports}")
    lines += ["", "The model holds the late clock-to-output delay only, so output hold is",
              "reported and not judged."]
    lines += [""] + [f"error: {error}" for error in errors]
    lines.append("MODEL CHECK " + ("FAIL" if errors else "PASS"))
    if errors:
        print("\n".join(lines))
        fail(f"{len(errors)} error(s) in the model comparison")
    write(os.path.join(folder, "model_check.txt"), lines)


# ---------------------------------------------------------------- summary
def nominal(path):
    with open(path) as handle:
        text = handle.read(4000)
    found = dict(re.findall(r"nom_(voltage|temperature)\s*:\s*([-\d.]+)", text))
    if len(found) != 2:
        fail(f"{path} gives no nominal voltage and temperature")
    return f"{float(found['voltage']):.2f} V, {float(found['temperature']):.0f} C"


def readme(folder, database):
    models = [(f"{DESIGN}_{corner.lower()}.lib",
               f"timing model, {corner} ({nominal(os.path.join(folder, f'{DESIGN}_{corner.lower()}.lib'))})",
               "model_check.txt") for corner in CORNERS]
    views = [
        (f"{DESIGN}.gds", "layout, copy of the GDS that sign-off judged", "identical to the source (cmp)"),
        (f"{DESIGN}.lef", "abstract, supply pins on M7, occupied layers blocked", "lef_check.txt"),
        *models,
        (f"{DESIGN}.v", "netlist, cells without signal pins left out", "read by every sta check"),
        (f"{DESIGN}_pg.v", "netlist with supply pins, every instance", "VDD and VSS ports declared"),
        (f"{DESIGN}.spef", "parasitics of the routed database", "identical to the source (cmp)"),
        *[(f"{DESIGN}_{mode}_{corner.lower()}.sdc",
           f"{'functional' if mode == 'func' else 'scan shift'} mode constraints at {corner}, stand-alone",
           "sdc_check.txt") for mode in MODES for corner in CORNERS],
    ]
    for name, _, _ in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{name} is missing or empty in {folder}")
    verdicts = {}
    for report in ("lef_check.txt", "sdc_check.txt", "model_check.txt"):
        last = read_lines(os.path.join(folder, report))[-1]
        if last[-1] != "PASS":
            fail(f"{report} does not end in PASS")
        verdicts[report] = " ".join(last)

    lines = [f"{DESIGN} hand-off views", "",
             f"The views below were built by make handoff from {database},",
             "with its SPEF and GDS. Each line gives the file, what it holds and how it",
             "was checked.", ""]
    width = max(len(name) for name, _, _ in views)
    for name, content, check in views:
        lines.append(f"{name:<{width}}  {content:<54} {check}")
    lines += ["", "Checks:"] + [f"  {verdict}" for verdict in verdicts.values()]
    lines += ["",
              "The timing models carry no on-chip variation derate, because",
              "write_timing_model sets the SDC's derates aside. The chip applies its own.",
              "They were written with the test controls free, so they hold the arcs of",
              "both modes, and give the late clock-to-output delay only.",
              "",
              "Each stand-alone SDC holds at its own corner. Its port budgets count from",
              "one register clock pin per clock, the one nearest the mean clock arrival,",
              "measured with that corner loaded alone as sign-off reads it. At another",
              "corner the pin can be 2 ps off the mean, so each corner is timed with its",
              "own file. sdc_check.txt shows the pins and their offsets.", ""]
    lines += read_text(os.path.join(folder, "clocks.txt"))
    lines += ["", "Time of each step in seconds:"]
    for step, seconds in read_lines(os.path.join(folder, "work", "logs", "times.txt")):
        lines.append(f"  {step:<24} {seconds:>5}")
    start = read_lines(os.path.join(folder, "work", "logs", "start.txt"))[0][0]
    lines.append(f"  {'whole run, two at once':<24} {int(time.time()) - int(start):>5}")
    write(os.path.join(folder, "README.txt"), lines)


def main():
    commands = {"sdc": (sdc_report, 3), "clocks": (clocks_report, 3), "model": (model_report, 3),
                "readme": (readme, 4)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1]:
        fail("usage: handoff_report.py sdc|clocks|model FOLDER, or readme FOLDER DATABASE")
    commands[sys.argv[1]][0](*sys.argv[2:])


if __name__ == "__main__":
    main()
