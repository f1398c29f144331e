#!/usr/bin/env python3
"""Give a partition's timing model its checks and output arcs over transition.

Usage: view_tables.py MODEL TABLES [SHIFT_TABLES] OUTPUT

MODEL is the Liberty file of write_timing_model, TABLES the values that
flow/tcl/abstract.tcl timed on the same partition in functional mode, and
SHIFT_TABLES those of shift mode. OUTPUT is the view.
"""
import re
import sys

CHECK_TEMPLATE = "view_check"
DELAY_TEMPLATE = "view_delay"
ALWAYS = {"late": "scan_en | !scan_en", "early": "!scan_en | scan_en"}
SHIFT = "test_mode"


def fail(message):
    sys.exit(f"view_tables: {message}")


def number_list(values):
    return ", ".join(f"{value:.5f}" for value in values)


def read_tables(path):
    grid = None
    checks = {}
    outputs = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "grid":
                    # grid {clock transitions} {data transitions}
                    match = re.fullmatch(r"grid \{([^}]*)\} \{([^}]*)\}", line.strip())
                    if not match:
                        raise ValueError("grid line")
                    grid = ([float(value) for value in match.group(1).split()],
                            [float(value) for value in match.group(2).split()])
                elif fields[0] == "check" and len(fields) == 9:
                    pin, clock = unbrace(fields[1]), fields[2]
                    key = (float(fields[3]), float(fields[4]))
                    values = [float(value) for value in fields[5:]]
                    checks.setdefault((pin, clock), {})[key] = values
                elif fields[0] == "output" and len(fields) == 8:
                    pin, clock = unbrace(fields[1]), fields[2]
                    values = [float(value) for value in fields[4:]]
                    outputs.setdefault((pin, clock), {})[float(fields[3])] = values
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                fail(f"{path} line {number}: can't read ({error}): {line.strip()}")
    if grid is None:
        fail(f"{path} has no grid line")
    return grid, checks, outputs


def unbrace(name):
    # The tables file takes Tcl's list form of a bus bit, {coef_data[3]}.
    return name.strip("{}")


def table(indent, kind, template, index_1, index_2, rows):
    lines = [f"{indent}{kind}({template}) {{",
             f'{indent}  index_1("{number_list(index_1)}");']
    if index_2 is not None:
        lines.append(f'{indent}  index_2("{number_list(index_2)}");')
    body = ", ".join(f'"{number_list(row)}"' for row in rows)
    lines.append(f"{indent}  values({body});")
    lines.append(f"{indent}}}")
    return lines


def grid_rows(values, clock_grid, other_grid, column, what):
    rows = []
    for clock_transition in clock_grid:
        row = []
        for other in other_grid:
            if (clock_transition, other) not in values:
                fail(f"{what}: no value at clock transition {clock_transition}, {other}")
            row.append(values[(clock_transition, other)][column])
        rows.append(row)
    return rows


