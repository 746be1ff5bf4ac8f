#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0                 # static drop per rail, both levels together
DROP = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % .*?([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) mV")


class Missing(Exception):
    pass


def rail_drops(path):
    """Worst drop of each supply net in one level's sign-off report, in percent and millivolts."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")
    except ValueError as error:
        raise Missing(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "was not run" if "ir" in report.get("not_run", []) else "is missing"
        raise Missing(f"{path}: the check ir {reason} (verdict {report.get('verdict')})")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{path}: the check ir has no figure ir_drop_pct (status {check.get('status')})")

    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing(f"{path}: no drop for {net} ({item.get('text', '')!r})")
        drops[net] = (float(found[1]), float(found[2]))
    if not drops:
        raise Missing(f"{path}: the check ir names no supply net")

    # The item text is rounded to five digits; the figure is the worst rail.
    worst = max(percent for percent, _ in drops.values())
    if abs(worst - figure) > 1e-4 * max(1.0, abs(figure)):
        raise Missing(f"{path}: ir_drop_pct {figure:.5g} is not the worst rail's {worst:.5g}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added per rail.")
    parser.add_argument("--pair", default="build/signoff/cx_pair/report.json")
    parser.add_argument("--top", default="build/signoff/ceroxylon/report.json")
    arguments = parser.parse_args()

    try:
        pair = rail_drops(arguments.pair)
        top = rail_drops(arguments.top)
    except Missing as error:
        print(f"FAIL {error}")
        print("ir_sum: 0 passed, 1 failed")
        return 1

    passed = failed = 0
    for net in sorted(pair.keys() | top.keys()):
        if net not in pair or net not in top:
            level = "partition" if net not in pair else "top"
            print(f"FAIL {net}: the {level} report has no drop for it")
            failed += 1
            continue
        total = pair[net][0] + top[net][0]
        text = (f"{net}: {pair[net][0]:.3f}% partition + {top[net][0]:.3f}% top = {total:.3f}% "
                f"({pair[net][1] + top[net][1]:.1f} mV), limit under {LIMIT_PCT}%")
        if total < LIMIT_PCT:
            print(f"PASS {text}")
            passed += 1
        else:
            print(f"FAIL {text}")
            failed += 1
    print(f"ir_sum: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
