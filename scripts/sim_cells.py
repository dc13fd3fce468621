"""Run-time copy of the kit's cell models for Icarus, in every threshold flavour the netlists use."""

import os
import re
import subprocess

KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVOURS = ["R", "L", "SL"]


def tie_delayed(match):
    # with the specify blocks gone, the timing checks' delayed copies of the pins are the pins
    module = match.group(0)
    ports = re.match(r"module \w+\s*\(([^)]*)\)", module)
    names = ports.group(1).replace(" ", "").split(",") if ports else []
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in names
                   if re.search(rf"\bdelayed_{name}\b", module))
    return module[:-len("endmodule")] + ties + "endmodule"


def prepare(folder):
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = []
    for name in KIT_FILES:
        with open(os.path.join(stdcell, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        # timing views only: the specify blocks and the gates that feed their conditions
        text = re.sub(r"^\s*// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        modules.extend(tie_delayed(match) for match in re.finditer(r"^module .*?^endmodule", text, re.S | re.M))

    # register outputs get 10 ps, so a flop behind a deeper zero-delay clock
    # branch still samples its neighbour's old value
    body = "\n".join(re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", module)
                     for module in modules)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "asap7_cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            handle.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")
    return path


def simulate(top, sources, binary, log, timeout, stop):
    """Compile with iverilog, run with vvp into the log, and return (return code, log text)."""
    try:
        compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", top, *sources],
                                     capture_output=True, text=True, timeout=timeout)
        if compile_run.returncode != 0:
            print(compile_run.stdout + compile_run.stderr[-4000:])
            stop("iverilog could not compile the bench")
        with open(log, "w") as handle:
            run = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"time-out after {timeout} s")
    except FileNotFoundError as error:
        stop(f"{error.filename} is not installed")
    with open(log) as handle:
        return run.returncode, handle.read()
