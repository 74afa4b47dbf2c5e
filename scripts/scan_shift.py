#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, nargs="+", help="level netlist first, then its hardened blocks")
parser.add_argument("--chains", required=True)
parser.add_argument("--through", help="slice chain file, for top chains that run through the slices")
parser.add_argument("--build", required=True)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()


def fail(text):
    print(f"scan_shift: FAIL {arguments.level}, {text}")
    sys.exit(1)


os.makedirs(arguments.build, exist_ok=True)
for path in arguments.netlist + [arguments.chains] + ([arguments.through] if arguments.through else []):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ----------------------------------------------------------------- chains ----

def read_chains(path):
    lengths = {}
    clocks = set()
    entries = {}
    chain = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            header = re.fullmatch(r"(\d+) (\S+) (\d+)", line.rstrip())
            entry = re.fullmatch(r"\s+\d+ \S+ [01]", line.rstrip())
            if header:
                chain = int(header.group(1))
                lengths[chain] = int(header.group(3))
                clocks.add(header.group(2))
                entries[chain] = 0
            elif entry and chain is not None:
                entries[chain] += 1
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    if not lengths:
        fail(f"no chain in {path}")
    for chain, length in lengths.items():
        if entries[chain] != length or length < 1:
            fail(f"chain {chain} of {path} lists {entries[chain]} flops but gives length {length}")
    return lengths, clocks


# Top chains 0 to 15 are the slices' own: chain 4s+k is chain k of slice s
lengths, clocks = read_chains(arguments.chains)
if arguments.through:
    slice_lengths, slice_clocks = read_chains(arguments.through)
    for chain in range(4 * len(slice_lengths)):
        if chain in lengths:
            fail(f"chain {chain} is listed in {arguments.chains} and also runs through a slice")
        lengths[chain] = slice_lengths[chain % len(slice_lengths)]
    clocks |= slice_clocks

# ------------------------------------------------------------------ ports ----

with open(arguments.netlist[0]) as stream:
    text = stream.read()
module = re.search(rf"^module {arguments.level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    fail(f"no module {arguments.level} in {arguments.netlist[0]}")
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width)

for name in ("scan_en", "scan_in", "scan_out") + tuple(sorted(clocks)):
    if name not in ports:
        fail(f"{arguments.level} has no port {name}")
width = ports["scan_in"][1]
count = int(re.fullmatch(r"\[(\d+):0\]", width).group(1)) + 1 if width else 1
if sorted(lengths) != list(range(count)):
    fail(f"the chain file lists chains {sorted(lengths)}, the ports carry {count}")

# ------------------------------------------------------------ cell models ----

# The kit models only its RVT cells, so each module is repeated under the
# LVT and SLVT names. The UDPs repeat in every file and are kept once.
kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(kit, "empty.v")]
modules = {}
primitives = {}
for path in sources:
    with open(path) as stream:
        source = stream.read()
    for block in re.findall(r"^primitive\s.*?^endprimitive", source, re.S | re.M):
        primitives.setdefault(block.split()[1], block)
    for block in re.findall(r"^module\s.*?^endmodule", source, re.S | re.M):
        name = re.match(r"module\s+(\w+)", block).group(1)
        for vt in ("R", "L", "SL"):
            renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
            modules.setdefault(renamed, block.replace(name, renamed, 1))
if not modules:
    fail(f"no cell models under {kit}")
cells = os.path.join(arguments.build, "cells.v")
with open(cells, "w") as stream:
    stream.write("`timescale 1ns/10ps\n")
    stream.write("\n".join(primitives.values()) + "\n")
    stream.write("\n".join(modules.values()) + "\n")

# ------------------------------------------------------------------ bench ----

shifts = 2 * max(lengths.values()) + 16
connections = []
for name, (direction, _) in sorted(ports.items()):
    if name in clocks:
        connections.append(f".{name}(clk)")
    elif name in ("scan_en", "scan_in", "scan_out"):
        connections.append(f".{name}({name})")
    elif direction == "input":
        connections.append(f".{name}('0)")
bench = os.path.join(arguments.build, "scan_tb.sv")
with open(bench, "w") as stream:
    stream.write(f"""`timescale 1ns/10ps
module scan_tb;
  localparam int CHAINS = {count};
  localparam int SHIFTS = {shifts};
  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic sent [0:CHAINS-1][0:SHIFTS-1];
  int length [0:CHAINS-1];
  int compared [0:CHAINS-1];
  int errors [0:CHAINS-1];
  int first [0:CHAINS-1];
  int seed;
  {arguments.level} dut ({", ".join(connections)});
  always #5 clk = !clk;
  initial begin
{"".join(f"    length[{k}] = {lengths[k]};{chr(10)}" for k in range(count))}    seed = {arguments.seed};
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      errors[k] = 0;
      first[k] = -1;
    end
    for (int e = 0; e <= SHIFTS; e++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (e > 0 && e - 1 >= length[k] - 1) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][e - length[k]] ^ (length[k] % 2 == 1))) begin
            errors[k]++;
            if (first[k] < 0) first[k] = e - 1;
          end
        end
        if (e < SHIFTS) begin
          sent[k][e] = $urandom;
          scan_in[k] = sent[k][e];
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d compared %0d errors %0d first %0d", k, length[k], compared[k], errors[k], first[k]);
    end
    $finish;
  end
endmodule
""")

# -------------------------------------------------------------- simulation ----

macros = sorted(glob.glob("rtl/lib/macros/*.v"))
program = os.path.join(arguments.build, "scan_tb.vvp")
log = os.path.join(arguments.build, "scan_shift.log")
with open(log, "w") as stream:
    compiled = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_tb", bench, cells] + macros + arguments.netlist,
                              stdout=stream, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        fail(f"iverilog failed, see {log}")
    run = subprocess.run(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    stream.write(run.stdout)
if run.returncode != 0:
    fail(f"vvp failed, see {log}")

# ---------------------------------------------------------------- verdict ----

results = {int(k): (int(n), int(c), int(e), int(f)) for k, n, c, e, f in
           re.findall(r"^chain (\d+) length (\d+) compared (\d+) errors (\d+) first (-?\d+)$", run.stdout, re.M)}
if sorted(results) != list(range(count)):
    fail(f"the simulation reported {len(results)} of {count} chains, see {log}")
bad = 0
for k in range(count):
    length, compared, errors, first = results[k]
    state = "PASS" if errors == 0 and compared == shifts - length + 1 else "FAIL"
    bad += state == "FAIL"
    detail = f", first wrong bit after clock {first + 1}" if errors else ""
    print(f"scan_shift: chain {k:2d} {state} {length} flops, {compared} bits compared, {errors} wrong{detail}")
bits = sum(result[1] for result in results.values())
if bad:
    fail(f"{bad} of {count} chains wrong")
print(f"scan_shift: PASS {arguments.level}, {count} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
      f"{bits} bits shifted through with the expected latency and polarity")
