#!/usr/bin/env python3
"""Generates the small GDS and SPEF files that make views-sums-fails sums and refuses."""

import os
import struct
import sys


def record(code, data_type, payload=b""):
    if data_type == 6 and len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), code, data_type) + payload


def words(*values):
    return struct.pack(f">{len(values)}h", *values)


def longs(*values):
    return struct.pack(f">{len(values)}i", *values)


def real8(value):
    """GDSII excess-64 base-16 real."""
    if value == 0:
        return bytes(8)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + int(value * 2 ** 56).to_bytes(7, "big")


def library(date):
    """A via cell and a top cell with a box, a path, a label and the via placed with a property."""
    stamp = words(*date, *date)
    via = [
        record(0x05, 2, stamp), record(0x06, 6, b"VIA12"),
        record(0x08, 0), record(0x0D, 2, words(21)), record(0x0E, 2, words(0)),
        record(0x10, 3, longs(0, 0, 72, 0, 72, 72, 0, 72, 0, 0)), record(0x11, 0),
        record(0x07, 0),
    ]
    top = [
        record(0x05, 2, stamp), record(0x06, 6, b"rtr_case"),
        record(0x08, 0), record(0x0D, 2, words(19)), record(0x0E, 2, words(0)),
        record(0x10, 3, longs(0, 0, 4000, 0, 4000, 2000, 0, 2000, 0, 0)), record(0x11, 0),
        record(0x09, 0), record(0x0D, 2, words(20)), record(0x0E, 2, words(0)), record(0x21, 2, words(0)),
        record(0x0F, 3, longs(72)), record(0x10, 3, longs(100, 1000, 3900, 1000)), record(0x11, 0),
        record(0x0C, 0), record(0x0D, 2, words(19)), record(0x16, 2, words(251)),
        record(0x10, 3, longs(200, 200)), record(0x19, 6, b"VDD"), record(0x11, 0),
        record(0x0A, 0), record(0x12, 6, b"VIA12"), record(0x1A, 1, words(0)), record(0x1C, 5, real8(90)),
        record(0x10, 3, longs(1964, 964)), record(0x2B, 2, words(1)), record(0x2C, 6, b"via_0"), record(0x11, 0),
        record(0x07, 0),
    ]
    return b"".join([
        record(0x00, 2, words(600)), record(0x01, 2, stamp), record(0x02, 6, b"LIB"),
        record(0x03, 5, real8(0.00025) + real8(2.5e-10)),
        *via, *top, record(0x04, 0),
    ])


def spef(date):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "rtr_case"\n*DATE "{date}"\n*VENDOR "The OpenROAD Project"\n'
            '*PROGRAM "OpenROAD"\n*VERSION "26Q2"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
            '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n'
            '*NAME_MAP\n*1 net_a\n*2 u_buf\n*3 u_flop\n\n'
            '*D_NET *1 0.0021\n*CONN\n*I *2:Y O *D BUFx2_ASAP7_75t_L\n*I *3:D I *D DFFHQNx1_ASAP7_75t_L\n'
            '*CAP\n1 *2:Y 0.0009\n2 *3:D 0.0012\n*RES\n1 *2:Y *3:D 14.2\n*END\n').encode()


def write(folder, name, data):
    with open(os.path.join(folder, name), "wb") as file:
        file.write(data)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
first = library((2026, 12, 21, 18, 36, 19))
second = library((2027, 3, 2, 7, 5, 44))
write(folder, "dated_a.gds", first)
write(folder, "dated_b.gds", second)

# One byte of the top cell's box moved, a byte inside its XY record
box = first.index(longs(0, 0, 4000, 0, 4000, 2000))
changed = bytearray(first)
changed[box + 11] ^= 0x08
write(folder, "geometry.gds", bytes(changed))

# Cut inside the path's XY record, and a LAYER record with the data type of XY
path = first.index(longs(100, 1000, 3900, 1000))
write(folder, "truncated.gds", first[:path + 6])
layer = first.index(record(0x0D, 2, words(20)))
broken = bytearray(first)
broken[layer + 3] = 3
write(folder, "malformed.gds", bytes(broken))

write(folder, "dated_a.spef", spef("18:35:28 Monday December 21, 2026"))
write(folder, "dated_b.spef", spef("07:05:44 Tuesday March 2, 2027"))
write(folder, "rtr_case.def", b"VERSION 5.8 ;\nDESIGN rtr_case ;\nEND DESIGN\n")
