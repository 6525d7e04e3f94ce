import hashlib
import pathlib
import sys


def main(arguments):
    target = pathlib.Path(arguments[0])
    digest = hashlib.sha256()
    for item in arguments[1:]:
        if item.startswith("value:"):
            digest.update(item.encode())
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
