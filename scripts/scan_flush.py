#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py  Scan shift simulation through every chain
# ==============================================================================
"""Usage: scan_flush.py [--listing FILE] [--names FILE] [--top NAME] [--chains COUNT] NETLIST

Exits 1 on any failing chain or on anything that cannot be built, parsed or run."""

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
MACRO_MODELS = os.path.join(PLATFORM, "verilog")

BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7")
LOCKUP = re.compile(r"^DLLx\d_ASAP7")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7")
STORAGE = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)\w*_ASAP7")

SHIFT_PORTS = ("scan_clk", "test_mode", "scan_en", "scan_in")
MARGIN = 256
TIMEOUT = 3600

# The integrated clock gate has no function in the Liberty file, so
# read_liberty leaves it out.
CLOCK_GATE_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, timeout=TIMEOUT, cwd=None):
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))
    return time.time() - started


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def liberty_files(work):
    """Unpacked TT Liberty files of the three flavours"""
    sources = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            pattern = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_TT_*.lib*")
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise Failure(f"no Liberty file matches {pattern}")
            sources.append(matches[-1])

    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    unpacked = []
    for source in sources:
        target = os.path.join(folder, os.path.basename(source).removesuffix(".gz"))
        if not os.path.exists(target):
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rb") as data, open(target + ".part", "wb") as copy:
                shutil.copyfileobj(data, copy)
            os.replace(target + ".part", target)
        unpacked.append(target)
    return unpacked


def cell_models(work, libraries):
    """Standard cell models from the Liberty functions"""
    models = os.path.join(work, "cells.v")
    if not os.path.exists(models):
        reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
        run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}.part"],
            os.path.join(work, "cells.log"))
        os.replace(models + ".part", models)

    bodies = {}
    for body in re.findall(r"^module .*?^endmodule\n", open(models).read(), re.M | re.S):
        bodies[re.match(r"module\s+\\?(\S+?)\s*\(", body).group(1)] = body
    return bodies


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(netlist, top, work, libraries):
    """Flat netlist in JSON and Verilog"""
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist at {netlist}")
    macros = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "fakeram*.lib")))
    reads = " ".join(f"read_liberty -lib {library};" for library in libraries + macros)
    flat_json = os.path.join(work, "flat.json")
    flat_verilog = os.path.join(work, "flat.v")
    script = (f"{reads} read_verilog {netlist}; "
              f"hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten -noscopeinfo; "
              f"hierarchy -top {top}; "
              f"write_json {flat_json}; write_verilog -noattr {flat_verilog}")
    seconds = run(["yosys", "-q", "-p", script], os.path.join(work, "netlist.log"))
    with open(flat_json) as stream:
        modules = json.load(stream)["modules"]
    if top not in modules:
        raise Failure(f"no module {top} in {netlist}")
    return modules[top], flat_verilog, seconds


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for index, bit in enumerate(net["bits"]):
                    self.names.setdefault(bit, f"{name}[{index + net.get('offset', 0)}]"
                                          if len(net["bits"]) > 1 else name)

        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index + port.get("offset", 0))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = ("cell", name, pin)

    def port_bits(self, name):
        port = self.ports.get(name)
        if port is None:
            raise Failure(f"the netlist has no port {name}")
        offset = port.get("offset", 0)
        return {index + offset: bit for index, bit in enumerate(port["bits"])}

    def input_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits:
            return None
        return bits[0]

    def net_name(self, bit):
        return self.names.get(bit, f"net {bit}")


