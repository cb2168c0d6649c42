#!/usr/bin/env python3
"""Power of a signed-off level by group, from sign-off's figures, per-instance list and activity.

Usage: report_power_groups.py SIGNOFF_DIR [NETLIST]

NETLIST (default SIGNOFF_DIR/layout/final.v) gives the clock nets and what each cell drives. Shares are of power_mw.
"""
import collections
import csv
import json
import os
import re
import statistics
import sys

ADDER_MW = 8.0
PHASE_GATES = 18
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
STEP = {"act_q", "opv_q", "rec_q", "sib_q", "read_sel_q", "pos_r", "pos_hot", "read_l_q", "read_r_q", "win_q",
        "win_a_q", "win_b_q", "hit_l_q", "hit_r_q"}
SRAM_READ = {"read_l_a_q", "read_l_b_q", "read_r_a_q", "read_r_b_q"}
UNITS = {"u_root": "root", "u_ingress": "ingress", "u_egress": "egress", "u_sequencer": "sequencer",
         "u_apb_regs": "APB registers", "u_rst_sync_core": "synchronizers", "u_rst_sync_apb": "synchronizers"}
SECTIONS = ["macros", "clock tree", "gated node registers", "step registers", "other registers", "combinational",
            "other"]
CLOCK_NAMES = [
    (r"u_gate[01]\.u_cell$", "macro port clock gates sdlclkp (u_gate0, u_gate1)"),
    (r"u_(op|step|hit)_gate\.u_cell$", "phase clock gates sdlclkp (u_op_gate, u_step_gate, u_hit_gate)"),
    (r"u_gate\.u_cell$", "node clock gates sdlclkp (u_gate.u_cell)"),
    (r"^clk_(root|hub|branch_\d+|tap_\d+)$", "trunk clk_root, clk_hub, clk_branch_*, clk_tap_*"),
    (r"^clk_macro_", "macro pin buffers clk_macro_*"),
    (r"clk_read_", "read buffers clk_read_* and their subtrees"),
    (r"pclk$", "pclk tree"),
    (r"^clkbuf_leaf_\d+_clk_tap_", "tree leaf buffers clkbuf_leaf_*_clk_tap_*"),
    (r"^clkbuf_.*clk_tap_", "tree upper buffers clkbuf_*_clk_tap_*"),
    (r"^clkbuf_.*__\d+_$", "node subtrees behind the gates clkbuf_*__N_"),
]
LOGIC_NAMES = [
    (r"^sram_pin\d", "SRAM pin buffers sram_pin*"),
    (r"^hold\d", "hold buffers hold*"),
    (r"^rebuffer\d", "repair buffers rebuffer*"),
    (r"^(max_cap|load_slew|antbuf|antload)\d", "repair buffers max_cap*, load_slew*, antbuf*, antload*"),
    (r"^(input|output)\d", "port buffers input*, output*"),
    (r"^(scan_en_tree_|scan_out_\d_buffer)", "scan enable tree and scan-out buffers"),
    (r"^revc_", "revision C run index cells revc_*"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_signoff(folder):
    for part in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not os.path.exists(os.path.join(folder, part)):
            fail(f"{os.path.join(folder, part)} is missing")
    figures = json.load(open(os.path.join(folder, "report.json"))).get("figures", {})
    if missing := [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]:
        fail("report.json lacks the figures " + ", ".join(missing))
    path, rows = os.path.join(folder, "power", "instances.tsv"), {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has no instance table header")
        for line in reader:
            try:
                if len(line) != 6:
                    raise ValueError
                rows[line[0]] = (line[1].replace("sky130_fd_sc_hd__", ""), *map(float, line[2:]))
            except ValueError:
                fail(f"{path}: malformed line {reader.line_num}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(CLK|Q|X|Y|csb0|csb1|clk0|clk1)\)" \{(\S+) (\S+)\}')
    for line in open(os.path.join(folder, "activity", "activity.tcl")):
        if match := pattern.match(line):
            activity[(match[1].replace("\\", ""), match[2])] = (float(match[3]), float(match[4]))
    energy = {}
    for name in [n for n in os.listdir(os.path.join(folder, "power")) if n.endswith(".lib")]:
        text = open(os.path.join(folder, "power", name)).read()
        cell, blocks = re.search(r"cell\s*\(\s*(\w+)", text)[1], []
        for port in ("clk0", "clk1"):
            blocks.append(re.search(rf"pin\({port}\)(.*?)timing\(", text, re.S)[1])
            values = re.findall(r'values\("([\d.e+-]+)"\)', blocks[-1])
            energy[(cell, port)] = sum(map(float, values)) / len(values)
        energy[(cell, "elsewhere")] = text.count("internal_power") - "".join(blocks).count("internal_power")
    return figures, rows, activity, energy


def read_netlist(path):
    if not os.path.exists(path):
        fail(f"netlist {path} is missing")
    cells, driver, loads = {}, {}, collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", open(path).read(), re.M | re.S):
        name = match[2].lstrip("\\")
        cells[name] = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)\s*\)", match[3]):
            for index, net in enumerate(nets.strip("{}").split(",")):
                net = net.strip().lstrip("\\")
                cells[name][pin + (f"_{index}" if nets.startswith("{") else "")] = net
                if pin in OUTPUTS or pin.startswith("dout"):
                    driver[net] = name
                else:
                    loads[net].append(name)
    return cells, driver, loads


def register_row(name):
    local = re.sub(r"\[\d+\]|\$.*", "", re.sub(r"^g_level\d\.", "", name))
    unit, _, reg = local.partition(".")
    level = unit[7:] if unit.startswith("u_level") else ""
    if level and reg == "g_node.value_q":
        return "gated node registers", f"node registers, level {level}", reg
    if level and reg in STEP | SRAM_READ:
        label = "SRAM read registers (stay ungated)" if reg in SRAM_READ else "step registers"
        return "step registers", f"{label}, level {level}", reg
    if "sync" in local:
        return "other registers", "synchronizers", reg
    if level and reg.startswith(("u_order.", "par_")):
        label = "order bits srg_order_bits" if reg.startswith("u_order.") else "parity par_addr_q, par_err_q"
        return "other registers", label, reg
    return "other registers", UNITS.get(unit, f"other registers {unit}"), reg


def main(folder, netlist):
    figures, rows, activity, energy = read_signoff(folder)
    macros = sorted(n for n, row in rows.items() if row[0].startswith("sky130_sram"))
    instance_mw, liberty_mw = (sum(rows[n][4] for n in names) * 1e3 for names in (rows, macros))
    adder_mw = figures["macro_power_mw"] - liberty_mw
    if abs(instance_mw + ADDER_MW * len(macros) - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the instances ({instance_mw:.3f} mW) and {len(macros)} macro adders don't make power_mw "
             f"{figures['power_mw']:.3f}")
    if abs(adder_mw - ADDER_MW * len(macros)) > 0.01:
        fail(f"macro_power_mw less the macros' Liberty power is {adder_mw:.3f} mW, not {len(macros)} x {ADDER_MW}")
    cells, driver, loads = read_netlist(netlist)
    if lost := [name for name in cells if name not in rows]:
        fail(f"power/instances.tsv lacks {len(lost)} instances of the netlist, such as {lost[0]}")
    output = {name: next((net for pin, net in pins.items() if pin in OUTPUTS), None) for name, pins in cells.items()}
    inputs = {name: [net for pin, net in pins.items() if pin not in OUTPUTS and not pin.startswith("dout")]
              for name, pins in cells.items()}
    flops = {n for n in cells if re.match(r"s?e?df[xrs]", rows[n][0])}
    gates = {n for n in cells if "dlclkp" in rows[n][0]}

    # Clock nets, from the clock ports through every cell but registers, macros and gate enables
    clock_nets, todo = set(), ["clk", "pclk"]
    while todo:
        if (net := todo.pop()) not in clock_nets:
            clock_nets.add(net)
            todo += [output[n] for n in loads[net] if n not in flops and n not in macros and output[n] and
                     (n not in gates or cells[n]["CLK"] == net)]
    clock_cells = {driver[net] for net in clock_nets if net in driver}

    # Unit of each logic cell: that of the nearest registers, macros, gates or ports that it feeds, the most
    # of them where several units are as near
    unit_of, frontier, stops = {}, [(net, "top") for net in driver if not loads[net]], flops | clock_cells
    for name in flops | gates | set(macros):
        unit = re.sub(r"^g_level\d\.", "", name).split(".")[0]
        frontier += [(net, UNITS.get(unit, unit)) for net in inputs[name] if net not in clock_nets]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for net, unit in frontier:
            if (name := driver.get(net)) and name not in unit_of and name not in stops:
                votes[name][unit] += 1
        unit_of.update({name: max(sorted(count), key=count.get) for name, count in votes.items()})
        frontier = [(net, unit_of[name]) for name in votes for net in inputs[name]]

    # Macros: the fixed adder, and the Liberty energy at each clock edge shared out by the ports' edges
    groups = collections.defaultdict(lambda: [0, 0.0], {("combinational", "unclassified"): [0, 0.0]})
    ports = {}
    for name in macros:
        cell, internal, switching = rows[name][:3]
        weights = {p: energy.get((cell, p), 1.0) * activity[(name, p)][0] for p in ("clk0", "clk1")}
        for port, weight in weights.items():
            ports[(name, port)] = internal * weight / sum(weights.values())
            groups[("macros", f"macro port clocks {port} (Liberty energy at each edge)")][1] += ports[(name, port)]
        groups[("macros", "macro dout switching (data, not clock)")][1] += switching
    groups[("macros", f"macro adder ({len(macros)} x {ADDER_MW:g} mW, fixed)")] = [len(macros), adder_mw / 1e3]

    # Each instance's internal and switching power goes in one group, its leakage in the leakage row
    key_of, step = {}, collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        groups[("other", "leakage, all cells and macros")][1] += leakage
        if name in macros:
            continue
        if name in flops:
            section, label, reg = register_row(name)
            key_of[name] = (section, label)
            step[reg][0:2] = [step[reg][0] + 1, step[reg][1] + internal + switching]
            step[reg][2][cell] += 1
        elif name in clock_cells:
            key_of[name] = ("clock tree", next((label for pattern, label in CLOCK_NAMES if re.search(pattern, name)),
                                               "other cells driving clock nets"))
        elif re.match(r"fill|tap|decap|diode", cell):
            key_of[name] = ("other", "physical cells (fill, tap, antenna diodes)")
        else:
            key_of[name] = ("combinational", next((label for pattern, label in LOGIC_NAMES if re.match(pattern, name)),
                                                  f"logic {unit_of[name]}" if name in unit_of else "unclassified"))
        groups[key_of[name]][0] += 1
        groups[key_of[name]][1] += internal + switching

    power_w = figures["power_mw"] / 1e3
    print(f"{'group':<62} {'count':>7} {'mW':>8} {'share':>7}")
    for section in SECTIONS:
        print(section)
        for (group_section, label), (count, watts) in sorted(groups.items()):
            if group_section == section:
                print(f"  {label:<60} {count or '':>7} {watts * 1e3:8.3f} {watts / power_w:7.2%}")
    listed = sum(watts for _, watts in groups.values())
    print(f"{'total of the groups':<62} {'':>7} {listed * 1e3:8.3f} {listed / power_w:7.2%}")
    print("\nstep registers by register group, levels 1 to 9 (count, mW, cells)")
    for reg, (count, watts, used) in sorted(step.items()):
        if reg in STEP | SRAM_READ:
            print(f"  {reg:<12} {count:5d} {watts * 1e3:7.3f}  {', '.join(f'{k} {n}' for k, n in used.items())}")

    # Clock pin power of a register: its internal power less the energy of its Q toggles, one energy a toggle
    # fitted over the registers on the ungated clock, each cell type around its own mean
    frequency = max(activity.get((n, "CLK"), (0, 0))[0] for n in flops) / 2
    toggles = {n: activity.get((n, "Q"), (0.0, 0))[0] for n in flops}
    full = [n for n in flops if activity.get((n, "CLK"), (0, 0))[0] >= 0.99 * 2 * frequency]
    centre = {cell: [statistics.fmean(v) for v in zip(*[(toggles[n], rows[n][1]) for n in full if rows[n][0] == cell])]
              for cell in {rows[n][0] for n in full}}
    slope = statistics.linear_regression([toggles[n] - centre[rows[n][0]][0] for n in full],
                                         [rows[n][1] - centre[rows[n][0]][1] for n in full], proportional=True).slope
    pin_w = {n: rows[n][1] - slope * toggles[n] for n in flops}

    # Enable muxes: the cell on D if it takes the register's own Q, else with the feeders that drive it alone
    muxes = {}
    for name in [n for n in flops if key_of[n][0] == "step registers"]:
        kind = "enable muxes sram" if "SRAM" in key_of[name][1] else "enable muxes"
        if (first := driver.get(cells[name]["D"])) is None or len(loads[output[first]]) != 1:
            continue
        feeders = [c for c in map(driver.get, inputs[first]) if c and c not in flops and len(loads[output[c]]) == 1]
        if cells[name]["Q"] in inputs[first]:
            muxes[first] = kind
        elif any(cells[name]["Q"] in inputs[c] for c in feeders):
            muxes.update({c: kind for c in [first] + feeders})

    # Power of the clock tree, and of the nets that toggle in every cycle (step, phase), shared out by the sinks
    # below each cell: the tree stops at gates and clock pins, the other nets at the first cell that toggles less
    def sinks(net, inside):
        counts = collections.Counter()
        for name in loads[net]:
            if inside(name):
                counts += sinks(output[name], inside)
            elif name in macros or name in gates:
                counts["macros" if name in macros else "gated node registers"] += 1
            elif name in key_of and key_of[name][0] != "other":
                counts[muxes.get(name, key_of[name][0] + " sram" * ("SRAM" in key_of[name][1]))] += 1
        return counts

    def shared(chosen, inside):
        total = collections.Counter()
        for name, counts in [(n, sinks(output[n], inside)) for n in chosen]:
            total.update({kind: rows[name][4] * count / counts.total() for kind, count in counts.items()})
        return total
    tree = shared(clock_cells, lambda n: n in clock_cells and n not in gates)
    every = {n for n in cells if n not in stops and
             activity.get((n, "X"), activity.get((n, "Y"), (0, 0)))[0] >= 0.95 * frequency}
    enable = shared(every, lambda n: n in every)
    print("\nclock tree by what it feeds (mW): " + ", ".join(f"{k} {w * 1e3:.3f}" for k, w in tree.most_common()))
    print(f"cells toggling in every cycle ({len(every)}) by what they feed (mW): "
          + ", ".join(f"{k} {w * 1e3:.3f}" for k, w in enable.most_common()))

    # First estimates of the planned gates
    steps = [n for n in flops if key_of[n][0] == "step registers" and "SRAM" not in key_of[n][1]]
    reads = [n for n in flops if "SRAM" in key_of[n][1]]
    pins, read_pins = sum(pin_w[n] for n in steps), sum(pin_w[n] for n in reads)
    mux_w = sum(rows[c][1] + rows[c][2] for c, kind in muxes.items() if kind == "enable muxes")
    gate_w = sum(rows[n][4] for n in gates) / max(len(gates), 1)
    port1 = sum(w * activity[(m, "csb1")][1] for (m, p), w in ports.items() if p == "clk1")
    port0 = sum(w * activity[(m, "csb0")][1] for (m, p), w in ports.items() if p == "clk0")
    phase = 0.5 * (pins + tree["step registers"]) - PHASE_GATES * gate_w
    results = {
        "instance_total_mw": instance_mw, "macro_adder_mw": adder_mw, "macro_liberty_mw": liberty_mw,
        "macro_port_clocks_mw": sum(ports.values()) * 1e3, "clock_tree_cells": len(clock_cells),
        "macro_internal_power_tables_off_clock_pins": sum(v for (c, p), v in energy.items() if p == "elsewhere"),
        "clock_tree_mw": sum(rows[n][4] for n in clock_cells) * 1e3, "signoff_clock_mw": figures["clock_power_mw"],
        "registers": len(flops), "registers_mw": sum(rows[n][4] for n in flops) * 1e3,
        "signoff_sequential_mw": figures["sequential_power_mw"], "node_clock_gates": len(gates),
        "step_registers": len(steps), "step_register_internal_mw": sum(rows[n][1] for n in steps) * 1e3,
        "step_register_clock_pins_mw": pins * 1e3, "step_register_tree_mw": tree["step registers"] * 1e3,
        "sram_read_registers": len(reads), "sram_read_register_clock_pins_mw": read_pins * 1e3,
        "sram_read_register_tree_mw": tree["step registers sram"] * 1e3,
        "q_toggle_energy_pj": slope * 1e12, "enable_mux_cells": len(muxes),
        "enable_mux_mw": mux_w * 1e3, "every_cycle_nets_to_muxes_mw": enable["enable muxes"] * 1e3,
        "unclassified_mw": groups[("combinational", "unclassified")][1] * 1e3}
    # Estimates of the planned gates, only for a layout that has none of them yet
    if not any(key_of[n][1].startswith(("macro port clock gates", "phase clock gates")) for n in clock_cells):
        results.update({
            "estimate_port1_gates_mw": port1 * 1e3, "estimate_port0_gates_mw": port0 * 1e3,
            "estimate_phase_gates_mw": phase * 1e3,
            "estimate_phase_gates_with_muxes_and_nets_mw": (phase + mux_w + enable["enable muxes"]) * 1e3,
            "estimate_sram_read_registers_on_phase_gates_mw": 0.5 * (read_pins + tree["step registers sram"]) * 1e3,
            "estimate_total_mw": (port1 + port0 + phase) * 1e3})
    print()
    for label, value in results.items():
        print(f"FIGURE {label} {value:.3f}" if isinstance(value, float) else f"FIGURE {label} {value}")

    if abs(listed * 1e3 - adder_mw - instance_mw) > 1e-3 * instance_mw:
        fail(f"the groups add up to {listed * 1e3 - adder_mw:.3f} mW, the instances to {instance_mw:.3f} mW")
    if results["unclassified_mw"] > 0.01 * (instance_mw - liberty_mw):
        fail(f"unclassified {results['unclassified_mw']:.3f} mW is over 1% of the cells' power")
    print("PASS")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else os.path.join(sys.argv[1], "layout", "final.v"))
