#!/usr/bin/env python3
"""Worst paths of sign-off timing reports, with where their delay goes."""
import re
import sys
from pathlib import Path

# PATH PARSING
# A path runs from its Startpoint line to its slack line. The launch clock
# ends at the first register clock pin, the data path at "data arrival time",
# and the capture clock at the next clock pin.
PIN = re.compile(r'^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')
CLOCK_PIN = re.compile(r'/(CLK|A_CLK|B_CLK|GATE|GATE_N)$')


def parse(text):
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', block, re.M)
        if not slack:
            raise SystemExit(f'unparsed path without slack: {block[:120]!r}')
        start = re.search(r'^Startpoint: (\S+)', block, re.M).group(1)
        end = re.search(r'^Endpoint: (\S+)', block, re.M).group(1)
        group = re.search(r'^Path Group: (\S+)', block, re.M)
        arrival_part, required_part = block.split('data arrival time', 1)
        launch = None
        cells = []
        for line in arrival_part.splitlines():
            match = PIN.match(line)
            if not match:
                continue
            delay, time, pin, cell = float(match.group(2)), float(match.group(3)), match.group(4), match.group(5)
            if launch is None:
                if pin == start:
                    launch = 'port'
                    continue
                if CLOCK_PIN.search(pin):
                    launch = time
                continue
            cells.append((pin, cell, delay))
        capture = None
        period = None
        for line in required_part.splitlines():
            edge = re.match(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)', line)
            if edge and period is None:
                period = float(edge.group(2))
            match = PIN.match(line)
            if match and CLOCK_PIN.search(match.group(4)):
                capture = float(match.group(3)) - (period or 0.0)
                break
        sram = sum(d for p, c, d in cells if c.startswith('RM_IHPSG13'))
        logic = [(p, c, d) for p, c, d in cells if not c.startswith('RM_IHPSG13')]
        paths.append({
            'start': start, 'end': end, 'group': group.group(1) if group else '-',
            'slack': float(slack.group(1)), 'sram': sram,
            'levels': len(logic), 'logic': sum(d for p, c, d in logic),
            'buffers': sum(1 for p, c, d in logic if re.match(r'sg13g2_(buf|dlygate|inv)', c)),
            'skew': None if launch in (None, 'port') or capture is None else capture - launch,
        })
    return paths


def show(paths, count):
    rows = sorted(paths, key=lambda p: p['slack'])[:count]
    for p in rows:
        skew = '-' if p['skew'] is None else f"{p['skew']:+.3f}"
        print(f"  {p['slack']:7.3f}  {p['start']} -> {p['end']} ({p['group']})")
        print(f"           SRAM access {p['sram']:.3f}, {p['levels']} cells ({p['buffers']} of them buffers) "
              f"with their input wires {p['logic']:.3f}, clock skew (capture - launch) {skew} ns")


def main():
    if len(sys.argv) < 3:
        raise SystemExit('usage: worst_paths.py TIMING_DIR LEVEL [COUNT]')
    timing = Path(sys.argv[1])
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    for mode in ('func', 'shift', 'mbist'):
        for check, corner_count in (('setup', count), ('hold', 1)):
            worst = None
            for corner in ('slow_1p08V_125C', 'fast_1p32V_m40C'):
                report = timing / mode / corner / f'{check}.rpt'
                if not report.is_file():
                    raise SystemExit(f'missing report {report}')
                paths = [p for p in parse(report.read_text()) if p['group'] != 'asynchronous']
                if not paths:
                    raise SystemExit(f'no path in {report}')
                low = min(p['slack'] for p in paths)
                if worst is None or low < worst[0]:
                    worst = (low, corner, paths)
            print(f"{sys.argv[2]} {mode} {check}, binding corner {worst[1]}:")
            show(worst[2], corner_count)


main()
