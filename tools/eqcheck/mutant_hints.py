import sys

SUFFIX = '_mut'
sequencer = '\\u_sequencer.'
satd = '\\u_satd.'

# registers that the mutant may hold apart from the original
apart = {
    'oe': (sequencer + 'original_enable', 1),
    'read': ('\\u_window_store.u_original_sram.rdata', 128),
    'orig': (satd + 'original', 64),
    'res': (satd + 'residual', 72),
}
for group in (0, 1):
    for name, width in (('row_now', 44), ('row_back1', 44), ('row_back2', 44), ('row_back3', 44),
                        ('magnitude', 192), ('sign', 16), ('partial', 56), ('block_satd', 15)):
        apart[f'{name}{group}'] = (f'{satd}g_group[{group}].{name}', width)

# control registers, alike in both
control = {
    'sg': (sequencer + 'group_end_pipe', 10),
    'orp': (sequencer + 'output_row_pipe', 8),
    'vp': (sequencer + 'valid_pipe', 10),
    'row': (sequencer + 'row', 7),
    'tg': (satd + 'group_end_pipe', 6),
    'tvp': (satd + 'valid_pipe', 6),
    'count': ('\\u_window_store.u_original_fifo.count', 3),
}


def bits(design, net, width):
    if width == 1:
        return f'{design}:{net}'
    return ' '.join(f'{design}:{net}[{bit}]' for bit in reversed(range(width)))


def renames():
    return ' '.join(f'rename {net} {net}{SUFFIX};' for net, width in apart.values())


def hints():
    lines = ['chain', 'link A B']
    for word, (net, width) in control.items():
        lines.append(f'word {word} = {bits("A", net, width)}')
        for bit in range(width):
            lines.append(f'word {word}{bit} = A:{net}[{bit}]')
    lines.append(f'word ba = A:{sequencer}block_active')

    # renamed registers power up as their namesakes
    for word, (net, width) in apart.items():
        lines.append(f'word g_{word} = {bits("A", net, width)}')
        lines.append(f'word m_{word} = {bits("B", net + SUFFIX, width)}')
        lines.append(f'start m_{word} = g_{word}')
        lines.append(f'start g_{word} = m_{word}')

    # the mutant reads whenever the original does, and alone only with the original queue empty
    lines.append('inv ~g_oe | m_oe')
    lines.append("inv g_oe == m_oe | count == 3'd0")

    # rows of a strip come one a clock, so the rows before a group end were output rows
    lines.append("inv row == 7'd0 | ba")
    lines.append("inv ~(row >= 7'd8) | orp0")
    lines.append("inv ~(row >= 7'd9) | orp1")
    lines.append("inv ~(row >= 7'd10) | orp2")

    # a group end in flight: its four rows are output rows, read in turn, and the lanes run
    for stage in range(10):
        lines.append(f'inv ~sg{stage} | vp{stage}')
        for back in range(4):
            if stage + back <= 7:
                lines.append(f'inv ~sg{stage} | orp{stage + back}')
            elif stage + back == 8:
                lines.append(f'inv ~sg{stage} | g_oe')
    for stage in range(6):
        lines.append(f'inv ~tg{stage} | tvp{stage}')

    # the data of those four rows is alike in both wherever it stands
    alike = {
        'read': ['sg6', 'sg7', 'sg8', 'sg9'],
        'orig': ['sg7', 'sg8', 'sg9', 'tg0'],
        'res': ['sg8', 'sg9', 'tg0', 'tg1'],
    }
    for group in (0, 1):
        alike[f'row_now{group}'] = ['sg9', 'tg0', 'tg1', 'tg2']
        alike[f'row_back1{group}'] = ['tg0', 'tg1', 'tg2']
        alike[f'row_back2{group}'] = ['tg1', 'tg2']
        alike[f'row_back3{group}'] = ['tg2']
        alike[f'magnitude{group}'] = ['tg3']
        alike[f'sign{group}'] = ['tg3']
        alike[f'partial{group}'] = ['tg4']
        alike[f'block_satd{group}'] = ['tg5']
    for word, stages in alike.items():
        for stage in stages:
            lines.append(f'inv ~{stage} | g_{word} == m_{word}')
    return '\n'.join(lines) + '\n'


if sys.argv[1] == 'renames':
    print(renames())
else:
    with open(sys.argv[2], 'w') as out:
        out.write(hints())
