"""Port arcs of the hand-off models, against the budgets and the flat netlist."""

import math
import re
import sys
import tomllib

from model_margins import read_slacks

out_dir, views_dir, lef_path = sys.argv[1], sys.argv[2], sys.argv[3]
models_dir = sys.argv[4] if len(sys.argv) > 4 else views_dir
CORNERS = ("slow", "fast")
LOAD_FF = 4.0
# The models' arcs and mean arrival carry no on-chip variation, so the
# margins take the sign-off derates as the flat run does.
EARLY, LATE = 0.95, 1.05
failures = 0


def verdict(ok, message):
    global failures
    print(f"readback ports: {'pass' if ok else 'FAIL'}: {message}")
    if not ok:
        failures += 1


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_model(path):
    """Pin name to direction and {timing_type: [values or (index, values) tables]}."""
    text = open(path).read()
    arrival = re.search(r"core_clk mean register arrival ([\d.]+) ps", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+);", text)
    pins = {}
    bus_direction = {}
    for match in re.finditer(r'\bbus\("(\w+)"\)\s*\{\s*bus_type\s*:\s*\w+;\s*direction\s*:\s*(\w+);', text):
        bus_direction[match.group(1)] = match.group(2)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+);", body)
        base = name.split("[")[0]
        direction = direction.group(1) if direction else bus_direction.get(base)
        arcs = {}
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+);", group).group(1)
            tables = []
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                index = re.search(r'index_1\("([^"]*)"\)', table.group(3))
                values = numbers(re.search(r'values\("([^"]*)"\)', table.group(3)).group(1))
                tables.append((numbers(index.group(1)) if index else None, values))
            arcs.setdefault(kind, []).extend(tables)
        pins[name] = (direction, arcs)
    return pins, float(arrival.group(1)) if arrival else None, float(voltage.group(1)) if voltage else None


def at_load(table):
    index, values = table
    if index is None:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= LOAD_FF <= x1:
            return y0 + (y1 - y0) * (LOAD_FF - x0) / (x1 - x0)
    return values[0] if LOAD_FF < index[0] else values[-1]


# Pins of the abstract and the netlist
lef = open(lef_path).read()
lef_pins = set(re.findall(r"\n  PIN (\S+)", lef)) - {"VDD", "VSS"}
netlist = open(f"{views_dir}/route_computer.v").read(200000)
header = re.search(r"module route_computer\s*\((.*?)\);(.*?)\n\s*(?:wire|[A-Za-z_]\w* \\?\S+ \()", netlist, re.S)
netlist_pins = set()
for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2)):
    for name in (name.strip() for name in names.split(",")):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            netlist_pins.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            netlist_pins.add(name)
verdict(lef_pins == netlist_pins,
        f"{len(netlist_pins)} netlist ports and {len(lef_pins)} abstract signal pins; "
        f"netlist lacks {sorted(lef_pins - netlist_pins)[:6]}, abstract lacks {sorted(netlist_pins - lef_pins)[:6]}")

# Arcs of every pin at both corners
models = {}
for corner in CORNERS:
    pins, arrival, voltage = read_model(f"{models_dir}/route_computer_{corner}.lib")
    models[corner] = (pins, arrival)
    verdict(arrival is not None, f"{corner} model gives the mean register arrival ({arrival} ps)")
    verdict(set(pins) == lef_pins,
            f"{corner} model has {len(pins)} signal pins; lacks {sorted(lef_pins - set(pins))[:6]}, "
            f"extra {sorted(set(pins) - lef_pins)[:6]}")
    missing = []
    for name in sorted(lef_pins & set(pins)):
        direction, arcs = pins[name]
        if name == "core_clk":
            needed = {"min_clock_tree_path", "max_clock_tree_path"}
        elif name == "core_rst_n":
            # asynchronous: a recovery arc only, its hold is a false path
            needed = {"setup_rising"}
        elif direction == "input":
            needed = {"setup_rising", "hold_rising"}
        else:
            needed = {"rising_edge"}
        if not needed <= set(arcs):
            missing.append(f"{name} {sorted(needed - set(arcs))}")
    verdict(not missing, f"{corner} model: every pin has its arcs; missing {missing[:6]}")

