#!/usr/bin/env python3
# ==============================================================================
# result_path_compare.py  Synthesized result path beside its RTL
# ==============================================================================
"""Usage: result_path_compare.py [--cycles COUNT] [--seed NUMBER] [--work FOLDER] [NETLIST]

NETLIST defaults to build/flow/1_synth.v. Exits 1 on any difference, or on
anything that cannot be read, built or run."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

NETLIST_TOP = "result_path_netlist"
RTL_FILES = [os.path.join(REPO, "rtl", name) for name in ("result_path.sv", "clock_gate.sv")]
BENCH = os.path.join(REPO, "tb", "result_path_compare_tb.sv")
POWER_UP_STATES = {"unknown": 0, "ones": 1, "random": 2}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
TIMEOUT = 600

CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_(SL|L|R))\b")
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*$", re.M)
SUMMARY = re.compile(r"^RESULT COMPARE .*: (\d+) cycles, (\d+) records, (\d+) core resets, "
                     r"(\d+) half_clk resets, (\d+) differences$", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial"}


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def split_modules(text):
    modules = {}
    for match in MODULE.finditer(text):
        end = text.find("\nendmodule", match.end())
        if end < 0:
            raise Failure(f"module {match.group(1)} has no endmodule")
        modules[match.group(1)] = text[match.start():end + len("\nendmodule\n")]
    return modules


def extract_result_path(netlist):
    """The result_path module and its submodules, with the cell types they use"""
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist at {netlist}; the flow writes it at synthesis (make -C flow synth)")
    modules = split_modules(open(netlist).read())
    tops = [name for name in modules if name == "result_path" or name.startswith("\\result_path$")]
    if len(tops) != 1:
        raise Failure(f"{netlist} holds {len(tops)} result_path modules, expected exactly one")
    top = tops[0]

    kept = []
    cells = {}
    pending = [top]
    while pending:
        name = pending.pop()
        if name in kept:
            continue
        kept.append(name)
        for kind, _ in INSTANCE.findall(modules[name]):
            if kind in KEYWORDS:
                continue
            if kind in modules:
                pending.append(kind)
            else:
                cells[kind] = cells.get(kind, 0) + 1

    # An escaped name ends at the space after it, which the match includes.
    text = "".join(modules[name] for name in kept)
    text = text.replace(f"module {top} ", f"module {NETLIST_TOP} ", 1)
    return top, text, cells


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:\\\n\s*)*
    (?:
      (?P<close>\})
    | (?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{
    | (?P<complex>\w+)\s*\((?:[^)"]|"[^"]*")*\)\s*;
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)
    | (?P<comment>/\*.*?\*/)
    )""", re.X | re.S)


