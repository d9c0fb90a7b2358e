"""Judges the layout figures of both levels and the IR drops of their sign-off reports."""
import argparse
import json
import re
import sys

SLVT_MAX_PCT = 32.0
SLICE_UTILIZATION_MIN_PCT = 53.0
CHANNEL_MAX_UM = 12.0
SLICE_COPIES = 4
IR_DROP_MAX_PCT = 3.0
RAILS = ("VDD", "VSS")
FIGURE_NAMES = ("database", "standard_cells", "slvt_cells", "taps", "fillers", "decaps", "other_physical", "macros",
                "slices", "cell_area_um2", "tap_area_um2", "macro_area_um2", "core_area_um2", "slice_rows",
                "slice_order", "channel_gaps_um")


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def note(self, text):
        self.lines.append(f"note: {text}")

    def error(self, text):
        self.lines.append(f"error: {text}")
        self.failed = True

    def target(self, name, figure, limit, passed):
        if not passed:
            self.failed = True
        shown = "n/a" if figure is None else f"{figure:.2f}"
        self.lines.append(f"TARGET {name} {shown} {limit} {'PASS' if passed else 'FAIL'}")


def read_figures(path, level, report):
    try:
        with open(path) as file:
            rows = [line.split(None, 1) for line in file if line.strip()]
    except OSError:
        report.error(f"no layout figures for {level} ({path}), see its measure log")
        return None
    figures = {row[0]: row[1].strip() if len(row) > 1 else "" for row in rows}
    if figures.get("level") != level:
        report.error(f"{path} holds level {figures.get('level')}, not {level}")
        return None
    missing = [name for name in FIGURE_NAMES if name not in figures]
    if missing:
        report.error(f"{path} lacks {', '.join(missing)}")
        return None
    return figures


def number(figures, name):
    return float(figures[name])


def slvt(slice_figures, top_figures, report):
    levels = {"slice": slice_figures, "top": top_figures}
    for label, figures in levels.items():
        if figures is None or number(figures, "standard_cells") == 0:
            if figures is not None:
                report.error(f"the {label} database holds no standard cells")
            report.target(f"slvt_{label}_pct", None, f"<={SLVT_MAX_PCT}", False)
            continue
        share = 100.0 * number(figures, "slvt_cells") / number(figures, "standard_cells")
        report.target(f"slvt_{label}_pct", share, f"<={SLVT_MAX_PCT}", share <= SLVT_MAX_PCT)

    # the whole chip: the top's own cells and every slice copy
    if None in levels.values():
        report.target("slvt_all_pct", None, f"<={SLVT_MAX_PCT}", False)
        return
    if number(top_figures, "slices") != SLICE_COPIES:
        report.error(f"the top holds {top_figures['slices']} slices, not {SLICE_COPIES}")
        report.target("slvt_all_pct", None, f"<={SLVT_MAX_PCT}", False)
        return
    slvt_cells = number(top_figures, "slvt_cells") + SLICE_COPIES * number(slice_figures, "slvt_cells")
    cells = number(top_figures, "standard_cells") + SLICE_COPIES * number(slice_figures, "standard_cells")
    share = 100.0 * slvt_cells / cells
    report.target("slvt_all_pct", share, f"<={SLVT_MAX_PCT}", share <= SLVT_MAX_PCT)


def utilization(figures, report):
    limit = f">={SLICE_UTILIZATION_MIN_PCT}"
    if figures is None:
        report.target("slice_utilization_pct", None, limit, False)
        return
    cells = number(figures, "cell_area_um2")
    taps = number(figures, "tap_area_um2")
    macros = number(figures, "macro_area_um2")
    core = number(figures, "core_area_um2")
    if core <= macros:
        report.error("the slice core is no larger than its macros")
        report.target("slice_utilization_pct", None, limit, False)
        return
    # The outline was sized on cells, taps and SRAMs over the whole core (the plan, Floorplan).
    share = 100.0 * (cells + taps + macros) / core
    report.note("slice utilization counts standard cells, taps and macros over the core, and leaves out fillers and decaps")
    report.note(f"standard cells alone over the core less the macros: {100.0 * cells / (core - macros):.2f}%")
    report.target("slice_utilization_pct", share, limit, share >= SLICE_UTILIZATION_MIN_PCT)


