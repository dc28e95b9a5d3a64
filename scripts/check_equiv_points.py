#!/usr/bin/env python3
import argparse
import sys


def names(path):
    with open(path) as handle:
        return sorted({line.split('#', 1)[0].strip() for line in handle} - {''})


parser = argparse.ArgumentParser(description='The registers left unproved must be exactly the expected ones.')
parser.add_argument('found')
parser.add_argument('expected')
arguments = parser.parse_args()

found, expected = names(arguments.found), names(arguments.expected)
for name in found:
    print(f'{"expected" if name in expected else "UNEXPECTED"} {name}')
for name in sorted(set(expected) - set(found)):
    print(f'MISSING {name}')
if found != expected or not found:
    print(f'FAIL equivalence points: {len(found)} found, {len(expected)} expected')
    sys.exit(1)
print(f'pass equivalence points: exactly the {len(found)} expected registers differ')
