#!/usr/bin/env python3
# Closure summary (doc/closure.rst) from each revision's sign-off report and own-check logs
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
TYPICAL = "typ_1p20V_25C"
UNITS = {"ns": ("{:.3f}", "ns"), "ps": ("{:.0f}", "ps"), "pct": ("{:.2f}", "%"), "mv": ("{:.2f}", "mV"),
         "um": ("{:,.0f}", "um"), "um2": ("{:,.0f}", "um2"), "pf": ("{:.1f}", "pF")}
LABELS = {"utilisation_pct": "utilization", "placed_cells": "placed cells", "cell_area_um2": "cell area",
          "router_violations": "router violations", "wire_length_um": "signal wire length",
          "drc_violations": "DRC violations"}
OTHER_TIMING = ("recovery", "removal", "output_setup", "output_hold", "pulse_width")

# Own checks that make runs on each revision: own-checks on the base, eco-checks on the ECOs
OWN_CHECKS = {
    "clock_report": "clock report",
    "clock_leaves": "clock leaves",
    "scan_shift": "scan shift simulation",
    "xprop": "four-state simulation",
    "views_check": "view check",
}
REVISIONS = {
    "whydah_ecc": ("Base revision", "make own-checks", tuple(OWN_CHECKS)),
    "whydah_ecc_eco1": ("ECO 1", "make eco-checks", ("scan_shift", "clock_leaves", "clock_report")),
    "whydah_ecc_eco": ("ECO revision", "make eco-checks", ("scan_shift", "clock_leaves", "clock_report")),
    "whydah_ecc_eco1_metal": ("Metal-only ECO 1", "make eco1-metal-checks", ("scan_shift", "clock_leaves", "clock_report")),
}
# Figures of an ECO's change against the database before it, read where the frozen check ran
CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
REQUIRED = ("whydah_ecc", "whydah_ecc_eco")


class PageError(Exception):
    pass


def fail(message):
    raise PageError(message)


def search(path, text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{path}: no {what}")
    return match


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)]
    return lines + [""]


def literal(name):
    return f"``{name}``"


class Report:
    def __init__(self, path):
        self.path = path
        try:
            self.data = json.loads(Path(path).read_text())
        except OSError as error:
            fail(f"{path}: no sign-off report ({error.strerror})")
        except json.JSONDecodeError as error:
            fail(f"{path}: not a sign-off report ({error})")
        for key in ("name", "verdict", "not_run", "figures", "checks"):
            if key not in self.data:
                fail(f"{path}: the report has no '{key}'")
        for check, result in self.data["checks"].items():
            for key in ("status", "items", "notes"):
                if key not in result:
                    fail(f"{path}: check '{check}' has no '{key}'")
            for item in result["items"]:
                if not {"name", "status", "text"} <= item.keys():
                    fail(f"{path}: an item of check '{check}' lacks a name, status or text: {item}")

    # Why a check gave nothing to read, or None when it ran
    def absent(self, check):
        if check in self.data["not_run"]:
            return "not run"
        result = self.data["checks"].get(check)
        if result is None:
            fail(f"{self.path}: check '{check}' is neither in the report nor listed as not run")
        if result["status"] == "n/a":
            return "N/A: " + "; ".join(result["notes"])
        errors = [item["text"] for item in result["items"] if item["status"] == "error"]
        if errors:
            return "could not run: " + "; ".join(errors)
        return None

    def figure(self, key):
        if self.data["figures"].get(key) is None:
            fail(f"{self.path}: figure '{key}' is missing")
        value = self.data["figures"][key]
        form, unit = UNITS.get(key.rsplit("_", 1)[-1], ("{:,}", ""))
        return f"{form.format(value)} {unit}".strip()

    def item(self, check, name, pattern):
        for item in self.data["checks"][check]["items"]:
            if item["name"] == name:
                match = re.fullmatch(pattern, item["text"])
                if not match:
                    fail(f"{self.path}: cannot read {check} item '{name}': {item['text']!r}")
                return item, match
        fail(f"{self.path}: check '{check}' has no item '{name}'")


# Item texts of the sign-off report
SLACK = r"(?P<value>-?[\d.]+) ns \(at least [-\d.]+\), (?P<start>\S+)(?: to (?P<end>\S+))?" \
        r"(?:; (?P<missed>\d+ of \d+) endpoints miss, by [\d.]+ ns in all)?"
