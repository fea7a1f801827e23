#!/usr/bin/env python3
"""Capacitance that each ASAP7 DECAP cell adds between VDD and VSS, from ngspice AC runs."""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELLS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVOURS = ("L", "SL", "R")
CORNERS = (("TT", 0.70, 25), ("SS", 0.63, 100), ("FF", 0.77, 0))
REPORT_FREQUENCY = 1e6
FLATNESS = 0.01
VACUUM_PERMITTIVITY = 8.854e-12


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return Path(value)


def cell_block(netlist, name):
    text = netlist.read_text()
    start = text.find(f"* Design:\t{name}\n")
    if start < 0:
        fail(f"no cell {name} in {netlist}")
    end = text.find("* Design:", start + 1)
    return text[start:end if end > 0 else len(text)]


def spice_lines(block):
    # The kit's BSIM-CMG module is an OSDI device, which ngspice instantiates
    # with an N element and which has no W parameter (nfin sets the width).
    lines = []
    for line in block.splitlines():
        line = re.sub(r"\s\$.*", "", line)
        if line.strip() == "+":
            continue
        if re.match(r"m", line, re.I):
            line = "N" + re.sub(r"\sw=\S+", "", line, flags=re.I)
        lines.append(line)
    return lines


def model_parameters(card, model):
    match = re.search(rf"^\.model\s+{model}\s+\S+(.*?)(?=^\.model|\Z)", card, re.M | re.S | re.I)
    if not match:
        fail(f"no model {model} in the model card")
    return {key.lower(): float(value) for key, value in re.findall(r"(\w+)\s*=\s*([-+\d.eE]+)", match.group(1))}


def gate_estimate(lines, card):
    total = 0.0
    fins = 0
    for line in lines:
        match = re.match(r"N\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(.*)", line, re.I)
        if not match:
            continue
        model = model_parameters(card, match.group(1))
        settings = {key.lower(): float(value) for key, value in re.findall(r"(\w+)=(\S+)", match.group(2))}
        count = int(settings["nfin"])
        width = 2 * model["hfin"] + model["tfin"]
        length = settings["l"] + model["xl"]
        oxide = VACUUM_PERMITTIVITY * model["epsrox"] / model["eot"]
        total += count * (oxide * width * length + (model["cgso"] + model["cgdo"]) * width)
        fins += count
    if fins == 0:
        fail("no transistors in the cell netlist")
    return fins, total * 1e15


