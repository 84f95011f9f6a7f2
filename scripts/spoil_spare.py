"""Put one input of a used spare back on its cluster's tie in a copy of a netlist."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('used', help='the spares that the change used, as the change stage lists them')
parser.add_argument('function', help='the function of the spare to spoil, as listed')
parser.add_argument('pin')
parser.add_argument('output')
arguments = parser.parse_args()

with open(arguments.used) as listing:
    rows = [row for row in csv.DictReader(listing, delimiter='\t') if row['function'] == arguments.function]
if len(rows) != 1:
    sys.exit(f'spoil: {len(rows)} spares do "{arguments.function}"')
instance = rows[0]['instance']
cluster = re.match(r'(spare_c\d\d)_', instance).group(1)

text = open(arguments.netlist).read()
cell = re.search(r'^\s*\w+\s+' + re.escape(instance) + r'\s*\((.*?)\);', text, re.S | re.M)
if not cell:
    sys.exit(f'spoil: {instance} is not in {arguments.netlist}')
body = cell.group(1)
spoiled, count = re.subn(r'\.' + arguments.pin + r'\(([^()]*)\)', f'.{arguments.pin}({cluster}_tie_net)', body)
if count != 1:
    sys.exit(f'spoil: {instance} has no pin {arguments.pin}')
if f'{cluster}_tie_net' not in text.replace(body, ''):
    sys.exit(f'spoil: {cluster}_tie_net drives nothing else in {arguments.netlist}')
open(arguments.output, 'w').write(text[:cell.start(1)] + spoiled + text[cell.end(1):])
print(f'spoil: {instance} ({arguments.function}) has its {arguments.pin} on {cluster}_tie_net')
