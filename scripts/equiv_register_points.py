#!/usr/bin/env python3
"""List every register whose next state differs between two netlists, one equivalence run a point.

Each run names the first register that differs (point.txt, written by the run command). Its data pin is then put on
a new input of the same name in both netlists, so that the next run judges every other register with that one's
state equal on both sides. The list ends when a run proves the rest equal.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path


def cut(path, instance, port):
    text = path.read_text()
    name = re.escape(instance)
    pattern = re.compile(r'(^ \S+ \\?' + name + r'\s+\((?:[^;]*?))\.D\(([^()]*)\)', re.M | re.S)
    text, count = pattern.subn(lambda match: match.group(1) + f'.D({port})', text, count=1)
    if count != 1:
        sys.exit(f'FAIL register points: {instance} has no data pin in {path}')
    text, count = re.subn(r'^(module \S+\s*\()', lambda match: match.group(1) + f'{port},\n    ', text, count=1, flags=re.M)
    text, count2 = re.subn(r'^(\s*input \S+;)', lambda match: f' input {port};\n' + match.group(1), text, count=1, flags=re.M)
    if count != 1 or count2 != 1:
        sys.exit(f'FAIL register points: cannot add input {port} to {path}')
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--job', required=True, help='job folder, with the netlists in in/')
    parser.add_argument('--golden', required=True)
    parser.add_argument('--candidate', required=True)
    parser.add_argument('--run', required=True, help='command that runs the job in its folder')
    parser.add_argument('--points', required=True)
    parser.add_argument('--limit', type=int, default=20)
    arguments = parser.parse_args()

    job = Path(arguments.job).resolve()
    points = []
    for number in range(arguments.limit + 1):
        point_file = job / 'point.txt'
        point_file.unlink(missing_ok=True)
        status = subprocess.run(arguments.run, shell=True, cwd=job).returncode
        if status == 0:
            Path(arguments.points).write_text(''.join(f'{point}\n' for point in points))
            print(f'register points: {len(points)} listed, the rest proved equal in run {number + 1}')
            return
        if status != 1 or not point_file.exists():
            sys.exit(f'FAIL register points: run {number + 1} ended with exit {status} and no point')
        point = point_file.read_text().strip()
        instance, _, kind = point.rpartition(':')
        if kind != 'data' or instance in points:
            sys.exit(f'FAIL register points: run {number + 1} names {point}, which is not a new register data point')
        print(f'register points: run {number + 1} differs at {instance}')
        points.append(instance)
        port = f'equiv_cut_{len(points)}'
        cut(job / arguments.golden, instance, port)
        cut(job / arguments.candidate, instance, port)
    sys.exit(f'FAIL register points: more than {arguments.limit} points')


if __name__ == '__main__':
    main()
