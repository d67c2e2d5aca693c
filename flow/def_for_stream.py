"""Copy of a routed DEF for KLayout's stream-out.

The detailed router ends some wires with a stub of a few nanometres that has
an end extension of 0, for example "( 50730 * ) ( 50733 * 0 )". The database
draws it as a segment of its own, which lies inside the previous segment's
half-width extension. KLayout's DEF reader joins it to the previous segment
and applies the extension of 0 to the joined path, so the GDS loses the end of
that segment (6 nm of M2 at six places in slice-final-13, which sign-off's
gds/wires item reported as missing). A stub no longer than the smallest half
width (9 nm) adds nothing to the database's shapes, so it is left out here.
"""

import re
import sys

HALF_WIDTH = 9
POINT = r"\( (\d+|\*) (\d+|\*) \)"
STUB = re.compile(POINT + r" \( (\d+|\*) (\d+|\*) 0 \)")


def drop_stubs(text):
    dropped = 0

    def replace(match):
        nonlocal dropped
        x1, y1, x2, y2 = match.groups()
        if x2 != "*" and y2 == "*" and x1 != "*":
            length = abs(int(x2) - int(x1))
        elif y2 != "*" and x2 == "*" and y1 != "*":
            length = abs(int(y2) - int(y1))
        else:
            return match.group(0)
        if length > HALF_WIDTH:
            return match.group(0)
        dropped += 1
        return "( %s %s )" % (x1, y1)

    return STUB.sub(replace, text), dropped


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    first = text.index("\nNETS ")
    last = text.index("\nEND NETS", first)
    nets, dropped = drop_stubs(text[first:last])
    with open(target, "w") as handle:
        handle.write(text[:first] + nets + text[last:])
    print("%s: %d end stubs of at most %d nm left out" % (target, dropped, HALF_WIDTH))


if __name__ == "__main__":
    main()
