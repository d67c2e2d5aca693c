#!/usr/bin/env python3
"""Writes a faulty copy of a netlist for the scan check: a scan flop's pin tied low, a chain's end moved, or a
lockup latch replaced by a buffer or clocked from another net."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--flop", type=int, help="index of the scan flop in netlist order whose pin is tied")
parser.add_argument("--pin", choices=["SE", "SI"])
parser.add_argument("--chain", type=int, help="chain whose scan output is moved")
parser.add_argument("--end-flop", help="flop whose QN then drives the scan output")
parser.add_argument("--lockup", help="lockup latch that is replaced by a buffer, or clocked from --clock")
parser.add_argument("--clock", help="net that then clocks the lockup latch")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()


def tie_pin(text):
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if args.flop >= len(flops):
        sys.exit(f"the netlist has only {len(flops)} scan flops")
    flop = flops[args.flop]
    instance, pins = flop.group(1).lstrip("\\"), flop.group(2)
    tied, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}(1'b0)", pins)
    if count != 1:
        sys.exit(f"{instance} has {count} {args.pin} pins")
    print(f"{args.output}: {args.pin} of {instance} tied low")
    return text[:flop.start(2)] + tied + text[flop.end(2):]


# The scan output is joined to the chosen flop's output by an assign. A cell
# that drove the port directly keeps a dangling net instead.
def move_end(text):
    port = f"scan_out[{args.chain}]"
    flop = re.search(rf"^\s*SDFH\w+\s+\\?{re.escape(args.end_flop)}\s*\((.*?)\);", text, re.M | re.S)
    if flop is None:
        sys.exit(f"no scan flop {args.end_flop}")
    output = re.search(r"\.QN\(\s*(\\\S+ |[^()\s]+)\s*\)", flop.group(1))
    if output is None:
        sys.exit(f"{args.end_flop} has no QN net")
    net = output.group(1)

    assigns = list(re.finditer(rf"^\s*assign\s+{re.escape(port)}\s*=\s*(.*?);", text, re.M))
    drivers = list(re.finditer(rf"\.(QN|Q|Y)\(\s*{re.escape(port)}\s*\)", text))
    if len(assigns) + len(drivers) != 1:
        sys.exit(f"{port} has {len(assigns)} assigns and {len(drivers)} cell drivers")
    print(f"{args.output}: {port} moved to {args.end_flop}.QN ({net.strip()})")
    if assigns:
        found = assigns[0]
        return text[:found.start(1)] + net + text[found.end(1):]
    found = drivers[0]
    text = text[:found.start()] + f".{found.group(1)}(scan_end_cut)" + text[found.end():]
    end = text.index("endmodule", found.end())
    return text[:end] + f"  assign {port} = {net};\n" + text[end:]


def change_lockup(text):
    latch = re.search(rf"^(\s*)DLL\w+\s+\\?{re.escape(args.lockup)}\s*\((.*?)\);", text, re.M | re.S)
    if latch is None:
        sys.exit(f"no lockup latch {args.lockup}")
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", latch.group(2)))
    if sorted(pins) != ["CLK", "D", "Q"]:
        sys.exit(f"{args.lockup} has pins {sorted(pins)}")
    if args.clock:
        print(f"{args.output}: {args.lockup} clocked from {args.clock} in place of {pins['CLK'].strip()}")
        cell = re.sub(r"\.CLK\(\s*(\\\S+ |[^()\s]+)\s*\)", f".CLK({args.clock})", latch.group(0))
    else:
        print(f"{args.output}: {args.lockup} replaced by a buffer")
        cell = f"{latch.group(1)}BUFx2_ASAP7_75t_R {args.lockup} (.A({pins['D']}),\n    .Y({pins['Q']}));"
    return text[:latch.start()] + cell + text[latch.end():]


if args.pin is not None and args.flop is not None:
    text = tie_pin(text)
elif args.chain is not None and args.end_flop:
    text = move_end(text)
elif args.lockup:
    text = change_lockup(text)
else:
    sys.exit("give --flop and --pin, --chain and --end-flop, or --lockup")

with open(args.output, "w") as handle:
    handle.write(text)
