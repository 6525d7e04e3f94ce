import pathlib


def split_list(text):
    """Splits a Tcl list into its elements, keeping braced elements whole."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise ValueError("unbalanced braces in: " + text[:60])
            items.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def commands(text):
    """Yields the commands of a Tcl script, joined across braced lines, without comments."""
    current = ""
    depth = 0
    for line in text.splitlines():
        if not depth and line.strip().startswith("#"):
            continue
        current += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if current.strip():
                yield current.strip()
            current = ""
    if depth:
        raise ValueError("unbalanced braces at the end of the settings")


def read(path):
    """Returns {name: value} for every 'set' command of a settings file."""
    values = {}
    for command in commands(pathlib.Path(path).read_text()):
        words = split_list(command)
        if len(words) != 3 or words[0] != "set":
            raise ValueError(f"{path}: not a plain setting: {command[:60]}")
        values[words[1]] = words[2]
    return values


def number(values, name):
    return float(values[name])


def pin_plan(values):
    """Returns [(side, start, end, [patterns])] from the pin_plan setting."""
    plan = []
    for entry in split_list(values["pin_plan"]):
        side, start, end, names = split_list(entry)
        plan.append((side, float(start), float(end), split_list(names)))
    return plan
