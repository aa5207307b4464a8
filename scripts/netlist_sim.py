"""Shared pieces of the Icarus runs on RTL and netlists."""

import json
import os
import re
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT_MODELS = PLATFORM / "verilog" / "stdcell"
LIB_DIR = PLATFORM / "lib" / "NLDM"

LIBRARY_GROUPS = ["INVBUF_{vt}_TT_nldm_220122.lib.gz", "AO_{vt}_TT_nldm_211120.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
THRESHOLD_FLAVORS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Liberty has no function for the clock gate, so it gets this model.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def rtl_files():
    design = json.loads((REPO / "design.json").read_text())
    return [str(REPO / name) for name in design["files"]]


def macro_models():
    stub = REPO / "tests" / "model_load_stub.sv"
    return [str(stub)] + sorted(str(path) for path in (REPO / "tb" / "models").glob("*.v"))


def kit_model_libraries():
    # The kit's sequential models need the primitives in its INVBUF file.
    return ["-l", str(KIT_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
            "-l", str(KIT_MODELS / "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]


def run(command, timeout, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s")
    except OSError as error:
        raise CheckError(f"{command[0]}: {error}")
    return result.returncode, result.stdout + result.stderr


def liberty_cell_models(work_dir):
    """Verilog for every logic cell, from the kit's Liberty functions.

    The kit's own models build flops from UDPs, which in Icarus can take the new
    value of the previous stage when the capturing flop sits deeper in a clock
    tree. Yosys writes flops as nonblocking assignments, which have no such race.
    """
    target = work_dir / "liberty_cells.v"
    if target.exists():
        return target
    commands = []
    for vt in THRESHOLD_FLAVORS:
        for group in LIBRARY_GROUPS:
            library = LIB_DIR / f"asap7sc7p5t_{group.format(vt=vt)}"
            if not library.exists():
                raise CheckError(f"missing library {library}")
            commands.append(f"read_liberty -ignore_miss_func {library}")
    partial = work_dir / "liberty_cells.partial.v"
    commands.append(f"write_verilog -noattr {partial}")
    status, output = run(["yosys", "-q", "-p", "; ".join(commands)], timeout=300)
    if status != 0 or not partial.exists():
        raise CheckError("yosys could not write the cell models: " + output.strip()[-300:])
    partial.rename(target)
    return target


def read_netlist(path):
    """Instances, assigns and cell types of a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module")
    instances = []
    assigns = {}
    declaration = re.compile(r"(input|output|inout|wire|reg|tri)\b")
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for statement in module.group(2).split(";")[1:]:
        statement = statement.strip()
        if not statement or declaration.match(statement):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not match:
                raise CheckError(f"{path}: unparsed assign '{statement[:80]}'")
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = instance.fullmatch(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
        pins = {pin: net_name(net) for pin, net in connection.findall(match.group(3)) if net}
        instances.append((match.group(1), match.group(2).strip(), pins))
    return module.group(1), instances, assigns


def net_name(token):
    return token.strip()


def support_models(cell_types, work_dir):
    """Clock gate models and empty physical cells for the types a netlist uses."""
    target = work_dir / "support_cells.v"
    blocks = []
    for cell in sorted(cell_types):
        if cell.startswith("ICG"):
            blocks.append(CLOCK_GATE_MODEL.format(name=cell))
        elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_", cell):
            blocks.append(f"module {cell};\nendmodule\n")
    target.write_text("".join(blocks))
    return target