def unmodelled_cells(netlist, bodies, macros):
    # Taps and fillers have no pins and get empty modules; any other unknown cell fails.
    stubs = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in bodies or CLOCK_GATE.match(kind) or kind in macros:
            continue
        if any(cell["connections"].values()):
            raise Failure(f"no model for cell {name} of type {kind}")
        stubs.add(kind)
    return stubs


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def trace_chain(netlist, index, scan_in, scan_out):
    """Walk from scan_out back to scan_in"""
    chain = {"index": index, "flops": [], "lockups": [], "order": [], "inverters": 0, "error": None}
    bit = scan_out.get(index)
    seen = set()
    while True:
        if bit is None:
            chain["error"] = "no scan_out bit"
            return chain
        if isinstance(bit, str):
            chain["error"] = f"tied to constant {bit} after {len(chain['flops'])} flops"
            return chain
        driver = netlist.drivers.get(bit)
        if driver is None:
            chain["error"] = f"undriven net {netlist.net_name(bit)} after {len(chain['flops'])} flops"
            return chain
        if driver[0] == "port":
            if driver[1] == "scan_in" and driver[2] == index:
                break
            chain["error"] = f"reaches port {driver[1]}[{driver[2]}] instead of scan_in[{index}]"
            return chain

        cell = driver[1]
        if cell in seen:
            chain["error"] = f"loops at {cell}"
            return chain
        seen.add(cell)
        kind = netlist.cells[cell]["type"]
        if SCAN_FLOP.match(kind) and driver[2] == "QN":
            chain["flops"].append(cell)
            chain["order"].append((cell, "flop"))
            bit = netlist.input_bit(cell, "SI")
        elif LOCKUP.match(kind) and driver[2] == "Q":
            chain["lockups"].append(cell)
            chain["order"].append((cell, "lockup"))
            bit = netlist.input_bit(cell, "D")
        elif BUFFER.match(kind):
            bit = netlist.input_bit(cell, "A")
        elif INVERTER.match(kind):
            chain["inverters"] += 1
            bit = netlist.input_bit(cell, "A")
        else:
            chain["error"] = (f"passes through {cell} ({kind}.{driver[2]}) "
                              f"after {len(chain['flops'])} flops")
            return chain

    chain["flops"].reverse()
    chain["order"].reverse()
    if not chain["flops"]:
        chain["error"] = "holds no flop"
    chain["inverting"] = (len(chain["flops"]) + chain["inverters"]) % 2 == 1
    return chain


def enable_source(netlist, bit):
    """Source and polarity of a scan enable"""
    inverted = False
    for _ in range(64):
        if not isinstance(bit, int):
            return f"constant {bit}", inverted
        driver = netlist.drivers.get(bit)
        if driver is None:
            return "nothing", inverted
        if driver[0] == "port":
            return driver[1], inverted
        kind = netlist.cells[driver[1]]["type"]
        if BUFFER.match(kind):
            bit = netlist.input_bit(driver[1], "A")
        elif INVERTER.match(kind):
            inverted = not inverted
            bit = netlist.input_bit(driver[1], "A")
        else:
            return f"{driver[1]} ({kind})", inverted
    return "a chain of more than 64 buffers", inverted


def check_structure(netlist, chains, problems):
    """Storage cells off the chains and wrong scan enables"""
    on_chain = {cell for chain in chains for cell in chain["flops"] + chain["lockups"]}

    off_chain = []
    wrong_enable = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if not STORAGE.match(kind) or CLOCK_GATE.match(kind):
            continue
        if name not in on_chain:
            off_chain.append(f"{name} ({kind})")
            continue
        if LOCKUP.match(kind):
            continue
        source, inverted = enable_source(netlist, netlist.input_bit(name, "SE"))
        if source != "scan_en" or inverted:
            wrong_enable.append(f"{name} from {'inverted ' if inverted else ''}{source}")

    for label, cells in (("storage cells on no chain", off_chain),
                         ("scan flops whose SE is not scan_en", wrong_enable)):
        if cells:
            problems.append(f"{len(cells)} {label}: " + ", ".join(cells[:5])
                            + (" ..." if len(cells) > 5 else ""))


def read_names(path):
    """Old and new instance name per line, from flow/register_names.tcl"""
    if not os.path.isfile(path):
        raise Failure(f"no name listing at {path}")
    names = {}
    for number, line in enumerate(open(path), 1):
        fields = line.replace("\\", "").split()
        if len(fields) != 2:
            raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
        if fields[0] in names:
            raise Failure(f"line {number} of {path} renames {fields[0]} again")
        names[fields[0]] = fields[1]
    return names


def read_listing(path, names):
    """Chain, position, instance, kind and clock domain per line"""
    if not os.path.isfile(path):
        raise Failure(f"no chain listing at {path}")
    listing = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("flop", "lockup"):
            raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
        entries = listing.setdefault(int(fields[0]), {})
        if int(fields[1]) in entries:
            raise Failure(f"line {number} of {path} repeats position {fields[1]} of chain {fields[0]}")
        instance = fields[2].replace("\\", "")
        entries[int(fields[1])] = (names.get(instance, instance), fields[3])
    return {chain: [entries[position] for position in sorted(entries)] for chain, entries in listing.items()}


