#!/usr/bin/env python3
"""Flops without reset that take a decision from logic that an asynchronous reset changes.

Usage: scripts/reset_enables.py [--rtl FOLDER] [--scope PREFIX] [--work FOLDER]

The design is elaborated and flattened by Yosys with enables and synchronous resets pulled out of
the flops. For every flop without an asynchronous reset in the scope, the combinational cone of
its enable, its synchronous reset, the enable of a clock gate that drives its clock, and its data
input is walked back to flops and ports. The walk fails on the output of a flop with an
asynchronous reset or set, on a net that drives such a pin, and on a reset port. The data inputs
named in DATA_ONLY are walked for the enable alone, with the reason given there. The data input
of a flop named in RESET_TERM may reach the one reset net named there and nothing else; the check
does not tell whether that net enters as a term of a rise or of a hold.
"""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

# Flops whose data may come from logic that a reset clears, because a later decision vouches for it
DATA_ONLY = {
    "u_csr_bridge.core_rdata_q": "read data; the acknowledge is withheld when a core reset meets its capture",
    "u_csr_bridge.u_core_reset_sample.stage1_q": "first stage of the two-flop sample of the core reset",
    "u_csr_bridge.u_reg_reset_sample.stage1_q": "first stage of the two-flop sample of the reg reset",
    "u_csr_bridge.u_req_sync.stage1_q": "first stage of the request synchronizer; the request level that it "
                                        "samples clears at once with the reg reset, a level change like any other",
}

# Flops whose data input may reach one named reset net and nothing else that a reset clears
RESET_TERM = {
    "u_csr_bridge.ack_q": ("core_reset_n", "the acknowledge; the released core reset is a term of its rise, so a "
                           "reset at its edge withholds it or lets it pass, and the data it vouches for was taken "
                           "three cycles earlier"),
}

NO_RESET = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$adlatch", "$dlatchsr"}
ASYNC_PINS = {"ARST", "SET", "CLR", "AD", "ALOAD"}
CLOCK_GATE = {"sg13g2_slgcp_1": ("GCLK", "GATE")}


def elaborate(root, rtl, work):
    config = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in config["files"]]
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("RESET ENABLES FAIL: PDK_ROOT is not set")
    libs = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in config["macros"]]
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "design.json")
    script = "".join(f"read_liberty -lib {lib}\n" for lib in libs)
    script += f"read_slang {' '.join(files)} --top {config['top']}\n"
    script += f"hierarchy -top {config['top']}\nproc\nflatten\nopt_clean\nopt_dff\nopt_clean\nwrite_json {netlist}\n"
    with open(os.path.join(work, "elaborate.ys"), "w") as handle:
        handle.write(script)
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "elaborate.ys")], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"RESET ENABLES FAIL: Yosys failed, see {log}")
    return config, json.load(open(netlist))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--scope", default="")
    parser.add_argument("--work", default="build/reset_enables")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)

    config, netlist = elaborate(root, args.rtl, args.work)
    module = netlist["modules"][config["top"]]
    reset_ports = {config["reset"]["port"]} | {entry["port"] for entry in config.get("more_resets", [])}

    # Net names, drivers and the flops
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name)
    tainted = set()
    for name in reset_ports:
        tainted.update(bit for bit in module["ports"][name]["bits"] if isinstance(bit, int))
    flops = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = ("cell", cell_name)
        if kind in ASYNC:
            tainted.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
            for pin in ASYNC_PINS & set(cell["connections"]):
                tainted.update(bit for bit in cell["connections"][pin] if isinstance(bit, int))
        elif kind in NO_RESET:
            flops.append(cell_name)

    sequential = NO_RESET | ASYNC | set(CLOCK_GATE)

    def cone_hits(start_bits):
        """Tainted nets reached from start_bits through combinational cells."""
        hits = set()
        seen = set()
        stack = [bit for bit in start_bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in tainted:
                hits.add(names.get(bit, str(bit)))
                continue
            source = driver.get(bit)
            if source is None or source[0] == "port":
                continue
            cell = module["cells"][source[1]]
            if cell["type"] in sequential or not cell["type"].startswith("$"):
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    stack.extend(b for b in bits if isinstance(b, int))
        return hits

    failures = []
    checked = 0
    for cell_name in sorted(flops):
        cell = module["cells"][cell_name]
        register = names.get(cell["connections"]["Q"][0], cell_name)
        register = register.lstrip("\\")
        if not register.startswith(args.scope):
            continue
        checked += 1
        pins = {pin: cell["connections"][pin] for pin in ("EN", "SRST", "CE") if pin in cell["connections"]}
        clock = cell["connections"]["CLK"][0]
        source = driver.get(clock)
        if source and source[0] == "cell" and module["cells"][source[1]]["type"] in CLOCK_GATE:
            gate = module["cells"][source[1]]
            pins["clock gate"] = gate["connections"][CLOCK_GATE[gate["type"]][1]]
        data_only = next((reason for name, reason in DATA_ONLY.items() if register.startswith(name)), None)
        if data_only is None:
            pins["D"] = cell["connections"]["D"]
        reset_term = next((term for name, (term, _) in RESET_TERM.items() if register == name), None)
        for pin, bits in pins.items():
            hits = cone_hits(bits)
            if pin == "D" and reset_term is not None:
                hits.discard(reset_term)
            if hits:
                failures.append(f"{register} ({cell['type']}): {pin} reaches {', '.join(sorted(hits)[:4])}")

    for line in failures:
        print(line)
    scope = args.scope or "the whole design"
    if checked == 0:
        print(f"RESET ENABLES FAIL: no register without reset found in {scope}")
        return 1
    if failures:
        print(f"RESET ENABLES FAIL: {len(failures)} inputs of registers without reset in {scope} reach asynchronously reset logic")
        return 1
    print(f"RESET ENABLES PASS: {checked} registers without reset in {scope}, none takes a decision from asynchronously reset logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
