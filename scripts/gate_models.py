import os
import re
import subprocess
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIB_DIR = PLATFORM / "lib" / "NLDM"
GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
          "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Liberty describes the clock gate by a state table, which Yosys cannot turn into a model. The
# latch is written with a blocking assignment, so that the gated clock rises in the same step as
# the free one and no flop behind the gate samples a value that its neighbour has just launched.
ICG = """module ICGx1_ASAP7_75t_{end} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(work):
    """Verilog models of the kit's cells, from its Liberty, and of the SRAM macros."""
    work.mkdir(parents=True, exist_ok=True)
    files = []
    for end, vt in FLAVOURS.items():
        target = work / f"cells_{end}.v"
        if not target.exists():
            libs = " ".join(f"read_liberty -ignore_miss_func {LIB_DIR}/asap7sc7p5t_{group.format(vt=vt)};" for group in GROUPS)
            script = f"{libs} write_verilog -noattr {target}.tmp"
            subprocess.run(["yosys", "-q", "-p", script], check=True)
            os.replace(f"{target}.tmp", target)
        icg = work / f"icg_{end}.v"
        icg.write_text(ICG.format(end=end))
        files += [target, icg]
    # Icarus cannot read the timing placeholders of the kit's SRAM models, so a copy without them
    # is compiled.
    for name in ("fakeram_256x128", "fakeram7_256x32"):
        text = (PLATFORM / "verilog" / f"{name}.v").read_text()
        copy = work / f"{name}.v"
        copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
        files.append(copy)
    files.append(Path("rtl/fakeram7_64x256.sv"))
    for file in files:
        if not Path(file).exists():
            raise SystemExit(f"FAIL: no model file {file}")
    return [str(file) for file in files]


def ports(netlist, top):
    """(direction, width, name) of each port of the top module in a flat netlist."""
    text = Path(netlist).read_text()
    start = text.find(f"module {top}")
    if start < 0:
        raise SystemExit(f"FAIL: {netlist} has no module {top}")
    body = text[start:text.find("endmodule", start)]
    found = []
    for line in body.split(";"):
        words = line.split()
        if words and words[0] in ("input", "output"):
            width = 1
            if words[1].startswith("["):
                high, low = words[1][1:-1].split(":")
                width = int(high) - int(low) + 1
            found.append((words[0], width, words[-1]))
    return found


def simulate(work, netlist, bench, top):
    """Compile the netlist with the cell models and the bench in Icarus, run it, return its output."""
    binary = work / f"{top}.vvp"
    sources = cell_models(work / "models") + [str(netlist), str(bench)]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", top] + sources,
                              capture_output=True, text=True)
    if compiled.returncode:
        raise SystemExit(f"FAIL: iverilog did not compile the netlist:\n{compiled.stderr[-3000:]}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    return run.stdout + run.stderr