slow_pins, fast_pins = models["slow"][0], models["fast"][0]
slow_tree = max(max(values) for _, values in slow_pins["core_clk"][1]["max_clock_tree_path"])
fast_tree = max(max(values) for _, values in fast_pins["core_clk"][1]["max_clock_tree_path"])
verdict(fast_tree < 0.8 * slow_tree,
        f"fast model's clock tree path {fast_tree:.1f} ps against the slow model's {slow_tree:.1f} ps")

# Budgets from the specification's port limits, by mode
limits = tomllib.load(open("signoff/route_computer.limits.toml", "rb"))
clocks = {mode: entry for entry in limits["timing"]["clock"] for mode in entry["modes"]}
budgets = {(mode, entry["name"]): entry for entry in limits["timing"]["port"] for mode in entry["modes"]}

GROUPS = [
    ("req_* inputs", "func", "input", r"req_(valid|op|dest|index|data)", "req_*"),
    ("resp_ready", "func", "input", r"resp_ready", "resp_*"),
    ("fb_* inputs", "func", "input", r"fb_\w+", "fb_*"),
    ("req_ready", "func", "output", r"req_ready", "req_*"),
    ("resp_* outputs", "func", "output", r"resp_(valid|none|index|router|port|hops|cost)", "resp_*"),
    ("scan_en", "shift", "input", r"scan_en", "*"),
    ("scan_in", "shift", "input", r"scan_in", "*"),
    ("scan_out", "shift", "output", r"scan_out", "*"),
]

rows = []
for label, mode, direction, pattern, budget_name in GROUPS:
    period = clocks[mode]["period_ns"] * 1000
    hold_uncertainty, setup_uncertainty = (value * 1000 for value in clocks[mode]["uncertainty_ns"])
    external = budgets[(mode, budget_name)][f"{direction}_ns"][1] * 1000
    inside = period - setup_uncertainty - external
    row = [label, mode, f"{external:.0f}", f"{inside:.0f}"]
    for corner in CORNERS:
        pins, arrival = models[corner]
        names = [name for name in pins if re.fullmatch(pattern + r"(\[\d+\])?", name)]
        if not names:
            verdict(False, f"{corner}: no pin in group {label}")
            continue
        if direction == "input":
            setup = max(max(values) for name in names for _, values in pins[name][1]["setup_rising"])
            hold = max(max(values) for name in names for _, values in pins[name][1]["hold_rising"])
            used = setup + LATE * arrival
            row += [f"{setup:.1f}", f"{hold:.1f}", f"{inside - used:.1f}", f"{EARLY * arrival - hold_uncertainty - hold:.1f}"]
            verdict(used <= inside and hold + hold_uncertainty <= EARLY * arrival,
                    f"{corner} {label}: setup {setup:.1f} ps and hold {hold:.1f} ps at the pin, "
                    f"{used:.1f} ps used of {inside:.0f} from the mean arrival {arrival:.1f} ps")
        else:
            delays = [at_load(table) for name in names for table in pins[name][1]["rising_edge"]]
            late, early = max(delays), min(delays)
            used = LATE * (late - arrival)
            row += [f"{late:.1f}", f"{early:.1f}", f"{inside - used:.1f}", f"{EARLY * (early - arrival) - hold_uncertainty:.1f}"]
            verdict(used <= inside and EARLY * (early - arrival) >= hold_uncertainty,
                    f"{corner} {label}: clock to output {early:.1f} to {late:.1f} ps at {LOAD_FF:g} fF, "
                    f"{used:.1f} ps used of {inside:.0f} from the mean arrival {arrival:.1f} ps")
    rows.append(row)

