"""Check that the whole-net simulator's SPEF rule attaches every coupling capacitor to its net.

For every *D_NET of a SPEF file, each coupling capacitor is taken as the simulator's reader takes
it (scripts/noise_spice.py, read_spef): the end that is a node of the net is its own, the other
end names the aggressor, by the pin's net or by the node's net number. The check fails where no
end is a node of the net, or where the aggressor's own *D_NET does not hold the same capacitor.

usage: spef_coupling_check.py SPEF [SPEF ...]
       spef_coupling_check.py --selftest SPEF   (a copy with one aggressor node renamed must fail)
"""
import pathlib
import sys
import tempfile


def read(path):
    names = {}
    section = None
    current = None
    nets = {}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                current = {"pins": set(), "nodes": set(), "coupling": []}
                nets[words[1]] = current
                section = "conn"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
            elif key == "*END":
                current = None
            elif current is None:
                continue
            elif section == "conn" and key in ("*I", "*P"):
                current["pins"].add(words[1])
            elif section == "cap" and len(words) == 3:
                current["nodes"].add(words[1])
            elif section == "cap" and len(words) == 4:
                current["coupling"].append((words[1], words[2]))
            elif section == "res" and len(words) == 4:
                current["nodes"].update(words[1:3])
            elif section in ("cap", "res"):
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    return names, nets


def check(path):
    names, nets = read(path)
    pin_net = {pin: net for net, entry in nets.items() for pin in entry["pins"]}
    pairs = {net: {frozenset(pair) for pair in entry["coupling"]} for net, entry in nets.items()}
    total = 0
    faults = []
    for net, entry in nets.items():
        own = entry["pins"] | entry["nodes"]
        for a, b in entry["coupling"]:
            total += 1
            if a not in own and b in own:
                a, b = b, a
            if a not in own:
                faults.append(f"{names.get(net, net)}: coupling {a} {b} touches no node of the net")
                continue
            aggressor = pin_net.get(b, b.partition(":")[0])
            if aggressor == net or frozenset((a, b)) not in pairs.get(aggressor, set()):
                faults.append(f"{names.get(net, net)}: coupling {a} {b} not held by aggressor {names.get(aggressor, aggressor)}")
    print(f"{path}: {len(nets)} nets, {total} coupling capacitors, {len(faults)} misattached")
    for fault in faults[:10]:
        print("  " + fault)
    if not nets or not total:
        print(f"{path}: no coupling capacitor read")
        return 1
    return 1 if faults else 0


def selftest(path):
    """Rename the aggressor node of the first coupling line in a copy: the check must fail."""
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
            section = words[0]
        elif section == "*CAP" and len(words) == 4:
            lines[index] = f"{words[0]} {words[1]} *999999999:1 {words[3]}\n"
            break
    else:
        print(f"{path}: no coupling line to change")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        bad = pathlib.Path(folder) / "bad.spef"
        bad.write_text("".join(lines))
        if check(bad) == 0:
            print("SELFTEST FAIL: a renamed aggressor node passed")
            return 1
    print("SELFTEST PASS: a renamed aggressor node fails the check")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--selftest":
        return selftest(sys.argv[2])
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    return max(check(path) for path in sys.argv[1:])


if __name__ == "__main__":
    sys.exit(main())