def channels(figures, report):
    limit = f"<={CHANNEL_MAX_UM}"
    if figures is None:
        report.target("channel_width_um", None, limit, False)
        return
    gaps = [float(gap) for gap in figures.get("channel_gaps_um", "").split()]
    usable = True
    if number(figures, "slices") != SLICE_COPIES:
        report.error(f"the top holds {figures['slices']} slices, not {SLICE_COPIES}")
        usable = False
    if figures.get("slice_rows") != "1":
        report.error(f"the slices stand in {figures.get('slice_rows')} rows, not one")
        usable = False
    if usable and min(gaps) < 0:
        report.error(f"neighbouring slices overlap ({figures['slice_order']})")
        usable = False
    if not usable:
        report.target("channel_width_um", None, limit, False)
        return
    report.note(f"channels west to east: {' '.join(f'{gap:.3f}' for gap in gaps)} um")
    report.target("channel_width_um", max(gaps), limit, max(gaps) <= CHANNEL_MAX_UM)


def rail_drop(ir_check, rail):
    """The rail's static drop in percent: from an item named by the rail, else a figure keyed by it."""
    drops = []
    for item in ir_check.get("items", []):
        if rail in item.get("name", "").split("/"):
            match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
            if match:
                drops.append(float(match.group(1)))
    if drops:
        return max(drops)
    for key, value in ir_check.get("figures", {}).items():
        if "ir_drop_pct" in key and rail in re.split(r"[/_.:]", key):
            drops.append(float(value["value"] if isinstance(value, dict) else value))
    return max(drops) if drops else None


def ir_split(paths, report):
    drops = {rail: {} for rail in RAILS}
    for level, path in paths.items():
        try:
            with open(path) as file:
                run = json.load(file)
        except (OSError, ValueError) as problem:
            report.error(f"no readable sign-off report for {level} ({path}): {problem}")
            continue
        # a level's base or timing-ECO configuration
        if run.get("name") not in (level, f"{level}_eco"):
            report.error(f"{path} is the report of {run.get('name')}, not {level} or {level}_eco")
            continue
        ir_check = run.get("checks", {}).get("ir")
        if ir_check is None:
            report.error(f"{path} has no ir check")
            continue
        if ir_check.get("status") != "pass":
            report.note(f"the ir check of {level} reads {ir_check.get('status')}")
        for rail in RAILS:
            drop = rail_drop(ir_check, rail)
            if drop is None:
                report.error(f"{path} gives no drop in percent for {rail}")
            else:
                drops[rail][level] = drop

    for rail in RAILS:
        name = f"ir_drop_{rail.lower()}_pct"
        if len(drops[rail]) != len(paths):
            report.target(name, None, f"<={IR_DROP_MAX_PCT}", False)
            continue
        parts = " + ".join(f"{level} {drop:.3f}%" for level, drop in drops[rail].items())
        report.note(f"{rail}: {parts}")
        total = sum(drops[rail].values())
        report.target(name, total, f"<={IR_DROP_MAX_PCT}", total <= IR_DROP_MAX_PCT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-figures", required=True)
    parser.add_argument("--top-figures", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    options = parser.parse_args()

    report = Report()
    slice_figures = read_figures(options.slice_figures, "amq_slice", report)
    top_figures = read_figures(options.top_figures, "amq", report)
    for label, figures in (("slice", slice_figures), ("top", top_figures)):
        if figures is not None:
            report.note(f"{label} ({figures['database']}): SLVT share of {figures['standard_cells']} standard cells; "
                        f"left out {figures['macros']} macros, {figures['taps']} taps, {figures['fillers']} fillers, "
                        f"{figures['decaps']} decaps and {figures['other_physical']} other physical cells")

    slvt(slice_figures, top_figures, report)
    utilization(slice_figures, report)
    channels(top_figures, report)
    ir_split({"amq_slice": options.slice_report, "amq": options.top_report}, report)

    report.lines.append("TARGETS FAIL" if report.failed else "TARGETS PASS")
    print("\n".join(report.lines))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