def parse_group(text, position):
    """Attributes and subgroups of one group, from just after its brace"""
    group = {"attributes": {}, "groups": []}
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Failure(f"unparsed Liberty text: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("close"):
            return group, position
        if match.group("group"):
            child, position = parse_group(text, position)
            child["kind"] = match.group("group")
            child["args"] = [arg.strip().strip('"') for arg in match.group("args").split(",")]
            group["groups"].append(child)
        elif match.group("simple"):
            group["attributes"][match.group("simple")] = match.group("value").strip().strip('"')


def read_cells(wanted):
    """Liberty groups of the wanted cells from the TT files of their flavours"""
    unknown = sorted(name for name in wanted if not CELL_NAME.fullmatch(name))
    if unknown:
        raise Failure(f"no model for {', '.join(unknown)}, which are not ASAP7 standard cells")
    flavours = sorted({FLAVOURS[CELL_NAME.fullmatch(name).group(2)] for name in wanted})
    found = {}
    for flavour in flavours:
        for path in sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_*_{flavour}_TT_*.lib*"))):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in wanted and name not in found:
                    found[name], _ = parse_group(text, match.end())
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing)} in {LIBERTY}")
    return found


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function as a tree, with ' and ! above ^, then AND, then OR"""
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise Failure(f"unparsed Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def unary():
        if peek() == "!":
            take()
            node = ("~", [unary()])
        elif peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function {text!r}")
        else:
            token = take()
            if token is None or not re.match(r"\w", token):
                raise Failure(f"unparsed Liberty function {text!r}")
            node = token
        while peek() == "'":
            take()
            node = ("~", [node])
        return node

    tree = either()
    if position != len(tokens):
        raise Failure(f"unparsed Liberty function {text!r}")
    return tree


def verilog(tree):
    if isinstance(tree, str):
        return {"0": "1'b0", "1": "1'b1"}.get(tree, tree)
    operator, terms = tree
    if operator == "~":
        return f"~{verilog(terms[0])}"
    return "(" + f" {operator} ".join(verilog(term) for term in terms) + ")"


def evaluate(tree, value):
    """Value of a function with every input at value"""
    if isinstance(tree, str):
        return int(tree) if tree in ("0", "1") else value
    operator, terms = tree
    results = [evaluate(term, value) for term in terms]
    if operator == "~":
        return 1 - results[0]
    if operator == "&":
        return int(all(results))
    if operator == "|":
        return int(any(results))
    return sum(results) % 2


def cell_model(name, cell):
    pins = {group["args"][0]: group for group in cell["groups"] if group["kind"] == "pin"}
    ports = [f"{pins[pin]['attributes'].get('direction')} {pin}" for pin in pins
             if pins[pin]["attributes"].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]

    # Clock gate
    # The ICG has a statetable rather than a function, so its latch is
    # written from the clock gating pin roles.
    style = cell["attributes"].get("clock_gating_integrated_cell")
    if style is not None:
        if style != "latch_posedge_precontrol":
            raise Failure(f"no model for clock gate {name} of style {style}")
        role = {attribute: pin for pin, group in pins.items()
                for attribute in group["attributes"] if attribute.startswith("clock_gate_")}
        clock = role["clock_gate_clock_pin"]
        enables = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        lines += ["  reg enable_latch;",
                  f"  always @* if (!{clock}) enable_latch = {enables};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
                  "endmodule", ""]
        return "\n".join(lines)

    # Flop
    for group in cell["groups"]:
        if group["kind"] in ("latch", "statetable"):
            raise Failure(f"no model for cell {name} with a {group['kind']} group")
        if group["kind"] != "ff":
            continue
        unsupported = sorted(set(group["attributes"]) - {"clocked_on", "next_state", "power_down_function"})
        if unsupported:
            raise Failure(f"no model for flop {name} with {', '.join(unsupported)}")
        state, inverse = group["args"]
        clock = parse_function(group["attributes"]["clocked_on"])
        if isinstance(clock, str):
            edge = f"posedge {clock}"
        elif clock[0] == "~" and isinstance(clock[1][0], str):
            edge = f"negedge {clock[1][0]}"
        else:
            raise Failure(f"no model for flop {name} clocked on {group['attributes']['clocked_on']}")
        next_state = parse_function(group["attributes"]["next_state"])
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  initial {state} = power_up::draw(1'b{evaluate(next_state, 1)});",
                  f"  always @({edge}) {state} <= {verilog(next_state)};"]

    # Outputs
    for pin, group in pins.items():
        function = group["attributes"].get("function")
        if group["attributes"].get("direction") == "output":
            if function is None:
                raise Failure(f"no function for output {pin} of cell {name}")
            lines.append(f"  assign {pin} = {verilog(parse_function(function))};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(path, cells):
    header = ["// Models of the cells used, generated from the ASAP7 TT Liberty functions",
              "`timescale 1ns/1ps", ""]
    models = [cell_model(name, group) for name, group in sorted(cells.items())]
    with open(path, "w") as stream:
        stream.write("\n".join(header) + "\n".join(models))


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def run(command, log):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {TIMEOUT} s, see {log}")
    text = open(log).read()
    if result.returncode != 0:
        tail = "\n  ".join(text.splitlines()[-15:])
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n  {tail}")
    return text


def simulate(work, binary, state, cycles, seed):
    log = os.path.join(work, f"{state}.log")
    text = run(["vvp", "-n", binary, f"+power_up={POWER_UP_STATES[state]}",
                f"+cycles={cycles}", f"+seed={seed}"], log)
    summary = SUMMARY.search(text)
    if not summary:
        raise Failure(f"no summary line from the {state} run, see {log}")
    return summary, re.findall(r"^RESULT DIFF .*$", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default=os.path.join(REPO, "build", "flow", "1_synth.v"))
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(REPO, "build", "result_compare"))
    options = parser.parse_args()
    started = time.time()

    try:
        os.makedirs(options.work, exist_ok=True)

        # Netlist module
        top, text, cells = extract_result_path(options.netlist)
        netlist_copy = os.path.join(options.work, "result_path_netlist.v")
        with open(netlist_copy, "w") as stream:
            stream.write("`timescale 1ns/1ps\n" + text)
        print(f"netlist {options.netlist}: module {top}, "
              f"{sum(cells.values())} cells of {len(cells)} types")

        # Cell models
        # The RTL's clock gate wrapper instantiates its cell directly.
        wanted = set(cells)
        for path in RTL_FILES:
            wanted |= {match[0] for match in CELL_NAME.findall(open(path).read())}
        models = os.path.join(options.work, "cells.v")
        write_models(models, read_cells(wanted))

        # Build
        binary = os.path.join(options.work, "compare.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "result_path_compare_tb",
             BENCH, models, netlist_copy] + RTL_FILES, os.path.join(options.work, "build.log"))

        # Runs
        with ThreadPoolExecutor(max_workers=len(POWER_UP_STATES)) as pool:
            results = list(pool.map(
                lambda state: simulate(options.work, binary, state, options.cycles, options.seed),
                POWER_UP_STATES))
    except Failure as error:
        print(f"RESULT PATH COMPARE FAIL {error}")
        return 1

    # Verdict
    # A run that moved no record or missed a reset of either domain has
    # tested nothing, so it fails as well.
    failed = False
    for summary, differences in results:
        print(summary.group(0))
        for line in differences:
            print(f"  {line}")
        _, records, core_resets, half_resets, count = (int(field) for field in summary.groups())
        failed |= count > 0 or records == 0 or core_resets == 0 or half_resets == 0
    verdict = "FAIL" if failed else "PASS"
    print(f"RESULT PATH COMPARE {verdict} in {time.time() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
