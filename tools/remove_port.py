#!/usr/bin/env python3
import re
import sys


def main():
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_port: {source} has no port {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_port: {source} declares no output {name}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
