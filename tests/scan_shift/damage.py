#!/usr/bin/env python3
# ============================================================================
# damage.py           Netlist copy with a broken scan chain or spare
# ============================================================================

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)")

if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "swap", "spare"):
    sys.exit("usage: damage.py cut|swap|spare NETLIST OUTPUT")
damage, source, output = sys.argv[1:]
text = Path(source).read_text()

# Chain 0 from scan_in[0], through buffers and inverters
si_loads = {}
followers = {}
pins_of = {}
spare_flops = []
for match in INSTANCE.finditer(text):
    cell, name = match.group(1), match.group(2)
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    pins_of[name] = (match, pins)
    if cell.startswith("SDF") and name.startswith("spare_"):
        spare_flops.append(name)
    elif cell.startswith("SDF"):
        si_loads.setdefault(pins.get("SI"), []).append(name)
    elif re.match(r"(BUF|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
        followers.setdefault(pins["A"], []).append(pins["Y"])

chain = []
net = "scan_in[0]"
while len(chain) < 100000:
    if net in si_loads:
        if len(si_loads[net]) != 1:
            sys.exit(f"damage: net {net} feeds {len(si_loads[net])} scan inputs")
        flop = si_loads[net][0]
        chain.append(flop)
        net = pins_of[flop][1]["QN"]
    elif len(followers.get(net, [])) == 1:
        net = followers[net][0]
    else:
        break
if len(chain) < 8:
    sys.exit(f"damage: chain 0 traced over {len(chain)} flops only")


def replace_si(text, flop, new_net):
    match, pins = pins_of[flop]
    body = match.group(0)
    changed = re.sub(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", f".SI({new_net})", body, count=1)
    if changed == body:
        sys.exit(f"damage: SI of {flop} not found")
    return text.replace(body, changed, 1)


# The cut ties one SI low in the middle of the chain. The swap exchanges
# the SI nets of two flops of the chain, which closes a loop and shortens
# the chain by the flops in between. The spare case joins a spare flop's
# SI to the chain, which leaves the chain whole, so only the spare check
# can find it.
if damage == "spare":
    if not spare_flops:
        sys.exit("damage: the netlist has no spare flops")
    spare = spare_flops[0]
    net = pins_of[chain[len(chain) // 2]][1]["SI"]
    text = replace_si(text, spare, net + " " if net.startswith("\\") else net)
    print(f"damage: SI of spare {spare} joined to {net}, the SI net of flop {len(chain) // 2} on chain 0")
    print(f"damage: expect spare {spare} SI on {net}, not a TIELO net")
elif damage == "cut":
    flop = chain[len(chain) // 2]
    text = replace_si(text, flop, "1'b0")
    print(f"damage: SI of {flop.strip()} tied low, flop {len(chain) // 2} of {len(chain)} on chain 0")
    print("damage: expect chain 0 (scan_out[0]) does not repeat its pattern")
else:
    first = chain[len(chain) // 4]
    second = chain[len(chain) // 2]
    first_si = pins_of[first][1]["SI"]
    second_si = pins_of[second][1]["SI"]
    text = replace_si(text, first, second_si)
    text = replace_si(text, second, first_si)
    print(f"damage: SI of {first.strip()} and {second.strip()} swapped, "
          f"flops {len(chain) // 4} and {len(chain) // 2} of {len(chain)} on chain 0")
    print("damage: expect chains hold")

Path(output).write_text(text)
