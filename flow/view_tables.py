"""Put tabled input constraints and an input slew limit into a timing view.

usage: view_tables.py MODEL_LIB CONSTRAINTS_TSV MAX_TRANSITION_PS OUT_LIB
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


def table_text(points, indent):
    slews = ", ".join(f"{slew:.1f}" for slew, _ in points)
    values = ", ".join(value for _, value in points)
    return f'(input_slew_table) {{\n{indent}  index_1("{slews}");\n{indent}  values("{values}");\n{indent}}}'


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    model, constraints, limit, output = sys.argv[1:]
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
    if errors:
        sys.exit("view_tables:\n" + "\n".join(errors))
    with open(output, "w") as handle:
        handle.write(text)
    print(f"view_tables: {len(seen)} inputs tabled at {len(slews)} slews, limit {float(limit):.1f} ps")


if __name__ == "__main__":
    main()
