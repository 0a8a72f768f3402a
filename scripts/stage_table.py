#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d+)?"
TIMING_KEYS = ("tns max", "wns max", "worst slack max", "worst slack min")
COLUMNS = ("stage", "setup WNS at SS (ps)", "setup TNS at SS (ps)", "hold WNS at FF (ps)", "cells", "utilization (%)")


class MissingFigure(Exception):
    pass


class Log:
    def __init__(self, build, name):
        self.path = os.path.join(build, "logs", name)
        self.build = build
        self.name = "logs/" + name
        if not os.path.isfile(self.path):
            raise MissingFigure(f"{self.path} is missing")
        with open(self.path, errors="replace") as handle:
            self.lines = [line.strip() for line in handle.read().splitlines()]

    def last(self, pattern, what):
        for index in range(len(self.lines) - 1, -1, -1):
            if re.fullmatch(pattern, self.lines[index]):
                return index
        raise MissingFigure(f"{self.name}: no line {what}")

    def parse(self, index, pattern):
        match = re.fullmatch(pattern, self.lines[index])
        if not match:
            raise MissingFigure(f"{self.name}:{index + 1}: line does not parse: {self.lines[index]}")
        return match


class Notes:
    def __init__(self):
        self.texts = {}

    def mark(self, value, label, text):
        self.texts.setdefault(label, text)
        return f"{value} [#{label}]_"


# STAGE LOGS
def timing_after(log, anchor, what):
    start = log.last(anchor, what)
    figures = {}
    index = start
    for key in TIMING_KEYS:
        index += 1
        while index < len(log.lines) and not log.lines[index].startswith(key):
            index += 1
        if index == len(log.lines):
            raise MissingFigure(f"{log.name}: no '{key}' line after line {start + 1} ({log.lines[start]})")
        figures[key] = log.parse(index, re.escape(key) + f" ({NUMBER})").group(1)
    return figures, start, index


def design_area(log, start=0):
    for index in range(start, len(log.lines)):
        if log.lines[index].startswith("Design area"):
            return log.parse(index, rf"Design area ({NUMBER}) um\^2 ({NUMBER})% utilization\.").group(2)
    return None


def placed_cells(log, end):
    for index in range(end - 1, -1, -1):
        if log.lines[index].startswith("Total cells:"):
            return int(log.parse(index, r"Total cells:\s+(\d+)").group(1))
    return None


def report_cells(build, prefix):
    path = os.path.join(build, "reports", f"{prefix}_cells.rpt")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"cells (\d+)", line.strip())
            if match:
                return int(match.group(1))
    raise MissingFigure(f"{path}: no 'cells N' line")


def cell_text(count):
    return f"{count:,}"


def repaired_stage(build, notes, label, log_name, prefix, anchor, what, fallback=None):
    log = Log(build, log_name)
    figures, start, end = timing_after(log, anchor, what)
    utilization = design_area(log, end)
    if utilization is None:
        raise MissingFigure(f"{log.name}: no 'Design area' line after the timing at line {start + 1}")

    count = placed_cells(log, start)
    if count is None:
        count = report_cells(build, prefix)
    if count is None and fallback:
        cells = fallback(build, notes)
    elif count is None:
        cells = notes.mark("n/a", f"cells-{prefix}", f"{log.name} shows no legalization of the whole layout, so it "
                           f"prints no cell count, and reports/{prefix}_cells.rpt does not exist.")
    else:
        cells = cell_text(count)
    return [label, figures["worst slack max"], figures["tns max"], figures["worst slack min"], cells, utilization]


def final_cells(build, notes):
    path = os.path.join(build, "logs", "check_vt_share.log")
    final_log = os.path.join(build, "logs", "6_final.log")
    if not os.path.isfile(path):
        return notes.mark("n/a", "no-vt-share", "The final stage prints no cell count, and logs/check_vt_share.log, "
                          "which counts the cells of 6_final.odb, does not exist.")

    # A Vt check from an earlier layout would give the wrong count, so an older log is not used.
    if os.path.getmtime(path) < os.path.getmtime(final_log):
        return notes.mark("n/a", "no-vt-share", "The final stage prints no cell count, and logs/check_vt_share.log "
                          "is older than logs/6_final.log, so it counted an earlier layout.")
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"cells (\d+), SLVT \d+, share", line.strip())
            if match:
                return notes.mark(cell_text(int(match.group(1))), "vt-share",
                                  "Counted on 6_final.odb by the Vt share check (logs/check_vt_share.log), which "
                                  "leaves out taps, fill, decaps, spare cells and their ties. The final stage adds only fill and decaps, so "
                                  "the ECO stage has the same count.")
    raise MissingFigure("logs/check_vt_share.log: no line 'cells N, SLVT M, share S'")


