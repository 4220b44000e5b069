"""Port timing ranges of the block's Liberty views, for the integration notes.

usage: python3 flow/liberty_ranges.py VIEW.lib [VIEW.lib ...]
For each view and each port group (the port name up to its first underscore-separated
field that differs, e.g. s_axis, m_axis, apb), prints the largest setup and hold
constraint of its inputs and the clock-to-output range of its outputs at the smallest
load of the table, against the clock named in related_pin. A view in which no timed
pin is found fails, so an empty or foreign file never reads as a result.
"""
import collections
import re
import sys


def group_of(port):
    for prefix in ("s_axis_", "m_axis_", "apb_", "scan_"):
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return port


def parse(path):
    text = open(path).read()
    setup = collections.defaultdict(list)
    hold = collections.defaultdict(list)
    output = collections.defaultdict(list)
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        port = match.group(1)
        depth, position = 1, match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not clock or not kind:
                continue
            key = (group_of(port), clock.group(1))
            values = [float(v) for table in re.findall(r'values\("([^"]+)"\)', block)
                      for v in table.split(",")[:1]]
            if kind.group(1) == "setup_rising":
                setup[key] += values
            elif kind.group(1) == "hold_rising":
                hold[key] += values
            elif kind.group(1) == "rising_edge":
                cells = re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{.*?values\("([^"]+)"\)', block, re.S)
                output[key] += [float(table.split(",")[0]) for table in cells]
    return setup, hold, output


status = 0
for path in sys.argv[1:]:
    setup, hold, output = parse(path)
    if not (setup or hold or output):
        print(f"{path}: no timed pin found")
        status = 1
        continue
    print(path)
    for key in sorted(set(setup) | set(hold)):
        print("  %-8s inputs, clock %-8s setup at most %.2f ns, hold at most %.2f ns"
              % (key[0], key[1], max(setup[key], default=float("nan")), max(hold[key], default=float("nan"))))
    for key in sorted(output):
        print("  %-8s outputs, clock %-8s clock to output %.2f to %.2f ns at the smallest load"
              % (key[0], key[1], min(output[key]), max(output[key])))
sys.exit(status)
