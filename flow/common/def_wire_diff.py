"""Compare the wires of every net between two DEF files of the same design.

Each net's routing is taken as the set of its wire statements (ROUTED, FIXED and NEW pieces, whitespace
normalized), so that the order in which the router writes them does not count. Prints how many nets that had
wires in the first file have the same set in the second. A file without a NETS section fails.
"""
import re
import sys


def net_wires(path):
    wires = {}
    in_nets = False
    found = False
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith('NETS '):
                in_nets = found = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            lines.append(line.strip())
            if line.rstrip().endswith(';'):
                text = ' '.join(lines)
                lines = []
                match = re.match(r'- (\S+)', text)
                if not match:
                    continue
                pieces = re.split(r'\+ ROUTED|\+ FIXED|\bNEW\b', text)[1:]
                wires[match.group(1)] = frozenset(' '.join(p.replace(';', '').split()) for p in pieces)
    if not found:
        sys.exit(f'{path}: no NETS section')
    return wires


def main():
    before = net_wires(sys.argv[1])
    after = net_wires(sys.argv[2])
    routed = [name for name, pieces in before.items() if pieces]
    changed = [name for name in routed if after.get(name) != before[name]]
    print(f'nets with wires before: {len(routed)}, unchanged: {len(routed) - len(changed)}, changed: {len(changed)}')
    for name in changed[:20]:
        print(f'  changed {name}')


if __name__ == '__main__':
    main()
