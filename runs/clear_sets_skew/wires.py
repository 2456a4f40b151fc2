"""Print a digest of the routed wires of the named nets.

Usage: openroad -python -exit wires.py ODB NET...
Each line gives the net, its wire length in database units, the number of
wire entries and a CRC of the wire's opcodes and data, so that two databases
can be compared net by net. A net without a wire fails the script. Written
for the trace of the clk_core skew in runs/clear_sets.rst.
"""
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
status = 0
for name in sys.argv[2:]:
    net = block.findNet(name)
    wire = net.getWire() if net else None
    if not wire:
        print(f"wires FAIL: {name} has no wire")
        status = 1
        continue
    data = ",".join(f"{wire.getOpcode(i)}:{wire.getData(i)}" for i in range(wire.length()))
    print(name, "length", wire.getLength(), "entries", wire.length(), "crc", zlib.crc32(data.encode()))
sys.exit(status)
