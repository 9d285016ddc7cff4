import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

VIEWS = [
    ("ttf_tile/ttf_tile.odb", "all", "routed database"),
    ("ttf_tile/ttf_tile.gds", "all", "GDS"),
    ("ttf_tile/ttf_tile.lef", "all", "abstract LEF"),
    ("ttf_tile/ttf_tile_ss.lib", "SS", "timing model"),
    ("ttf_tile/ttf_tile_ff.lib", "FF", "timing model"),
    ("ttf_tile/ttf_tile_ss.rpt", "SS", "clock arrival and clock-to-output summary"),
    ("ttf_tile/ttf_tile_ff.rpt", "FF", "clock arrival and clock-to-output summary"),
    ("ttf_tile/ttf_tile.v", "all", "netlist with scan"),
    ("ttf_tile/ttf_tile_ss.spef", "SS", "parasitics"),
    ("ttf_tile/ttf_tile_ff.spef", "FF", "parasitics"),
    ("ttf_tile/ttf_tile_func.sdc", "all", "constraints, func mode"),
    ("ttf_tile/ttf_tile_shift.sdc", "all", "constraints, shift mode"),
    ("ttf_tile/slice.tcl", "all", "slice-placement script"),
    ("ttf_tile/slice_report.tcl", "all", "slice report procedure of the flow stages"),
    ("ttf_tile/slice_report.txt", "all", "slice report on the routed tile"),
    ("ttf_top/ttf_top.odb", "all", "routed database"),
    ("ttf_top/ttf_top.gds", "all", "GDS with the twelve tiles"),
    ("ttf_top/ttf_top.lef", "all", "abstract LEF"),
    ("ttf_top/ttf_top_ss.lib", "SS", "timing model"),
    ("ttf_top/ttf_top_ff.lib", "FF", "timing model"),
    ("ttf_top/ttf_top_ss.rpt", "SS", "clock arrival and clock-to-output summary"),
    ("ttf_top/ttf_top_ff.rpt", "FF", "clock arrival and clock-to-output summary"),
    ("ttf_top/ttf_top.v", "all", "netlist with scan"),
    ("ttf_top/ttf_top_ss.spef", "SS", "parasitics"),
    ("ttf_top/ttf_top_ff.spef", "FF", "parasitics"),
    ("ttf_top/ttf_top_func.sdc", "all", "constraints, func mode"),
    ("ttf_top/ttf_top_shift.sdc", "all", "constraints, shift mode"),
    ("model/ttf_model.c", "all", "C model"),
    ("model/ttf_check", "all", "C model self-check program"),
    ("model/ttf_gen", "all", "C model case generator"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--tile-signoff", type=pathlib.Path, required=True)
    parser.add_argument("--top-signoff", type=pathlib.Path, required=True)
    parser.add_argument("--tile-database", default="build/ttf_tile/final.odb")
    parser.add_argument("--top-database", default="build/ttf_top/final.odb")
    args = parser.parse_args()
    databases = {"ttf_tile": args.tile_database, "ttf_top": args.top_database}
    errors = []

    # SIGN-OFF RUNS
    # The parasitics come from the sign-off runs, so each run must have judged the database that is handed off.
    verdicts = {}
    for level, signoff in (("ttf_tile", args.tile_signoff), ("ttf_top", args.top_signoff)):
        report = signoff / "report.json"
        handed = args.folder / level / f"{level}.odb"
        if not report.is_file():
            errors.append(f"{level}: no whole signoff run in {signoff}")
            continue
        run = json.loads(report.read_text())
        verdicts[level] = run.get("verdict", "none")
        judged = run.get("inputs", {}).get(databases[level])
        if judged is None:
            errors.append(f"{level}: the signoff run in {signoff} names no {databases[level]}")
        elif handed.is_file() and judged != digest(handed):
            errors.append(f"{level}: the signoff run in {signoff} judged another database than {handed}")

    # VIEWS
    lines = []
    for name, corner, what in VIEWS:
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            errors.append(f"missing view {name}")
            continue
        lines.append(f"{name:30s} {corner:6s} {path.stat().st_size:>11d}  {digest(path)}  {what}")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    header = [f"commit {commit or 'unknown'}"]
    header += [f"signoff verdict {level}: {verdict}" for level, verdict in sorted(verdicts.items())]
    header.append(f"{'view':30s} {'corner':6s} {'bytes':>11s}  sha256  content")
    text = "\n".join(header + lines) + "\n"
    (args.folder / "MANIFEST").write_text(text)
    print(text, end="")

    if errors:
        for error in errors:
            print(f"FAIL handoff: {error}")
        sys.exit(1)
    print(f"PASS handoff: {len(lines)} views in {args.folder}")


if __name__ == "__main__":
    main()
