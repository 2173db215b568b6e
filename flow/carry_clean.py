#!/usr/bin/env python3
"""Remove the carry-chain connections that make nextpnr add feed cells.

nextpnr-ecp5 puts a whole CCU2C in front of a chain whose head has any net on CIN,
and one behind a chain whose last COUT has any net, even a constant CIN or a COUT
that nothing reads. This script rewrites the synthesized JSON netlist:

* a COUT whose net has no reader and is no module port is left unconnected;
* a constant CIN is left unconnected when the cell's first half ignores it: its
  INJECT1_0 is "NO", its LUT4 is 0 for every value of its non-constant inputs (so
  the half passes on its LUT2, not the carry in), and its S0 output is unread.
  flow/ccu2c_alu.v builds every chain head with a constant carry in that way.

Neither change alters any signal that is read. flow/test_carry.sh proves the
mapping and this rewrite equivalent to the source on a set of adders and compares.

usage: carry_clean.py IN.json OUT.json
"""
import json
import sys


def lut4_zero(init, pins):
    """True when the LUT4 gives 0 for every value of its non-constant inputs."""
    for index in range(16):
        bits = [(index >> n) & 1 for n in range(4)]
        reachable = all(pin not in ('0', '1') or int(pin) == bit for pin, bit in zip(pins, bits))
        if reachable and (init >> index) & 1:
            return False
    return True


def param_int(value):
    if isinstance(value, int):
        return value
    if value and set(value) <= set('01'):
        return int(value, 2)
    raise ValueError(f'unparsed parameter value {value!r}')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    cut_out = cut_in = chains = 0
    for module in design['modules'].values():
        cells = module.get('cells', {})
        readers = {}
        for cell in cells.values():
            directions = cell.get('port_directions', {})
            for port, bits in cell['connections'].items():
                if port not in directions:
                    raise SystemExit(f'carry_clean: no direction for port {port} of a {cell["type"]}')
                if directions[port] == 'output':
                    continue
                for bit in bits:
                    readers[bit] = readers.get(bit, 0) + 1
        ports = set()
        for port in module.get('ports', {}).values():
            ports.update(bit for bit in port['bits'] if isinstance(bit, int))

        def unread(bit):
            return not isinstance(bit, int) or (readers.get(bit, 0) == 0 and bit not in ports)

        for cell in cells.values():
            if cell['type'] != 'CCU2C':
                continue
            connections = cell['connections']
            cout = connections.get('COUT', [])
            if cout and isinstance(cout[0], int) and unread(cout[0]):
                connections['COUT'] = ['x']
                cut_out += 1
            cin = connections.get('CIN', [])
            if not cin or cin[0] not in ('0', '1'):
                continue
            chains += 1
            parameters = cell['parameters']
            pins = [connections.get(port, ['1'])[0] for port in ('A0', 'B0', 'C0', 'D0')]
            if (parameters.get('INJECT1_0', 'YES') == 'NO'
                    and unread(connections.get('S0', ['x'])[0])
                    and lut4_zero(param_int(parameters['INIT0']), pins)):
                connections['CIN'] = ['x']
                cut_in += 1
    json.dump(design, open(sys.argv[2], 'w'))
    print(f'carry_clean: {cut_out} unread carry outs and {cut_in} of {chains} constant carry ins '
          f'disconnected')


if __name__ == '__main__':
    main()
