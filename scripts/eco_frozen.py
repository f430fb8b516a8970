"""The frozen check's exceptions of an ECO level, from the ECO's list of changed cells: those
removed or moved, the flops added to the clock trees, and the scan flops whose scan input
comes from another flop. A cell resized in place changes no
kept item, and the check refuses an exception that matches no change.

With --write, the list between the markers in the configuration is replaced; without it, the
committed list must equal the one that the ECO gives."""
import argparse
import bisect
import re
import sys
from pathlib import Path

BEGIN = "# exceptions: written by scripts/eco_frozen.py from "
END = "# end of exceptions"


def register_name(name):
    """A register as the logic item prints it: hierarchy with dots, without the cell's suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", "").replace("/", "."))


def hierarchy_patterns(relinked, registers):
    """The relinked registers, with each hierarchy and then each bus whose every register is
    relinked named once by a pattern. A pattern must match no register that kept its links."""
    left = set(relinked)
    relinked = set(relinked)
    ordered = sorted(set(registers) | relinked)
    names = set()

    def matched(prefix, suffix=""):
        start = bisect.bisect_left(ordered, prefix)
        found = set()
        for name in ordered[start:]:
            if not name.startswith(prefix):
                break
            if name.endswith(suffix):
                found.add(name)
        return found

    prefixes = sorted({".".join(name.split(".")[:depth]) for name in relinked
                       for depth in range(1, name.count(".") + 1)}, key=lambda prefix: prefix.count("."))
    for prefix in prefixes:
        under = matched(prefix + ".")
        if under and under <= relinked and under & left:
            names.add(prefix + ".*")
            left -= under
    for base in sorted({name[:name.index("[", name.rfind(".") + 1)] for name in left
                        if "[" in name[name.rfind(".") + 1:]}):
        under = matched(base + "[", "]")
        if under and under <= relinked and under & left:
            names.add(base + "[*]")
            left -= under
    return names | left


def exceptions(changes, clock_sinks):
    names = set()
    relinked = []
    registers = []
    for line in Path(changes).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 3:
            raise SystemExit(f"eco_frozen: cannot read line: {line!r}")
        kind, name, master = fields[0], fields[1], fields[2]
        # The check prints hierarchy with dots and no escapes.
        name = name.replace("\\", "").replace("/", ".")
        if kind in ("removed", "moved"):
            names.add(name)
        elif kind == "resized":
            continue
        elif kind == "relinked":
            relinked.append(register_name(fields[1]))
        elif kind == "register":
            registers.append(register_name(fields[1]))
        elif kind == "added":
            if re.match(clock_sinks, master):
                names.add(name)
        else:
            raise SystemExit(f"eco_frozen: unknown change {kind!r}")
    if relinked and not registers:
        raise SystemExit("eco_frozen: relinked registers are listed without the list of all registers")
    return sorted(names | hierarchy_patterns(relinked, registers))


def render(source, names):
    lines = [BEGIN + source, "except = ["]
    lines += [f'    "{name}",' for name in names]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="eco_changes.tsv of the ECO stage")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--clock-sinks", default=r"^(SDF|DFF|ICG)", help="masters of added clock sinks")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r"(\S+)\n.*?" + re.escape(END), re.S)
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"eco_frozen: no exception markers in {args.config}")
    wanted = render(found.group(1), exceptions(args.changes, args.clock_sinks))
    if args.write:
        Path(args.config).write_text(pattern.sub(lambda _: wanted, text))
        print(f"eco_frozen: wrote {wanted.count(chr(10)) - 3} exceptions to {args.config}")
        return 0
    committed = pattern.search(text).group(0)
    if committed != wanted:
        old = set(re.findall(r'"([^"]+)"', committed))
        new = set(re.findall(r'"([^"]+)"', wanted))
        print(f"eco_frozen: FAIL, the committed exceptions differ from the ECO's: "
              f"{len(new - old)} missing, {len(old - new)} not changed by the ECO")
        for name in sorted(new - old)[:20]:
            print(f"  missing {name}")
        for name in sorted(old - new)[:20]:
            print(f"  extra {name}")
        return 1
    print(f"eco_frozen: PASS, {len(re.findall(chr(34) + '[^' + chr(34) + ']+' + chr(34), wanted))} exceptions match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
