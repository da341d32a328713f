"""Verilator builds of gate-level netlists with the kit's cell models, shared by the latency and scan checks."""
import os
import re
import shutil
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = "platforms/asap7/verilog/stdcell"
COMBINATIONAL = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
THRESHOLDS = ["R", "L", "SL"]
SRAM_MODEL = "rtl/sim/fakeregfile_128x64.sv"
BENCH_INCLUDE = "tb"


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def need_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")


def kit_file(name):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    path = os.path.join(flow_home, KIT_MODELS, name)
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


# The kit's combinational models are plain gate primitives and serve every
# threshold voltage once renamed. Its sequential models are UDP tables, which
# Verilator does not take, so flops and clock gates get equivalent always
# blocks under the kit's module and port names. A cell of any other kind (a
# latch) has no model and stops the build.

def sequential_model(name, ports):
    kind = re.match(r"(ICG|SDF[HL]|DFF[HL]Q?N?x)", name)
    if kind is None:
        return None
    kind = kind.group(1)
    edge = "negedge" if kind.startswith(("SDFL", "DFFL")) else "posedge"
    header = f"module {name} ({', '.join(ports)});\n"
    if kind == "ICG":
        return (header + "  output GCLK;\n  input ENA, SE, CLK;\n  reg open_q;\n"
                "  always_latch if (!CLK) open_q = ENA | SE;\n"
                "  assign GCLK = CLK & open_q;\nendmodule\n")
    if kind.startswith("SDF"):
        return (header + "  output reg QN;\n  input D, SE, SI, CLK;\n"
                f"  always @({edge} CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if "QN" in ports:
        return (header + "  output reg QN;\n  input D, CLK;\n"
                f"  always @({edge} CLK) QN <= ~D;\nendmodule\n")
    return (header + "  output reg Q;\n  input D, CLK;\n"
            f"  always @({edge} CLK) Q <= D;\nendmodule\n")


def write_cell_models(path, script):
    text = []
    for name in COMBINATIONAL:
        with open(kit_file(name)) as handle:
            source = handle.read()
        source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.S | re.M)
        text.append(source)
    with open(kit_file(SEQUENTIAL)) as handle:
        source = handle.read()
    for name, ports in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", source, flags=re.M):
        model = sequential_model(name, [port.strip() for port in ports.split(",")])
        if model:
            text.append(model)
    for cell in PHYSICAL:
        text.append(f"module {cell}_ASAP7_75t_R;\nendmodule\n")
    cells = "\n".join(text)
    with open(path, "w") as handle:
        handle.write(f"// Written by {script} from the kit's cell models\n")
        for threshold in THRESHOLDS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", cells))


def run_logged(command, log, limit, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} took longer than {limit} s, see {log}")
    return result.returncode


def verilate(sources, top, folder, threads):
    """Builds a Verilator binary and returns its path and the build time."""
    os.makedirs(folder, exist_ok=True)
    for path in sources:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"{path} not found")
    command = ["verilator", "--binary", "--timing", "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale-override", "1ns/1ps", "-O2", "--build-jobs", str(threads),
               "-Mdir", os.path.join(folder, "obj"), "-o", "bench", "-I" + os.path.join(ROOT, BENCH_INCLUDE), *sources]
    log = os.path.join(folder, "build.log")
    started = time.time()
    if run_logged(command, log, 3600) != 0:
        fail(f"Verilator build failed, see {log}")
    return os.path.join(folder, "obj", "bench"), time.time() - started
