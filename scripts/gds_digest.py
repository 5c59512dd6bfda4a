#!/usr/bin/env python3
"""MD5 of a GDS file with the date fields of its BGNLIB and BGNSTR records
left out, so that two streams of one layout at different times compare equal.

Usage: gds_digest.py FILE...  prints 'DIGEST RECORDS FILE' for each file.
Exits 1 on a file that ends inside a record or holds a record shorter than
its header.
"""
import hashlib
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def digest(path):
    data = open(path, 'rb').read()
    md5 = hashlib.md5()
    pos = records = 0
    while pos < len(data):
        length = int.from_bytes(data[pos:pos + 2], 'big')
        if length == 0 and not data[pos:].strip(b'\0'):
            break  # padding after ENDLIB
        if length < 4 or pos + length > len(data):
            raise ValueError(f'{path}: bad record of length {length} at byte {pos}')
        record = data[pos:pos + length]
        if record[2] in (BGNLIB, BGNSTR):
            record = record[:4]
        md5.update(record)
        pos += length
        records += 1
    return md5.hexdigest(), records


def main(paths):
    if not paths:
        print(__doc__)
        return 1
    status = 0
    for path in paths:
        try:
            value, records = digest(path)
            print(f'{value} {records} {path}')
        except (OSError, ValueError) as error:
            print(f'gds_digest: FAIL {error}')
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
