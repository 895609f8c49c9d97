# ===========================================================================
# compare_models.py : port arcs of two timing models
# ===========================================================================

"""Compares the port arcs of two Liberty timing models of one block.

Delay and constraint tables (cell_rise, cell_fall, rise_constraint,
fall_constraint) of the data ports must hold the same arcs and differ by
no more than the limit at any index point of the reference that lies
inside the model's index range. Transitions and the clock pin's tree
latency arcs are reported only.
"""

import argparse
import re
import sys

JUDGED = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
REPORTED = ("rise_transition", "fall_transition")


def judged(key):
    return key[3] in JUDGED and "clock_tree_path" not in key[2]


def blocks(text, keyword):
    """Yields (argument, body) of each group 'keyword(argument) { ... }'."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth > 0:
            if index >= len(text):
                raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def numbers(body, name):
    match = re.search(name + r'\s*\(\s*"([^;]*)"\s*\)\s*;', body, re.S)
    if not match:
        return None
    return [float(value) for value in re.split(r'[",\s\\]+', match.group(1)) if value]


def interpolate(axis, value):
    """Returns (lower index, weight) for linear interpolation on an axis."""
    if len(axis) == 1:
        return 0, 0.0
    lower = 0
    while lower < len(axis) - 2 and value > axis[lower + 1]:
        lower += 1
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


def value_at(indices, values, point):
    """A table's value at a point, linear in each index."""
    first, second = indices
    if first is None:
        return values[0]
    row, row_weight = interpolate(first, point[0])
    if second is None:
        upper = values[min(row + 1, len(values) - 1)]
        return values[row] + row_weight * (upper - values[row])
    width = len(second)
    column, column_weight = interpolate(second, point[1])

    def entry(r, c):
        return values[min(r, len(first) - 1) * width + min(c, width - 1)]

    low = entry(row, column) + column_weight * (entry(row, column + 1) - entry(row, column))
    high = entry(row + 1, column) + column_weight * (entry(row + 1, column + 1) - entry(row + 1, column))
    return low + row_weight * (high - low)


def common_points(reference, model):
    """The reference's index points that lie inside the model's index range.

    A model's output tables are indexed by load up to the limit of the cell
    that drives the port, so two steppings with different port drivers have
    different indices; they are compared where both are characterised.
    """
    axes = []
    for reference_axis, model_axis in zip(reference, model):
        if reference_axis is None or model_axis is None:
            if reference_axis != model_axis:
                return []
            axes.append([None])
            continue
        inside = [value for value in reference_axis if min(model_axis) <= value <= max(model_axis)]
        if not inside:
            return []
        axes.append(inside)
    return [(first, second) for first in axes[0] for second in axes[1]]


def arcs(path):
    """Returns {(pin, related pin, timing type, table): (indices, values)}."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin, pin_body in blocks(text, "pin"):
        for _, timing_body in blocks(pin_body, "timing"):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing_body)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', timing_body)
            if not kind:
                raise ValueError(f"{path}: a timing group of pin {pin} has no timing_type")
            if not related and "clock_tree_path" not in kind.group(1):
                raise ValueError(f"{path}: a timing group of pin {pin} has no related_pin")
            for table in JUDGED + REPORTED:
                for _, table_body in blocks(timing_body, table):
                    values = numbers(table_body, "values")
                    if values is None:
                        raise ValueError(f"{path}: {pin} {table} has no values")
                    indices = (numbers(table_body, "index_1"), numbers(table_body, "index_2"))
                    key = (pin, related.group(1) if related else pin, kind.group(1), table)
                    found[key] = (indices, values)
    if not found:
        raise ValueError(f"{path}: no timing arcs found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    reference = arcs(options.reference)
    model = arcs(options.model)
    failures = []
    rows = []
    for key in sorted(set(reference) | set(model)):
        if key not in model or key not in reference:
            failures.append(f"{' '.join(key)}: only in {'the reference' if key in reference else 'the model'}")
            continue
        (reference_indices, reference_values) = reference[key]
        (model_indices, model_values) = model[key]
        points = common_points(reference_indices, model_indices)
        if not points:
            failures.append(f"{' '.join(key)}: tables share no index range")
            continue
        difference = max(abs(value_at(reference_indices, reference_values, point)
                             - value_at(model_indices, model_values, point)) for point in points)
        rows.append((key, difference))
        if judged(key) and difference > options.limit:
            failures.append(f"{' '.join(key)}: {difference * 1000:.1f} ps")

    judged_rows = [difference for key, difference in rows if judged(key)]
    with open(options.report, "w") as report:
        report.write(f"Port arcs of {options.model} against {options.reference}, limit {options.limit * 1000:.0f} ps\n")
        report.write(f"{'arcs compared':<28} {len(judged_rows):8d}\n")
        report.write(f"{'largest difference, ps':<28} {max(judged_rows) * 1000 if judged_rows else 0:8.1f}\n")
        report.write(f"{'arcs over the limit':<28} {len(failures):8d}\n\n")
        report.write(f"{'pin':<28} {'related':<10} {'type':<16} {'table':<16} {'ps':>8}\n")
        for key, difference in sorted(rows, key=lambda row: -row[1]):
            report.write(f"{key[0]:<28} {key[1]:<10} {key[2]:<16} {key[3]:<16} {difference * 1000:8.1f}\n")
        for line in failures:
            report.write(f"FAIL {line}\n")

    largest = max(judged_rows) * 1000 if judged_rows else 0
    if failures:
        print(f"{len(failures)} of {len(judged_rows)} port arcs differ by more than {options.limit * 1000:.0f} ps "
              f"(largest {largest:.1f} ps); first: {failures[0]}")
        return 1
    print(f"{len(judged_rows)} port arcs within {options.limit * 1000:.0f} ps, largest {largest:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
