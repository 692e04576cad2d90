#!/usr/bin/env python3
# ------------------------------------------------------------------
# bench_runs.py   source lists and runs of a level's benches
# ------------------------------------------------------------------

import argparse
import json
import pathlib
import sys
import tomllib


def fail(text):
    print(f"bench_runs: {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--src", required=True, help="the level's source folder, holding rtl/")
parser.add_argument("--rtl", required=True, help="the RTL folder that stands in for SRC/rtl")
parser.add_argument("--models", required=True, help="folder of the cell models")
parser.add_argument("--out", required=True)
parser.add_argument("--extra", action="store_true", help="add the runs of every extra bench")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
with open(args.config, "rb") as handle:
    config = tomllib.load(handle)

bench = design.get("bench")
if not bench or not bench.get("plusargs"):
    fail(f"{args.design} has no bench runs")

# sources
source_rtl = pathlib.Path(args.src, "rtl").as_posix().rstrip("/")
sources = []
for macro in config.get("macro", []):
    sources += macro.get("model", [])
models = sorted(pathlib.Path(args.models).glob("*.sv"))
if not models:
    fail(f"no cell models in {args.models}")
sources += [model.as_posix() for model in models]

swapped = 0
for name in design["files"]:
    path = pathlib.Path(name)
    if path.parent.as_posix() == source_rtl:
        path = pathlib.Path(args.rtl, path.name)
        swapped += 1
    if not path.is_file():
        fail(f"missing source {path}")
    sources.append(path.as_posix())
if swapped == 0:
    fail(f"no design file lies in {source_rtl}")

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
timescale = bench.get("timescale", "1ns/1ps")
(out / "sources.f").write_text(f"--timescale {timescale}\n" + "\n".join(sources) + "\n")

# runs: name, top, bench files, defines, plusargs
defines = ",".join(f"{key}={value}" for key, value in bench.get("defines", {}).items()) or "-"
benches = [(bench["top"], bench["files"], bench["plusargs"])]
if args.extra:
    for extra in config.get("extra_bench", []):
        benches.append((extra["top"], extra["files"], extra["plusargs"]))

lines = []
for top, files, plusargs in benches:
    for entry in plusargs:
        name = entry.lstrip("+").replace("=", "_").replace(",", "_").replace(" ", "_")
        lines.append(f"{name} {top} {','.join(files)} {defines} {entry}")
(out / "runs.txt").write_text("\n".join(lines) + "\n")
print(f"{len(lines)} runs, {len(sources)} sources, {swapped} of them from {args.rtl}")
