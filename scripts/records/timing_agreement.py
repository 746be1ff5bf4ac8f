#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    root = Path(args.root)
    rows = []
    for level in args.level:
        flow = flow_figures(root / f"build/flow/{level}/reports/final_slack.txt")
        report = json.loads((root / f"build/signoff/{level}/report.json").read_text())["figures"]
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                flow_value = float(flow[f"{check}_wns_{corner}_ns"])
                signoff_value = report[f"{check}_slack_func_{name}_ns"]
                rows.append((level, corner, check, flow_value, signoff_value))
    width = 12
    rule = " ".join(["=" * width] * 6)
    print(rule)
    print(" ".join(f"{title:<{width}}" for title in ("Level", "Corner", "Check", "Flow (ns)", "Sign-off", "Gap (ps)")))
    print(rule)
    for level, corner, check, flow_value, signoff_value in rows:
        gap = round((flow_value - signoff_value) * 1000)
        cells = (level, corner, check, f"{flow_value:+.3f}", f"{signoff_value:+.3f}", f"{gap:+d}")
        print(" ".join(f"{cell:<{width}}" for cell in cells))
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
