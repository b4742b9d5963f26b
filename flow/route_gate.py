import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--slack", required=True)
parser.add_argument("--setup-limit", type=float, required=True)
parser.add_argument("--overflow-limit", type=int, required=True)
args = parser.parse_args()

# overflow from the last congestion table of the global route
overflow = None
table = False
with open(args.log) as log:
    for line in log:
        if "congestion report" in line.lower():
            table = True
        elif table and line.startswith("Total"):
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            overflow = int(float(numbers[-1]))
            table = False
if overflow is None:
    sys.exit(f"no congestion table in {args.log}")

setup = None
with open(args.slack) as report:
    for line in report:
        match = re.match(r"worst slack max (\S+)", line)
        if match:
            setup = float(match.group(1))
if setup is None:
    sys.exit(f"no setup slack in {args.slack}")

print(f"global route overflow {overflow} (limit {args.overflow_limit}), worst setup slack {setup:.3f} ns (limit {args.setup_limit:.2f} ns)")
if overflow > args.overflow_limit:
    sys.exit("detailed routing held back: the global route overflows")
if setup < args.setup_limit:
    sys.exit("detailed routing held back: setup is too far from met")
