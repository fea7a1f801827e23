#!/usr/bin/env python3
"""Read every hand-off view back once, each in a fresh session; fails if any read fails."""
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db

SCRIPT = "scripts/read_back.tcl"


def run(name, command, env, log_dir):
    """Run one read-back session; it passes only on exit code 0 and its own PASS line."""
    log = os.path.join(log_dir, f"read_back_{name}.log")
    try:
        result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, code = f"{error}\n", -1
    with open(log, "w") as handle:
        handle.write(output)
    passed = code == 0 and re.search(rf"^read_back {env['READ_STEP']}: PASS$", output, re.M) is not None
    lines = [line for line in output.splitlines() if line.startswith(("read_back", "worst slack", "tns", "Startpoint", "Endpoint"))
             or re.match(r"  [A-Za-z]|\S+\.(lef|v|spef):|\s+-?[\d.]+\s+slack", line)]
    return passed, lines, log


def module_ports(netlist, design):
    """Port declarations of the top module, as written by OpenROAD."""
    text = open(netlist).read()
    start = re.search(rf"^module {design}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"no module {design} in {netlist}")
    header = text[start.end():text.index("endmodule", start.end())]
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", header, re.M)


def port_bits(netlist, design, wanted="output"):
    """Every bit of the top module's ports of one direction, as name[i] for a bus."""
    bits = []
    for direction, width, name in module_ports(netlist, design):
        if direction != wanted:
            continue
        if not width:
            bits.append(name)
            continue
        high, low = (int(value) for value in re.findall(r"\d+", width))
        bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return bits


def write_wrapper(netlist, design, path):
    """A top with the block's ports and the block as its only cell."""
    ports = module_ports(netlist, design)
    lines = [f"module {design}_top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {design} u_{design} (\n{connections}\n  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))
    return len(ports)


def boundary_sdc(source, path, free=()):
    """The SDC's clocks and port constraints, without the block's inner objects.

    A port delay measured from a register's clock pin (-reference_pin) is kept
    and measured from the clock port, since the wrapper has no such pin. The
    case analysis of the ports in free is left out, as the model was written
    without it.
    """
    text = open(source).read().replace("\\\n", " ")
    kept, dropped = [], 0
    clocks, held, no_hold = set(), set(), set()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if re.search(r"get_(pins|cells|lib_cells|nets)\b", line):
            dropped += 1
            continue
        if line.startswith("create_clock"):
            clocks.update(re.findall(r"get_ports \{([^}]*)\}", line))
        if line.startswith("set_case_analysis"):
            ports = set(re.findall(r"get_ports \{([^}]*)\}", line))
            if ports & set(free):
                dropped += 1
                continue
            held.update(ports)
        if line.startswith("set_false_path") and "-hold" in line and "-from" in line and "-to" not in line:
            no_hold.update(re.findall(r"get_ports \{([^}]*)\}", line))
        kept.append(line)
    open(path, "w").write("\n".join(kept) + "\n")
    return len(kept), dropped, clocks, held, no_hold


def allow_entries(config):
    # the [[allow]] entries of a sign-off configuration and the files it includes
    settings = tomllib.load(open(config, "rb"))
    entries = list(settings.get("allow", []))
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += allow_entries(include)
    return entries


def read_gds(path, design, tech, allowed_empty, lef_size):
    """Read the GDS in KLayout: one top cell, its size against the abstract, its layers."""
    lines, failures = [], []
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech).read()):
        names[(int(layer), int(datatype))] = name
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"{os.path.basename(path)}: top cells {', '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != [design]:
        failures.append(f"top cells {tops}, expected [{design}]")
        return lines, failures
    top = layout.top_cell()
    box = top.dbbox()
    lines.append(f"  bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                 f"{box.width():.3f} x {box.height():.3f} um")
    if lef_size and (abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3
                     or abs(box.width() - lef_size[0]) > 1e-3 or abs(box.height() - lef_size[1]) > 1e-3):
        failures.append(f"bounding box {box.width():.3f} x {box.height():.3f} um from ({box.left}, {box.bottom}), "
                        f"abstract {lef_size[0]} x {lef_size[1]} um from the origin")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    stray = [name for name in empty if not re.fullmatch(allowed_empty, name)]
    lines.append(f"  empty cells: {', '.join(sorted(empty)) or 'none'}")
    if stray:
        failures.append(f"cells without layout: {', '.join(stray)}")
    used = []
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    lines.append(f"  {len(used)} layers with shapes: {', '.join(sorted(used))}")
    for layer in [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]:
        if layer not in used:
            failures.append(f"no shapes on {layer}")
    return lines, failures


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: read_back.py HANDOFF_DIR")
    handoff = sys.argv[1]
    design = os.environ["DESIGN"]
    threads = os.environ.get("THREADS", "1")
    log_dir = os.environ["LOG_DIR"]
    report_dir = os.environ["REPORT_DIR"]
    corners = os.environ["CORNERS"].split()
    os.makedirs(log_dir, exist_ok=True)
    os.makedirs(report_dir, exist_ok=True)
    env = {"HANDOFF_DIR": handoff}
    results = []

    for view in ["lef", "v", "_physical.v", "_func.sdc", "_shift.sdc", "gds"] + \
            [f"_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")] + \
            [f"_shift_{corner}.lib" for corner in corners]:
        path = os.path.join(handoff, design + (view if view.startswith("_") else "." + view))
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            results.append((f"file {os.path.basename(path)}", False, ["missing or empty"], None))

    # Abstract and both netlists in OpenROAD
    openroad = ["openroad", "-no_init", "-exit", "-threads", threads, SCRIPT]
    for netlist in (f"{design}.v", f"{design}_physical.v"):
        name = "netlist" if netlist == f"{design}.v" else "physical"
        passed, lines, log = run(name, openroad, {**env, "READ_STEP": "netlist", "READ_NETLIST": netlist}, log_dir)
        results.append((f"LEF and {netlist} in OpenROAD", passed, lines, log))

    # Each model in OpenSTA, under its mode's port constraints
    netlist = os.path.join(handoff, f"{design}.v")
    wrapper = os.path.join(report_dir, f"read_back_{design}_top.v")
    ports = write_wrapper(netlist, design, wrapper)
    allow = allow_entries(f"signoff/{design}.toml")
    unread = {name for entry in allow if entry.get("what") == "unread_input" for name in entry["names"]}
    if not unread:
        raise SystemExit(f"read_back: no unread_input entry in signoff/{design}.toml or its includes")
    # outputs that func mode holds constant (READ_CONSTANT_OUTPUTS, glob patterns
    # of port bits) have no arc in the func model
    constant = set()
    for pattern in os.environ.get("READ_CONSTANT_OUTPUTS", "").split():
        matched = {bit for bit in port_bits(netlist, design) if fnmatch.fnmatchcase(bit, pattern)}
        if not matched:
            raise SystemExit(f"read_back: READ_CONSTANT_OUTPUTS pattern {pattern} matches no output")
        constant |= matched

    # The shift model is written with scan_en free, and each chain's scan_in
    # and scan_out must have their arcs against the chain's own shift clock
    # (SCAN_CHAIN_CLOCKS, chain 0 first)
    chain_clocks = os.environ["SCAN_CHAIN_CLOCKS"].split()
    chain_ports = []
    for direction, prefix in (("input", "scan_in["), ("output", "scan_out[")):
        bits = [bit for bit in port_bits(netlist, design, direction) if bit.startswith(prefix)]
        if len(bits) != len(chain_clocks):
            raise SystemExit(f"read_back: {len(bits)} {prefix}*] bits for {len(chain_clocks)} chain clocks")
        chain_ports += [f"{bit} {chain_clocks[int(bit[len(prefix):-1])]}" for bit in bits]

    sta = ["sta", "-no_init", "-no_splash", "-exit", "-threads", threads, SCRIPT]
    for mode in ("func", "shift"):
        sdc = os.path.join(report_dir, f"read_back_boundary_{mode}.sdc")
        free = ("scan_en",) if mode == "shift" else ()
        kept, dropped, clocks, held, no_hold = boundary_sdc(os.path.join(handoff, f"{design}_{mode}.sdc"), sdc, free)
        no_arcs = sorted(clocks | held | unread | (constant if mode == "func" else set()))
        clocked = chain_ports if mode == "shift" else []
        results.append((f"wrapper of {ports} ports, boundary SDC of {mode} mode", True,
                        [f"  {kept} commands kept, {dropped} on inner objects or free ports left out",
                         f"  ports without arcs by design: {' '.join(no_arcs)}",
                         f"  inputs without hold check: {' '.join(sorted(no_hold))}",
                         f"  ports with arcs against their chain's clock: {len(clocked)}"], None))
        for corner in corners:
            model = f"{design}_{corner}.lib" if mode == "func" else f"{design}_{mode}_{corner}.lib"
            name = f"model_{corner}" if mode == "func" else f"model_{mode}_{corner}"
            passed, lines, log = run(name, sta, {**env, "READ_STEP": "model", "READ_MODE": mode, "CORNER": corner,
                                                 "READ_MODEL": model, "READ_WRAPPER": wrapper, "READ_SDC": sdc,
                                                 "READ_NO_ARCS": " ".join(no_arcs),
                                                 "READ_NO_HOLD": " ".join(sorted(no_hold)),
                                                 "READ_CLOCKED": " ".join(clocked)}, log_dir)
            results.append((f"{model} in OpenSTA", passed, lines, log))

    # Each SPEF against the netlist in OpenSTA
    for corner in corners:
        passed, lines, log = run(f"parasitics_{corner}", sta,
                                 {**env, "READ_STEP": "parasitics", "CORNER": corner}, log_dir)
        results.append((f"{design}_{corner}.spef in OpenSTA", passed, lines, log))

    # GDS in KLayout, against the abstract's size
    lef_size = None
    lef = os.path.join(handoff, f"{design}.lef")
    if os.path.isfile(lef):
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(lef).read())
        lef_size = (float(match[1]), float(match[2])) if match else None
    try:
        lines, failures = read_gds(os.path.join(handoff, f"{design}.gds"), design, os.environ["KLAYOUT_TECH"],
                                   os.environ["GDS_ALLOW_EMPTY"], lef_size)
    except Exception as error:
        lines, failures = [], [f"KLayout could not read it: {error}"]
    results.append((f"{design}.gds in KLayout", not failures, lines + [f"  FAIL {failure}" for failure in failures], None))

    report = os.path.join(report_dir, "read_back.txt")
    with open(report, "w") as handle:
        for title, passed, lines, log in results:
            text = "\n".join([f"{'PASS' if passed else 'FAIL'}  {title}" + (f"  ({log})" if log else "")] + lines)
            print(text)
            handle.write(text + "\n")
        failed = sum(1 for _, passed, _, _ in results if not passed)
        verdict = f"read_back: {'FAIL' if failed else 'PASS'}, {len(results) - failed} of {len(results)} reads pass"
        print(verdict)
        handle.write(verdict + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
