#!/usr/bin/env python3
"""SHA-256 of hand-off views with the writers' date stamps set aside."""

import argparse
import hashlib
import mmap
import re
import sys


class ViewError(Exception):
    pass


# GDSII records: type -> (name, data type, data length or None)
# Data types: 0 none, 1 bit array, 2 two-byte integer, 3 four-byte integer,
# 5 eight-byte real, 6 ASCII.
RECORDS = {
    0x00: ("HEADER", 2, 2), 0x01: ("BGNLIB", 2, 24), 0x02: ("LIBNAME", 6, None), 0x03: ("UNITS", 5, 16),
    0x04: ("ENDLIB", 0, 0), 0x05: ("BGNSTR", 2, 24), 0x06: ("STRNAME", 6, None), 0x07: ("ENDSTR", 0, 0),
    0x08: ("BOUNDARY", 0, 0), 0x09: ("PATH", 0, 0), 0x0A: ("SREF", 0, 0), 0x0B: ("AREF", 0, 0),
    0x0C: ("TEXT", 0, 0), 0x0D: ("LAYER", 2, 2), 0x0E: ("DATATYPE", 2, 2), 0x0F: ("WIDTH", 3, 4),
    0x10: ("XY", 3, None), 0x11: ("ENDEL", 0, 0), 0x12: ("SNAME", 6, None), 0x13: ("COLROW", 2, 4),
    0x15: ("NODE", 0, 0), 0x16: ("TEXTTYPE", 2, 2), 0x17: ("PRESENTATION", 1, 2), 0x19: ("STRING", 6, None),
    0x1A: ("STRANS", 1, 2), 0x1B: ("MAG", 5, 8), 0x1C: ("ANGLE", 5, 8), 0x1F: ("REFLIBS", 6, None),
    0x20: ("FONTS", 6, None), 0x21: ("PATHTYPE", 2, 2), 0x22: ("GENERATIONS", 2, 2), 0x23: ("ATTRTABLE", 6, None),
    0x26: ("ELFLAGS", 1, 2), 0x2A: ("NODETYPE", 2, 2), 0x2B: ("PROPATTR", 2, 2), 0x2C: ("PROPVALUE", 6, None),
    0x2D: ("BOX", 0, 0), 0x2E: ("BOXTYPE", 2, 2), 0x2F: ("PLEX", 3, 4), 0x30: ("BGNEXTN", 3, 4),
    0x31: ("ENDEXTN", 3, 4), 0x34: ("STRCLASS", 1, 2), 0x36: ("FORMAT", 2, 2), 0x37: ("MASK", 6, None),
    0x38: ("ENDMASKS", 0, 0), 0x39: ("LIBDIRSIZE", 2, 2), 0x3A: ("SRFNAME", 6, None), 0x3B: ("LIBSECUR", 2, None),
}
UNIT = {0: 1, 1: 2, 2: 2, 3: 4, 5: 8, 6: 1}
CODE = {name: code for code, (name, _, _) in RECORDS.items()}


def codes(*names):
    return frozenset(CODE[name] for name in names)


# Records allowed in each part of the stream
LIBRARY_HEAD = codes("LIBDIRSIZE", "SRFNAME", "LIBSECUR", "LIBNAME", "REFLIBS", "FONTS", "ATTRTABLE",
                     "GENERATIONS", "FORMAT", "MASK", "ENDMASKS")
ELEMENTS = codes("BOUNDARY", "PATH", "SREF", "AREF", "TEXT", "NODE", "BOX")
ELEMENT_BODY = codes("ELFLAGS", "PLEX", "LAYER", "DATATYPE", "WIDTH", "XY", "SNAME", "COLROW", "TEXTTYPE",
                     "PRESENTATION", "STRING", "STRANS", "MAG", "ANGLE", "PATHTYPE", "BGNEXTN", "ENDEXTN",
                     "NODETYPE", "BOXTYPE", "PROPATTR", "PROPVALUE")
