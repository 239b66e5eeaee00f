"""Report pieces shared by the supply checks: reStructuredText titles, paragraphs and simple tables."""

import textwrap


def title(text, underline):
    return [text, underline * len(text), ""]


def paragraph(text):
    return [*textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False), ""]


def table(headers, rows):
    """A simple table. An empty cell is written as a dash, because an empty
    first cell would continue the row above."""
    rows = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    widths = [max([len(str(header)), *(len(row[index]) for row in rows)]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule, *(line(row) for row in rows), rule, ""]


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
