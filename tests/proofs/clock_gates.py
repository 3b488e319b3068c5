#!/usr/bin/env python3
# ===========================================================================
# clock_gates.py
# Flops behind the kit's clock gate turned into enable flops, for the proofs
# ===========================================================================
#
# In the functional mode the gating cell passes a rising clock edge exactly
# when GATE | SCE was high before the edge (its latch is transparent while
# the clock is low, tb/models/sg13g2_slgcp_1.v). A flop behind it is
# therefore a flop on the ungated clock with that enable, which the proofs
# can model with one step per cycle.
#
# Usage: clock_gates.py IN.json OUT.json MODULE

import json
import sys

src, dst, top = sys.argv[1:4]
design = json.load(open(src))
module = design['modules'][top]
cells = module['cells']

gates = {}
for name, cell in cells.items():
    if cell['type'] == 'sg13g2_slgcp_1':
        pins = cell['connections']
        gates[pins['GCLK'][0]] = (pins['CLK'][0], pins['GATE'][0], pins['SCE'][0], name)

next_bit = 1 + max(bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
enabled = {'$adff': '$adffe', '$dff': '$dffe', '$aldff': '$aldffe'}
count = 0
for name, cell in list(cells.items()):
    if cell['type'] not in enabled or cell['connections']['CLK'][0] not in gates:
        continue
    clock, gate, scan, _ = gates[cell['connections']['CLK'][0]]
    enable = next_bit
    next_bit += 1
    cells[name + '$enable'] = {
        'hide_name': 1, 'type': '$or', 'attributes': {},
        'parameters': {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
        'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
        'connections': {'A': [gate], 'B': [scan], 'Y': [enable]}}
    cell['type'] = enabled[cell['type']]
    cell['connections']['CLK'] = [clock]
    cell['connections']['EN'] = [enable]
    cell['port_directions']['EN'] = 'input'
    cell['parameters']['EN_POLARITY'] = 1
    count += 1

left = [name for name, cell in cells.items()
        if cell['type'] not in ('sg13g2_slgcp_1',)
        and any(bit in gates for pins in cell['connections'].values() for bit in pins)
        and cell['type'] not in enabled.values()]
for _, (_, _, _, name) in gates.items():
    del cells[name]
if left:
    sys.exit(f'clock_gates: gated clock still used by {left}')
json.dump(design, open(dst, 'w'))
print(f'clock_gates: {count} flops behind {len(gates)} clock gates are enable flops now')
