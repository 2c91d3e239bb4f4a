#!/usr/bin/env python3
import argparse
import re
import sys


def fail(name, message):
    print(f"CHECK {name} FAIL {message}")
    sys.exit(1)


def read(name, path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(name, f"cannot read {path}: {error.strerror}")


# netlist ports, bit by bit
def netlist_ports(name, text, module):
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(name, f"module {module} not in the netlist")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for port in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    if not ports:
        fail(name, f"module {module} has no ports")
    return ports


# abstract pins by direction and use, and the macro's size
def lef_view(name, text, module):
    match = re.search(rf"^MACRO {re.escape(module)}\s*$(.*?)^END {re.escape(module)}\s*$", text, re.S | re.M)
    if not match:
        fail(name, f"macro {module} not in the abstract")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(name, f"macro {module} has no SIZE")
    signals = {}
    supplies = set()
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(pin)
            continue
        if not direction:
            fail(name, f"abstract pin {pin} has no direction")
        if "LAYER" not in pin_body:
            fail(name, f"abstract pin {pin} has no shape")
        signals[pin] = direction.group(1).lower()
    return (float(size.group(1)), float(size.group(2))), signals, supplies


# Liberty pins by direction, and the first delay of each clock-to-output arc
def liberty_view(name, text, module):
    match = re.search(rf'cell\s*\(\s*"?{re.escape(module)}"?\s*\)', text)
    if not match:
        fail(name, f"cell {module} not in the timing view")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(name, "the timing view's time unit is not 1ps")
    pins = {}
    delays = {}
    blocks = re.split(r'\n\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text[match.end():])
    for pin, block in zip(blocks[1::2], blocks[2::2]):
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if not direction:
            fail(name, f"timing view pin {pin} has no direction")
        pins[pin] = direction.group(1)
        first = re.search(r'timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([-\d.]+)',
                          block, re.S)
        if first:
            delays[pin] = float(first.group(1))
    return pins, delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()
    name = f"{args.module}_views"

    ports = netlist_ports(name, read(name, args.netlist), args.module)
    (width, height), signals, supplies = lef_view(name, read(name, args.lef), args.module)

    # size against the layout's die
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", read(name, args.def_file), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", read(name, args.def_file), re.M)
    if not die or not units:
        fail(name, f"no DIEAREA or UNITS in {args.def_file}")
    scale = int(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    if abs(die_width - width) > 0.0005 or abs(die_height - height) > 0.0005:
        fail(name, f"abstract size {width} x {height} um, die {die_width} x {die_height} um")
    if supplies != {"VDD", "VSS"}:
        fail(name, f"abstract supply pins {sorted(supplies)}, expected VDD and VSS")

    # the same signal pins everywhere
    def compare(view, pins):
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            fail(name, f"{view}: {len(missing)} netlist ports missing (first {missing[:1]}), "
                       f"{len(extra)} pins not in the netlist (first {extra[:1]})")
        turned = sorted(pin for pin in ports if pins[pin] != ports[pin])
        if turned:
            fail(name, f"{view}: {len(turned)} pins with another direction, first {turned[0]} "
                       f"{pins[turned[0]]} against {ports[turned[0]]}")

    compare("abstract", signals)
    corners = {}
    for corner, path in (("SS", args.slow), ("TT", args.typical), ("FF", args.fast)):
        pins, delays = liberty_view(name, read(name, path), args.module)
        compare(f"{corner} view", {pin: pins[pin] for pin in pins if pin not in supplies})
        corners[corner] = delays

    # every clock-to-output arc faster at each faster corner
    outputs = sorted(set(corners["SS"]) & set(corners["TT"]) & set(corners["FF"]))
    if not outputs:
        fail(name, "no clock-to-output arc in all three timing views")
    for pin in outputs:
        slow, typical, fast = (corners[corner][pin] for corner in ("SS", "TT", "FF"))
        if not fast < typical < slow:
            fail(name, f"{pin} clock to output {slow} ps at SS, {typical} ps at TT, {fast} ps at FF")

    print(f"CHECK {name} PASS {len(ports)} ports in the netlist, abstract and three timing views, "
          f"abstract {width} x {height} um as the die, {len(outputs)} clock-to-output arcs ordered SS > TT > FF")


if __name__ == "__main__":
    main()