def route_area(build, notes, eco_log):
    log = Log(build, "5_2_route.log")
    utilization = design_area(log)
    if utilization is not None:
        return utilization
    text = f"{log.name} holds no Design area line. It has {len(log.lines)} lines"
    if not any("DRT-" in line for line in log.lines):
        text += " and no detailed route messages"
    if os.path.getmtime(log.path) > os.path.getmtime(eco_log.path):
        text += ", and it was written after logs/5_3_eco.log, so it is not the log of the session whose routed " \
                "database the ECO stage read"
    return notes.mark("n/a", "route-area", text + ".")


# ECO STAGE
ECO_COPIED = "nothing to repair: the routed database is copied unchanged"
ECO_WRITTEN = "nothing to repair: the routed database is written unchanged"


def eco_outcome(eco, routed_at):
    """What the ECO stage did, as its logs say: ("copied", None), ("written", None) or ("repaired", changed cells).

    flow/eco.tcl prints FLW-0071 when it finds nothing to repair and copies 5_route.odb (before commit 383d717 it
    wrote its own session's database instead), and FLW-0072 with the cells added, resized, moved and removed when it
    repairs. The repair is then made in place by flow/eco_apply.tcl (FLW-0127 in logs/5_3_eco_apply.log), and the
    last round's check (logs/5_3_eco_check_N.log) must find no fault around the change (FLW-0101). A log with
    neither line, with both, or with a line of either that does not parse tells nothing certain, so it stops the
    table.
    """
    kept = [index for index, line in enumerate(eco.lines) if "FLW-0071" in line]
    repaired = [index for index, line in enumerate(eco.lines) if "FLW-0072" in line]
    if len(kept) + len(repaired) != 1:
        found = f"{len(kept)} FLW-0071 and {len(repaired)} FLW-0072 lines"
        raise MissingFigure(f"{eco.name}: {found}, so the log does not tell whether the ECO stage copied the routed "
                            "database or repaired it (one line of the two is expected)")
    index = (kept or repaired)[0]
    if index < routed_at:
        raise MissingFigure(f"{eco.name}:{index + 1}: the stage's outcome comes before its FLW-0070 timing")
    after = eco.lines[index + 1:]
    if kept:
        outcome = eco.parse(index, r"\[INFO FLW-0071\] (.*)").group(1)
        if outcome not in (ECO_COPIED, ECO_WRITTEN):
            raise MissingFigure(f"{eco.name}:{index + 1}: line does not parse: {eco.lines[index]}")
        later = next((line for line in after if re.search(r"\b(RSZ|DPL|GRT|DRT)-\d+", line)), None)
        if later:
            raise MissingFigure(f"{eco.name}: FLW-0071 says the stage found nothing to repair, yet a repair, "
                                f"placement or routing message follows it: {later}")
        return ("copied" if outcome == ECO_COPIED else "written"), None
    counts = eco.parse(index, r"\[INFO FLW-0072\] (\d+) cells added, (\d+) resized, (\d+) moved, (\d+) removed, \d+ pins reconnected")
    changed = sum(int(counts.group(number)) for number in range(1, 5))
    rounds = sorted((name for name in os.listdir(os.path.join(eco.build, "logs"))
                     if re.fullmatch(r"5_3_eco_check_\d+\.log", name)), key=lambda name: int(re.findall(r"\d+", name)[-1]))
    if not rounds:
        raise MissingFigure(f"{eco.name}: FLW-0072 says the stage repaired {changed} cells, but no "
                            "logs/5_3_eco_check_N.log exists, so its routing did not finish")
    last = Log(eco.build, rounds[-1])
    verdict = next((line for line in last.lines if "FLW-0101" in line), None)
    if verdict is None or not re.search(r"round \d+: 0 of \d+ faults in \d+ boxes around the change name a touched net", verdict):
        raise MissingFigure(f"{last.name}: no FLW-0101 line with 0 faults, so the stage did not end clean")
    return "repaired", changed