DATED = codes("BGNLIB", "BGNSTR")
DATE_BYTES = bytes(24)


def gds_sum(path):
    """Walk the record stream and hash it with the 12 date words of BGNLIB and BGNSTR zeroed."""
    with open(path, "rb") as file:
        size = file.seek(0, 2)
        if size == 0:
            raise ViewError("empty file")
        data = mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ)
    digest = hashlib.sha256()
    start = 0
    position = 0
    state = "header"
    while position < size:
        if position + 4 > size:
            raise ViewError(f"truncated record header at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        code = data[position + 2]
        kind = data[position + 3]
        if code not in RECORDS:
            raise ViewError(f"unknown record type 0x{code:02x} at byte {position}")
        name, data_type, data_length = RECORDS[code]
        payload = length - 4
        if length < 4 or length % 2:
            raise ViewError(f"{name} record of length {length} at byte {position}")
        if position + length > size:
            raise ViewError(f"truncated {name} record at byte {position}: {length} bytes, {size - position} left")
        if kind != data_type or payload % UNIT[data_type] or (data_length is not None and payload != data_length):
            raise ViewError(f"{name} record at byte {position} has data type {kind} and {payload} data bytes")

        # Grammar of a library: header, structures, each a list of elements
        if state == "header" and code == CODE["HEADER"]:
            state = "bgnlib"
        elif state == "bgnlib" and code == CODE["BGNLIB"]:
            state = "library head"
        elif state == "library head" and code in LIBRARY_HEAD:
            pass
        elif state == "library head" and code == CODE["UNITS"]:
            state = "library"
        elif state == "library" and code == CODE["BGNSTR"]:
            state = "strname"
        elif state == "library" and code == CODE["ENDLIB"]:
            state = "end"
        elif state == "strname" and code == CODE["STRNAME"]:
            state = "structure"
        elif state == "structure" and code == CODE["STRCLASS"]:
            pass
        elif state == "structure" and code in ELEMENTS:
            state = "element"
        elif state == "structure" and code == CODE["ENDSTR"]:
            state = "library"
        elif state == "element" and code in ELEMENT_BODY:
            pass
        elif state == "element" and code == CODE["ENDEL"]:
            state = "structure"
        else:
            raise ViewError(f"{name} record at byte {position}, where the stream expects {state}")

        if code in DATED:
            digest.update(data[start:position + 4])
            digest.update(DATE_BYTES)
            start = position + length
        position += length
        if state == "end":
            break

    if state != "end":
        raise ViewError(f"stream ends at byte {size} inside {state}, without ENDLIB")
    # Writers may pad the stream to a whole block with zero bytes after ENDLIB.
    if data[position:size].count(0) != size - position:
        raise ViewError(f"{size - position} bytes after ENDLIB that are not padding")
    digest.update(data[start:size])
    data.close()
    return digest.hexdigest()


# SPEF header keywords (IEEE 1481)
SPEF_HEADER = re.compile(rb"\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER"
                         rb"|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\s")


def read_text(path):
    with open(path, "rb") as file:
        text = file.read()
    if not text:
        raise ViewError("empty file")
    first = text.split(b"\n", 1)[0]
    last = text.rstrip().rsplit(b"\n", 1)[-1]
    return text, first, last.strip()


def spef_sum(path):
    """Hash without the *DATE line of the header."""
    text, first, last = read_text(path)
    if not first.startswith(b"*SPEF "):
        raise ViewError("first line is not *SPEF")
    if last != b"*END":
        raise ViewError("last line is not *END, the file may be truncated")
    header_end = text.find(b"\n\n")
    if header_end < 0:
        raise ViewError("no blank line after the header")
    dates = []
    offset = 0
    for line in text[:header_end + 1].splitlines(keepends=True):
        if not SPEF_HEADER.match(line):
            raise ViewError(f"header line {line.decode(errors='replace').strip()!r} is not a header keyword")
        if line.startswith(b"*DATE"):
            dates.append((offset, offset + len(line)))
        offset += len(line)
    if len(dates) != 1:
        raise ViewError(f"{len(dates)} *DATE lines in the header, expected one")
    digest = hashlib.sha256()
    digest.update(text[:dates[0][0]])
    digest.update(text[dates[0][1]:])
    return digest.hexdigest()


# Views whose writers stamp no date: a first and last line that show the whole
# file was written, then the hash. write_sdc stamps the time on the line
# after its banner unless given -no_timestamp, so a view with a stamp there is
# refused rather than summed.
PLAIN = {
    ".lef": (rb"VERSION \S+ ;", rb"END LIBRARY"),
    ".lib": (rb"library \(\S+\) \{", rb"\}"),
    ".v": (rb"module \S+ \(", rb"endmodule"),
    ".sdc": (rb"# \S+, constraints of ", rb"#+"),
    "scan_chains.txt": (rb"# \S+ scan chains, ", None),
    "keepout.txt": (rb"# \S+ keep-out, ", None),
}


# The SDC and scan chain views name the database and parasitics they were
# traced from in their leading comments. Those paths are dropped, so a rebuild
# in another build folder sums the same.
BUILD_PATH = re.compile(rb"\S+\.(odb|spef)\b")


def without_build_paths(text):
    end = 0
    while text.startswith(b"#", end):
        end = text.find(b"\n", end) + 1 or len(text)
    return BUILD_PATH.sub(b"", text[:end]) + text[end:]


def plain_sum(path, suffix):
    text, first, last = read_text(path)
    first_pattern, last_pattern = PLAIN[suffix]
    if not re.match(first_pattern, first):
        raise ViewError(f"first line {first[:60].decode(errors='replace')!r} is not that of a {suffix} view")
    if last_pattern and not re.fullmatch(last_pattern, last):
        raise ViewError(f"last line {last[:60].decode(errors='replace')!r} is not that of a whole {suffix} view")
    if suffix == ".sdc" and b"\n# Created by write_sdc\n####" not in text:
        raise ViewError("no write_sdc banner, or a stamp after it")
    if suffix in (".sdc", "scan_chains.txt"):
        text = without_build_paths(text)
    return hashlib.sha256(text).hexdigest()


def content_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    if path.endswith(".spef"):
        return spef_sum(path)
    for suffix in PLAIN:
        if path.endswith(suffix):
            return plain_sum(path, suffix)
    raise ViewError("unknown file kind")


def check(listing):
    """Sums of the files that LISTING names, held against the sums it gives."""
    failures = 0
    checked = 0
    with open(listing) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("  ", 1)
            if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise ViewError(f"{listing} line {number} is not a sum and a path")
            expected, path = fields
            checked += 1
            try:
                found = content_sum(path)
            except (OSError, ViewError) as error:
                print(f"{path}: FAILED ({error})")
                failures += 1
                continue
            print(f"{path}: {'OK' if found == expected else 'FAILED'}")
            failures += found != expected
    if not checked:
        raise ViewError(f"{listing} lists no files")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--check", metavar="LISTING", help="recompute the sums that LISTING gives and compare")
    arguments = parser.parse_args()

    if arguments.check:
        try:
            failures = check(arguments.check)
        except (OSError, ViewError) as error:
            print(f"content_sums: {error}", file=sys.stderr)
            return 1
        if failures:
            print(f"content_sums: {failures} mismatched or unreadable", file=sys.stderr)
        return 1 if failures else 0

    if not arguments.files:
        parser.error("no files")
    failures = 0
    for path in arguments.files:
        try:
            digest = content_sum(path)
        except (OSError, ViewError) as error:
            print(f"content_sums: {path}: {getattr(error, 'strerror', None) or error}", file=sys.stderr)
            failures += 1
            continue
        print(f"{digest}  {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
