import re


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at offset %d" % start)


def groups(text, pattern):
    for header in re.finditer(pattern, text):
        yield header.start(), group_end(text, header.start()), header


def pins(text):
    return groups(text, r'pin\("([^"]+)"\)\s*\{')


def timing_type(arc):
    found = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
    return found.group(1) if found else None


def spliced(text, replacements):
    pieces = []
    position = 0
    for start, end, replacement in sorted(replacements):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)
