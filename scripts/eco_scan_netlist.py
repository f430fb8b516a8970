"""The resynthesized netlist with the released layout's registers: their cells, scan enable,
scan inputs and the scan outputs' sources, so that only the function changes."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, base_function, is_register, lib_directions  # noqa: E402

THROUGH = ("BUF", "HB", "INV")
CLOCK_MUXES = {
    "u_clock_reset/u_core_mux/u_mux": "core",
    "u_clock_reset/u_div2_mux/u_mux": "div2",
    "u_clock_reset/u_div4_mux/u_mux": "div4",
}


def clock_tree(netlist, instance):
    """The functional clock tree (core, div2, div4) of a register, through clock gates,
    buffers and inverters."""
    net = netlist.cells[instance][1]["CLK"][0]
    for _ in range(32):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name = driver[0]
        if name in CLOCK_MUXES:
            return CLOCK_MUXES[name]
        cell, pins = netlist.cells[name]
        function = base_function(cell)
        if function.startswith("ICG"):
            net = pins["CLK"][0]
        elif function.startswith(THROUGH):
            net = pins["A"][0]
        else:
            return None
    return None


def source_flop(netlist, net):
    """The register or port behind a scan net, through buffers, delay cells and inverter
    pairs."""
    start = net
    inverted = False
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            source = ("port", net)
            break
        instance, pin, _ = driver
        cell, pins = netlist.cells[instance]
        if is_register(cell):
            if pin != "QN":
                raise ValueError(f"scan net {start} comes from {instance}/{pin}, not QN")
            source = ("flop", instance)
            break
        if not base_function(cell).startswith(THROUGH):
            raise ValueError(f"scan net {start} passes {cell} {instance}")
        inverted ^= base_function(cell).startswith("INV")
        net = pins["A"][0]
    else:
        raise ValueError(f"scan net {start}: no source within 64 cells")
    if inverted:
        raise ValueError(f"scan net {start} is the inverse of {source[1]}")
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="the released layout's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs = lib_directions(args.liberty)
    synth = Netlist(args.synth, outputs)
    layout = Netlist(args.layout, outputs)

    # REGISTERS OF THE LAYOUT
    masters = {}
    scan_in = {}
    for name, (cell, pins) in layout.cells.items():
        if not is_register(cell):
            continue
        masters[name] = cell
        if "SI" in pins:
            scan_in[name] = source_flop(layout, pins["SI"][0])
    scan_out = {}
    for index in range(64):
        port = f"scan_out[{index}]"
        if port not in layout.driver:
            break
        instance, pin, _ = layout.driver[port]
        cell, pins = layout.cells[instance]
        scan_out[port] = source_flop(layout, port)
    if not scan_in or not scan_out:
        raise SystemExit("eco_scan_netlist: the layout has no scan chains")

    # EDITS
    def synth_net(source):
        kind, name = source
        if kind == "port":
            return name
        if name not in synth.cells:
            raise SystemExit(f"eco_scan_netlist: scan source {name} is not in the new netlist")
        return synth.cells[name][1]["QN"][0]

    # NEW REGISTERS
    # Each new flop becomes the scan flop of its drive and threshold and is appended to the
    # first chain whose last flop is on the same clock tree.
    appended = {}
    tails = {port: source for port, source in scan_out.items()}
    for name, (cell, pins) in sorted(synth.cells.items()):
        if not is_register(cell) or name in masters or not base_function(cell).startswith("DFFHQN"):
            continue
        tree = clock_tree(synth, name)
        for port, (kind, tail) in tails.items():
            if kind == "flop" and tail in synth.cells and clock_tree(synth, tail) == tree:
                appended[name] = (port, (kind, tail))
                tails[port] = ("flop", name)
                break
        else:
            raise SystemExit(f"eco_scan_netlist: no chain ends on the clock tree of new register {name}")

    text = Path(args.synth).read_text()
    kept = swapped = resized = new = 0
    new_registers = []

    def edit(match):
        nonlocal kept, swapped, resized, new
        cell, escaped, name, body = match.group(1), match.group(2), match.group(3), match.group(4)
        if not is_register(cell):
            return match.group(0)
        if name not in masters:
            new += 1
            new_registers.append(f"{name} -> {appended[name][0]}" if name in appended else name)
            if name not in appended:
                return match.group(0)
            master = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", cell)
            body = body.rstrip() + f",\n    .SE(scan_en),\n    .SI({synth_net(appended[name][1])})\n  "
            return f"  {master} {escaped}{name} {' ' if escaped else ''}({body});"
        master = masters[name]
        if name in scan_in:
            body = body.rstrip()
            body += f",\n    .SE(scan_en),\n    .SI({synth_net(scan_in[name])})\n  "
            swapped += 1
        elif master != cell:
            resized += 1
        else:
            kept += 1
        return f"  {master} {escaped}{name} {' ' if escaped else ''}({body});"

    pattern = re.compile(r"^  (\w+) (\\?)(\S+?) ?\s*\((.*?)\);", re.S | re.M)
    text = pattern.sub(edit, text)

    for port, source in tails.items():
        escaped = re.escape(port)
        buffer = re.compile(r"(\.Y\(" + escaped + r"\),\s*\.A\()([^)]+)(\))")
        text, count = buffer.subn(lambda m: m.group(1) + synth_net(source) + m.group(3), text)
        if count != 1:
            raise SystemExit(f"eco_scan_netlist: no single buffer drives {port} in the new netlist")

    Path(args.output).write_text(text)
    lines = [
        f"registers in the layout: {len(masters)}",
        f"scan flops given their layout cell, scan enable and scan input: {swapped}",
        f"other registers given their layout cell: {resized + kept}",
        f"registers that the layout lacks (new): {new}, appended to chains: {len(appended)}",
        f"scan outputs given their layout source: {len(scan_out)}",
    ] + [f"new register {name}" for name in new_registers]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
