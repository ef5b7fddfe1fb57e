#!/usr/bin/env python3
# Content checksums of block views

import argparse
import hashlib
import os
import struct
import sys

# GDSII records whose data holds the write date
BGNLIB = 0x01
BGNSTR = 0x05


class ViewError(Exception):
    pass


# Hash a GDS stream with the dates of its library and structures cleared,
# since the writer stamps the time of the run into them
def gds_checksum(path):
    digest = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ViewError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ViewError(f"{path}: bad record length {length} at byte {position}")
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            body = body[:4] + bytes(length - 4)
            stamps += 1
        digest.update(body)
        position += length
        # ENDLIB ends the stream; the writer may pad after it
        if record == 0x04:
            break
    else:
        raise ViewError(f"{path}: no ENDLIB record")
    if stamps == 0:
        raise ViewError(f"{path}: no BGNLIB record")
    return digest.hexdigest()


def file_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checksum(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path}: empty")
    return gds_checksum(path) if path.endswith(".gds") else file_checksum(path)


# Read a list of "checksum  name" lines
def read_list(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ViewError(f"{path}:{number}: not a checksum line")
            expected[fields[1]] = fields[0]
    if not expected:
        raise ViewError(f"{path}: no checksums")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Compare block views with a list of content checksums.")
    parser.add_argument("--list", required=True, help="committed checksums, one view a line")
    parser.add_argument("--view", action="append", required=True, metavar="NAME=PATH")
    parser.add_argument("--write", action="store_true", help="write the list from the views instead")
    parser.add_argument("--title", default="Views", help="what the written list holds, for its header")
    parser.add_argument("--command", default="scripts/view_checksums.py --write", help="command named in the written list's header")
    parser.add_argument("--key", default="view_checksums")
    arguments = parser.parse_args()

    # A later --view of a name replaces the earlier one
    named = {}
    for item in arguments.view:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"--view {item}: expected NAME=PATH")
        named[name] = path
    views = list(named.items())

    # Checksum each view
    sums = {}
    misses = []
    for name, path in views:
        try:
            sums[name] = checksum(path)
        except (ViewError, OSError) as error:
            misses.append(f"{name}: {error}")
            continue
        print(f"  {sums[name]}  {name}  ({path})", flush=True)

    if arguments.write:
        if misses:
            for miss in misses:
                print(f"  MISS  {miss}")
            print(f"check {arguments.key} miss {len(misses)} of {len(views)} views unread, list not written")
            return 1
        with open(arguments.list, "w") as handle:
            handle.write(f"# {arguments.title}, content checksums written by {arguments.command}\n")
            handle.write("# A GDS sum leaves out the dates of BGNLIB and BGNSTR, and other views are hashed whole with SHA-256.\n")
            for name, _ in views:
                handle.write(f"{sums[name]}  {name}\n")
        print(f"Wrote {arguments.list} with {len(views)} views")
        return 0

    # Compare with the list
    try:
        expected = read_list(arguments.list)
    except (ViewError, OSError) as error:
        print(f"check {arguments.key} miss {error}")
        return 1
    for name, _ in views:
        if name not in expected:
            misses.append(f"{name}: not in {arguments.list}")
        elif name in sums and sums[name] != expected[name]:
            misses.append(f"{name}: differs, {sums[name][:16]} against {expected[name][:16]}")
    for name in expected:
        if name not in named:
            misses.append(f"{name}: listed but not given")
    for miss in misses:
        print(f"  MISS  {miss}")
    if misses:
        print(f"check {arguments.key} miss {len(misses)} of {len(expected)} views differ from {os.path.basename(arguments.list)}")
        return 1
    print(f"check {arguments.key} pass {len(expected)} views equal to {os.path.basename(arguments.list)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
