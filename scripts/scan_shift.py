import re
import sys

CHAINS = 16

# NETLIST
# Cells and their connections from a flat netlist as OpenROAD writes it.
def parse(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name] = (master, pins)
    return text, cells


def loads(cells):
    sinks = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ('Y', 'QN', 'Q', 'GCLK'):
                sinks.setdefault(net, []).append((name, pin))
    return sinks


# A chain passes buffers, delay cells, inverters and the AND gate that holds scan_out low
# outside shift. Each SDFH stage inverts, since it drives QN.
def follow(net, cells, sinks):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r'scan_out\[(\d+)\]', current)
        if match:
            found.append(('port', int(match.group(1)), parity))
        for name, pin in sinks.get(current, []):
            master, pins = cells[name]
            if master.startswith('SDFH') and pin == 'SI':
                found.append(('flop', name, parity))
            elif master.startswith(('BUF', 'HB')) and pin == 'A':
                stack.append((pins['Y'], parity))
            elif master.startswith('INV') and pin == 'A':
                stack.append((pins['Y'], parity ^ 1))
            elif master.startswith('AND2') and pin in ('A', 'B'):
                stack.append((pins['Y'], parity))
    return found


def trace(cells, sinks, chain):
    net = f'scan_in[{chain}]'
    length = 0
    parity = 0
    visited = set()
    while True:
        found = follow(net, cells, sinks)
        if len(found) != 1:
            where = ', '.join(f'{kind} {item}' for kind, item, _ in found) or 'nothing'
            return None, f'chain {chain} after {length} flops reaches {where}'
        kind, item, step = found[0]
        parity ^= step
        if kind == 'port':
            if item != chain:
                return None, f'chain {chain} ends at scan_out[{item}]'
            return (length, parity), None
        if item in visited:
            return None, f'chain {chain} loops at {item}'
        visited.add(item)
        length += 1
        parity ^= 1
        net = cells[item][1]['QN']


def main():
    netlist, chain_file = sys.argv[1], sys.argv[2]
    text, cells = parse(netlist)
    sinks = loads(cells)
    flops = sum(1 for master, _ in cells.values() if master.startswith('SDFH'))

    # CUT CHAIN
    # With a third argument, the middle flop of that chain loses its scan input
    # and the netlist is written to the fourth.
    if len(sys.argv) > 4:
        chain = int(sys.argv[3])
        net = f'scan_in[{chain}]'
        names = []
        for _ in range(100000):
            found = follow(net, cells, sinks)
            if len(found) != 1 or found[0][0] != 'flop':
                break
            names.append(found[0][1])
            net = cells[found[0][1]][1]['QN']
        victim = names[len(names) // 2]
        pattern = re.compile(r'(' + re.escape(victim) + r'\s*\(.*?\.SI\()([^()]*)(\))', re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        assert count == 1, victim
        open(sys.argv[4], 'w').write(text)
        print(f'cut chain {chain} at {victim}, flop {len(names) // 2 + 1} of {len(names)} traced')
        return 0

    # CHAINS
    failures = 0
    total = 0
    with open(chain_file, 'w') as out:
        for chain in range(CHAINS):
            result, problem = trace(cells, sinks, chain)
            if result is None:
                print(f'FAIL {problem}')
                failures += 1
                out.write('0 0\n')
                continue
            length, parity = result
            total += length
            print(f'chain {chain:2d}  {length:5d} flops  {"inverting" if parity else "non-inverting"}')
            out.write(f'{length} {parity}\n')
    print(f'FIGURE scan_flops_in_chains {total}')
    print(f'FIGURE scan_flops {flops}')
    if total != flops:
        print(f'FAIL {flops - total} scan flops are in no chain')
        failures += 1
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
