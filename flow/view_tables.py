"""Put tabled input constraints and an input slew limit into a timing view.

usage: view_tables.py MODEL_LIB CONSTRAINTS_TSV MAX_TRANSITION_PS [OUTPUTS_TSV] OUT_LIB

OUTPUTS_TSV holds each output's clock-to-output and slew at external loads.
The model indexes its tables by the whole load, its pin capacitance (the
wire inside the block) included, so each index is looked up at the index
less that capacitance.
"""
import csv
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_constraints(path):
    tables = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            port = tables.setdefault(row["port"], {})
            slew = float(row["slew_ps"])
            for kind in ("setup", "hold"):
                for edge in ("rise", "fall"):
                    port.setdefault((kind, edge), []).append((slew, row[f"{kind}_{edge}"]))
    return tables


OUTPUT_TABLES = {"cell_rise": "delay_rise", "cell_fall": "delay_fall",
                 "rise_transition": "slew_rise", "fall_transition": "slew_fall"}


def read_outputs(path):
    curves = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            port = curves.setdefault(row["port"], {column: [] for column in OUTPUT_TABLES.values()})
            for column in OUTPUT_TABLES.values():
                port[column].append((float(row["load_ff"]), float(row[column])))
    for port in curves.values():
        for points in port.values():
            points.sort()
    return curves


def interpolate(points, load):
    if load <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2:]
    return y1 + (y1 - y0) * (load - x1) / (x1 - x0)


def rewrite_outputs(text, outputs, errors):
    pin_pattern = re.compile(r'(\n(\s*)pin\("([^"]+)"\) \{\n\s*direction : output;\n\s*capacitance : ([0-9.]+);\n)(.*?)(\n\2\})', re.S)
    table_pattern = re.compile(r'(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*'
                               r'index_1\("([^"]*)"\);\s*values\("[^"]*"\);', re.S)
    rewritten = set()

    def rewrite_pin(match):
        head, indent, port, capacitance, body, tail = match.groups()
        if "timing_type : rising_edge" not in body:
            return match.group(0)
        if port not in outputs:
            errors.append(f"{port}: clock-to-output in the model but not timed")
            return match.group(0)
        inside = float(capacitance)

        def rewrite_table(table):
            kind, template, index = table.groups()
            points = outputs[port][OUTPUT_TABLES[kind]]
            values = [f"{interpolate(points, max(0.0, float(load) - inside)):.4f}" for load in index.split(",")]
            return f'{kind}({template}) {{\n{indent}      index_1("{index}");\n{indent}      values("{", ".join(values)}");'

        body, count = table_pattern.subn(rewrite_table, body)
        if count != 4:
            errors.append(f"{port}: {count} clock-to-output tables in the model, expected 4")
        rewritten.add(port)
        return head + body + tail

    text = pin_pattern.sub(rewrite_pin, text)
    for port in sorted(set(outputs) - rewritten):
        errors.append(f"{port}: timed but no clock-to-output in the model")
    return text, len(rewritten)


def table_text(points, indent):
    slews = ", ".join(f"{slew:.1f}" for slew, _ in points)
    values = ", ".join(value for _, value in points)
    return f'(input_slew_table) {{\n{indent}  index_1("{slews}");\n{indent}  values("{values}");\n{indent}}}'


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    model, constraints, limit = sys.argv[1:4]
    outputs = read_outputs(sys.argv[4]) if len(sys.argv) == 6 else None
    output = sys.argv[-1]
    tables = read_constraints(constraints)
    text = open(model).read()
    slews = sorted({slew for port in tables.values() for points in port.values() for slew, _ in points})

    template = (
        "  lu_table_template(input_slew_table) {\n"
        "    variable_1 : constrained_pin_transition;\n"
        f'    index_1("{", ".join(f"{slew:.1f}" for slew in slews)}");\n'
        "  }\n"
    )
    first_template = text.find("  lu_table_template(")
    if first_template < 0:
        sys.exit("view_tables: no lu_table_template in the model")
    text = text[:first_template] + template + text[first_template:]

    pin_pattern = re.compile(r'(\n(\s*)pin\("([^"]+)"\) \{\n\s*direction : input;\n)(.*?)(\n\2\})', re.S)
    timing_pattern = re.compile(
        r'(related_pin : "core_clk";\s*timing_type : (setup_rising|hold_rising);\s*)'
        r'rise_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*'
        r'fall_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}', re.S)
    seen = set()
    errors = []

    def rewrite_pin(match):
        head, indent, port, body, tail = match.groups()
        constrained = "timing_type : setup_rising" in body or "timing_type : hold_rising" in body
        timed = port in tables and any(value != "-" for points in tables[port].values() for _, value in points)
        if not timed:
            if constrained:
                errors.append(f"{port}: constrained in the model but not timed")
            if port not in tables:
                return match.group(0)
            return head + f"{indent}  max_transition : {float(limit):.1f};\n" + body + tail
        seen.add(port)
        inner = indent + "    "

        def rewrite_timing(timing):
            kind = KINDS[timing.group(2)]
            parts = []
            for edge in ("rise", "fall"):
                points = tables[port][(kind, edge)]
                if any(value == "-" for _, value in points):
                    errors.append(f"{port}: no {kind} path for a {edge} at some slew")
                    return timing.group(0)
                parts.append(f"{edge}_constraint" + table_text(points, inner))
            return timing.group(1) + f"\n{inner}".join(parts)

        body, count = timing_pattern.subn(rewrite_timing, body)
        if count != 2:
            errors.append(f"{port}: {count} constraint groups in the model, expected 2")
        limit_line = f"{indent}  max_transition : {float(limit):.1f};\n"
        return head + limit_line + body + tail

    text = pin_pattern.sub(rewrite_pin, text)
    for port, arcs in tables.items():
        timed = all(value != "-" for points in arcs.values() for _, value in points)
        if port not in seen and timed:
            errors.append(f"{port}: timed but not constrained in the model")
    output_count = 0
    if outputs is not None:
        text, output_count = rewrite_outputs(text, outputs, errors)
    if errors:
        sys.exit("view_tables:\n" + "\n".join(errors))
    with open(output, "w") as handle:
        handle.write(text)
    print(f"view_tables: {len(seen)} inputs tabled at {len(slews)} slews, limit {float(limit):.1f} ps, "
          f"{output_count} outputs at their earliest arrival")


if __name__ == "__main__":
    main()
