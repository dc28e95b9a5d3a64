#!/usr/bin/env python3
import re
import sys

# Writes a DEF whose PINS section lists the supply pins after the signal pins. A database read from it then holds its
# ports in the order of one built by the flow, where the supply pins are made last, so that the abstract lists them
# in the same order.
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('\nPINS ')
header_end = text.index('\n', start + 1) + 1
end = text.index('\nEND PINS', start)
pins = re.findall(r'    - .*?;\n', text[header_end:end + 1], re.S)
if ''.join(pins) != text[header_end:end + 1]:
    sys.exit(f'FAIL supply pins: the PINS section of {source} was not read whole')
supply = [pin for pin in pins if '+ SPECIAL' in pin.split('\n', 1)[0]]
signal = [pin for pin in pins if pin not in supply]
open(target, 'w').write(text[:header_end] + ''.join(signal + supply) + text[end + 1:])
print(f'supply pins last: {len(supply)} supply and {len(signal)} signal pins')
