# ============================================================================
# liberty_text.py : reading the groups and tables of a Liberty text
# ============================================================================


def group_end(text, start):
    """Index just after the group whose first brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def numbers(text):
    """The numbers of an index_1 or values string."""
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",")]


def interpolate(index, values, load):
    """A one-axis table read at load, straight beyond its ends."""
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)