CLOCK_SLEW = r"(?P<value>[\d.]+ ps) \(at most (?P<limit>[\d.]+)\), (?P<pin>\S+)(?:; (?P<over>\d+) of \d+ pins over)?"
PORT_SKEW = r"(?P<value>[\d.]+) ns \(at most (?P<limit>[\d.]+)\), (?P<pin>\S+) at [-\d.]+, mean [-\d.]+; " \
            r"(?P<over>\d+) of \d+ port registers over"
ELECTRICAL = r"(?P<over>\d+) pins over; worst (?P<pin>\S+) (?P<value>[\d.]+)(?: (?P<unit>\w+))? " \
             r"\(at most (?P<limit>[\d.]+)\)(?:, \S+ [\d.]+(?: \w+)? \(at most [\d.]+\))*"
IR_DROP = r"(?P<percent>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<millivolts>[\d.]+) mV at (?P<place>\S+ \([-\d.]+, [-\d.]+\))"


def path_text(match):
    text = literal(match["start"])
    if match["end"]:
        text += f" to {literal(match['end'])}"
    if match["missed"]:
        text += f", {match['missed']} endpoints miss"
    return text


def timing_section(report, run):
    lines = ["Setup and hold", "~" * 14, ""]
    if report.absent("slack"):
        return lines + [f"The slack check gave no figures in {run} ({report.absent('slack')}).", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind in ("setup", "hold"):
                value = report.figure(f"{kind}_slack_{mode}_{corner}_ns")
                item, match = report.item("slack", f"{kind}/{mode}/{corner}", SLACK)
                row += [value, path_text(match)]
            rows.append(row)
    lines += table(f"Worst setup and hold paths ({run})",
                   ["mode", "corner", "setup slack", "worst setup path", "hold slack", "worst hold path"],
                   rows, [7, 14, 9, 30, 9, 31])

    rows = []
    for kind in OTHER_TIMING:
        found = [(mode, corner, report.item("slack", f"{kind}/{mode}/{corner}", SLACK)[1])
                 for mode in MODES for corner in CORNERS]
        mode, corner, match = min(found, key=lambda entry: float(entry[2]["value"]))
        rows.append([kind.replace("_", " "), f"{match['value']} ns", f"{mode}, {corner}", path_text(match)])
    return lines + table(f"Other timing checks, least slack over modes and corners ({run})",
                         ["check", "slack", "mode and corner", "path or pin"], rows, [14, 10, 20, 56])


def clock_section(report, own, run):
    lines = ["Clocks", "~" * 6, ""]
    rows = []
    if "clock_report" in own:
        path, text = own["clock_report"]
        verdict = search(path, text, r"^clock report: (PASS|FAIL)$", "clock report verdict")[1]
        sinks = search(path, text, r"^sinks: (\d+), of them (\d+) SRAM clock pins \(slow corner, (\w+) parasitics\)$",
                       "sink count")
        insertion = search(path, text, r"^insertion delay: ([-\d.]+ ns) at (\S+) \(limit ([\d.]+ ns)\)$", "insertion delay")
        skew = search(path, text, r"^skew: ([-\d.]+ ns) \(limit ([\d.]+ ns)\)$", "skew")
        source = f"own clock report, {verdict}, slow corner, {sinks[3]} parasitics, {sinks[1]} sinks"
        rows += [["core_clk insertion delay", f"{insertion[1]} at {literal(insertion[2])}", insertion[3], source],
                 ["core_clk skew", skew[1], skew[2], source]]
    if "clock_leaves" in own:
        path, text = own["clock_leaves"]
        verdict = search(path, text, r"^clock leaves: (PASS|FAIL)$", "clock leaves verdict")[1]
        for unit in ("u_csr_bridge", "u_col_decoder"):
            leaf = search(path, text, rf"^{unit}: largest leaf (\d+) registers \((\S+)\), (\d+) leaves over (\d+)$",
                          f"largest leaf of {unit}")
            rows.append([f"largest clock leaf in {unit}", f"{leaf[1]} registers, {leaf[3]} leaves over the limit",
                         f"{leaf[4]} registers", f"own clock leaves, {verdict}"])
    if report.absent("clocks"):
        lines += [f"The sign-off clock check gave no figures in {run} ({report.absent('clocks')}).", ""]
    else:
        for clock in ("core_clk", "reg_clk"):
            for mode in MODES:
                arrivals = " / ".join(report.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns").split()[0]
                                      for corner in CORNERS)
                rows.append([f"{clock} mean arrival, {mode}, slow / typ / fast", f"{arrivals} ns", "none", "signoff clocks"])
        rows.append(["clock skew", report.figure("clock_skew_ns"), "none", "signoff clocks"])
        skews = [report.item("clocks", item["name"], PORT_SKEW) for item in report.data["checks"]["clocks"]["items"]
                 if item["name"].startswith("port_skew/")]
        if not skews:
            fail(f"{report.path}: check 'clocks' has no port_skew item")
        item, match = min(skews, key=lambda pair: float(pair[1]["limit"]) - float(pair[1]["value"]))
        rows.append([f"port skew, least margin ({item['name']})", f"{match['value']} ns at {literal(match['pin'])}",
                     f"{match['limit']} ns", "signoff clocks"])
        for mode in MODES:
            item, match = report.item("clocks", f"slew/{mode}/{TYPICAL}", CLOCK_SLEW)
            over = f", {match['over']} pins over" if match["over"] else ""
            rows.append([f"clock-pin slew, {mode}, {TYPICAL}", f"{match['value']} at {literal(match['pin'])}{over}",
                         f"{match['limit']} ps", "signoff clocks"])
    if rows:
        lines += table(f"Clock tree ({run})", ["figure", "value", "limit", "from"], rows, [24, 36, 10, 30])
    return lines


def electrical_section(report, run):
    lines = ["Electrical", "~" * 10, ""]
    if report.absent("electrical"):
        return lines + [f"The electrical check gave no figures in {run} ({report.absent('electrical')}).", ""]
    rows = []
    for kind in ("slew", "capacitance", "fanout"):
        for corner in CORNERS:
            texts = {mode: report.item("electrical", f"{kind}/{mode}/{corner}", ELECTRICAL) for mode in MODES}
            groups = [MODES] if len({item["text"] for item, match in texts.values()}) == 1 else [(mode,) for mode in MODES]
            for modes in groups:
                item, match = texts[modes[0]]
                unit = f" {match['unit']}" if match["unit"] else ""
                rows.append([kind, ", ".join(modes), corner, match["over"],
                             f"{match['value']}{unit} at {literal(match['pin'])}", match["limit"] + unit])
    item, match = report.item("electrical", "port_buffers", r"(\d+) ports meet logic with no buffer or pad between")
    lines += table(f"Slew, capacitance and fanout ({run})",
                   ["item", "mode", "corner", "pins over", "worst pin", "limit"], rows, [11, 11, 16, 8, 44, 10])
    return lines + [f"Port buffers in {run}: {match[0]}.", ""]


def layout_section(report, run):
    lines = ["Power grid and layout", "~" * 21, ""]
    if report.absent("ir"):
        lines += [f"The IR drop check gave no figures in {run} ({report.absent('ir')}).", ""]
    else:
        rows = []
        for rail in ("VDD", "VSS"):
            item, match = report.item("ir", f"drop/{rail}", IR_DROP)
            rows.append([rail, f"{match['percent']} %", f"{match['millivolts']} mV", f"{match['limit']} %", match["place"]])
        lines += table(f"Static IR drop ({run})", ["rail", "drop", "drop", "limit", "worst point"], rows, [8, 12, 12, 8, 60])

    rows = []
    for check, figures in (("placement", ("utilisation_pct", "placed_cells", "cell_area_um2")),
                           ("routing", ("router_violations", "wire_length_um")), ("antenna", ()),
                           ("drc", ("drc_violations",)), ("lvs", ())):
        if report.absent(check):
            rows.append([check, report.absent(check), "none"])
            continue
        values = [f"{LABELS[name]} {report.figure(name)}" for name in figures]
        if check == "routing":
            values += [report.item(check, "opens", r"\d+ of \d+ signal nets open")[0]["text"],
                       report.item(check, "shorts", r"\d+ shorts")[0]["text"]]
        if check == "antenna":
            values.append(report.item(check, "nets", r"(\d+ nets break an antenna rule)(?:: .*)?")[1][1])
        if check == "lvs":
            tops = [item["name"] for item in report.data["checks"][check]["items"] if item["name"].startswith("top/")]
            if len(tops) != 1:
                fail(f"{report.path}: check 'lvs' has {len(tops)} top/ items, not one")
            values.append(report.item(check, tops[0], r"compared \d+ instances, \d+ nets and \d+ ports")[0]["text"])
            values += [report.item(check, name, rf"\d+ {name}")[0]["text"] for name in ("opens", "shorts")]
        rows.append([check, report.data["checks"][check]["status"], ", ".join(values)])
    return lines + table(f"Layout checks ({run})", ["check", "status", "figures"], rows, [12, 12, 76])


def change_section(report, run):
    lines = ["Change and goals", "~" * 16, ""]
    if report.absent("frozen"):
        lines += [f"The frozen check gave no figures in {run} ({report.absent('frozen')}).", ""]
    else:
        rows = [[f"frozen {item['name']}", item["status"], item["text"]] for item in report.data["checks"]["frozen"]["items"]]
        if not rows:
            fail(f"{report.path}: check 'frozen' has no items")
        rows += [[name.replace("_", " "), "figure", report.figure(name)] for name in CHANGES]
        lines += table(f"Frozen layout and cells changed against the database before ({run})",
                       ["item", "status", "value"], rows, [30, 10, 60])
    if report.absent("goals"):
        return lines + [f"The goals check gave no figures in {run} ({report.absent('goals')}).", ""]
    rows = [[item["name"], item["status"], item["text"]] for item in report.data["checks"]["goals"]["items"]]
    if not rows:
        fail(f"{report.path}: check 'goals' has no items")
    return lines + table(f"Goals of the configuration ({run})", ["goal", "status", "value"], rows, [30, 10, 60])


def own_section(revision, own, run):
    lines = ["Own checks", "~" * 10, ""]
    rows = []
    if "scan_shift" in own:
        path, text = own["scan_shift"]
        verdict = search(path, text, r"^SCAN SHIFT (PASS|FAIL)(?:: (.*))?$", "scan shift verdict")
        lengths = [int(length) for length in re.findall(r"^chain \d+: +(\d+) flops on ", text, re.M)]
        if verdict[1] == "PASS" and not lengths:
            fail(f"{path}: a pass with no chain traced")
        figures = [verdict[2]] if verdict[2] else []
        if lengths:
            figures.append(f"chains of {min(lengths)} to {max(lengths)} flops")
        figures += re.findall(r"^SCAN CHAIN ERROR: (.*)$", text, re.M)
        rows.append([OWN_CHECKS["scan_shift"], verdict[1], ", ".join(figures)])
    if "xprop" in own:
        path, text = own["xprop"]
        verdict = search(path, text, r"^XPROP (PASS|FAIL)(?:: (.*))?$", "four-state verdict")
        beats = re.search(r"^(\d+ beats, \d+ unknown control outputs)$", text, re.M)
        if not beats and not verdict[2]:
            fail(f"{path}: no beat count")
        rows.append([OWN_CHECKS["xprop"], verdict[1], verdict[2] or beats[1]])
    if "views_check" in own:
        rows.append([OWN_CHECKS["views_check"], *views_check(*own["views_check"])])
    not_run = [OWN_CHECKS[name] for name in OWN_CHECKS if name not in REVISIONS[revision][2]]
    if rows:
        lines += ["The clock report and the clock-leaf count are given with the clock tree above.", ""]
        lines += table(f"Own checks ({run})", ["check", "result", "figures"], rows, [20, 8, 72])
    return lines, not_run


def views_check(path, text):
    failures = re.findall(r"^FAIL (.*)$", text, re.M) + re.findall(r"^make.*\*\*\* (.*)$", text, re.M)
    slacks = {}
    for mode, corner, kind, value, port in re.findall(
            r"^(func|shift) (slow|fast) (setup|hold): worst port slack ([-\d.]+) ns at (\S+)$", text, re.M):
        slacks[mode, corner, kind] = (float(value), port)
    missing = [" ".join(key) for key in ((mode, corner, kind) for mode in MODES for corner in ("slow", "fast")
                                           for kind in ("setup", "hold")) if key not in slacks]
    if missing and not failures:
        fail(f"{path}: no worst port slack for {', '.join(missing)}")
    figures = []
    for kind in ("setup", "hold"):
        found = [(value, port, mode, corner) for (mode, corner, each), (value, port) in slacks.items() if each == kind]
        if found:
            value, port, mode, corner = min(found)
            figures.append(f"worst port {kind} slack through the views {value:.3f} ns at {literal(port)} ({mode}, {corner})")
    # The log holds the check's summary twice when make built the views in the same step
    insertions = re.findall(r"^(slow|fast) core_clk insertion delay ([\d.]+) to ([\d.]+) ns$", text, re.M)
    for corner, low, high in dict.fromkeys(insertions):
        figures.append(f"core_clk insertion delay {low} to {high} ns in the {corner} view")
    return ("FAIL" if failures else "PASS"), ", ".join(figures + failures[:2])


def unchecked_section(report, revision, not_run, run):
    lines = ["Not checked", "~" * 11, ""]
    if report.data["not_run"]:
        lines += [f"These sign-off checks were left out of {run}: {', '.join(report.data['not_run'])}.", ""]
    if not_run:
        lines += [f"``{REVISIONS[revision][1]}`` does not run the {' or the '.join(not_run)} on this revision.", ""]
    rows = []
    for check, result in report.data["checks"].items():
        if result["status"] == "n/a":
            rows.append([check, "N/A", "; ".join(result["notes"])])
        pending = {}
        for item in result["items"]:
            if "pending" in item:
                pending.setdefault((item["status"], item["pending"]), []).append(item["name"])
            elif item["status"] == "error":
                rows.append([f"{check} {item['name']}", "could not run", item["text"]])
        for (status, reason), names in pending.items():
            rows.append([f"{check} {', '.join(names)}", f"{status}, pending", reason])
        rows += [[check, "note", note] for note in result["notes"] if result["status"] != "n/a"]
    if rows:
        lines += table(f"Items not met, not applicable or left out ({run})", ["check and item", "state", "reason"],
                       rows, [30, 14, 56])
    return lines


def revision_page(revision, report, own, run):
    title = f"{REVISIONS[revision][0]} ({revision})"
    checks = report.data["checks"]
    states = {}
    for name, result in checks.items():
        states.setdefault(result["status"], []).append(name)
    summary = "; ".join(f"{state}: {', '.join(names)}" for state, names in states.items())
    lines = [title, "-" * len(title), "",
             f"Sign-off verdict in {run}: {report.data['verdict']} ({summary}).", ""]
    lines += timing_section(report, run) + clock_section(report, own, run) + electrical_section(report, run)
    lines += layout_section(report, run) + change_section(report, run)
    own_lines, not_run = own_section(revision, own, run)
    return lines + own_lines + unchecked_section(report, revision, not_run, run)


def read_revision(argument):
    revision, equals, paths = argument.partition("=")
    report_path, colon, own_folder = paths.rpartition(":")
    if not equals or not colon or not report_path or not own_folder:
        fail(f"--revision {argument}: expected NAME=REPORT:OWN_FOLDER")
    if revision not in REVISIONS:
        fail(f"--revision {argument}: unknown revision {revision} (known: {', '.join(REVISIONS)})")
    report = Report(report_path)
    if report.data["name"] != revision:
        fail(f"{report_path}: the report is of {report.data['name']}, not {revision}")
    own = {}
    for name in REVISIONS[revision][2]:
        path = Path(own_folder) / f"{name}.log"
        if not path.is_file():
            fail(f"{path}: own-check log missing ({REVISIONS[revision][1]} writes it)")
        own[name] = (path, path.read_text(errors="replace"))
    return revision, report, own


def main():
    parser = argparse.ArgumentParser(description="Write the closure summary of each revision from a sign-off run.")
    parser.add_argument("--run", required=True, help='the run that made the reports, for example "run 18"')
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--revision", action="append", default=[], metavar="NAME=REPORT:OWN_FOLDER",
                        help="a revision, its report.json and the folder of its own-check logs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            fail(f"--commit {arguments.commit}: not a commit hash")
        revisions = [read_revision(argument) for argument in arguments.revision]
        names = [revision for revision, report, own in revisions]
        for name in REQUIRED:
            if name not in names:
                fail(f"no --revision for {name}")
        if len(set(names)) != len(names):
            fail("a revision is given twice")
        run = f"{arguments.run} ({arguments.commit})"
        lines = [f".. Generated by scripts/closure_page.py from the sign-off reports and own-check logs of {run}.", "",
                 "Whydah-ECC closure summary", "=" * 26, "",
                 f"These pages give the margins that the block keeps at release, one page for each revision, as "
                 f"{arguments.run} measured them on commit {arguments.commit}. Timing, electrical and layout figures "
                 f"are those of the sign-off command, in both modes (func and shift) at the three corners with "
                 f"extracted parasitics. The insertion delay and skew against the specification's limits, the clock "
                 f"leaves, the scan shift and the other own checks come from our scripts on the same databases.", ""]
        for revision, report, own in revisions:
            lines += revision_page(revision, report, own, arguments.run)
    except PageError as error:
        print(f"closure_page: {error}", file=sys.stderr)
        return 1

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
