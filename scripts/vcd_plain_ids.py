#!/usr/bin/env python3
"""Activity file copy with plain identifier codes"""

import sys

# Identifier codes become letters and digits only. The timer's reader took a
# code that starts with '[' for a bus range and stopped on it.
ALPHABET = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"


def code(number):
    text = ""
    while True:
        text += ALPHABET[number % len(ALPHABET)]
        number //= len(ALPHABET)
        if number == 0:
            return text


def main():
    if len(sys.argv) != 3:
        print("vcd_plain_ids: usage: vcd_plain_ids.py ACTIVITY COPY")
        return 1
    codes = {}
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as copy:
        for line in source:
            if line.startswith("$var"):
                fields = line.split()
                old = fields[3]
                if old not in codes:
                    codes[old] = code(len(codes))
                fields[3] = codes[old]
                copy.write(" ".join(fields) + "\n")
                if line.strip().startswith("$enddefinitions"):
                    break
            elif line.startswith("$enddefinitions"):
                copy.write(line)
                break
            else:
                copy.write(line)
        for line in source:
            first = line[0]
            if first in "01xzXZ":
                copy.write(first + codes[line[1:].rstrip("\n")] + "\n")
            elif first in "bBrR":
                value, old = line.split()
                copy.write(value + " " + codes[old] + "\n")
            else:
                copy.write(line)
    print(f"vcd_plain_ids: {len(codes)} identifier codes made plain in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
