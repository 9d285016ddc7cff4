#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


class ReportError(Exception):
    pass


# The drop of each rail is read from the items of the ir check, one per supply net, whose text starts with the
# drop in percent. Their largest must equal the figure ir_drop_pct, so that a changed wording can't pass.
def rail_drops(path, name):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError:
        raise ReportError(f"no sign-off report {path}, so no whole run of this level exists yet")
    except ValueError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    if report.get("name") != name:
        raise ReportError(f"{path} is the report of {report.get('name')}, not {name}")
    if report.get("early"):
        raise ReportError(f"{path} is of an early run, which has no ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ReportError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        rail = next((rail for rail in RAILS if re.search(rf"\b{rail}\b", name)), None)
        if rail is None:
            continue
        match = PERCENT.search(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: unparsed ir item {name}: {item.get('text', '')}")
        drops[rail] = max(drops.get(rail, 0.0), float(match.group(1)))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ReportError(f"{path}: the ir check has no item for {', '.join(missing)} (status {check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ReportError(f"{path} gives no figure ir_drop_pct")
    if abs(max(drops.values()) - float(figure)) > 0.005:
        raise ReportError(f"{path}: the items give {max(drops.values())}% and ir_drop_pct is {figure}%")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True)
    # A variant's run (such as an ECO's) carries the variant's name in its report.
    parser.add_argument("--tile-name", default="ttf_tile")
    parser.add_argument("--top-name", default="ttf_top")
    arguments = parser.parse_args()

    failures = []
    levels = {}
    for level, path, name in (("tile", arguments.tile, arguments.tile_name),
                              ("top", arguments.top, arguments.top_name)):
        try:
            levels[level] = rail_drops(path, name)
        except ReportError as error:
            failures.append(str(error))
    if failures:
        print(f"FAIL ir drop: {'; '.join(failures)}")
        return 1

    sums = {rail: levels["tile"][rail] + levels["top"][rail] for rail in RAILS}
    text = ", ".join(f"{rail} {levels['tile'][rail]:.2f} + {levels['top'][rail]:.2f} = {sums[rail]:.2f}%"
                     for rail in RAILS)
    over = [rail for rail in RAILS if sums[rail] > arguments.limit]
    if over:
        print(f"FAIL ir drop: {text}, over the {arguments.limit:.1f}% limit on {', '.join(over)}")
        return 1
    print(f"PASS ir drop: {text}, at most {arguments.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
