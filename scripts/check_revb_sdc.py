"""Holds revision B's SDCs to revision A's: the change order changes only two budgets in the func mode.

Usage: check_revb_sdc.py A_FUNC B_FUNC A_SHIFT B_SHIFT

Comment lines and blank lines are left out. In the func SDCs, the ingress input delay must go from
5.0 to 6.25 ns and the pixel bus output delay from 3.3 to 4.1 ns, and every other line must be the
same, in the same order. The shift SDCs must be the same. Any other difference fails, as does a
file that cannot be read.
"""

import sys

FUNC_CHANGES = {
    "set_input_delay {*}$fabric_outside -max 5.0 $ingress_inputs":
        "set_input_delay {*}$fabric_outside -max 6.25 $ingress_inputs",
    "set_output_delay {*}$core_outside -max 3.3 $pixel_outputs":
        "set_output_delay {*}$core_outside -max 4.1 $pixel_outputs",
}


def commands(path):
    try:
        with open(path, encoding="utf-8") as sdc:
            lines = [line.strip() for line in sdc]
    except OSError as error:
        sys.exit(f"FAIL revision B SDC: cannot read {path}: {error}")
    return [line for line in lines if line and not line.startswith("#")]


def compare(path_a, path_b, changes):
    lines_a, lines_b = commands(path_a), commands(path_b)
    if len(lines_a) != len(lines_b):
        return [f"{path_b} has {len(lines_b)} commands, {path_a} has {len(lines_a)}"]
    errors, seen = [], set()
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
        if line_a in changes:
            seen.add(line_a)
            if line_b != changes[line_a]:
                errors.append(f"{path_b} command {number}: '{line_b}', expected '{changes[line_a]}'")
        elif line_a != line_b:
            errors.append(f"{path_b} command {number}: '{line_b}' differs from revision A's '{line_a}'")
    for line in sorted(set(changes) - seen):
        errors.append(f"{path_a} has no '{line}'")
    return errors


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_revb_sdc.py A_FUNC B_FUNC A_SHIFT B_SHIFT")
    a_func, b_func, a_shift, b_shift = sys.argv[1:]
    errors = compare(a_func, b_func, FUNC_CHANGES) + compare(a_shift, b_shift, {})
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(f"FAIL revision B SDC: {len(errors)} differences besides the change order's two budgets")
    print(f"PASS {b_func} differs from {a_func} only in the ingress input delay (6.25 ns) and the pixel bus "
          f"output delay (4.1 ns); {b_shift} is {a_shift}")


if __name__ == "__main__":
    main()
