import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split('\n')

# lane clock gate and its pins
start = next((index for index, line in enumerate(lines)
              if re.match(r'\s*ICGx1_ASAP7_75t_L\s+\\u_lane_gate\.u_icg\s', line)), None)
if start is None:
    sys.exit('lane_enable: no lane clock gate in ' + source)
end = next(index for index in range(start, len(lines)) if lines[index].strip() == ');')
pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', ' '.join(lines[start:end])))
clock, enable, test, gated = (pins[pin].strip() for pin in ('CLK', 'ENA', 'SE', 'GCLK'))

# flip-flops behind the gate take the clock and the gate's enable, the boxes keep the gated clock
count = 0
others = 0
cell = None
for index, line in enumerate(lines):
    if line.startswith('  \\$_'):
        cell = index
    elif cell is not None and line.strip() == f'.C({gated}),':
        if lines[cell].startswith('  \\$_DFF_P_ '):
            lines[cell] = lines[cell].replace('\\$_DFF_P_ ', '\\$_DFFE_PP_ ', 1)
            lines[index] = f'    .C({clock}),\n    .E(lane_open),'
            count += 1
        else:
            others += 1
    elif line.strip() == ');':
        cell = None
if count == 0:
    sys.exit('lane_enable: no flip-flop behind the lane clock gate in ' + source)
if others or sum(line.count(f'.C({gated})') for line in lines):
    sys.exit('lane_enable: a cell behind the lane clock gate is no plain flip-flop in ' + source)

opener = ['  \\$_OR_ lane_open_or (', f'    .A({enable}),', f'    .B({test}),', '    .Y(lane_open)', '  );']
lines[end + 1:end + 1] = opener
first_wire = next(index for index, line in enumerate(lines) if line.lstrip().startswith('wire '))
lines.insert(first_wire, '  wire lane_open;')
open(target, 'w').write('\n'.join(lines))
print(f'lane_enable: {count} flip-flops of {source} on the clock with an enable')
