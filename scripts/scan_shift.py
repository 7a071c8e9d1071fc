import argparse
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("chains", type=pathlib.Path, help="the scan chain report of the stitching")
parser.add_argument("work", type=pathlib.Path)
parser.add_argument("--partition-netlist", type=pathlib.Path)
parser.add_argument("--partition-chains", type=pathlib.Path)
parser.add_argument("--model", type=pathlib.Path, action="append", default=[], help="a macro's simulation model")
args = parser.parse_args()
if (args.partition_netlist is None) != (args.partition_chains is None):
    parser.error("--partition-netlist and --partition-chains go together")
args.work.mkdir(parents=True, exist_ok=True)

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells are the same
# models under their own names. Every file repeats the same primitives, which
# are kept once. A flop's output is delayed by 10 ps, so that the zero-delay
# clock tree reaches every flop before any output moves.
models = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
primitive_pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
primitives = {}
modules = []
for path in sorted(models.glob("asap7sc7p5t_*_RVT_TT_*.v")):
    text = path.read_text()
    for match in primitive_pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    text = primitive_pattern.sub("", text)

    # Icarus ignores the timing checks, which are dropped with the gates that
    # feed only them, and their delayed copies of the pins become the pins.
    # The flop's detector that tells a clock going 1-X-1 from a rising edge
    # is tied off, as the bench's clocks never go unknown. Together this
    # halves the time of a shift.
    text = re.sub(r"^\t// Timing$.*?^\tendspecify$", "", text, flags=re.M | re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text = re.sub(r"\baltos_dff_err \((\w+),.*", r"assign \1 = 1'b0;", text)
    modules.append(re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text))
library = ["`timescale 1ns/10ps", *primitives.values()]
for tag in ("R", "L", "SL"):
    library += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text) for text in modules]
cells = args.work / "cells.v"
cells.write_text("\n".join(library) + "\n")

# CHAINS
# Every scan flop of the netlist must lie on a chain. Copy n of a partition
# with k chains holds the level's chains n * k to n * k + k - 1.
def chain_lengths(path):
    return {int(line.split()[0]): int(line.split()[2]) for line in path.read_text().splitlines()[1:]}


def scan_flops(text):
    return len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", text, re.M))


netlists = [args.netlist]
netlist = args.netlist.read_text()
lengths = chain_lengths(args.chains)
flops = scan_flops(netlist)
if args.partition_netlist:
    partition = args.partition_netlist.read_text()
    partition_lengths = chain_lengths(args.partition_chains)
    module = re.search(r"^module\s+(\w+)", partition, re.M).group(1)
    copies = len(re.findall(rf"^\s*{module}\s", netlist, re.M))
    for copy in range(copies):
        for chain, length in partition_lengths.items():
            lengths[copy * len(partition_lengths) + chain] = length
    flops += copies * scan_flops(partition)
    netlists.append(args.partition_netlist)
if sum(lengths.values()) != flops:
    sys.exit(f"scan shift FAIL: the chains hold {sum(lengths.values())} flops, the netlists {flops}")
assignments = [f"chain_length[{chain}] = {length};\n" for chain, length in sorted(lengths.items())]
(args.work / "scan_lengths.svh").write_text("".join(assignments))

# SIMULATION
testbench = "scan_shift_top_tb" if args.partition_netlist else "scan_shift_tb"
bench = pathlib.Path(__file__).resolve().parent.parent / f"tests/{testbench}.sv"
simulation = args.work / "scan_shift.vvp"
compiled = subprocess.run(["iverilog", "-g2012", "-I", str(args.work), "-s", testbench, "-o", str(simulation),
                           *map(str, [bench, cells, *netlists, *args.model])])
if compiled.returncode:
    sys.exit("scan shift FAIL: the bench does not compile")
result = subprocess.run(["vvp", "-n", str(simulation)], check=True, capture_output=True, text=True)
print(result.stdout, end="")
if "scan shift PASS" not in result.stdout:
    sys.exit(1)
