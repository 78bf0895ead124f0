"""Hand-off timing models with margins taken from flat timing."""

import math
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# The top keeps the mode SDC's cell derates on the model, which scale its
# clock-to-output arcs but not its setup and hold arcs.
EARLY, LATE = 0.95, 1.05


def read_slacks(path):
    slacks = {}
    for line in open(path):
        name, _, setup, hold = line.rstrip("\n").split("\t")
        slacks[name] = (float(setup), float(hold))
    return slacks


# write_timing_model times its arcs without the derates and from an ideal
# clock edge, so we add to each port's arcs how much better the two-instance
# top reads with the model than the flat netlist, the worst of both modes
# and both instances. Ports where the model already reads worse keep their
# arcs.
def margins_from_timing(timing_dir):
    margins = {}
    for corner in CORNERS:
        for mode in MODES:
            top = read_slacks(f"{timing_dir}/slack_{corner}_{mode}.tsv")
            flat = read_slacks(f"{timing_dir}/flat_slack_{corner}_{mode}.tsv")
            for name, flat_slacks in flat.items():
                for index in (0, 1):
                    model_slacks = top.get(f"rc{index}_{name}")
                    if model_slacks is None:
                        continue
                    for check, model, netlist in zip(("setup", "hold"), model_slacks, flat_slacks):
                        if math.isinf(model) or math.isinf(netlist):
                            continue
                        key = (corner, name, check)
                        margins[key] = max(margins.get(key, 0.0), model - netlist)
    return {key: value for key, value in margins.items() if value > 0}


def margins_from_table(path):
    margins = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("corner\t") or not line.strip():
            continue
        corner, name, check, value = line.split()
        margins[(corner, name, check)] = float(value)
    return margins


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces")


def shift_tables(group, table_names, offset):
    def shifted(match):
        values = ",".join(f"{float(value) + offset:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    pattern = r"((?:%s)\(\w+\)\s*\{[^{}]*?)values\(\"([^\"]*)\"\)" % "|".join(table_names)
    return re.sub(pattern, shifted, group)


def apply_margins(text, corner, margins):
    used = set()
    output = []
    position = 0
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\)\s*\{', text):
        name = match.group(2)
        end = block_end(text, match.start())
        pin = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+);", pin).group(1)
        pieces = []
        cursor = 0
        for group_match in re.finditer(r"timing\(\)\s*\{", pin):
            group_end = block_end(pin, group_match.start())
            group = pin[group_match.start():group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+);", group).group(1)
            pieces.append(pin[cursor:group_match.start()])
            cursor = group_end
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                margin = margins.get((corner, name, check), 0.0)
                if margin:
                    group = shift_tables(group, ("rise_constraint", "fall_constraint"), margin)
                    used.add((corner, name, check))
                pieces.append(group)
            elif direction == "output" and kind == "rising_edge":
                late = margins.get((corner, name, "setup"), 0.0)
                early = margins.get((corner, name, "hold"), 0.0)
                late_group = shift_tables(group, ("cell_rise", "cell_fall"), late / LATE) if late else group
                pieces.append(late_group)
                if early:
                    # A second clock-to-output arc for the shortest paths.
                    # OpenSTA keeps it apart from the first one only with its
                    # own sdf_cond, and takes the earlier of the two for hold.
                    early_group = shift_tables(group, ("cell_rise", "cell_fall"), -early / EARLY)
                    early_group = re.sub(r"(timing_type\s*:\s*rising_edge;)",
                                         r'\1\n        sdf_cond : "early";', early_group, count=1)
                    pieces.append("\n      " + early_group)
                    used.add((corner, name, "hold"))
                if late:
                    used.add((corner, name, "setup"))
            else:
                pieces.append(group)
        pieces.append(pin[cursor:])
        output.append(text[position:match.start()])
        output.append("".join(pieces))
        position = end
    output.append(text[position:])
    return "".join(output), used


def main():
    source, origin, in_dir, out_dir = sys.argv[1:5]
    if source == "--timing":
        margins = margins_from_timing(origin)
    elif source == "--margins":
        margins = margins_from_table(origin)
    else:
        sys.exit(f"model_margins: unknown source {source}")

    for corner in CORNERS:
        text = open(f"{in_dir}/route_computer_{corner}.lib").read()
        text, used = apply_margins(text, corner, margins)
        missing = sorted(key for key in margins if key[0] == corner and key not in used)
        if missing:
            sys.exit(f"model_margins: {corner} model has no arc for {missing[:6]}")
        header = (f"/* Generated by flow/model_margins.py from {in_dir}/route_computer_{corner}.lib, "
                  f"with margins from {origin} */")
        text = re.sub(r"^(library \([^)]*\) \{)\n", lambda match: f"{match.group(1)}\n{header}\n", text, count=1)
        with open(f"{out_dir}/route_computer_{corner}.lib", "w") as model:
            model.write(text)
        count = sum(1 for key in margins if key[0] == corner)
        largest = max((value for key, value in margins.items() if key[0] == corner), default=0.0)
        print(f"model_margins: {corner}: {count} arcs with a margin, largest {largest:.1f} ps")

    with open(f"{out_dir}/model_margins.tsv", "w") as table:
        table.write(f"# Generated by flow/model_margins.py from {origin}\n")
        table.write("corner\tport\tcheck\tmargin_ps\n")
        for (corner, name, check), value in sorted(margins.items()):
            table.write(f"{corner}\t{name}\t{check}\t{value:.1f}\n")


if __name__ == "__main__":
    main()
