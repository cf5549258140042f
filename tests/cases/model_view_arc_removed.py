"""Copy a Liberty view without one timing group of one pin, for the model check's failing case."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: model_view_arc_removed.py VIEW COPY PIN TIMING_TYPE')
    view, copy, pin, timing_type = sys.argv[1:]
    lines = open(view).read().split('\n')
    opening = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
    start = next((number for number, line in enumerate(lines) if opening.match(line)), None)
    if start is None:
        sys.exit(f'{view}: no pin {pin}')

    # find the pin's timing group of that type, by brace depth
    depth, group, removed = 0, None, None
    for number in range(start, len(lines)):
        line = lines[number]
        if depth == 1 and re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
            group = number
        if group is not None and re.match(r'^\s*timing_type\s*:\s*' + re.escape(timing_type) + r'\s*;', line):
            removed = group
        depth += line.count('{') - line.count('}')
        if removed is not None and depth == 1:
            del lines[removed:number + 1]
            break
        if depth == 1:
            group = None
        if depth == 0:
            break
    if removed is None:
        sys.exit(f'{view}: pin {pin} has no {timing_type} arc')

    lines.insert(1, f'/* {copy} written by tests/cases/model_view_arc_removed.py: {timing_type} of {pin} removed */')
    with open(copy, 'w') as out:
        out.write('\n'.join(lines))


if __name__ == '__main__':
    main()
