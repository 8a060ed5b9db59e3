#!/usr/bin/env python3
"""Table of the size survey: one synthesis for each bin count, and the value nearest the plan."""
import json
import pathlib
import sys

PLANNED_CELLS = 32000


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def main():
    survey_dir = pathlib.Path(sys.argv[1])
    rows = []
    for bins in sys.argv[2:]:
        folder = survey_dir / bins
        summary = read_summary(folder / "reports" / "synth_summary.txt")
        reports = list((folder / "size").rglob("report.json"))
        if len(reports) != 1:
            sys.exit(f"bins_survey: no single sign-off report for {bins} bins in {folder / 'size'}")
        synth_cells = json.loads(reports[0].read_text())["figures"]["synth_cells"]
        rows.append((int(bins), int(synth_cells), int(summary["standard_cells_without_buffers"]),
                     int(summary["flops"]), summary["standard_cell_area_um2"],
                     summary["worst_slack_ns"]))

    print(f"{'bins':>4} {'synth_cells':>11} {'no_buffers':>10} {'registers':>9} {'area_um2':>10} {'wns_ns':>7}")
    for row in rows:
        print(f"{row[0]:>4} {row[1]:>11} {row[2]:>10} {row[3]:>9} {row[4]:>10.0f} {row[5]:>7.3f}")
    chosen = min(rows, key=lambda row: (abs(row[1] - PLANNED_CELLS), row[0]))
    print(f"nearest to {PLANNED_CELLS} cells: {chosen[0]} bins ({chosen[1]} cells)")


if __name__ == "__main__":
    main()