# SIGN-OFF REPORT
def signoff_row(path, build, notes):
    if not os.path.isfile(path):
        raise MissingFigure(f"{path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise MissingFigure(f"{path}: not JSON ({error})")

    def figure(check, name):
        try:
            value = report["checks"][check]["figures"][name]["value"]
        except (KeyError, TypeError):
            return None
        if not isinstance(value, (int, float)):
            raise MissingFigure(f"{path}: checks.{check}.figures.{name} is not a number: {value!r}")
        return value

    setup = figure("slack", "setup_slack_func_SS_ns")
    hold = figure("slack", "hold_slack_func_FF_ns")
    for name, value in (("setup_slack_func_SS_ns", setup), ("hold_slack_func_FF_ns", hold)):
        if value is None:
            raise MissingFigure(f"{path}: no figure checks.slack.figures.{name}")
    label = f"sign-off ({report.get('verdict', 'no verdict')})"

    # The report names the layout it timed by checksum. A sign-off row from another layout would pass for this
    # run's, so a missing or different checksum stops the table.
    layouts = [value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")]
    database = os.path.join(build, "6_final.odb")
    if not layouts:
        raise MissingFigure(f"{path}: no 6_final.odb among its inputs, so the layout it timed is unknown")
    if not os.path.isfile(database):
        raise MissingFigure(f"{database} is missing, so report.json cannot be matched to this run")
    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in layouts:
        raise MissingFigure(f"{path} timed another 6_final.odb than {database}")

    tns = notes.mark("n/a", "signoff-tns", "report.json gives the worst slack of each mode and corner, and no TNS.")
    count = figure("placement", "placed_cells")
    utilization = figure("placement", "utilisation_pct")
    cells = cell_text(count) if count is not None else notes.mark(
        "n/a", "signoff-placement", "report.json holds no placement figures.")
    utilization = f"{utilization:.1f}" if utilization is not None else notes.mark(
        "n/a", "signoff-placement", "report.json holds no placement figures.")
    return [label, f"{setup * 1000:.2f}", tns, f"{hold * 1000:.2f}", cells, utilization]


# TABLE
def table(build, signoff):
    notes = Notes()

    # Placement prints no heading over its timing, so the last line of its cell mix marks the figures after repair.
    rows = [
        repaired_stage(build, notes, "placement", "3_place.log", "3_place", r"utilization \d+\.\d+",
                       "'utilization N' (the cell mix that placement prints ahead of its timing after repair)"),
        repaired_stage(build, notes, "clock tree", "4_cts.log", "4_cts", r"timing after repair",
                       "'timing after repair'"),
        repaired_stage(build, notes, "global route", "5_1_grt.log", "5_1_grt",
                       r"timing at global route, after repair", "'timing at global route, after repair'"),
    ]

    # The detailed route log prints no timing, so its row is the ECO stage's own timing of the routed layout.
    eco = Log(build, "5_3_eco.log")
    index = next((number for number, line in enumerate(eco.lines) if "FLW-0070" in line), None)
    if index is None:
        raise MissingFigure(f"{eco.name}: no [INFO FLW-0070] line")
    routed = eco.parse(index, rf"\[INFO FLW-0070\] routed and extracted: setup ({NUMBER}) ps, hold ({NUMBER}) ps, "
                       r"\d+ slew and \d+ load violations")
    outcome, changed = eco_outcome(eco, index)
    if outcome == "repaired":
        from_eco = "Taken from the first FLW-0070 line of logs/5_3_eco.log, which times the routed and extracted " \
                   "layout before the ECO stage repairs it."
    else:
        from_eco = "Taken from the FLW-0070 line of logs/5_3_eco.log, which times the routed and extracted layout. " \
                   "The ECO stage found nothing to repair there (FLW-0071)."
    rows.append([
        "detailed route",
        notes.mark(routed.group(1), "route-eco", from_eco),
        notes.mark("n/a", "route-tns", "Detailed route prints no timing, and the FLW-0070 line gives no TNS."),
        notes.mark(routed.group(2), "route-eco", from_eco),
        notes.mark("n/a", "route-cells", "Detailed route adds no cells and prints no cell count."),
        route_area(build, notes, eco),
    ])

    final = repaired_stage(build, notes, "final extraction", "6_final.log", "6_final", r"final timing, func mode",
                           "'final timing, func mode'", final_cells)
    if outcome == "repaired":
        done = f"The ECO stage changed {changed:,} cells (FLW-0072 in logs/5_3_eco.log) and routed the touched nets " \
               "again in place, and its logs print no design area."
    elif outcome == "copied":
        done = "The ECO stage found nothing to repair (FLW-0071 in logs/5_3_eco.log) and copied the routed database " \
               "unchanged, without repair or reroute, so its log prints no timing after FLW-0070 and no design area."
    else:
        done = "The ECO stage found nothing to repair (FLW-0071 in logs/5_3_eco.log) and wrote its session's " \
               "database without repair or reroute, so its log prints no timing after FLW-0070 and no design area."
    from_final = f"Taken from logs/6_final.log. {done} The final stage adds only fill and decaps before it extracts " \
                 "the layout again."

    # The ECO stage prints no cell count: after a repair it legalizes only the cells that it moves, and with nothing
    # to repair it places nothing. The final count stands in for it.
    cells = final[4] if "[#" in final[4] else notes.mark(final[4], "eco-final", from_final)
    rows.append(["ECO"] + [notes.mark(value, "eco-final", from_final) for value in final[1:4]]
                + [cells, notes.mark(final[5], "eco-final", from_final)])
    rows.append(final)
    if signoff:
        rows.append(signoff_row(signoff, build, notes))

    grt = Log(build, "5_1_grt.log")
    rounds = []
    for number, line in enumerate(grt.lines):
        if "FLW-0061" in line:
            match = grt.parse(number, rf"\[INFO FLW-0061\] repair round (\d+): setup ({NUMBER}) ps, "
                              rf"hold ({NUMBER}) ps before repair")
            rounds.append(match.groups())
    return rows, notes, rounds


def render(build, signoff, rows, notes, rounds):
    source = f"the logs of {build}" + (f" and {signoff}" if signoff else "")
    lines = [f".. Generated by scripts/stage_table.py from {source}; do not edit.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [list(COLUMNS)] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += ["", "The flow sessions load the SS and FF corners together, so worst slack max is the setup figure at "
              "SS and worst slack min the hold figure at FF. Placement, clock tree and global route are given after "
              "their repair. Cells are the placed standard cells without taps, fill and decaps. Utilization is the "
              "design area that the stage reports (cells, taps and SRAMs) over the core area."]
    if rounds:
        lines += ["", "Repair rounds at global route (FLW-0061), with the figures before each round's repair:", ""]
        lines.extend(f"- round {number}: setup {setup} ps, hold {hold} ps" for number, setup, hold in rounds)

    # Auto-numbered footnotes are numbered in the order of their definitions, which therefore follow the table.
    body = "\n".join(lines)
    labels = sorted(notes.texts, key=lambda label: body.index(f"[#{label}]_"))
    if labels:
        lines.append("")
        lines.extend(f".. [#{label}] {notes.texts[label]}" for label in labels)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Per-stage slack table of one run, as RST, from its logs.")
    parser.add_argument("build", metavar="BUILD_DIR")
    parser.add_argument("--signoff", metavar="REPORT_JSON", help="report.json of the sign-off run on this layout")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    signoff = os.path.abspath(arguments.signoff) if arguments.signoff else None
    if not os.path.isdir(os.path.join(build, "logs")):
        sys.exit(f"stage_table.py: {build} holds no logs folder")
    try:
        rows, notes, rounds = table(build, signoff)
    except MissingFigure as error:
        sys.exit(f"stage_table.py: {error}")
    sys.stdout.write(render(build, signoff, rows, notes, rounds))


if __name__ == "__main__":
    main()