def split_groups(lines):
    """Yields (is_timing_group, lines); a timing group comes whole."""
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^\s*timing\(\) \{\s*$", line):
            depth = 0
            group = []
            while True:
                if index >= len(lines):
                    fail("unterminated timing group in the model")
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            yield True, group
        else:
            yield False, [line]
            index += 1


def attribute(group, name):
    for line in group:
        match = re.match(rf'^\s*{name} : "?([^";]*)"?;', line)
        if match:
            return match.group(1)
    return None


def scalar_or_table(group, kind):
    """The lines of one table of a timing group, by kind (cell_rise, ...)."""
    for start, line in enumerate(group):
        if re.match(rf"^\s*{kind}\(", line):
            depth = 0
            for end in range(start, len(group)):
                depth += group[end].count("{") - group[end].count("}")
                if depth == 0:
                    return start, end + 1
    fail(f"timing group without {kind}")


def timing_group_ends(lines):
    """{pin: (index after its last timing group, indent of the group)}"""
    ends = {}
    pin = None
    index = 0
    for is_group, group in split_groups(lines):
        if is_group:
            ends[pin] = (index + len(group), re.match(r"^(\s*)", group[0]).group(1))
        else:
            match = re.match(r'^\s*pin\("([^"]+)"\)', group[0])
            if match:
                pin = match.group(1)
        index += len(group)
    return ends


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: view_tables.py MODEL TABLES [SHIFT_TABLES] OUTPUT")
    model_path, tables_path, output_path = sys.argv[1], sys.argv[2], sys.argv[-1]
    (clock_grid, data_grid), checks, outputs = read_tables(tables_path)
    shift_checks = {}
    if len(sys.argv) == 5:
        shift_grid, shift_checks, shift_outputs = read_tables(sys.argv[3])
        if shift_grid != (clock_grid, data_grid) or shift_outputs:
            fail(f"{sys.argv[3]} must have the functional grid and checks alone")
    with open(model_path) as file:
        lines = file.read().split("\n")

    for needed in ("scan_en", SHIFT):
        if f'pin("{needed}")' not in "\n".join(lines):
            fail(f"{model_path} has no {needed} pin for the arcs' conditions")
    load_match = re.search(r"variable_1 : total_output_net_capacitance;\s*index_1\(\"([^\"]*)\"\)", "\n".join(lines))
    if not load_match:
        fail(f"{model_path} has no load template")
    load_grid = [float(value) for value in load_match.group(1).split(",")]

    result = []
    pin = None
    pairs = {}
    used_checks = set()
    used_outputs = set()
    kept = []
    worst_late_offset = 0.0
    for is_group, group in split_groups(lines):
        if not is_group:
            line = group[0]
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            result.append(line)
            if re.match(r"^\s*lu_table_template\(template_1\) \{", line):
                template_at = len(result) - 1
            continue
        indent = re.match(r"^(\s*)", group[0]).group(1)
        related = attribute(group, "related_pin")
        kind = attribute(group, "timing_type")
        key = (pin, related)

        if kind in ("setup_rising", "hold_rising"):
            pairs.setdefault(key, set()).add(kind)
            if key not in checks:
                kept.append(f"{pin} {kind}")
                result.extend(group)
                continue
            offset = 0 if kind == "setup_rising" else 2
            new = list(group[:3])
            for column, constraint in ((offset, "rise_constraint"), (offset + 1, "fall_constraint")):
                rows = grid_rows(checks[key], clock_grid, data_grid, column, f"{pin} {kind}")
                new.extend(table(indent + "  ", constraint, CHECK_TEMPLATE, clock_grid, data_grid, rows))
            new.append(group[-1])
            result.extend(new)
            used_checks.add(key)
            continue

        if kind in ("rising_edge", "falling_edge") and key in outputs:
            if kind != "rising_edge":
                fail(f"{pin}: a falling-edge output arc is not handled")
            values = outputs[key]
            if sorted(values) != sorted(clock_grid):
                fail(f"{pin}: output arrivals missing at some clock transitions")
            # The arrivals are timed at no load. The model's first point, at
            # a small load, must lie within a few ps of the late one.
            model = {}
            for column, arc in ((0, "cell_rise"), (1, "cell_fall")):
                start, end = scalar_or_table(group, arc)
                text = " ".join(group[start:end])
                model[arc] = [float(value) for value in re.search(r'values\("([^"]*)"\)', text).group(1).split(",")]
                offset = model[arc][0] - values[clock_grid[0]][column]
                worst_late_offset = max(worst_late_offset, abs(offset))
            for arc, columns in (("late", (0, 1)), ("early", (2, 3))):
                new = list(group[:3])
                # OpenSTA maps arcs of the same pins and type onto the first
                # of them, so each arc takes its own condition that always
                # holds. An arc without one would be the default arc, which
                # case analysis on scan_en disables. The min of the two arcs
                # is then the early one and the max the late one.
                new.append(f'{indent}  when : "{ALWAYS[arc]}";')
                rise_start, rise_end = scalar_or_table(group, "cell_rise")
                fall_start, fall_end = scalar_or_table(group, "cell_fall")
                delays = {rise_start: ("cell_rise", columns[0], 0), fall_start: ("cell_fall", columns[1], 1)}
                for index, line in enumerate(group[3:-1], 3):
                    if index in delays:
                        name, column, late = delays[index]
                        zero = values[clock_grid[0]][late]
                        rows = [[delay + values[clock_transition][column] - zero for delay in model[name]]
                                for clock_transition in clock_grid]
                        new.extend(table(indent + "  ", name, DELAY_TEMPLATE, clock_grid, load_grid, rows))
                    elif not (rise_start < index < rise_end or fall_start < index < fall_end):
                        new.append(line)
                new.append(group[-1])
                if arc == "early":
                    for clock_transition, row in values.items():
                        if row[2] > row[0] + 1e-6 or row[3] > row[1] + 1e-6:
                            fail(f"{pin}: early arrival over the late one at {clock_transition} ps")
                result.extend(new)
            used_outputs.add(key)
            continue

        result.extend(group)

    # Every timed pin must have found its arcs in the model, and every check
    # pair of the model its table.
    for key in checks:
        if key not in used_checks:
            fail(f"{key[0]} has timed checks to {key[1]} and no such arcs in the model")
        if pairs.get(key) != {"setup_rising", "hold_rising"}:
            fail(f"{key[0]} to {key[1]}: the model lacks a setup or hold arc")
    for key, kinds in pairs.items():
        if key not in checks and kinds == {"setup_rising", "hold_rising"}:
            fail(f"{key[0]} has setup and hold arcs to {key[1]} and no timed values")
    for key in outputs:
        if key not in used_outputs:
            fail(f"{key[0]} has timed output arcs from {key[1]} and no such arc in the model")
    if worst_late_offset > 10.0:
        fail(f"the model's output arcs lie up to {worst_late_offset:.2f} ps from the timed late arrivals")

    # Shift mode clocks a few inputs (the lane word, from the rx domain) from
    # another pin than functional mode does. Those pins take the shift-mode
    # checks too, under a condition that case analysis on test_mode sets.
    # Where functional mode times a pin from the same clock pin, its arcs
    # stand for both modes.
    added = []
    shared = 0
    ends = timing_group_ends(result)
    for key in sorted(shift_checks, key=lambda key: -ends.get(key[0], (0, ""))[0]):
        pin, related = key
        if key in pairs:
            shared += 1
            continue
        if pin not in ends:
            fail(f"{pin} has shift-mode checks to {related} and no arcs in the model")
        end, indent = ends[pin]
        new = []
        for kind, offset in (("hold_rising", 2), ("setup_rising", 0)):
            new += [f"{indent}timing() {{", f'{indent}  related_pin : "{related}";',
                    f"{indent}  timing_type : {kind};", f'{indent}  when : "{SHIFT}";']
            for column, constraint in ((offset, "rise_constraint"), (offset + 1, "fall_constraint")):
                rows = grid_rows(shift_checks[key], clock_grid, data_grid, column, f"{pin} shift {kind}")
                new.extend(table(indent + "  ", constraint, CHECK_TEMPLATE, clock_grid, data_grid, rows))
            new.append(f"{indent}}}")
        result[end:end] = new
        added.append(pin)

    templates = [
        f"  lu_table_template({CHECK_TEMPLATE}) {{",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{number_list(clock_grid)}");',
        f'    index_2("{number_list(data_grid)}");',
        "  }",
        f"  lu_table_template({DELAY_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{number_list(clock_grid)}");',
        f'    index_2("{number_list(load_grid)}");',
        "  }",
    ]
    result[template_at:template_at] = templates
    sources = ", ".join(path.split("/")[-1] for path in sys.argv[1:-1])
    header = [f"/* Made by flow/view_tables.py from {sources}. */"]
    with open(output_path, "w") as file:
        file.write("\n".join(header + result))
    print(f"view_tables: {len(used_checks)} inputs with checks over transition, {len(used_outputs)} outputs "
          f"with late and early arcs, {len(kept)} scalar checks kept ({', '.join(kept) or 'none'}), "
          f"model's first load point within {worst_late_offset:.2f} ps of the timed late arrival; "
          f"{len(added)} inputs with shift-mode checks of their own, {shared} timed alike in both modes")


if __name__ == "__main__":
    main()
