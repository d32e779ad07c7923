#!/usr/bin/env python3
"""Print a rumur counterexample trace one cycle a line."""
import re
import sys

text = open(sys.argv[1]).read()
if "error trace" not in text:
    sys.exit(0)
trace = text.split("error trace for the error:")[1].split("End of the error trace")[0]
blocks = trace.split("----------")
print(blocks[0].strip().splitlines()[0].strip())
for cycle, block in enumerate(blocks[1:]):
    lines = [l.strip() for l in block.strip().splitlines() if l.strip()]
    if not lines:
        continue
    head = re.sub(r'^(Rule|Startstate) ', "", lines[0]).replace(" fired.", "")
    changes = [l for l in lines[1:] if not l.endswith("Undefined")]
    print(f"{cycle:3d}  {head}")
    for l in changes:
        print(f"       {l}")
