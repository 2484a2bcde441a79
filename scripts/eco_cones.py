# Changed cones between two synthesized netlists
#
# Run as: python3 scripts/eco_cones.py BASE_V PATCHED_V REPORT [EXPECTED]
#
# With EXPECTED (lines of kind, name with * as the only wildcard, and
# count), it fails unless the changed cones are exactly those.
#
# Flattens both hierarchical netlists, and gives each register the set of
# registers and ports that its next state reads (its support). A register
# is in a changed cone when it is new, gone, or its support differs. A
# change of function over the same support is not seen here; sign-off's
# equivalence check compares the whole netlist.

import re
import sys

FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df\w*|dl\w*)")
DATA_PINS = ("D", "DE", "SCD", "SCE")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM")


def parse(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1).lstrip("\\"), match.group(3)
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in [n.strip() for n in names.split(",")]:
                ports[port] = (direction, width)
        instances = []
        for master, inst, pins in re.findall(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("input", "output", "wire", "assign", "module", "reg"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                connections[pin] = net.strip()
            instances.append((master.lstrip("\\"), inst.lstrip("\\").strip(), connections))
        assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M)
        modules[name] = (ports, instances, assigns)
    top = [name for name in modules if name == "bukhara_tre"]
    if not top:
        sys.exit("eco_cones: no module bukhara_tre in %s" % path)
    return modules


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = split_concat(expression[1:-1])
        found = []
        for part in parts:
            found.extend(bits(part, widths))
        return found
    if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", expression):
        size, value = expression.split("'")
        radix = 2 if value[0] == "b" else 16
        number = int(value[1:].replace("x", "0"), radix)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size)))]
    match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1).lstrip("\\").strip(), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    name = expression.lstrip("\\").strip()
    if name in widths and widths[name]:
        high, low = [int(v) for v in widths[name][1:-1].split(":")]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    return [name]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [p for p in parts if p.strip()]


def flatten(modules):
    drivers = {}
    flops = {}
    equal = {}

    def net(prefix, name):
        if name.startswith("1'b"):
            return name
        return prefix + name

    def walk(module, prefix, port_map):
        ports, instances, assigns = modules[module]
        widths = {}
        for port, (direction, width) in ports.items():
            widths[port] = width
        text_widths = widths

        def resolve(name):
            if name in port_map:
                return port_map[name]
            return net(prefix, name)

        for left, right in assigns:
            for l, r in zip(bits(left, text_widths), bits(right, text_widths)):
                equal[resolve(l)] = resolve(r)
        for master, inst, pins in instances:
            if master in modules:
                child_ports = modules[master][0]
                mapping = {}
                for pin, expression in pins.items():
                    direction, width = child_ports.get(pin, ("input", None))
                    inner = bits(pin + (width or ""), {pin: width}) if width else [pin]
                    if width:
                        inner = bits(pin, {pin: width})
                    outer = bits(expression, text_widths) if expression else []
                    for i, o in zip(inner, outer):
                        mapping[i] = resolve(o)
                walk(master, prefix + inst + "/", mapping)
                continue
            name = prefix + inst
            inputs = []
            for pin, expression in pins.items():
                for bit in bits(expression, text_widths):
                    target = resolve(bit)
                    if pin in OUTPUT_PINS:
                        drivers[target] = (name, master)
                    elif FLOP.fullmatch(master) is None or pin in DATA_PINS or pin in ("RESET_B", "SET_B", "GATE"):
                        inputs.append(target)
            if FLOP.fullmatch(master):
                flops[name] = inputs
            else:
                drivers_inputs[name] = inputs

    drivers_inputs = {}
    walk("bukhara_tre", "", {})
    return drivers, flops, drivers_inputs, equal


def supports(modules):
    drivers, flops, gate_inputs, equal = flatten(modules)
    memo = {}

    def follow(name):
        seen = set()
        while name in equal and name not in seen:
            seen.add(name)
            name = equal[name]
        return name

    def support(name):
        name = follow(name)
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        driver = drivers.get(name)
        if driver is None:
            result = frozenset([name])
        elif driver[0] in flops:
            result = frozenset([driver[0]])
        else:
            result = frozenset()
            for net in gate_inputs.get(driver[0], []):
                result |= support(net)
        memo[name] = result
        return result

    sys.setrecursionlimit(100000)
    result = {}
    for flop, inputs in flops.items():
        found = frozenset()
        for net in inputs:
            found |= support(net)
        result[flop] = found
    return result


def key(name):
    return re.sub(r"\$_\w+_$", "", name)


def main():
    base_path, patched_path, report_path = sys.argv[1:4]
    base = {key(name): set(key(s) for s in value) for name, value in supports(parse(base_path)).items()}
    patched = {key(name): set(key(s) for s in value) for name, value in supports(parse(patched_path)).items()}
    new = sorted(set(patched) - set(base))
    gone = sorted(set(base) - set(patched))
    changed = sorted(name for name in set(base) & set(patched) if base[name] != patched[name])
    with open(report_path, "w") as report:
        report.write("# changed cones: registers new, gone, or reading a different support\n")
        report.write("registers: base %d, patched %d\n" % (len(base), len(patched)))
        for name in new:
            report.write("new      %s  reads %s\n" % (name, " ".join(sorted(patched[name]))))
        for name in gone:
            report.write("gone     %s\n" % name)
        for name in changed:
            added = sorted(patched[name] - base[name])
            removed = sorted(base[name] - patched[name])
            report.write("changed  %s  adds %s  drops %s\n" % (name, " ".join(added) or "-", " ".join(removed) or "-"))
    print("eco_cones: %d new, %d gone, %d changed registers; wrote %s" % (len(new), len(gone), len(changed), report_path))
    if len(sys.argv) > 4:
        found = [("new", name) for name in new] + [("gone", name) for name in gone] + [("changed", name) for name in changed]
        unmatched = list(found)
        wrong = []
        for line in open(sys.argv[4]):
            if not line.strip() or line.startswith("#"):
                continue
            kind, pattern, count = line.split()
            regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            matched = [item for item in found if item[0] == kind and regex.match(item[1])]
            if len(matched) != int(count):
                wrong.append("%s %s: %d found, %s planned" % (kind, pattern, len(matched), count))
            unmatched = [item for item in unmatched if item not in matched]
        for kind, name in unmatched:
            wrong.append("%s %s: not planned" % (kind, name))
        for line in wrong:
            print("eco_cones: FAIL %s" % line)
        if wrong:
            sys.exit(1)
        print("eco_cones: PASS, the changed cones are the planned ones")


main()
