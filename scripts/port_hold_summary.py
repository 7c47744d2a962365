"""Summary of the sample's port paths by stage and view, from the lines of scripts/port_hold_paths.tcl."""

import argparse
import sys


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--ports", action="store_true", help="one line a port and view as well")
    options = parser.parse_args()

    views = {}
    for path in options.tables:
        for line in open(path):
            words = line.split()
            if len(words) < 5 or words[3] != "hold":
                raise SystemExit(f"port hold summary: unparsed line in {path}: {line.strip()}")
            fields = dict(zip(words[3::2], words[4::2]))
            views.setdefault((words[0], words[1]), {})[words[2]] = fields
    if not views:
        raise SystemExit("port hold summary: no lines")

    print(f"{'stage':8} {'view':12} {'ports':>5} {'hold min':>8} {'mean':>6} {'<0':>3} {'<15':>4} {'setup min':>9} "
          f"{'reference':>9} {'capture':>8} {'buffers':>7}")
    for (stage, view), ports in views.items():
        holds = [number(fields["hold"]) for fields in ports.values() if number(fields["hold"]) is not None]
        setups = [number(fields["setup"]) for fields in ports.values() if number(fields["setup"]) is not None]
        references = [number(f["reference_at"]) for f in ports.values() if number(f["reference_at"]) is not None]
        captures = [number(f["capture_at"]) for f in ports.values() if number(f["capture_at"]) is not None]
        buffers = sum(int(fields["hold_buffers"]) for fields in ports.values())

        def show(values, form, pick=min):
            return format(pick(values), form) if values else "-"

        def mean(values):
            return sum(values) / len(values)

        print(f"{stage:8} {view:12} {len(ports):5} {show(holds, '8.1f')} {show(holds, '6.1f', mean)} "
              f"{sum(h < 0 for h in holds):3} {sum(h < 15 for h in holds):4} {show(setups, '9.1f')} "
              f"{show(references, '9.1f', mean)} {show(captures, '8.1f', mean)} {buffers:7}")

    if options.ports:
        for (stage, view), ports in views.items():
            for port, fields in ports.items():
                print(f"{stage} {view} {port} hold {fields['hold']} setup {fields['setup']} "
                      f"buffers {fields['hold_buffers']} reference {fields['reference']} at {fields['reference_at']} "
                      f"capture at {fields['capture_at']} end {fields['end']}")


if __name__ == "__main__":
    sys.exit(main())
