import re
import sys

HALF_WIDTH = 9  # the narrowest routing layer's half width in database units (M1 to M3)

# The detailed router can end a wire with a point a few units past the one before it and no extension, as in
# "( 152760 * ) ( 152757 * 0 ) ;". OpenROAD extends each segment on its own, so the wire still reaches half a width
# past 152760, but KLayout reads the points as one path whose end takes the last extension, and the GDS then lacks
# the 6 units from 152751 to 152757. The last point lies inside the extension of the one before, so it is dropped
# from the copy that is streamed, which leaves the drawn shapes as the database has them.
COORD = r"(-?\d+|\*)"
JOG = re.compile(
    r"\(\s*" + COORD + r"\s+" + COORD + r"\s*\)"          # the point before, with the default extension
    r"(\s*)\(\s*" + COORD + r"\s+" + COORD + r"\s+0\s*\)"  # the last point, without extension
    r"(?=\s*(?:;|NEW\b|\+))")


def shorten(match):
    x, y, space, last_x, last_y = match.groups()
    # A path of these two points alone would be drawn as nothing without the last one.
    if re.search(r"\bM\d+\s*$", match.string[max(0, match.start() - 16):match.start()]):
        return match.group(0)
    if last_x != "*" and last_y == "*" and x != "*":
        step = abs(int(last_x) - int(x))
    elif last_y != "*" and last_x == "*" and y != "*":
        step = abs(int(last_y) - int(y))
    else:
        return match.group(0)
    if step > HALF_WIDTH:
        return match.group(0)
    shorten.count += 1
    return f"( {x} {y} )"


shorten.count = 0


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{source}: no NETS section")
    text = text[:start] + JOG.sub(shorten, text[start:end]) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {shorten.count} end jogs within {HALF_WIDTH} units dropped")


if __name__ == "__main__":
    main(*sys.argv[1:])
