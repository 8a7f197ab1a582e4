#!/usr/bin/env python3
import argparse
import re
import sys

# Instance statements as write_verilog prints them: master, name, then one pin per line
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.S | re.M)


def pin_pattern(pin):
    return re.compile(r"\.%s\(([^()]*)\)" % pin)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a scan netlist with one stitching fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=("swap", "cut", "enable", "gate"),
                        help="swap the SI nets of two flops, tie one SI or SE low, or one clock gate's SE")
    options = parser.parse_args()

    text = open(options.netlist).read()
    flops = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDF")]
    gates = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("ICG")]
    if len(flops) < 3 or (options.fault == "gate" and not gates):
        print(f"scan_fault: too few scan flops or clock gates in {options.netlist}")
        return 1

    # The flops a third and two thirds into the file, so the swap joins unrelated parts of the chains
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    edits = []
    if options.fault == "swap":
        si = pin_pattern("SI")
        first_net = si.search(first.group(3)).group(1)
        second_net = si.search(second.group(3)).group(1)
        edits.append((first, "SI", second_net))
        edits.append((second, "SI", first_net))
    elif options.fault == "cut":
        edits.append((first, "SI", "1'b0"))
    elif options.fault == "enable":
        # A flop whose D and SI share a net still shifts with SE low, so one with a separate D is taken
        d = pin_pattern("D")
        si = pin_pattern("SI")
        candidates = [match for match in flops[len(flops) // 3:]
                      if d.search(match.group(3)).group(1) != si.search(match.group(3)).group(1)]
        if not candidates:
            print("scan_fault: every scan flop shares its D net with SI")
            return 1
        edits.append((candidates[0], "SE", "1'b0"))
    else:
        edits.append((gates[len(gates) // 2], "SE", "1'b0"))

    pieces = []
    position = 0
    for match, pin, net in sorted(edits, key=lambda edit: edit[0].start()):
        body = pin_pattern(pin).sub(lambda _: f".{pin}({net})", match.group(3), count=1)
        pieces += [text[position:match.start(3)], body]
        position = match.end(3)
        print(f"scan_fault: {match.group(2).strip()} pin {pin} now on {net}")
    pieces.append(text[position:])
    open(options.output, "w").write("".join(pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
