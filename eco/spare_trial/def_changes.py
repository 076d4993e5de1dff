import collections
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            name = statement[1]
            if section == "COMPONENTS":
                components[name] = " ".join(statement[2:])
            else:
                nets[name] = statement[2:-1]
            statement = []
    return components, nets


def point(words, index, last):
    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
    end = words.index(")", index)
    return (x, y), end + 1


# pins and routed shapes of one net, each shape keyed by its layer
def net_shapes(words):
    pins = set()
    shapes = collections.Counter()
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins.add(" ".join(words[index + 1:end]))
        index = end + 1
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word in ("TAPER", "+", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "NOSHIELD"):
            index += 1
            continue
        if word in ("TAPERRULE", "NONDEFAULTRULE", "MASK", "STYLE", "SOURCE", "WEIGHT"):
            index += 2
            continue
        if word == "(":
            here, index = point(words, index, last)
            if last is not None:
                shapes[("wire", layer) + tuple(sorted([last, here]))] += 1
            last = here
            continue
        if word == "RECT":
            end = words.index(")", index + 1)
            shapes[("rect", layer, last, " ".join(words[index + 2:end]))] += 1
            index = end + 1
            continue
        if word == "VIRTUAL":
            here, index = point(words, index + 1, last)
            last = here
            continue
        upper = LAYERS[LAYERS.index(layer) + 1] if layer in LAYERS[:-1] else "?"
        shapes[("via", f"{layer}-{upper}", last, word)] += 1
        index += 1
    return pins, shapes


def layer_lines(counts, indent):
    lines = []
    for kind, layer in sorted({(kind, layer) for kind, layer, _ in counts}):
        lines.append(f"{indent}{kind} {layer}: {counts[(kind, layer, 'removed')]} removed, {counts[(kind, layer, 'added')]} added")
    return lines


def main():
    base_path, trial_path, report_path = sys.argv[1:4]
    base_components, base_nets = sections(base_path)
    trial_components, trial_nets = sections(trial_path)

    moved = sorted(name for name in base_components if trial_components.get(name) != base_components[name])
    added_cells = sorted(set(trial_components) - set(base_components))

    counts = collections.Counter()
    rewired = []
    rerouted = []
    neighbours = []
    for name in sorted(set(base_nets) | set(trial_nets)):
        base_pins, base_shapes = net_shapes(base_nets.get(name, []))
        trial_pins, trial_shapes = net_shapes(trial_nets.get(name, []))
        if base_pins != trial_pins:
            rewired.append(name)
        removed = base_shapes - trial_shapes
        added = trial_shapes - base_shapes
        if not removed and not added:
            continue
        rerouted.append(name)
        net_counts = collections.Counter()
        for shape, count in removed.items():
            net_counts[(shape[0], shape[1], "removed")] += count
        for shape, count in added.items():
            net_counts[(shape[0], shape[1], "added")] += count
        counts.update(net_counts)
        if base_pins == trial_pins:
            neighbours.append((name, net_counts))

    lines = [
        f"cells changed or removed: {len(moved)}, added: {len(added_cells)}",
        f"nets with other pins: {len(rewired)}: {' '.join(rewired)}",
        f"nets with other routing: {len(rerouted)}: {' '.join(rerouted[:40])}",
        "shapes by layer (removed, added):",
    ]
    lines.extend(layer_lines(counts, "  "))
    lines.append("nets that the router moved without a change of pins:")
    if not neighbours:
        lines.append("  none")
    for name, net_counts in neighbours:
        lines.append(f"  {name}:")
        lines.extend(layer_lines(net_counts, "    "))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join("def_changes: " + line for line in lines))


main()