def compare_listing(chain, listing):
    """First difference from the listing"""
    listed = listing.get(chain["index"])
    if listed is None:
        return "not in the listing"
    for position, (traced, expected) in enumerate(zip(chain["order"], listed)):
        if traced != expected:
            return f"position {position} is {traced[1]} {traced[0]}, listed as {expected[1]} {expected[0]}"
    if len(chain["order"]) != len(listed):
        return f"{len(chain['order'])} cells traced, {len(listed)} listed"
    return None


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def declaration(name, port):
    width = len(port["bits"])
    if width == 1:
        return f"  logic {name};"
    offset = port.get("offset", 0)
    high, low = offset + width - 1, offset
    return f"  logic [{high}:{low}] {name};" if not port.get("upto") else f"  logic [{low}:{high}] {name};"


def write_bench(netlist, top, cycles, path):
    random_inputs = [name for name, port in netlist.ports.items()
                     if port["direction"] == "input" and name not in SHIFT_PORTS]
    lines = ["module scan_flush_bench;", ""]
    lines += [declaration(name, port) for name, port in sorted(netlist.ports.items())]
    lines += ["", f"  {top} dut (.*);", "",
              "  // Every input but the shift controls changes each cycle, functional clocks included",
              "  initial begin",
              "    test_mode = 1'b1;",
              "    scan_en   = 1'b1;",
              "    scan_clk  = 1'b0;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #1;"]
    for name in ["scan_in"] + random_inputs:
        words = (len(netlist.ports[name]["bits"]) + 31) // 32
        lines.append(f"      {name} = {{{', '.join(['$urandom'] * words)}}};")
    lines += ["      #2;",
              "      $display(\"flush %h %h\", scan_in, scan_out);",
              "      #2 scan_clk = 1'b1;",
              "      #5 scan_clk = 1'b0;",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def simulate(netlist, top, flat_verilog, bodies, stubs, cycles, work, jobs, seed):
    """Verilator build and flush run"""
    kinds = {cell["type"] for cell in netlist.cells.values()}
    models = os.path.join(work, "models.v")
    with open(models, "w") as stream:
        for kind in sorted(kinds):
            if kind in bodies:
                stream.write(bodies[kind])
            elif CLOCK_GATE.match(kind):
                stream.write(CLOCK_GATE_MODEL.format(name=kind))
            elif kind in stubs:
                stream.write(f"module {kind}();\nendmodule\n")
    macros = [os.path.join(MACRO_MODELS, f"{kind}.v") for kind in sorted(kinds)
              if os.path.exists(os.path.join(MACRO_MODELS, f"{kind}.v"))]

    bench = os.path.join(work, "bench.sv")
    write_bench(netlist, top, cycles, bench)

    # The flush runs for about 1,400 cycles, so the C++ is compiled without
    # optimization: 35 s instead of 200 s at -O1 on 130,000 cells.
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build_seconds = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                         "--x-assign", "fast", "--x-initial", "fast", "-j", str(jobs),
                         "-CFLAGS", "-O0", "--top-module", "scan_flush_bench", "--Mdir", objects,
                         "-o", "bench", models, *macros, flat_verilog, bench],
                        os.path.join(work, "verilator.log"))

    trace = os.path.join(work, "flush.log")
    run_seconds = run([os.path.join(objects, "bench"), f"+verilator+seed+{seed}"], trace)
    samples = []
    for line in open(trace):
        if line.startswith("flush "):
            try:
                samples.append(tuple(int(field, 16) for field in line.split()[1:3]))
            except ValueError:
                raise Failure(f"unreadable bench line: {line.strip()}")
    if len(samples) != cycles:
        raise Failure(f"the bench printed {len(samples)} of {cycles} cycles")
    return samples, build_seconds, run_seconds


def stream_bits(samples, index, which):
    value = 0
    for cycle, sample in enumerate(samples):
        value |= ((sample[which] >> index) & 1) << cycle
    return value


