#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_json.py  Design file of a patched configuration
# ---------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--bench-only", action="store_true")
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)

with open(args.runs) as handle:
    runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
if not runs:
    sys.exit(f"design_json: {args.runs} lists no run")

# RTL and bench move to the patched copies
if not args.bench_only:
    design["files"] = [f"{args.sources}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{args.sources}/{path}" for path in design["bench"]["files"]]
design["bench"]["plusargs"] = runs

json.dump(design, sys.stdout, indent=2)
print()
