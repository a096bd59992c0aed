#!/usr/bin/env python3
import argparse
import re

# A copy of a final DEF that misses a floorplan target: the partition's die is made 10% taller, so
# it is no longer 1:3; at the top the last partition moves 5 um to the right, widening its channel
# past 12 um.
parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["lsched_port", "lsched_top"], required=True)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
text = open(arguments.source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
if arguments.level == "lsched_port":
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    taller = int(int(die[4]) * 1.1)
    text = text[:die.start()] + f"DIEAREA ( {die[1]} {die[2]} ) ( {die[3]} {taller} )" + text[die.end():]
else:
    partition = re.search(r"(- u_port7 lsched_port .*?\( )(-?\d+)( -?\d+ \))", text, re.S)
    text = text[:partition.start()] + partition[1] + str(int(partition[2]) + 5 * units) + partition[3] + text[partition.end():]
open(arguments.target, "w").write(text)
