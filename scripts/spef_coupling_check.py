"""Check that the whole-net simulator's SPEF reader attaches every coupling capacitor to its net.

Every *D_NET of a SPEF file is read by the simulator's own reader (scripts/noise_spice.py,
parse_spef and spef_net), as a simulation of that net would read it. The check fails where the
reader finds no node of the net at either end of a coupling capacitor, or where the aggressor
that it names does not hold the same capacitor in its own *D_NET.

usage: spef_coupling_check.py SPEF [SPEF ...]
       spef_coupling_check.py --selftest SPEF   (a copy with one aggressor node renamed must fail)
"""
import pathlib
import sys
import tempfile

import noise_spice


def check(path):
    parsed = noise_spice.parse_spef(path)
    nets = parsed["nets"]
    pairs = {name: {frozenset(coupling[:2]) for coupling in entry["coupling"]} for name, entry in nets.items()}
    total = 0
    faults = []
    for name in nets:
        try:
            net = noise_spice.spef_net(parsed, name)
        except noise_spice.SimulationError as error:
            faults.append(str(error))
            total += len(nets[name]["coupling"])
            continue
        for own, other, _, aggressor in net["coupling"]:
            total += 1
            if aggressor == name or frozenset((own, other)) not in pairs.get(aggressor, set()):
                faults.append(f"{name}: coupling {own} {other} not held by aggressor {aggressor}")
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
