#!/usr/bin/env python3
"""Gives the registers of unpacked arrays their RTL names in a netlist.

Synthesis maps an unpacked array of registers, such as

    logic [1:0] being_read [64];

as a memory whose words it merges F at a time, and names each flip-flop
after the merged word: NAME[w][j] holds bit j % W of element w * F + j // W,
where W is the element's width. The sign-off's comparison with the RTL pairs
registers by name, so that the merged names leave them unpaired. This script
renames each such flip-flop to NAME[element][bit].

    rename_registers.py IN.v OUT.v PREFIX.NAME:WIDTH ...

Every register family NAME[w][j] under a listed prefix must be listed, and
each word must hold a whole number of elements; anything else stops the
script with an error, and so does a new name that collides with another.
"""
import collections
import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target = argv[1], argv[2]
    widths = {}
    for spec in argv[3:]:
        name, _, width = spec.rpartition(':')
        if not name or not width.isdigit() or int(width) < 1:
            sys.exit(f'rename_registers: bad array {spec!r}, want PREFIX.NAME:WIDTH')
        widths[name] = int(width)
    prefixes = {name.rsplit('.', 1)[0] for name in widths}
    text = open(source).read()

    # flip-flop instances named NAME[w][j]$_..._ under a listed prefix
    instance = re.compile(r'\\((?:%s)\.\w+)\[(\d+)\]\[(\d+)\](\$_\w*_)(?=\s)'
                          % '|'.join(re.escape(p) for p in sorted(prefixes)))
    bits = collections.defaultdict(set)
    for name, word, bit, _ in instance.findall(text):
        bits[(name, int(word))].add(int(bit))
    unknown = sorted({name for name, _ in bits if name not in widths})
    if unknown:
        sys.exit(f'rename_registers: arrays not listed: {", ".join(unknown)}')
    missing = sorted(set(widths) - {name for name, _ in bits})
    if missing:
        sys.exit(f'rename_registers: listed arrays not in the netlist: {", ".join(missing)}')
    per_word = {}
    for (name, word), found in bits.items():
        width = widths[name]
        if len(found) % width or found != set(range(len(found))):
            sys.exit(f'rename_registers: {name}[{word}] holds bits {min(found)} to '
                     f'{max(found)} ({len(found)}), not whole elements of {width}')
        per_word[(name, word)] = len(found) // width

    # Elements are numbered through the words in order, so every word before
    # w holds as many elements as w does.
    for (name, word), factor in per_word.items():
        for earlier in range(word):
            if per_word.get((name, earlier)) != factor:
                sys.exit(f'rename_registers: {name} words hold different numbers of elements')

    def rename(match):
        name, word, bit, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        width = widths[name]
        element = word * per_word[(name, word)] + bit // width
        return f'\\{name}[{element}][{bit % width}]{tail}'

    renamed = instance.sub(rename, text)
    declared = re.compile(r'^\s*\w+\s+(\\\S+|\w+)\s*\(', re.M)
    names = collections.Counter(declared.findall(renamed))
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        sys.exit(f'rename_registers: {len(twice)} instance names twice, such as {twice[0]}')
    with open(target, 'w') as out:
        out.write(renamed)
    print(f'rename_registers: {sum(len(b) for b in bits.values())} flip-flops of '
          f'{len(widths)} arrays renamed')


if __name__ == '__main__':
    main(sys.argv)
