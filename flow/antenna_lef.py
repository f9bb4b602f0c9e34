"""Memory LEF with antenna gate areas"""

import re
import sys

# Give every input pin a gate area, because the kit's memory LEFs have none and the router would not protect their nets
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
output = []
pins = 0
for line in lines:
    output.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        output.append(GATE_AREA)
        pins += 1
open(target, "w").write("".join(output))
print(f"{target}: gate area on {pins} input pins")
