import os
import struct
import sys
import tempfile

# The flow's stream stamps the library (BGNLIB) and each structure (BGNSTR)
# with the time of writing, and two streams of one database differ nowhere
# else. Those dates are set to zero, as KLayout's writer does with
# gds2_write_timestamps off.
BGNLIB, BGNSTR, STRNAME, ENDLIB = 0x01, 0x05, 0x06, 0x04
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
         0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
         0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
         0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE"}


def records(data):
    """(offset, record type, payload start, payload end) of each record up to ENDLIB."""
    at, size = 0, len(data)
    if size < 4 or data[2] != 0x00:
        raise ValueError("not a GDSII stream: no HEADER record first")
    while at + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4 or length % 2 or at + length > size:
            raise ValueError(f"broken record at byte {at}")
        yield at, kind, at + 4, at + length
        at += length
        if kind == ENDLIB:
            if any(data[at:]):
                raise ValueError(f"bytes other than padding after ENDLIB at {at}")
            return
    raise ValueError("no ENDLIB record")


def fix(source, target):
    data = bytearray(open(source, "rb").read())
    dates = 0
    for _, kind, start, end in records(data):
        if kind in (BGNLIB, BGNSTR):
            if end - start != 24:
                raise ValueError(f"{NAMES[kind]} of {end - start} bytes at {start - 4}")
            data[start:end] = bytes(24)
            dates += 1
    folder = os.path.dirname(os.path.abspath(target))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".gds_repeat.")
    with os.fdopen(handle, "wb") as out:
        out.write(data)
    os.chmod(temporary, 0o644)
    os.replace(temporary, target)
    print(f"gds_repeat: {target}: {dates} dates fixed, {len(data)} bytes")


def compare(first, second):
    """Prints what differs between two streams; exit 1 if anything does."""
    streams = [open(path, "rb").read() for path in (first, second)]
    lists = [list(records(data)) for data in streams]
    names = [[bytes(data[s:e]).rstrip(b"\0") for _, kind, s, e in found if kind == STRNAME]
             for data, found in zip(streams, lists)]
    print(f"records {len(lists[0])} / {len(lists[1])}, bytes {len(streams[0])} / {len(streams[1])}, "
          f"structures {len(names[0])} / {len(names[1])}, structure order {'equal' if names[0] == names[1] else 'DIFFERS'}")
    differing = {}
    for one, other in zip(*lists):
        a, b = streams[0][one[2]:one[3]], streams[1][other[2]:other[3]]
        if one[1] != other[1] or a != b or streams[0][one[0] + 3] != streams[1][other[0] + 3]:
            name = NAMES.get(one[1], hex(one[1]))
            if name not in differing and one[1] in (BGNLIB, BGNSTR):
                print(f"  first {name} differs: {struct.unpack('>12h', a)} / {struct.unpack('>12h', b)}")
            elif name not in differing:
                print(f"  first {name} differs at byte {one[0]}")
            differing[name] = differing.get(name, 0) + 1
    print("differing records:", ", ".join(f"{name} {count}" for name, count in differing.items()) or "none")
    return int(bool(differing) or len(lists[0]) != len(lists[1]))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "--compare":
        sys.exit(compare(*arguments[1:]))
    if len(arguments) not in (1, 2) or arguments[0].startswith("-"):
        sys.exit(__doc__)
    fix(arguments[0], arguments[-1])