with open(f"{out_dir}/ports.tsv", "w") as table:
    table.write("group\tmode\texternal_ps\tleft_inside_ps\t"
                + "\t".join(f"{corner}_{field}" for corner in CORNERS
                            for field in ("setup_or_late", "hold_or_early", "setup_margin", "hold_margin")) + "\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
print(f"readback ports: mean register arrival slow {models['slow'][1]} ps, fast {models['fast'][1]} ps")
for row in rows:
    print("readback ports: " + " | ".join(row))

# The models in the top against the netlist timed flat, port by port, with
# the same SDC. A model may read worse than the flat netlist, but never more
# than 1 ps better.
TOLERANCE = 1.0
BOTH_MODES = ("func", "shift")
COMPARED = [
    ("req_* inputs", BOTH_MODES, r"req_(valid|op|dest|index|data)"),
    ("resp_ready", BOTH_MODES, r"resp_ready"),
    ("fb_* inputs", BOTH_MODES, r"fb_\w+"),
    ("core_rst_n", BOTH_MODES, r"core_rst_n"),
    ("scan_en", ("shift",), r"scan_en"),
    ("scan_in", BOTH_MODES, r"scan_in"),
    ("req_ready", BOTH_MODES, r"req_ready"),
    ("resp_* outputs", BOTH_MODES, r"resp_(valid|none|index|router|port|hops|cost)"),
    ("scan_out", BOTH_MODES, r"scan_out"),
]


def worst_over(pairs, check):
    """Largest model-over-flat difference, its port, and the worst slacks."""
    finite = [(name, model[check], netlist[check]) for name, model, netlist in pairs
              if math.isfinite(model[check]) and math.isfinite(netlist[check])]
    if not finite:
        return None
    name, model, netlist = max(finite, key=lambda item: item[1] - item[2])
    return (model - netlist, name, min(item[1] for item in finite), min(item[2] for item in finite))


comparison = []
for corner in CORNERS:
    for mode in ("func", "shift"):
        try:
            top = read_slacks(f"{out_dir}/slack_{corner}_{mode}.tsv")
            flat = read_slacks(f"{out_dir}/flat_slack_{corner}_{mode}.tsv")
        except (OSError, ValueError) as error:
            verdict(False, f"{corner} {mode}: no slack tables to compare ({error})")
            continue
        for label, modes, pattern in COMPARED:
            if mode not in modes:
                print(f"readback ports: model against flat: {corner} {mode} {label}: not compared, held constant in both runs")
                continue
            names = [name for name in flat if re.fullmatch(pattern + r"(\[\d+\])?", name)]
            pairs = [(f"rc{index}_{name}", top[f"rc{index}_{name}"], flat[name])
                     for name in names for index in (0, 1) if f"rc{index}_{name}" in top]
            if not names or len(pairs) != 2 * len(names):
                verdict(False, f"{corner} {mode} {label}: {len(pairs)} top ports against {len(names)} flat ports")
                continue
            setup, hold = worst_over(pairs, 0), worst_over(pairs, 1)
            if setup is None:
                verdict(False, f"{corner} {mode} {label}: no setup slack to compare")
                continue
            row = [corner, mode, label, f"{setup[2]:.1f}", f"{setup[3]:.1f}", f"{setup[0]:.1f}", setup[1]]
            row += [f"{hold[2]:.1f}", f"{hold[3]:.1f}", f"{hold[0]:.1f}", hold[1]] if hold else ["-", "-", "-", "-"]
            comparison.append(row)
            over = max(setup[0], hold[0] if hold else setup[0])
            # The port named is the one whose model slack lies furthest above
            # its flat slack; the slacks are the group's worst, which may be
            # another port's.
            hold_text = (f"hold {hold[0]:+.1f} ps at {hold[1]} (group's worst: model {hold[2]:.1f} / flat {hold[3]:.1f})"
                         if hold else "no hold check")
            verdict(over <= TOLERANCE,
                    f"model against flat: {corner} {mode} {label}: most model over flat: "
                    f"setup {setup[0]:+.1f} ps at {setup[1]} (group's worst: model {setup[2]:.1f} / flat {setup[3]:.1f}), {hold_text}")
with open(f"{out_dir}/model_against_flat.tsv", "w") as table:
    table.write("corner\tmode\tgroup\tsetup_top_worst\tsetup_flat_worst\tsetup_most_model_over_flat\tsetup_port"
                "\thold_top_worst\thold_flat_worst\thold_most_model_over_flat\thold_port\n")
    for row in comparison:
        table.write("\t".join(row) + "\n")

if failures:
    print(f"readback ports: {failures} failed")
    sys.exit(1)
print("readback ports: PASS")