def best_delay(stream_in, stream_out, cycles):
    """Delay and polarity at which scan_out follows scan_in"""
    for delay in range(cycles - MARGIN + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((stream_out >> delay) ^ stream_in) & mask
        if difference == 0:
            return delay, False
        if difference == mask:
            return delay, True
    return None


def compare(chain, samples, scan_in_offset):
    """Flush against the traced length and polarity"""
    cycles = len(samples)
    bit = chain["index"] - scan_in_offset
    stream_in = stream_bits(samples, bit, 0)
    stream_out = stream_bits(samples, bit, 1)
    if not chain["error"]:
        delay = len(chain["flops"])
        mask = (1 << (cycles - delay)) - 1
        expected = mask if chain["inverting"] else 0
        difference = (((stream_out >> delay) ^ stream_in) & mask) ^ expected
        if difference == 0:
            return None
        first = (difference & -difference).bit_length() - 1 + delay

    found = best_delay(stream_in, stream_out, cycles)
    seen = ("follows scan_in after {} cycles{}".format(found[0], ", inverted" if found[1] else "")
            if found else "does not follow scan_in at any delay")
    if chain["error"]:
        return f"flush {seen}"
    return f"flush differs from cycle {first} on, scan_out {seen}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="skinkor_oam")
    parser.add_argument("--chains", type=int, default=16, help="expected number of chains")
    parser.add_argument("--listing", help="chain listing of the stitch step to compare against")
    parser.add_argument("--names", help="flops renamed since the stitch step, old and new name per line")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "scan_flush"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    problems = []
    try:
        libraries = liberty_files(work)
        bodies = cell_models(work, libraries)
        module, flat_verilog, read_seconds = read_netlist(os.path.abspath(arguments.netlist),
                                                          arguments.top, work, libraries)
        netlist = Netlist(module)
        scan_in = netlist.port_bits("scan_in")
        scan_out = netlist.port_bits("scan_out")
        if sorted(scan_in) != sorted(scan_out):
            problems.append(f"scan_in has bits {sorted(scan_in)} and scan_out {sorted(scan_out)}")
        if len(scan_out) != arguments.chains:
            problems.append(f"{len(scan_out)} chains instead of {arguments.chains}")

        macros = {os.path.basename(path)[:-2] for path in glob.glob(os.path.join(MACRO_MODELS, "*.v"))}
        stubs = unmodelled_cells(netlist, bodies, macros)
        chains = [trace_chain(netlist, index, scan_in, scan_out) for index in sorted(scan_out)]
        check_structure(netlist, chains, problems)
        if arguments.listing:
            names = read_names(arguments.names) if arguments.names else {}
            listing = read_listing(arguments.listing, names)
            for chain in chains:
                chain["listing"] = compare_listing(chain, listing)
            for index in sorted(set(listing) - set(scan_out)):
                problems.append(f"listed chain {index} has no scan_out bit")

        longest = max([len(chain["flops"]) for chain in chains] + [0])
        cycles = longest + MARGIN
        samples, build_seconds, run_seconds = simulate(netlist, arguments.top, flat_verilog, bodies, stubs,
                                                       cycles, work, arguments.jobs, arguments.seed)
    except Failure as failure:
        print(f"scan flush FAIL: {failure}")
        return 1

    failed = 0
    offset = min(scan_in) if scan_in else 0
    for chain in chains:
        flush = compare(chain, samples, offset)
        reasons = [reason for reason in (chain["error"], chain.get("listing"), flush) if reason]
        polarity = "inverting" if chain.get("inverting") else "non-inverting"
        status = "fail: " + "; ".join(reasons) if reasons else "pass"
        failed += bool(reasons)
        print(f"chain {chain['index']:2d}  {len(chain['flops']):6d} flops  {len(chain['lockups']):3d} lockups  "
              f"{chain['inverters']:3d} inverters  {polarity:13s}  {status}")

    for problem in problems:
        print(problem)

    flops = sum(len(chain["flops"]) for chain in chains)
    lockups = sum(len(chain["lockups"]) for chain in chains)
    timing = (f"netlist read in {read_seconds:.0f} s, built in {build_seconds:.0f} s, "
              f"{cycles} cycles run in {run_seconds:.0f} s")
    if failed or problems:
        print(f"scan flush FAIL: {failed} of {len(chains)} chains fail, {len(problems)} other problems; {timing}")
        return 1
    print(f"scan flush PASS: {len(chains)} chains, {flops} flops, {lockups} lockups; {timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
