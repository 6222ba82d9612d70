#!/usr/bin/env python3
"""Report excerpts of one sign-off run, for the records in runs/.

Usage: run_excerpts.py SIGNOFF_DIR OWN_DIR RUN LEVEL COMMIT OUT.rst

Reads, and writes into one reStructuredText file:
- timing: the worst setup (and recovery) and hold (and removal) path of
  each mode and corner, from the sign-off's timing tables
  (timing/MODE/CORNER/sta.tsv), with the path's start and end;
- port budgets: per port group, the input and output delays that the SDC
  gives and the worst slack at those ports, per mode and corner;
- IR drop per rail from the sign-off's ir logs, and the current density
  per rail and layer from the own check's log (current.log);
- utilization, final and placed, and the density of each floorplan region,
  from the own floorplan check's log (floorplan.log).

Any table or line that it can't find or parse stops it with an error, so
that a missing section never reads as a zero.
"""
import collections
import json
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
PORT_GROUPS = ("hst_in", "hst_out", "smp_", "sts_", "tst_", "rst_n")


def fail(message):
    sys.exit(f"run_excerpts: {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text().splitlines()


def port_group(name):
    for group in PORT_GROUPS:
        if name.startswith(group):
            return group
    return None


def timing_rows(table):
    """Slack rows: (direction, check, slack, end, start)."""
    rows = []
    for line in read_lines(table):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{table}: unparsed slack row: {line}")
        # the check is "setup", "hold", "recovery", "removal", or
        # "output setup" and "output hold" at output ports
        direction, check = fields[1], fields[2].split()[-1]
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{table}: unparsed slack: {line}")
        rows.append((direction, check, slack, fields[5], fields[6]))
    if not rows:
        fail(f"{table}: no slack rows")
    return rows


def budgets(table):
    """Input and output delays per port group: {(group, kind, minmax): set}."""
    found = collections.defaultdict(set)
    for line in read_lines(table):
        fields = line.split("\t")
        if fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
            continue
        port = fields[-1]
        if not port.startswith("ports:"):
            fail(f"{table}: unparsed delay row: {line}")
        name = port[len("ports:"):]
        minmax = "min" if "-min" in fields else "max" if "-max" in fields else "both"
        found[(port_group(name) or name, fields[1][4:-6], minmax)].add(float(fields[2]))
    return found


def timing_section(signoff):
    out = ["Timing", "------", "",
           "Worst path per mode, corner and check, from the sign-off's timing tables",
           "(setup includes recovery, hold includes removal).", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - mode", "     - corner", "     - check", "     - slack (ns)",
           "     - start", "     - end"]
    ports = []
    for mode in MODES:
        for corner in CORNERS:
            rows = timing_rows(signoff / "timing" / mode / corner / "sta.tsv")
            for label, checks in (("setup", ("setup", "recovery")), ("hold", ("hold", "removal"))):
                chosen = [r for r in rows if r[1] in checks]
                if not chosen:
                    fail(f"{mode} {corner}: no {label} rows")
                worst = min(chosen, key=lambda r: r[2])
                out += [f"   * - {mode}", f"     - {corner}", f"     - {label}",
                        f"     - {worst[2]:+.4f}", f"     - ``{worst[4]}``", f"     - ``{worst[3]}``"]
                by_group = collections.defaultdict(list)
                for row in chosen:
                    for pin in (row[3], row[4]):
                        group = port_group(pin) if "/" not in pin else None
                        if group:
                            by_group[group].append(row[2])
                for group, slacks in sorted(by_group.items()):
                    ports.append((mode, corner, label, group, min(slacks), len(slacks)))
    delays = budgets(signoff / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv")
    out += ["", "Port budgets", "~~~~~~~~~~~~", "",
            "Input and output delays that the SDC of func gives each port group (ns),",
            "and the worst slack of the paths that start or end at those ports.", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - port group", "     - delay", "     - min / max (ns)"]
    for (group, kind, minmax), values in sorted(delays.items()):
        out += [f"   * - {group}", f"     - {kind} {minmax}",
                "     - " + ", ".join(f"{v:g}" for v in sorted(values))]
    out += ["", "Worst slack at each port group over the three corners (ns, with its corner):", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - mode", "     - port group", "     - setup", "     - hold", "     - paths"]
    worst = {}
    for mode, corner, label, group, slack, count in ports:
        key = (mode, group, label)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, corner.split("_")[0], count)
    for mode, group in sorted({(k[0], k[1]) for k in worst}):
        cells = []
        for label in ("setup", "hold"):
            found = worst.get((mode, group, label))
            cells.append(f"{found[0]:+.3f} ({found[1]})" if found else "none timed")
        count = max(worst[k][2] for k in worst if k[:2] == (mode, group))
        out += [f"   * - {mode}", f"     - {group}", f"     - {cells[0]}", f"     - {cells[1]}",
                f"     - {count}"]
    return out


def ir_section(signoff, own):
    out = ["", "IR drop and current density", "---------------------------", "",
           "Static drop per rail from the sign-off's ir logs, and the worst current",
           "density per rail and layer from the own current-density check.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - rail", "     - worst drop", "     - average drop", "     - percent"]
    for rail in ("VDD", "VSS"):
        text = "\n".join(read_lines(signoff / "ir" / f"{rail}.log"))
        worst = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
        average = re.search(r"Average IR drop\s*:\s*(\S+) V", text)
        percent = re.search(r"Percentage drop\s*:\s*(\S+) %", text)
        if not (worst and average and percent):
            fail(f"{rail}.log: no drop summary")
        out += [f"   * - {rail}", f"     - {float(worst.group(1)) * 1e3:.2f} mV",
                f"     - {float(average.group(1)) * 1e3:.2f} mV", f"     - {percent.group(1)}%"]
    out += ["", ".. list-table::", "   :header-rows: 1", "",
            "   * - rail", "     - layer", "     - worst", "     - share of the limit"]
    pattern = re.compile(r"current: (VDD|VSS) (\S+)\s+worst (\S+ mA(?:/um| per cut)) .*?, (\d+)% of (\S+)")
    seen = 0
    verdict = None
    for line in read_lines(own / "current.log"):
        match = pattern.match(line)
        if match:
            rail, layer, value, share, limit = match.groups()
            out += [f"   * - {rail}", f"     - {layer}", f"     - {value}", f"     - {share}% of {limit}"]
            seen += 1
        elif line.startswith("current: pass") or line.startswith("current: fail"):
            verdict = line.split(": ", 1)[1]
    if seen == 0 or verdict is None:
        fail("current.log: no layer lines or no verdict")
    out += ["", f"Own current-density check: {verdict}."]
    return out


def utilization_section(own):
    figures = {}
    for line in read_lines(own / "floorplan.log"):
        if line.startswith("figure: "):
            name, value = line[len("figure: "):].split()
            figures[name] = value
    needed = ("utilization_final_pct", "utilization_placed_pct", "die_area_um2")
    for name in needed:
        if name not in figures:
            fail(f"floorplan.log: no {name}")
    regions = {k: v for k, v in figures.items() if k.startswith("density_")}
    if not regions:
        fail("floorplan.log: no region densities")
    out = ["", "Utilization", "-----------", "",
           "From the own floorplan check on the final database (placed database second).", "",
           f"- final utilization: {figures['utilization_final_pct']}%",
           f"- placed utilization: {figures['utilization_placed_pct']}%",
           f"- die area: {figures['die_area_um2']} um2"]
    for name, value in sorted(regions.items()):
        out.append(f"- {name[len('density_'):-len('_pct')].replace('_', ' ')} density: {value}%")
    return out


def main():
    if len(sys.argv) != 7:
        fail(__doc__.split("\n\n")[1])
    signoff, own = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    run, level, commit, target = sys.argv[3], sys.argv[4], sys.argv[5], pathlib.Path(sys.argv[6])
    report = json.loads("\n".join(read_lines(signoff / "report.json")))
    title = f"Report excerpts: run {run}, level {level}"
    lines = [".. Generated by scripts/run_excerpts.py from the run's sign-off and own-check",
             "   folders; edit the generator, not this file.", "",
             title, "=" * len(title), "",
             f"Layout and sign-off from commit {commit}; sign-off verdict {report['verdict']}.", ""]
    lines += timing_section(signoff)
    lines += ir_section(signoff, own)
    lines += utilization_section(own)
    target.write_text("\n".join(lines) + "\n")
    print(f"run_excerpts: wrote {target}")


if __name__ == "__main__":
    main()