def cell_size(lef, name):
    match = re.search(rf"^MACRO {name}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read_text(), re.M | re.S)
    if not match:
        fail(f"no cell {name} in {lef}")
    return float(match.group(1)), float(match.group(2))


def simulate(build, name, lines, card, supply, temperature, model_object):
    ports = re.search(rf"^\.subckt\s+{name}\s+(.*)$", "\n".join(lines), re.M | re.I)
    if not ports:
        fail(f"no subcircuit {name} in its netlist block")
    nodes = " ".join({"vdd": "vdd", "vss": "0"}[port.lower()] for port in ports.group(1).split())
    gates = []
    for line in lines:
        match = re.match(r"N\S+\s+\S+\s+(\S+)\s+\S+\s+\S+\s+([np])mos", line, re.I)
        if match:
            gates.append(f"v(xcell.{match.group(1)})={supply if match.group(2).lower() == 'n' else 0}")
    deck = build / f"{name}_{supply:.2f}V_{temperature}C.sp"
    deck.write_text("\n".join([
        f"* {name} at {supply} V and {temperature} C",
        f".include {card}",
        *lines,
        f"xcell {nodes} {name}",
        f"vsupply vdd 0 dc {supply} ac 1",
        # Newton stalls on the gate nets, which only the other transistor's leakage
        # holds, so the gates are preset to the conducting state and every node gets
        # a 1e9 ohm shunt. Neither moves the result by more than 0.01%.
        ".options rshunt=1e9",
        ".nodeset " + " ".join(gates),
        f".temp {temperature}",
        ".control",
        f"pre_osdi {model_object}",
        "ac dec 1 1e5 1e8",
        "print imag(i(vsupply))",
        ".endc",
        ".end",
    ]) + "\n")

    log = deck.with_suffix(".log")
    try:
        result = subprocess.run(["ngspice", "-b", str(deck)], capture_output=True, text=True, timeout=120,
                                env=dict(os.environ, OMP_NUM_THREADS="1"))
    except subprocess.TimeoutExpired:
        fail(f"ngspice run of {deck} did not finish in 120 s")
    log.write_text(result.stdout + result.stderr)
    rows = re.findall(r"^\d+\s+(\S+)\s+(\S+)\s*$", result.stdout, re.M)
    if result.returncode != 0 or len(rows) != 4:
        fail(f"ngspice run of {deck} gave no AC result, see {log}")

    capacitance = {}
    for frequency, current in rows:
        capacitance[float(frequency)] = -float(current) / (2 * math.pi * float(frequency)) * 1e15
    values = list(capacitance.values())
    if min(values) <= 0 or max(values) / min(values) - 1 > FLATNESS:
        fail(f"{name} at {supply} V: capacitance is not flat from 100 kHz to 100 MHz ({values} fF)")
    return capacitance[REPORT_FREQUENCY]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path(__file__).resolve().parents[1] / "build" / "decap")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--flavours", nargs="+", default=FLAVOURS)
    args = parser.parse_args()

    # tools and kit
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    kit = environment_path("PDK_ROOT") / "asap7"
    platform = environment_path("FLOW_HOME") / "platforms" / "asap7"
    source = kit / "bsimcmg" / "bsimcmg.va"
    if not source.is_file():
        fail(f"no BSIM-CMG source at {source}")
    args.build.mkdir(parents=True, exist_ok=True)

    # compile BSIM-CMG
    model_object = args.build / "bsimcmg.osdi"
    newest = max(path.stat().st_mtime for path in source.parent.iterdir())
    if not model_object.is_file() or model_object.stat().st_mtime < newest:
        if not shutil.which("openvaf"):
            fail("openvaf is not on PATH, so the BSIM-CMG model cannot be compiled")
        result = subprocess.run(["openvaf", "-o", str(model_object), str(source)], capture_output=True, text=True)
        if result.returncode != 0 or not model_object.is_file():
            fail(f"openvaf failed on {source}:\n{result.stdout}{result.stderr}")

    # simulate every cell and corner
    rows = []
    for flavour in args.flavours:
        netlist = kit / "netlist" / f"asap7sc7p5t_28_{flavour}.sp"
        lef = platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        for path in (netlist, lef):
            if not path.is_file():
                fail(f"missing {path}")
        for cell in args.cells:
            name = f"{cell}_ASAP7_75t_{flavour}"
            lines = spice_lines(cell_block(netlist, name))
            width, height = cell_size(lef, name)
            results = []
            for corner, supply, temperature in CORNERS:
                card = kit / "models" / "ngspice" / f"7nm_{corner}.pm"
                if not card.is_file():
                    fail(f"missing model card {card}")
                fins, estimate = gate_estimate(lines, card.read_text())
                capacitance = simulate(args.build, name, lines, card, supply, temperature, model_object)
                # The extracted netlist adds wiring and contact capacitance on top of the
                # gates, so the result sits above the estimate. A latch left in its off
                # state or a wrong model would fall far below it.
                if not 0.8 < capacitance / estimate < 2.0:
                    fail(f"{name} {corner}: {capacitance:.3f} fF is far from the gate estimate of {estimate:.3f} fF")
                results.append((capacitance, estimate))
            rows.append((name, width, width * height, fins, results))

    # table
    corners = [corner for corner, _, _ in CORNERS]
    print(f"{'cell':22s} {'width um':>8s} {'area um2':>8s} {'fins':>4s} {'gate fF':>7s}"
          + "".join(f" {corner + ' fF':>7s}" for corner in corners)
          + "".join(f" {corner + ' fF/um2':>10s}" for corner in corners))
    for name, width, area, fins, results in rows:
        print(f"{name:22s} {width:8.3f} {area:8.4f} {fins:4d} {results[0][1]:7.3f}"
              + "".join(f" {capacitance:7.3f}" for capacitance, _ in results)
              + "".join(f" {capacitance / area:10.2f}" for capacitance, _ in results))


if __name__ == "__main__":
    main()
