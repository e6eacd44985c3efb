import re


def read_settings(path):
    """Values of the plain 'set name value' lines of a Tcl settings file."""
    text = open(path).read()
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    values = {}
    position = 0
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        if match.start() < position:
            continue
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise ValueError(f"{path}: unbalanced braces in {name}")
            values[name] = text[start + 1:index].split()
            position = index + 1
        else:
            end = text.find("\n", start)
            word = text[start:end if end >= 0 else len(text)].split(";")[0].strip()
            if " " in word:
                raise ValueError(f"{path}: cannot read the value of {name}: {word}")
            values[name] = word
            position = start
    return values


def number(values, name):
    if name not in values:
        raise KeyError(f"setting {name} is missing")
    return float(values[name])
