import hashlib
import pathlib
import re
import sys


def settings_through(path, section):
    """Returns a settings file from its start to the end of the named section."""
    lines = path.read_text().splitlines(keepends=True)
    heading = re.compile(r"^# [A-Z][A-Z ]+$")
    found = False
    for index, line in enumerate(lines):
        if heading.match(line.rstrip()):
            if found:
                return "".join(lines[:index])
            found = line.strip() == "# " + section
    if not found:
        sys.exit(f"stamp: {path} has no section {section}")
    return "".join(lines)


def main(arguments):
    target = pathlib.Path(arguments[0])
    digest = hashlib.sha256()
    for item in arguments[1:]:
        if item.startswith("value:"):
            digest.update(item.encode())
            continue
        if item.startswith("settings:"):
            # Only the sections up to the stage's own count, so a later stage's setting does not
            # repeat the earlier stages.
            _, name, section = item.split(":", 2)
            path = pathlib.Path(name)
            if not path.is_file():
                sys.exit(f"stamp: input {name} of {target} is missing")
            digest.update(item.encode())
            digest.update(settings_through(path, section).encode())
            continue
        path = pathlib.Path(item)
        if not path.is_file():
            sys.exit(f"stamp: input {item} of {target} is missing")
        digest.update(item.encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    stamp = digest.hexdigest() + "\n"
    if target.is_file() and target.read_text() == stamp:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(stamp)
    print(f"stamp: {target} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
