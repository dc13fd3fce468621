import json
import re
import sys

from openroad import Design, Tech

source, wrapper_path, map_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def find_net(name):
    net = block.findNet(db_name(name))
    if net is None:
        sys.exit(f"eco_logic: no net {name}")
    return net.getName()


# registers by their name without the flop type that synthesis appended
registers = {}
for inst in block.getInsts():
    name = inst.getName()
    if "$" in name and inst.getMaster().getName().startswith(("SDFH", "DFFH")):
        registers[name.split("$")[0].replace("\\", "")] = inst


def register_pin(name, pin):
    inst = registers.get(name)
    if inst is None:
        sys.exit(f"eco_logic: no register {name}")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"eco_logic: register {name} has no net on {pin}")
    return iterm.getNet().getName()


# the reset of the lanes, on the branch of its buffer tree that reaches most of lane's registers
def reset_branches(root):
    branches = [root]
    pending = [root]
    while pending:
        net = block.findNet(pending.pop())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    branches.append(out.getName())
                    pending.append(out.getName())
    return branches


def lane_loads(net_name, lane):
    return sum(1 for iterm in block.findNet(net_name).getITerms()
               if iterm.isInputSignal() and iterm.getInst().getName().startswith(lane))


profile_macro = block.findInst("u_sram_profile.u_macro")
if profile_macro is None:
    sys.exit("eco_logic: no profile SRAM")


def macro_net(pin):
    iterm = profile_macro.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"eco_logic: profile SRAM pin {pin} has no net")
    return iterm.getNet().getName()


register_ports = [("unit_valid", "chunk_valid", 0), ("second_half", "g_half_unit.second_half", 0),
                  ("phase_pending", "phase_pending", 0), ("phase_valid", "phase_valid", 0),
                  ("state", "state", 3), ("pos", "position", 16), ("fetched_valid", "fetched_valid", 0),
                  ("fetch_slot", "fetch_slot", 3), ("fetch_event_q", "fetch_event_q", 0),
                  ("phase_event_q", "phase_event_q", 0), ("compare_history", "compare_history", 2)]
lane_ports = [("room", 0), ("front_ok", 0), ("front_valid", 0), ("front_first", 0), ("front_slot", 3),
              ("front_arrival", 16), ("head_ok", 0), ("head_valid", 0), ("head_slot", 3),
              ("head_profile", 2)]

reset_nets = reset_branches(find_net("core_line_rst"))
mapping = {}
modules = []
for port in range(4):
    lane = f"u_slice{port}/u_lane/"
    nets = {}
    connections = []
    declarations = ["input clk", "input rst"]

    def add_input(wire, net):
        declarations.append(f"input {wire}")
        nets[wire] = net

    # registers are read from their inverted outputs
    for port_name, register, width in register_ports:
        bits = []
        for bit in (range(width - 1, -1, -1) if width else [None]):
            name = lane + register + (f"[{bit}]" if bit is not None else "")
            wire = f"{port_name}_qn" + (f"_{bit}" if bit is not None else "")
            add_input(wire, register_pin(name, "QN"))
            bits.append(f"~{wire}")
        connections.append(f".{port_name}({{{', '.join(bits)}}})")
    add_input("unit_valid_next", register_pin(lane + "chunk_valid", "D"))
    connections.append(".unit_valid_next(unit_valid_next)")

    for port_name, width in lane_ports:
        bits = []
        for bit in (range(width - 1, -1, -1) if width else [None]):
            name = f"u_slice{port}/{port_name}" + (f"[{bit}]" if bit is not None else "")
            wire = port_name + (f"_{bit}" if bit is not None else "")
            add_input(wire, find_net(name))
            bits.append(wire)
        connections.append(f".{port_name}({{{', '.join(bits)}}})")

    add_input("profile_sel_qn", register_pin(f"u_config.g_port[{port}].select_q", "QN"))
    connections.append(".profile_sel(~profile_sel_qn)")
    add_input("profile_we", macro_net("we_in"))
    connections.append(".profile_we(profile_we)")
    for bus, pin, width in (("profile_addr", "addr_in", 7), ("profile_wdata", "wd_in", 4)):
        bits = []
        for bit in range(width - 1, -1, -1):
            add_input(f"{bus}_{bit}", macro_net(f"{pin}[{bit}]"))
            bits.append(f"{bus}_{bit}")
        connections.append(f".{bus}({{{', '.join(bits)}}})")

    # the frozen drivers of pop and late move to new nets, which the added logic reads
    for output in ("pop", "late"):
        add_input(f"frozen_{output}", f"eco:{find_net(f'u_slice{port}/{output}')}")
        connections.append(f".frozen_{output}(frozen_{output})")
        declarations.append(f"output {output}")
        connections.append(f".{output}({output})")
    declarations.append("output lane_head_ok")
    connections.append(".lane_head_ok(lane_head_ok)")

    nets["rst"] = max(reset_nets, key=lambda name: lane_loads(name, lane))
    nets["pop"] = find_net(f"u_slice{port}/pop")
    nets["late"] = find_net(f"u_slice{port}/late")
    nets["lane_head_ok"] = f"eco:{find_net(f'u_slice{port}/head_ok')}"
    connections = [".clk(clk)", ".rst(rst)"] + connections
    modules.append(f"module eco_lane{port} (\n  " + ",\n  ".join(declarations) + "\n);\n\n"
                   f"  bg_early_test #(.PORT({port})) u_test (\n    " + ",\n    ".join(connections)
                   + "\n  );\n\nendmodule\n")
    mapping[f"eco_lane{port}"] = {"lane": lane, "nets": nets}

with open(wrapper_path, "w") as handle:
    handle.write("\n".join(modules))
with open(map_path, "w") as handle:
    json.dump(mapping, handle, indent=1)
for port in range(4):
    nets = mapping[f"eco_lane{port}"]["nets"]
    print(f"eco_logic: lane {port}: {len(nets)} nets, reset from {nets['rst']}")
