#!/usr/bin/env python3
# Copy of a netlist with a chain of buffers ahead of one partition pin
# Usage: delay_net.py NETLIST INSTANCE/PIN BUFFERS OUTPUT

import re
import sys

netlist, target, buffers, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
instance, pin = target.split("/")
text = open(netlist).read()

start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
if not start:
    sys.exit(f"no instance {instance} in {netlist}")
connection = re.compile(r"\." + re.escape(pin) + r"\((\s*[^()]*?\s*)\)")
found = connection.search(text, start.end())
if not found:
    sys.exit(f"no pin {pin} on {instance}")
net = found.group(1).strip()

chain = [f"flat_delay_{index}" for index in range(buffers)]
cells = []
source = net
for index, name in enumerate(chain):
    cells.append(f" wire {name};\n BUFx2_ASAP7_75t_L flat_delay_cell_{index} (.A({source} ), .Y({name}));\n")
    source = name

text = text[:found.start()] + f".{pin}({chain[-1]})" + text[found.end():]
end = text.index("endmodule", found.start())
text = text[:end] + "".join(cells) + text[end:]
open(output, "w").write(text)
print(f"{target}: {net} now reaches the pin through {buffers} buffers")
