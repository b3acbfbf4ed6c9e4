#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w\s+(\\\S+|\S+)\s*\(([^;]*)\);", text))
if not flops:
    sys.exit("no scan flop to break")
flop = flops[len(flops) // 2]
body = flop.group(2)
output = re.search(r"\.QN\(([^()]*)\)", body).group(1)
broken = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({output})", body)
if broken == body:
    sys.exit("the scan input was not changed")
with open(target, "w") as handle:
    handle.write(text[:flop.start(2)] + broken + text[flop.end(2):])
print(f"scan input of {flop.group(1)} tied to its own output {output.strip()}")
